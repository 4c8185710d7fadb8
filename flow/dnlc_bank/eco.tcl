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

source [file join [file dirname [info script]] .. lib eco_stage.tcl]
