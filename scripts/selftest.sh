#!/usr/bin/env bash
# Checks of the checkers

# Each case feeds one of the top-level checks a bad input and passes only
# when the check fails, and fails for the reason planted. The few cases run
# with expect_pass feed a good input and pass only when the check passes.
set -u

scratch=${1:-build/top/selftest}
routed_dir=${2:-build/top/grade8/seed1}
# the speed grade of the routed run, which the pad budgets read their
# device figures for
grade=${3:-8}
mkdir -p "$scratch"
passed=0
failed=0

expect_failure() {
  local name=$1 pattern=$2
  shift 2
  echo "---- $name"
  if "$@" >"$scratch/$name.log" 2>&1; then
    echo "FAIL $name: the check passed on a bad input"
    failed=$((failed + 1))
  elif ! grep -q -E "$pattern" "$scratch/$name.log"; then
    echo "FAIL $name: the check failed without reporting '$pattern'"
    tail -5 "$scratch/$name.log" | sed 's/^/     /'
    failed=$((failed + 1))
  else
    echo "PASS $name: $(grep -E "$pattern" "$scratch/$name.log" | head -1)"
    passed=$((passed + 1))
  fi
}

expect_pass() {
  local name=$1 pattern=$2
  shift 2
  echo "---- $name"
  if "$@" >"$scratch/$name.log" 2>&1 && grep -q -E "$pattern" "$scratch/$name.log"; then
    echo "PASS $name: $(grep -E "$pattern" "$scratch/$name.log" | head -1)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: the check failed on a good input"
    tail -5 "$scratch/$name.log" | sed 's/^/     /'
    failed=$((failed + 1))
  fi
}

# pin check: a key lane moved to a right bank
sed 's/LOCATE COMP "key_data\[3\]" SITE "K2";/LOCATE COMP "key_data[3]" SITE "J19";/' \
  constraints/kingpost.lpf >"$scratch/moved_lane.lpf"
expect_failure pin-moved-lane "FAIL key pairs and clock on banks 6 and 7" \
  python3 scripts/pinplan.py check --lpf "$scratch/moved_lane.lpf" --scratch "$scratch"

# pin check: a result lane on a B pin, which has no true LVDS driver
sed 's/LOCATE COMP "res_data\[0\]" SITE "J19";/LOCATE COMP "res_data[0]" SITE "K19";/' \
  constraints/kingpost.lpf >"$scratch/b_pin.lpf"
expect_failure pin-result-b-pin "FAIL result pairs and clock on banks 2 and 3, A/B pairs only" \
  python3 scripts/pinplan.py check --lpf "$scratch/b_pin.lpf" --scratch "$scratch"

# pin check: an SRAM pin dropped, so the top banks are not all used
grep -v '"sram_dq\[7\]"' constraints/kingpost.lpf >"$scratch/dropped.lpf"
expect_failure pin-sram-dropped "top-bank pin .* unused" \
  python3 scripts/pinplan.py check --lpf "$scratch/dropped.lpf" --scratch "$scratch"

# pin check: the engine clock left at its grade 8 value in a grade 7 build
expect_failure pin-grade7-clock "eng_clk: 90.0 MHz, want 72.0" \
  python3 scripts/pinplan.py check --grade 7 --lpf constraints/kingpost.lpf --scratch "$scratch"

# pin check: a line that does not parse
{ cat constraints/kingpost.lpf; echo 'LOCATE COMP key_clk SITE H2'; } >"$scratch/unparsed.lpf"
expect_failure pin-unparsed-line "cannot parse" \
  python3 scripts/pinplan.py check --lpf "$scratch/unparsed.lpf" --scratch "$scratch"

# seed report: the committed seed misses one clock
mkdir -p "$scratch/seeds/seed1" "$scratch/seeds/seed2"
cat >"$scratch/seeds/seed1/pnr.log" <<'EOF'
Info: Max frequency for clock 'eng_clk': 86.10 MHz (FAIL at 90.00 MHz)
Info: Max frequency for clock 'rx_clk': 150.00 MHz (PASS at 120.00 MHz)
Info: Routing complete.
EOF
cat >"$scratch/seeds/seed2/pnr.log" <<'EOF'
Info: Max frequency for clock 'eng_clk': 91.00 MHz (PASS at 90.00 MHz)
3 Hold/min time violations (showing 10 worst paths):
Info: Routing complete.
EOF
expect_failure report-failing-seeds "FAIL at least one other seed" \
  python3 scripts/report.py seeds --build "$scratch/seeds" --committed 1 --seeds 2

# floorplan table: a cell that was never placed
cat >"$scratch/unplaced.json" <<'EOF'
{"modules": {"top": {"cells": {
  "key_rx.word_TRELLIS_FF_Q": {"type": "TRELLIS_FF", "attributes": {"NEXTPNR_BEL": "X3/Y40/SLICEA.FF0"}},
  "rx_fifo.held_word_TRELLIS_FF_Q": {"type": "TRELLIS_FF", "attributes": {}}}}}}
EOF
expect_failure floorplan-unplaced-cell "1 of 2 cells have no placed BEL, first rx_fifo" \
  python3 scripts/floorplan.py "$scratch/unplaced.json"

# content stamp: an input that cannot be read
expect_failure stamp-missing-input "cannot read" \
  python3 scripts/stamp.py "$scratch/x.sha" "$scratch/no_such_file.sv"

# lint: a module with an unused input
mkdir -p "$scratch/rtl"
cat >"$scratch/rtl/kp_lint_probe.sv" <<'EOF'
module kp_lint_probe (
  input  logic a,
  input  logic b,
  output logic y
);
  assign y = a;
endmodule
EOF
expect_failure lint-unused-input "FAIL lint kp_lint_probe" \
  env KP_RTL="$scratch/rtl/kp_lint_probe.sv" KP_PRIMITIVES="" KP_ENG_MHZ=90 \
  KP_LINT_DIR="$scratch/lint" bash flow/lint.sh

# reset bench: a soft reset that is half as long as specified
sed 's/localparam int SOFT_CYCLES = 64;/localparam int SOFT_CYCLES = 32;/' rtl/top/kp_resets.sv \
  >"$scratch/kp_resets_short.sv"
expect_failure bench-short-soft-reset "FAIL soft reset 1 lasts 64 to 72" \
  bash -c "iverilog -g2012 -DKP_ENG_MHZ=90 -o $scratch/short.vvp rtl/kp_pkg.sv tb/unit/top/tb_clocks_resets.sv \
    rtl/top/kp_clocks.sv $scratch/kp_resets_short.sv rtl/top/kp_reset_sync.sv rtl/cdc/kp_sync.sv \
    sim/primitives/*.v && vvp -n $scratch/short.vvp"

# pad budget: a figure missing for the grade
grep -v "^input_buffer,$grade," doc/sram_timing.csv >"$scratch/no_input_buffer.csv"
expect_failure pad-missing-figure "no grade $grade figure for input_buffer" \
  python3 scripts/pad_budget.py --grade "$grade" --figures "$scratch/no_input_buffer.csv" \
  --routed "$routed_dir/routed.json" --report "$routed_dir/report.json"

# pad budget: the routed report has lost the capture net of one data bit
python3 -c 'import json, sys
report = json.load(open(sys.argv[1]))
report["detailed_net_timings"] = [n for n in report["detailed_net_timings"] if n["net"] != "sram_dq_i[5]"]
json.dump(report, open(sys.argv[2], "w"))' "$routed_dir/report.json" "$scratch/no_capture_net.json"
expect_failure pad-missing-net "no sram_cap_clk flop loads .*sram_dq\[5\]" \
  python3 scripts/pad_budget.py --grade "$grade" --routed "$routed_dir/routed.json" --report "$scratch/no_capture_net.json"

# crossing check: an arc between two clocks that the plan does not list
cat >"$scratch/unlisted_report.json" <<'EOF'
{"fmax": {"$glbnet$eng_clk": {"achieved": 110.0, "constraint": 90},
          "$glbnet$qspi_sck": {"achieved": 130.0, "constraint": 50}},
 "detailed_net_timings": [{"net": "host.stray", "driver": "host.stray_TRELLIS_FF_Q", "port": "Q",
   "event": "posedge $glbnet$eng_clk",
   "endpoints": [{"cell": "host.u_target.count_TRELLIS_FF_Q", "port": "DI",
                  "event": "posedge $glbnet$qspi_sck", "delay": [1.0, 1.2]}]}]}
EOF
expect_failure crossing-unlisted-pair "FAIL eng_clk -> qspi_sck: .* between clocks that no row lists" \
  python3 scripts/crossings.py "$scratch/unlisted_report.json"

# crossing check: the key epoch also taken straight into a transmit flop,
# between two clocks whose rows are listed
python3 -c 'import copy, json, sys
report = json.load(open(sys.argv[1]))
net = next(n for n in report["detailed_net_timings"] if n["net"] == "result_asm.epoch_gray[0]")
stray = copy.deepcopy(net)
stray["endpoints"][0].update(cell="result_asm.u_tx.asked_words_TRELLIS_FF_Q", port="DI")
report["detailed_net_timings"].append(stray)
json.dump(report, open(sys.argv[2], "w"))' "$routed_dir/report.json" "$scratch/unsynchronized_epoch.json"
expect_failure crossing-unsynchronized-arc \
  "FAIL eng_clk -> tx_clk: result_asm.u_tx.asked_words_TRELLIS_FF_Q.DI lands on no listed synchronizer" \
  python3 scripts/crossings.py "$scratch/unsynchronized_epoch.json" --routed "$routed_dir/routed.json"

# crossing check: the live QSPI address read in reg_clk beside the held one
python3 -c 'import json, sys
report = json.load(open(sys.argv[1]))
report["detailed_net_timings"].append({"net": "host.u_target.word_addr[3]", "port": "Q",
  "driver": "host.u_target.word_addr_TRELLIS_FF_Q_3", "event": "posedge $glbnet$qspi_sck$TRELLIS_IO_IN",
  "endpoints": [{"cell": "host.irq_status_TRELLIS_FF_Q", "port": "DI", "event": "posedge $glbnet$reg_clk",
                 "delay": [2.0, 2.5]}]})
json.dump(report, open(sys.argv[2], "w"))' "$routed_dir/report.json" "$scratch/live_address.json"
expect_failure crossing-live-address \
  "FAIL qspi_sck -> reg_clk: host.irq_status_TRELLIS_FF_Q.DI .*launched by host.u_target.word_addr" \
  python3 scripts/crossings.py "$scratch/live_address.json" --routed "$routed_dir/routed.json"

# crossing check: qspi_cs_n reaching a reset input later than its bound
cat >"$scratch/slow_cs_report.json" <<'EOF'
{"fmax": {"$glbnet$reg_clk": {"achieved": 150.0, "constraint": 50},
          "$glbnet$qspi_sck": {"achieved": 130.0, "constraint": 50}},
 "detailed_net_timings": [{"net": "qspi_cs_n$TRELLIS_IO_IN", "driver": "qspi_cs_n$tr_io", "port": "O",
   "event": "<async>",
   "endpoints": [{"cell": "host.u_target.count_TRELLIS_FF_Q", "port": "LSR",
                  "event": "posedge $glbnet$qspi_sck", "delay": [9.1, 9.1]}]}]}
EOF
expect_failure crossing-slow-cs-reset "FAIL qspi_cs_n -> qspi_sck: worst 9.10 ns, bound 8.00 ns" \
  python3 scripts/crossings.py "$scratch/slow_cs_report.json"

# latency: the routed clocks with eng_clk at its grade 7 value, then too slow,
# then without sram_clk. At 69 MHz the receive backlog is still bounded, so only
# the sum can fail.
python3 -c 'import json, sys
report = json.load(open(sys.argv[1]))
for mhz, path in ((72, sys.argv[2]), (69, sys.argv[3])):
    report["fmax"]["$glbnet$eng_clk"]["constraint"] = mhz
    json.dump(report, open(path, "w"))
del report["fmax"]["$glbnet$sram_clk"]
json.dump(report, open(sys.argv[4], "w"))' "$routed_dir/report.json" "$scratch/grade7_clocks.json" \
  "$scratch/slow_engine.json" "$scratch/no_sram_clock.json"
expect_pass latency-grade7 "PASS worst case" python3 scripts/latency.py --report "$scratch/grade7_clocks.json"
expect_failure latency-slow-engine "FAIL worst case .* margin -" \
  python3 scripts/latency.py --report "$scratch/slow_engine.json"
expect_failure latency-missing-clock "reports no sram_clk" \
  python3 scripts/latency.py --report "$scratch/no_sram_clock.json"

# clock net check: the host port with a flop clocked by qspi_cs_n
sed 's/always_ff @(posedge qspi_sck or posedge blocked)/always_ff @(posedge qspi_cs_n or posedge blocked)/' \
  rtl/host/kp_qspi_target.sv >"$scratch/kp_qspi_target_cs_clock.sv"
echo "---- synthesizing kp_host with the planted clock"
expect_failure clock-net-data-clock "FAIL qspi_cs_n: 1 TRELLIS_FF" \
  bash -c "grep -q 'posedge qspi_cs_n or' $scratch/kp_qspi_target_cs_clock.sv \
    && KP_TOP=kp_host KP_JSON=$scratch/kp_host_cs_clock.json KP_STAT=$scratch/kp_host_cs_clock.stat \
       KP_SLANG_FLAGS='' KP_RTL='rtl/kp_pkg.sv rtl/cdc/kp_sync.sv rtl/cdc/kp_cdc_fifo.sv \
       rtl/host/kp_error_queue.sv $scratch/kp_qspi_target_cs_clock.sv rtl/host/kp_host.sv' \
       yosys -q -l $scratch/kp_host_cs_clock.log -c flow/synth.tcl >/dev/null \
    && python3 scripts/clock_nets.py $scratch/kp_host_cs_clock.json"
# pad budget: the enable of one data pad is left in the fabric, and one address
# register takes the rising edge
python3 -c 'import json, sys
def load():
    design = json.load(open(sys.argv[1]))
    return design, next(m for m in design["modules"].values() if m.get("ports"))
def pad(top, port, index):
    bit = top["ports"][port]["bits"][index]
    return next(c for c in top["cells"].values()
                if c["type"] == "TRELLIS_IO" and c["connections"].get("B") == [bit])
def driver(top, bit):
    return next(c for c in top["cells"].values()
                if any(d == "output" and c["connections"].get(p) == [bit] for p, d in c["port_directions"].items()))
design, top = load()
pad(top, "sram_dq", 3)["connections"]["IOLTO"] = []
json.dump(design, open(sys.argv[2], "w"))
design, top = load()
driver(top, pad(top, "sram_a", 0)["connections"]["IOLDO"][0])["parameters"]["CLKOMUX"] = "CLK"
json.dump(design, open(sys.argv[3], "w"))' "$routed_dir/routed.json" "$scratch/enable_in_fabric.json" \
  "$scratch/rising_io_register.json"
expect_failure pad-enable-in-fabric "sram_dq\[3\]: the tristate is not registered in its I/O cell" \
  python3 scripts/pad_budget.py --grade "$grade" --routed "$scratch/enable_in_fabric.json" --report "$routed_dir/report.json"
expect_failure pad-rising-io-register "sram_a\[0\]: .* does not take the falling edge" \
  python3 scripts/pad_budget.py --grade "$grade" --routed "$scratch/rising_io_register.json" --report "$routed_dir/report.json"

# pad budget: the route into one I/O register takes 3 ns longer
python3 -c 'import json, sys
report = json.load(open(sys.argv[1]))
endpoint = next(e for n in report["detailed_net_timings"] for e in n["endpoints"]
                if e["port"] == "TXDATA0" and e["event"] == "posedge $glbnet$sram_clk")
endpoint["delay"] = [d + 3.0 for d in endpoint["delay"]]
json.dump(report, open(sys.argv[2], "w"))' "$routed_dir/report.json" "$scratch/slow_io_register.json"
expect_failure pad-slow-half-cycle "FAIL half cycle into the I/O registers" \
  python3 scripts/pad_budget.py --grade "$grade" --routed "$routed_dir/routed.json" --report "$scratch/slow_io_register.json"

# QSPI budget: a host that needs more setup than a clock leaves
# 12 ns is more than the 11.8 ns that the clock, buffer and board figures
# leave of the 20 ns clock, so the case fails whatever the placement.
sed 's/^host_setup,all,2.0,2.0,/host_setup,all,12.0,12.0,/' doc/qspi_timing.csv >"$scratch/slow_host.csv"
expect_failure qspi-slow-host "FAIL read data setup at the host" \
  python3 scripts/qspi_budget.py --grade "$grade" --figures "$scratch/slow_host.csv" \
  --routed "$routed_dir/routed.json" --report "$routed_dir/report.json"

# QSPI budget: the routed report has lost the qspi_cs_n net
python3 -c 'import json, sys
report = json.load(open(sys.argv[1]))
report["detailed_net_timings"] = [n for n in report["detailed_net_timings"] if n["net"] != "qspi_cs_n$TRELLIS_IO_IN"]
json.dump(report, open(sys.argv[2], "w"))' "$routed_dir/report.json" "$scratch/no_select_net.json"
expect_failure qspi-missing-net "FAIL routed delays agree with nextpnr: .* is not in the report" \
  python3 scripts/qspi_budget.py --grade "$grade" --routed "$routed_dir/routed.json" --report "$scratch/no_select_net.json"

# QSPI budget: the enable LUT keeps the drivers on while qspi_cs_n is high
python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
module = next(iter(design["modules"].values()))
cells = module["cells"]
bits = {}
for name, net in module["netnames"].items():
    for bit in net["bits"]:
        bits[bit] = name
pad = next(c for c in cells.values() if c["type"] == "TRELLIS_IO" and bits.get(c["connections"]["B"][0]) == "qspi_io[0]")
enable = pad["connections"]["T"][0]
lut = next(c for c in cells.values() if c["type"] == "TRELLIS_COMB" and c["connections"].get("F") == [enable])
lut["parameters"]["INITVAL"] = "0" * 16
json.dump(design, open(sys.argv[2], "w"))' "$routed_dir/routed.json" "$scratch/enable_held.json"
expect_failure qspi-enable-held "FAIL budget inputs: .*does not turn off the qspi_io" \
  python3 scripts/qspi_budget.py --grade "$grade" --routed "$scratch/enable_held.json" --report "$routed_dir/report.json"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
