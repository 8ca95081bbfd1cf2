#!/usr/bin/env bash
# SRAM port unit bench in Icarus Verilog and Verilator
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/host/tb_sram_port
mkdir -p "$build"
top=tb_sram_port
sources=(
  "$root/rtl/kp_pkg.sv" "$root"/rtl/cdc/*.sv
  "$root/rtl/sram/kp_sram_pkg.sv" "$root/rtl/sram/kp_sram_prefetch.sv"
  "$root/rtl/sram/kp_sram_ctrl.sv" "$root/rtl/sram/kp_sram_port.sv"
  "$root/tb/unit/sram/tb_sram_port.sv"
)
passed=0
failed=0

# Add the summary line of one run, or count the run as failed without one
tally() {
  local summary rest
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -n 1)
  if [ -z "$summary" ]; then
    echo "no summary line in $1"
    failed=$((failed + 1))
    return
  fi
  rest=${summary#*, }
  passed=$((passed + ${summary%% passed*}))
  failed=$((failed + ${rest%% failed}))
}

echo "compiling $top in Icarus"
if iverilog -g2012 -o "$build/$top.vvp" "${sources[@]}" > "$build/icarus_build.log" 2>&1; then
  echo "running $top in Icarus"
  vvp -n "$build/$top.vvp" | tee "$build/icarus.log"
  tally "$build/icarus.log"
else
  # Icarus warns about every constant select in an always_comb, so those lines are dropped
  grep -v "constant selects in always_\* processes" "$build/icarus_build.log"
  failed=$((failed + 1))
fi

# The RTL is linted on its own, so the bench build ignores lint and style warnings
echo "compiling $top in Verilator"
if verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" -Mdir "$build/verilator" "${sources[@]}" > "$build/verilator_build.log" 2>&1; then
  echo "running $top in Verilator"
  "$build/verilator/V$top" | tee "$build/verilator.log"
  tally "$build/verilator.log"
else
  grep -E '^%Error' "$build/verilator_build.log" | head
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
