#!/usr/bin/env bash
# SRAM port unit bench and its planted bugs
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/host/tb_sram_port
mkdir -p "$build"
top=tb_sram_port
sources=(
  "$root/rtl/kp_pkg.sv" "$root"/rtl/cdc/*.sv
  "$root/rtl/sram/kp_sram_pkg.sv" "$root/rtl/sram/kp_sram_prefetch.sv"
  "$root/rtl/sram/kp_sram_ctrl.sv" "$root/rtl/sram/kp_sram_scrub.sv" "$root/rtl/sram/kp_sram_port.sv"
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

# Plant a bug in a copy of the RTL and expect the bench to fail on the named check
plant() {
  local name=$1 file=$2 from=$3 to=$4 expect=$5 dir="$build/plant-$1"
  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$root"/rtl/sram/*.sv "$dir/"
  if ! grep -qF -- "$from" "$dir/$file"; then
    echo "FAIL plant $name: line not found in $file"
    failed=$((failed + 1))
    return
  fi
  echo "planting $name"
  FROM=$from TO=$to perl -0pi -e 's/\Q$ENV{FROM}\E/$ENV{TO}/' "$dir/$file"
  iverilog -g2012 -o "$dir/tb.vvp" "$root/rtl/kp_pkg.sv" "$root"/rtl/cdc/*.sv "$dir/kp_sram_pkg.sv" \
    "$dir/kp_sram_prefetch.sv" "$dir/kp_sram_ctrl.sv" "$dir/kp_sram_scrub.sv" "$dir/kp_sram_port.sv" \
    "$root/tb/unit/sram/tb_sram_port.sv" > "$dir/build.log" 2>&1 && vvp -n "$dir/tb.vvp" > "$dir/run.log" 2>&1
  if ! grep -q -E '^[0-9]+ passed, [1-9][0-9]* failed$' "$dir/run.log"; then
    echo "FAIL plant $name not caught"
    failed=$((failed + 1))
  elif ! grep -q -F "FAIL $expect" "$dir/run.log"; then
    echo "FAIL plant $name caught, but not by \"$expect\""
    failed=$((failed + 1))
  else
    echo "PASS plant $name caught by \"$expect\""
    passed=$((passed + 1))
  fi
}

plant no-replay kp_sram_port.sv "        keep_send <= keep_head;" "        keep_send <= keep_send;" \
  "every write present after SRAM reset"
plant idle-early kp_sram_port.sv "assign writes_idle = running && !staged && keep_head == keep_tail;" \
  "assign writes_idle = sending && !staged && keep_head == keep_send;" "writes_idle low until replayed"
plant no-data-phase kp_sram_ctrl.sv "    stage2 <= stage1;" "    stage2 <= sram_rst ? '0 : stage1;" \
  "write data driven through reset"
plant no-drop kp_sram_ctrl.sv "assign scrub_overwritten = host_wrote && host_match && scrub_busy;" \
  "assign scrub_overwritten = 1'b0;" "host write wins over scrub write-back"
plant no-late-cancel kp_sram_ctrl.sv "(issue_writeback || scrub_overwritten)" "issue_writeback" \
  "host write one cycle after the scrub return wins"
plant scrub-beside-pop kp_sram_ctrl.sv "assign scrub_alone = !req_valid && !req_popped &&" \
  "assign scrub_alone = !req_valid &&" "one access granted per cycle"
plant scrub-epoch kp_sram_port.sv "(ret_head.scrub || ret_head.epoch == reset_epoch)" \
  "(ret_head.epoch == reset_epoch)" "scrub events counted and reported"
plant room-two-writes kp_sram_port.sv "{sram_ret_free_held[half], 1'b0} - 6'd3" \
  "{sram_ret_free_held[half], 1'b0} - 6'd2" "return room never overstated"
plant no-rewind kp_sram_scrub.sv "if (sram_rst || !run_seen) begin" "if (sram_rst) begin" \
  "dropping run rewinds the sweep to word 0"
plant short-pass kp_sram_scrub.sv "assign at_end      = {1'b0, scrub_addr} >= last_addr;" \
  "assign at_end      = {1'b0, scrub_addr} >= last_addr - 1'b1;" \
  "pass reads words 0 to SCRUB_SRAM_WORDS-1 in order"
plant close-take kp_sram_port.sv "            drop_due[i] <= 1'b0;" "" \
  "lookups across the closing cycle answered exactly once"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
