#!/usr/bin/env bash
# Out-of-context timing of the link units
set -euo pipefail

top=${1:?usage: ooc.sh kp_key_rx|kp_result_asm|kp_rx_fifo [seed] [grade]}
seed=${2:-1}
grade=${3:-7}
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/links/ooc-$top-g$grade-$seed
mkdir -p "$out"
export TMPDIR=/tmp

case $grade in
  8) eng_mhz=90 ;;
  7) eng_mhz=72 ;;
  *) echo "ooc: grade must be 7 or 8"; exit 1 ;;
esac

# Each clock is held a third above its grade 7 frequency, on both grades
case $top in
  kp_key_rx)     clocks="rx_clk=160" ;;
  kp_result_asm) clocks="eng_clk=96 tx_clk=160 reg_clk=66.67" ;;
  kp_rx_fifo)    clocks="rx_clk=160 eng_clk=96" ;;
  *)             echo "ooc: no clocks known for $top"; exit 1 ;;
esac

echo "ooc: synthesizing $top with the $eng_mhz MHz engine clock"
cd "$root"
rtl="rtl/kp_pkg.sv $(ls rtl/*/*_pkg.sv | sort | tr '\n' ' ') $(ls rtl/*/*.sv | grep -v _pkg.sv | sort | tr '\n' ' ')"
KP_TOP=$top KP_JSON=$out/$top.json KP_STAT=$out/stat.txt KP_RTL="$rtl" \
  KP_SLANG_FLAGS="-D KP_ENG_MHZ=$eng_mhz" \
  yosys -q -l "$out/yosys.log" -c flow/synth.tcl >/dev/null

echo "ooc: clock targets $clocks"
: > "$out/clocks.py"
for clock in $clocks; do
  echo "ctx.addClock(\"${clock%=*}\", ${clock#*=})" >> "$out/clocks.py"
done

# A missed clock makes nextpnr exit with an error, which is reported after the figures.
echo "ooc: placing and routing grade $grade, seed $seed"
status=0
nextpnr-ecp5 --85k --package CABGA381 --speed "$grade" --out-of-context --placer static \
  --seed "$seed" --threads 1 --json "$out/$top.json" --pre-pack "$out/clocks.py" \
  --report "$out/report.json" --detailed-timing-report --log "$out/nextpnr.log" -q || status=$?

echo "ooc: results"
grep -E "Max frequency for clock" "$out/nextpnr.log" | tail -n "$(echo $clocks | wc -w)"
grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|CCU2C|TRELLIS_DPR16X4)$" "$out/stat.txt"
if [ "$status" -ne 0 ] || ! grep -q "Max frequency for clock" "$out/nextpnr.log"; then
  echo "ooc: $top grade $grade seed $seed FAILED"
  exit 1
fi
echo "ooc: $top grade $grade seed $seed met every target"
