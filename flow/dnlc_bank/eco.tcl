# =============================================================================
# eco.tcl  Timing ECO of the routed bank
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] .. lib eco.tcl]
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Routed bank of the base run
set base $::env(DNLC_ECO_BASE)
read_db $base/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(DNLC_SDC_FILE)
set_propagated_clock [all_clocks]

# The finishing stage extracts the routed bank with the rules and via
# resistances that sign-off uses, and its SPEF differs from sign-off's only
# in the hierarchy divider. Each corner reads it, since a SPEF read once
# annotates the first corner alone.
read_spef -corner slow $base/6_final.spef
read_spef -corner fast $base/6_final.spef

# The route of the changed nets alone stopped with DRT-1231 (a pin without
# access point) on the scan-enable pins of unchanged flops after 29 new
# hold buffers, one pin a start, the same pins in the same order in two
# runs of the stage (four starts each, u_pipe/e5_child[47] first).
# Dropping ahead of the route the wires of the 341 nets on the cells within
# half a micron and one row of a new cell changed neither the pins nor
# their order (a trial, not kept). The bank's route stage, which routes
# every net, meets no such pin. So the stage drops the wires of every
# signal net once the routed parasitics are read, and routes the whole bank
# again from the incremental global route's guides, as the top's first
# round does.
puts "eco: wires of all [eco_drop_signal_wires $block] routed signal nets dropped, the bank is routed again"

source [file join [file dirname [info script]] .. lib eco_stage.tcl]
