#!/usr/bin/env bash
# Out-of-context timing of the link units
set -euo pipefail

top=${1:?usage: ooc.sh kp_key_rx|kp_result_asm|kp_rx_fifo [seed]}
seed=${2:-1}
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/links/ooc-$top-$seed
mkdir -p "$out"
export TMPDIR=/tmp

echo "ooc: synthesizing $top"
sources="$root/rtl/kp_pkg.sv $root/rtl/cdc/*.sv $root/rtl/link/*.sv"
yosys -q -l "$out/yosys.log" -p "read_slang $sources --top $top; synth_ecp5 -nowidelut -top $top -json $out/$top.json; tee -q -o $out/stat.txt stat"

echo "ooc: constraining every clock of $top to 160 MHz"
case $top in
  kp_key_rx)     clocks="rx_clk" ;;
  kp_result_asm) clocks="eng_clk tx_clk reg_clk" ;;
  kp_rx_fifo)    clocks="rx_clk eng_clk" ;;
  *)             echo "ooc: no clocks known for $top"; exit 1 ;;
esac
: > "$out/clocks.py"
for clock in $clocks; do
  echo "ctx.addClock(\"$clock\", 160)" >> "$out/clocks.py"
done

# A missed clock makes nextpnr exit with an error, which is reported after the figures.
echo "ooc: placing and routing seed $seed"
status=0
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
  --seed "$seed" --json "$out/$top.json" --pre-pack "$out/clocks.py" \
  --report "$out/report.json" --log "$out/nextpnr.log" -q || status=$?

echo "ooc: results"
grep -E "Max frequency for clock" "$out/nextpnr.log" | tail -n "$(echo $clocks | wc -w)"
grep -E "Total LUT4s|Total DFFs|TRELLIS_COMB|DP16KD" "$out/nextpnr.log" | tail -n 4
if [ "$status" -ne 0 ] || ! grep -q "Max frequency for clock" "$out/nextpnr.log"; then
  echo "ooc: $top seed $seed FAILED"
  exit 1
fi
echo "ooc: $top seed $seed met 160 MHz"
