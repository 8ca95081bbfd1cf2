#!/usr/bin/env bash
# Host port unit bench and its planted bugs
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/host/tb_host
mkdir -p "$build"
top=tb_host
sources=(
  "$root/rtl/kp_pkg.sv" "$root"/rtl/cdc/*.sv
  "$root/rtl/host/kp_qspi_target.sv" "$root/rtl/host/kp_error_queue.sv" "$root/rtl/host/kp_host.sv"
  "$root/tb/unit/host/tb_host.sv"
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
  cp "$root"/rtl/host/*.sv "$dir/"
  if ! grep -qF -- "$from" "$dir/$file"; then
    echo "FAIL plant $name: line not found in $file"
    failed=$((failed + 1))
    return
  fi
  echo "planting $name"
  FROM=$from TO=$to perl -0pi -e 's/\Q$ENV{FROM}\E/$ENV{TO}/' "$dir/$file"
  iverilog -g2012 -o "$dir/tb.vvp" "$root/rtl/kp_pkg.sv" "$root"/rtl/cdc/*.sv "$dir/kp_qspi_target.sv" \
    "$dir/kp_error_queue.sv" "$dir/kp_host.sv" "$root/tb/unit/host/tb_host.sv" > "$dir/build.log" 2>&1 \
    && vvp -n "$dir/tb.vvp" > "$dir/run.log" 2>&1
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

plant port-open kp_host.sv "assign port_closed = reset_flags[0] || reset_flags[1];" \
  "assign port_closed = 1'b0;" "commands discarded after engine reset"
plant register-reset-open kp_host.sv "assign port_closed = reset_flags[0] || reset_flags[1];" \
  "assign port_closed = reset_flags[1];" "commands discarded after register reset"
plant no-queue-flag kp_host.sv "assign queue_lost  = queue_was_ready && !cmd_ready && !reg_rst;" \
  "assign queue_lost  = 1'b0;" "engine reset flagged by the queue"
plant pair-across kp_qspi_target.sv "      pair_second <= 1'b0;" "" "half commands discarded"
plant no-cut kp_qspi_target.sv "      cut <= 1'b1;" "      cut <= 1'b0;" "cut transfer ignored"
plant early-drive kp_qspi_target.sv "reading && count >= 5'd14 && accepting" \
  "reading && count >= 5'd4 && accepting" "host and target never drive the lines together"
plant falling-edge-launch kp_qspi_target.sv $'always_ff @(posedge qspi_sck)\n    if (reading' \
  $'always_ff @(negedge qspi_sck)\n    if (reading' "five-word bursts at 50 MHz, every reg_clk phase, shortest read delay"
plant one-per-copy kp_host.sv "crc_errors + 32'(crc_step)" "crc_errors + 32'(crc_step != 16'd0)" \
  "CRC errors counted across the wrap"
plant log-stalls kp_host.sv "assign log_refused = entry_arrived && !reg_rst && log_count == 5'(LOG_DEPTH);" \
  "assign log_refused = 1'b0;" "events past a full log counted in ERRLOG_LOST"
plant lost-kept kp_host.sv "- lost_returned;" ";" "ERRLOG_LOST clears on read"
plant one-lane-counted kp_host.sv " + 32'(parity_error[1].valid);" ";" "parity events of both lanes counted"
plant burst-uncounted kp_error_queue.sv "dropped      <= dropped + 32'(\$countones(discard_seen));" "dropped      <= dropped;" \
  "every event of a burst logged or counted"
plant words-unlimited kp_host.sv "write_data > 32'(1 << SRAM_ABITS)" "1'b0" "SCRUB_SRAM_WORDS limited to 524288"
plant irq-lost-bit kp_host.sv "assign irq_raised  = {lost_seen," "assign irq_raised  = {1'b0," \
  "discard sets IRQ_STATUS bit 3"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
