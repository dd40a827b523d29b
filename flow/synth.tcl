# ============================================================================
# synth.tcl : Yosys synthesis for the LFE5U-85F
# ============================================================================

yosys read_slang $::env(CELLS_BB) {*}$::env(RTL) --top $::env(TOP)
yosys hierarchy -top $::env(TOP)
yosys synth_ecp5 -top $::env(TOP) -nowidelut -json $::env(OUT)
yosys tee -o [file rootname $::env(OUT)].stat stat
