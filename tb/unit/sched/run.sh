#!/usr/bin/env bash
# Scheduler unit bench and its planted bugs
set -u

out=${1:-build/sched/unit}
rtl=(rtl/kp_pkg.sv rtl/sched/kp_sched_parser.sv rtl/sched/kp_sched_update.sv rtl/sched/kp_sched.sv)
bench=tb/unit/sched/tb_sched.sv
mkdir -p "$out"
passed=0
failed=0

# Record one step from a bench log that must end with "N passed, 0 failed"
judge() {
  local name=$1 log=$2
  if grep -q -E '^[0-9]+ passed, 0 failed$' "$log"; then
    echo "PASS $name: $(grep -E "^[0-9]+ passed" "$log" | tail -1)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: $(grep -E 'passed|FAIL' "$log" | tail -3 | tr '\n' ' ')"
    failed=$((failed + 1))
  fi
}

# Run the bench in Icarus
echo "bench: icarus"
if iverilog -g2012 -o "$out/tb.vvp" "${rtl[@]}" "$bench" > "$out/icarus.build.log" 2>&1; then
  vvp -n "$out/tb.vvp" > "$out/icarus.log" 2>&1
  judge "icarus bench" "$out/icarus.log"
else
  echo "FAIL icarus build, see $out/icarus.build.log"
  failed=$((failed + 1))
fi

# Run the bench in Verilator
echo "bench: verilator"
if verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module tb_sched -Mdir "$out/verilator" \
     "${rtl[@]}" "$bench" > "$out/verilator.build.log" 2>&1; then
  "$out/verilator/Vtb_sched" > "$out/verilator.log" 2>&1
  judge "verilator bench" "$out/verilator.log"
else
  echo "FAIL verilator build, see $out/verilator.build.log"
  failed=$((failed + 1))
fi

# Plant one bug per rule in a copy and expect the bench to fail, on a named
# check when one is given
plant() {
  local name=$1 file=$2 from=$3 to=$4 expect=${5:-} dir="$out/plant-$1"
  rm -rf "$dir"
  mkdir -p "$dir"
  cp rtl/sched/*.sv "$dir/"
  if ! grep -qF -- "$from" "$dir/$file"; then
    echo "FAIL plant $name: line not found in $file"
    failed=$((failed + 1))
    return
  fi
  FROM=$from TO=$to perl -0pi -e 's/\Q$ENV{FROM}\E/$ENV{TO}/' "$dir/$file"
  iverilog -g2012 -o "$dir/tb.vvp" rtl/kp_pkg.sv "$dir"/kp_sched_parser.sv "$dir"/kp_sched_update.sv \
    "$dir"/kp_sched.sv "$bench" > "$dir/build.log" 2>&1 && vvp -n "$dir/tb.vvp" > "$dir/run.log" 2>&1
  if ! grep -q -E '^[0-9]+ passed, [1-9][0-9]* failed$' "$dir/run.log"; then
    echo "FAIL plant $name not caught"
    failed=$((failed + 1))
  elif [ -n "$expect" ] && ! grep -q -F "FAIL $expect" "$dir/run.log"; then
    echo "FAIL plant $name caught, but not by \"$expect\""
    failed=$((failed + 1))
  else
    echo "PASS plant $name caught: $(grep -m1 -F "FAIL ${expect}" "$dir/run.log")"
    passed=$((passed + 1))
  fi
}

plant pass-wait kp_sched_update.sv "(spacing <= 3'd1) & (~head.publish | pass_clear)" "(spacing <= 3'd1)" \
  "publish: second publish after the straddling second pass"
plant pass-at-issue kp_sched.sv "if (lane_end[l].op == OP_V6 && !lane_end[l].second_pass) begin" \
  "if (next_issue[l].op == OP_V6 && !next_issue[l].second_pass) begin" "publish: second publish after the straddling second pass"
plant pass-one-early kp_sched_update.sv "assign pass_clear = passing[~gen] ==" "assign pass_clear = passing[~gen] - 1'b1 ==" \
  "publish: second publish after the straddling second pass"
plant late-publish kp_sched_update.sv "(~head.publish | pass_clear)" "(~head.publish | pass_idle)" \
  "publish rate: command queue never full at 72 MHz"
plant fence-ahead kp_sched_update.sv "fence_second & other_idle & marks_empty & idle_q;" "fence_second & other_idle;" \
  "applied: TW_APPLIED counts each fence with FENCE_DONE"
plant fence-counted-late kp_sched_update.sv "tw_applied <= consumed + 32'(finish_go);" "tw_applied <= consumed;" \
  "applied: TW_APPLIED counts each fence with FENCE_DONE"
plant sram-publish kp_sched_update.sv "(~head.publish | (fence_second & other_idle))" "1'b1" \
  "publish: SRAM publish waits for the older lookup"
plant offer-hold kp_sched_update.sv "idle_q <= sram_writes_idle & ~send_go & ~sram_wr_valid &" "idle_q <= sram_writes_idle &" \
  "SRAM: publish held from the send"
plant applied-early kp_sched_update.sv "tw_applied <= marks[mark_head[2:0]] - 32'd1;" "tw_applied <= consumed;" "applied:"
plant applied-cleared kp_sched_update.sv "if (board_rst) begin" "if (board_rst | rst) begin" "applied: engine reset keeps"
plant stale-choice kp_sched_update.sv "assign quiet = ~send_go & " "assign quiet = " "cadence: no commands applied"
plant fence-drain kp_sched_update.sv "drains & ~fence_second & other_idle" "drains & ~fence_second"
plant write-first kp_sched.sv "write_taken = write_ok & ~busy[0] & ~busy[1];" "write_taken = write_ok;"
plant stray-second kp_sched_parser.sv "KW_V6_SECOND && after_first[i];" "KW_V6_SECOND;"
plant no-settle kp_sched_update.sv "(settle == 2'd0)" "1'b1"
plant no-spacing kp_sched_update.sv "& (spacing <= 3'd1)" "" "spacing:"
plant write-storm kp_sched.sv "write_taken = write_ok & ~busy[0] & ~busy[1];" \
  "write_taken = (write_ok | update.head_valid) & ~busy[0] & ~busy[1];" "headroom: writes at least 8 cycles apart"
plant one-entry kp_sched_update.sv "((stored != 2'd2) | consume)" "((stored == 2'd0) | consume)" "prefetch: buffered command"
plant overfill kp_sched_update.sv "((stored != 2'd2) | consume)" "1'b1" "prefetch: pops stop"
plant pop-every-cycle kp_sched_update.sv "~cmd_empty & ~cmd_pop &" "~cmd_empty &" "cadence: cmd_pop never"
plant comb-pop kp_sched_update.sv \
  $'always_ff @(posedge clk) begin\n    if (rst) begin\n      cmd_pop <= 1\'b0;\n    end else begin\n      cmd_pop <= ~cmd_empty & ~cmd_pop &' \
  $'always_comb begin\n    if (1\'b0) begin\n      cmd_pop = 1\'b0;\n    end else begin\n      cmd_pop = ~cmd_empty &' \
  "cadence: cmd_pop changes only"
plant fifo-head kp_sched_update.sv "assign is_sram    = head.target" "assign is_sram    = cmd_data.target"
plant epoch-cleared kp_sched.sv "if (board_rst) begin" "if (board_rst | eng_rst) begin" "epoch:"
plant no-exit-step kp_sched.sv "assign engine_exit = engine_was_reset & ~eng_rst;" "assign engine_exit = 1'b0;" "epoch:"
plant no-tx-reset kp_sched.sv "rx_flush | tx_reset_seen)" "rx_flush)" "epoch: tx_reset_seen"
plant every-pulse kp_sched.sv "if (rx_flush & ~flush_open)" "if (rx_flush)" "counters:"
plant one-reject kp_sched.sv "crc_errors + 32'(rejects_counted)" "crc_errors + 32'(rejects_counted != 3'd0)" \
  "counters: two reject"
plant late-epoch kp_sched.sv "assign cur_epoch = epoch_base + 4'(epoch_step);" "assign cur_epoch = epoch_base;" \
  "epoch: every event shows"
plant two-word-take kp_sched.sv ".rx_valid    (rx_valid)," ".rx_valid    (rx_valid & 4'b0011)," \
  "headroom: backlog within"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
