#!/usr/bin/env bash
# Link unit benches
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/links/unit
mkdir -p "$out"
passed=0
failed=0

# Run one bench and count its own summary line. A missing summary line is a failure.
bench() {
  local name=$1 rtl=$2 bench_file=$3
  shift 3
  local log=$out/$name.log
  local sources=("$rtl/kp_pkg.sv" "$rtl"/cdc/*.sv "$rtl"/link/*.sv "$bench_file")
  if ! iverilog -g2012 -o "$out/$name.vvp" "${sources[@]}" 2> "$out/$name.build.log"; then
    echo "  $name: does not build (see $out/$name.build.log)"
    return 2
  fi
  timeout 900 vvp -n "$out/$name.vvp" "$@" > "$log" 2>&1
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ -z "$summary" ]; then
    echo "  $name: no summary line (crash or time-out, see $log)"
    return 2
  fi
  echo "  $name: $summary"
  [ "$(echo "$summary" | awk '{print $3}')" = "0" ]
}

record() {
  if "$@"; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

echo "link benches"
tb=$root/tb/unit/link
record bench cdc_fast_write   "$root/rtl" "$tb/tb_cdc_fifo.sv" +wr_half=4167 +rd_half=5555 +seed=1
record bench cdc_fast_read    "$root/rtl" "$tb/tb_cdc_fifo.sv" +wr_half=5555 +rd_half=4167 +seed=2
record bench cdc_slow_read    "$root/rtl" "$tb/tb_cdc_fifo.sv" +wr_half=4167 +rd_half=20000 +seed=3
record bench cdc_slow_write   "$root/rtl" "$tb/tb_cdc_fifo.sv" +wr_half=20000 +rd_half=4167 +seed=4
record bench cdc_near_equal   "$root/rtl" "$tb/tb_cdc_fifo.sv" +wr_half=4167 +rd_half=4170 +seed=5
record bench key_rx_seed1     "$root/rtl" "$tb/tb_key_rx.sv" +seed=1
record bench key_rx_seed2     "$root/rtl" "$tb/tb_key_rx.sv" +seed=2
record bench result_asm_90    "$root/rtl" "$tb/tb_result_asm.sv" +seed=1
record bench result_asm_72    "$root/rtl" "$tb/tb_result_asm.sv" +seed=2 +eng_half=6944

# Plant one bug in a copy of the RTL and expect the bench to fail
mutant() {
  local name=$1 file=$2 find=$3 replace=$4 bench_file=$5
  shift 5
  local copy=$out/mutant-$name
  rm -rf "$copy"
  cp -r "$root/rtl" "$copy"
  if ! python3 - "$copy/$file" "$find" "$replace" <<'EOF'
import sys
path, find, replace = sys.argv[1:]
text = open(path).read()
if text.count(find) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(find, replace))
EOF
  then
    echo "  mutant $name: pattern not found once in $file"
    return 1
  fi
  bench "mutant-$name" "$copy" "$bench_file" "$@"
  if [ $? -eq 1 ]; then
    echo "  mutant $name: caught"
    return 0
  fi
  echo "  mutant $name: NOT caught"
  return 1
}

# Run each bench against planted bugs, which it must catch
if [ "${1:-}" = "--mutants" ]; then
  echo "planted bugs"
  record mutant early_ready cdc/kp_cdc_fifo.sv \
    "          if (!ack_seen) begin" \
    "          if (1'b1) begin" \
    "$tb/tb_cdc_fifo.sv" +wr_half=4167 +rd_half=5555 +seed=1
  record mutant stale_read_pointer cdc/kp_cdc_fifo.sv \
    "      rd_addr      <= '0;
      rd_gray      <= '0;" \
    "" \
    "$tb/tb_cdc_fifo.sv" +wr_half=4167 +rd_half=5555 +seed=1
  record mutant one_sided_read cdc/kp_cdc_fifo.sv \
    "      else if (read_state != R_ACK)
        read_state <= R_BUSY;" \
    "      else if (read_state != R_ACK)
        read_state <= R_READY;" \
    "$tb/tb_cdc_fifo.sv" +wr_half=4167 +rd_half=5555 +seed=1
  record mutant rx_fifo_engine_reset link/kp_rx_fifo.sv \
    ".rd_rst        (eng_rst)," \
    ".rd_rst        (1'b0)," \
    "$tb/tb_key_rx.sv" +seed=1
  record mutant held_word_kept link/kp_rx_fifo.sv \
    "      if (!bank_rd_ready[b]) begin" \
    "      if (1'b0) begin" \
    "$tb/tb_key_rx.sv" +seed=1
  record mutant held_word_not_refilled link/kp_rx_fifo.sv \
    "end else if (!held_valid[b] || bank_pop[b]) begin" \
    "end else if (!held_valid[b]) begin" \
    "$tb/tb_key_rx.sv" +seed=1
  record mutant reads_through_clock_loss link/kp_rx_fifo.sv \
    "banks_ready <= eng_ready && !clock_lost;" \
    "banks_ready <= eng_ready;" \
    "$tb/tb_key_rx.sv" +seed=1
  record mutant keys_open_lock_only link/kp_rx_fifo.sv \
    "keys_open <= &open_seen && eng_ready && !clock_lost && !eng_rst;" \
    "keys_open <= open_seen[1];" \
    "$tb/tb_key_rx.sv" +seed=1
  record mutant keys_open_before_ready link/kp_rx_fifo.sv \
    "write_open <= link_locked && rx_ready;" \
    "write_open <= link_locked;" \
    "$tb/tb_key_rx.sv" +seed=1
  record mutant three_failures link/kp_key_rx.sv \
    "if (fail_age[LOSS_FAILURES-2] < AGE_BITS'(LOSS_WINDOW)) begin" \
    "if (fail_age[LOSS_FAILURES-3] < AGE_BITS'(LOSS_WINDOW)) begin" \
    "$tb/tb_key_rx.sv" +seed=1
  record mutant short_window link/kp_key_rx.sv \
    "parameter int LOSS_WINDOW   = 1024" \
    "parameter int LOSS_WINDOW   = 512" \
    "$tb/tb_key_rx.sv" +seed=1
  record mutant request_through_training link/kp_key_rx.sv \
    "        // Restart the hunting count on every training word
        good_run   <= 3'd0;
        hunt_words <= 7'd0;" \
    "        good_run   <= 3'd0;" \
    "$tb/tb_key_rx.sv" +seed=1
  record mutant short_deskew link/kp_key_rx.sv \
    "reach_mark[s]    <= (bit_age <= 5'(18 - s));" \
    "reach_mark[s]    <= (bit_age <= 5'(17 - s));" \
    "$tb/tb_key_rx.sv" +seed=1
  record mutant flush_end_only link/kp_rx_fifo.sv \
    "flush_pulse     <= (flushing != flushing_before);" \
    "flush_pulse     <= (!flushing && flushing_before);" \
    "$tb/tb_key_rx.sv" +seed=1
  record mutant no_clock_watch link/kp_rx_fifo.sv \
    "assign flushing = eng_rst || !eng_ready || clock_lost;" \
    "assign flushing = eng_rst || !eng_ready;" \
    "$tb/tb_key_rx.sv" +seed=1
  record mutant burst_no_request link/kp_key_rx.sv \
    "if (burst_arrived && ask_left == 9'd0) begin" \
    "if (1'b0) begin" \
    "$tb/tb_key_rx.sv" +seed=1
  record mutant burst_no_gap link/kp_key_rx.sv \
    "        far_retrain <= 1'b0;
        far_hold    <= 2'd3;" \
    "        far_retrain <= 1'b1;
        far_hold    <= 2'd0;" \
    "$tb/tb_key_rx.sv" +seed=1
  record mutant any_training_word link/kp_key_rx.sv \
    "assign training_word = word_training && pattern_ok;" \
    "assign training_word = word_training;" \
    "$tb/tb_key_rx.sv" +seed=1
  record mutant ones_reopen_burst link/kp_key_rx.sv \
    "    end else begin
      burst_open  <= 1'b0;
      burst_armed <= 1'b0;
    end" \
    "    end else begin
      burst_open  <= 1'b0;
      burst_armed <= 1'b1;
    end" \
    "$tb/tb_key_rx.sv" +seed=1
  record mutant burst_request_locked_only link/kp_key_rx.sv \
    "if (burst_arrived && ask_left == 9'd0) begin" \
    "if (burst_arrived && ask_left == 9'd0 && state == LOCKED) begin" \
    "$tb/tb_key_rx.sv" +seed=1
  record mutant requested_burst_requests link/kp_key_rx.sv \
    "if (burst_arrived && ask_left == 9'd0) begin" \
    "if (burst_arrived) begin" \
    "$tb/tb_key_rx.sv" +seed=1
  record mutant request_never_expires link/kp_key_rx.sv \
    "      else if (ask_left != 9'd0)
        ask_left <= ask_left - 9'd1;" \
    "" \
    "$tb/tb_key_rx.sv" +seed=1
  record mutant crc_polynomial link/kp_link_crc.sv \
    "(feedback ? 8'h07 : 8'h00)" \
    "(feedback ? 8'h05 : 8'h00)" \
    "$tb/tb_result_asm.sv" +seed=1
  record mutant no_epoch_drop link/kp_result_packer.sv \
    "if (epoch != current) begin" \
    "if (1'b0) begin" \
    "$tb/tb_result_asm.sv" +seed=1
  record mutant short_training link/kp_result_asm.sv \
    "parameter int BURST_PIECES     = 8" \
    "parameter int BURST_PIECES     = 4" \
    "$tb/tb_result_asm.sv" +seed=1
  record mutant level_request link/kp_result_tx.sv \
    "(far_request && !far_before && quiet_left == '0)" \
    "(far_request && quiet_left == '0)" \
    "$tb/tb_result_asm.sv" +seed=1
  record mutant no_guard link/kp_result_tx.sv \
    "(far_request && !far_before && quiet_left == '0)" \
    "(far_request && !far_before)" \
    "$tb/tb_result_asm.sv" +seed=1
  record mutant guard_from_first_piece link/kp_result_tx.sv \
    "      if (in_burst)
        quiet_left <= QUIET_BITS'(GUARD_WORDS);" \
    "      if (next_piece && pieces_left == '0)
        quiet_left <= QUIET_BITS'(GUARD_WORDS);" \
    "$tb/tb_result_asm.sv" +seed=1
  record mutant no_automatic_burst link/kp_result_tx.sv \
    "|| asked_words == REQUEST_BITS'(REQUEST_WORDS))" \
    ")" \
    "$tb/tb_result_asm.sv" +seed=1
  record mutant discard_in_burst link/kp_result_tx.sv \
    "next_pop   <= (phase == 2'd2) && take_frame && !frame_empty && !tx_rst;" \
    "next_pop   <= (phase == 2'd2) && !frame_empty && !tx_rst;" \
    "$tb/tb_result_asm.sv" +seed=1
  record mutant burst_behind_backlog link/kp_result_tx.sv \
    "assign take_piece = !piece_due && burst_due && (forced || frame_empty);" \
    "assign take_piece = !piece_due && burst_due;" \
    "$tb/tb_result_asm.sv" +seed=1
  record mutant reset_burst_split link/kp_result_tx.sv \
    "&& burst_due && (forced || frame_empty);" \
    "&& burst_due && frame_empty;" \
    "$tb/tb_result_asm.sv" +seed=1
  record mutant lock_from_link link/kp_result_asm.sv \
    ".link_locked   (open_seen)," \
    ".link_locked   (1'b1)," \
    "$tb/tb_result_asm.sv" +seed=1
  record mutant epoch_jump link/kp_result_tx.sv \
    "assign epoch_next = (sent_epoch != key_epoch) ? sent_epoch + 4'd1 : sent_epoch;" \
    "assign epoch_next = key_epoch;" \
    "$tb/tb_result_asm.sv" +seed=1
  record mutant tx_reset_unreported link/kp_result_asm.sv \
    "tx_reset_seen <= !eng_rst && (frame_lost || (frame_ready && !ready_before && !engine_reset_seen));" \
    "tx_reset_seen <= !eng_rst && frame_lost;" \
    "$tb/tb_result_asm.sv" +seed=1
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
