# Synthesis

set top $::env(KP_TOP)
set json $::env(KP_JSON)

# read the design, with the device primitives as black boxes
set primitives [file join [exec yosys-config --datdir] lattice cells_bb_ecp5.v]
lappend primitives [file join [file dirname [info script]] io_cells.v]
yosys read_slang --empty-blackboxes {*}$::env(KP_SLANG_FLAGS) --top $top {*}$primitives {*}$::env(KP_RTL)

# map to the ECP5
yosys synth_ecp5 -nowidelut -top $top
yosys tee -q -o $::env(KP_STAT) stat
yosys write_json $json
