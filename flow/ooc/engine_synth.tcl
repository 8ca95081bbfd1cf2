# Engine unit synthesis
yosys -import

set top $::env(OOC_TOP)
set out $::env(OOC_OUT)
set params [expr {[info exists ::env(OOC_PARAMS)] ? $::env(OOC_PARAMS) : ""}]

read_slang {*}$params rtl/kp_pkg.sv rtl/engine/kp_walk_pkg.sv rtl/engine/kp_stage.sv \
  rtl/engine/kp_direct.sv rtl/engine/kp_engine.sv --top $top
synth_ecp5 -nowidelut -top $top -json $out/$top.netlist.json
tee -o $out/$top.stat stat
