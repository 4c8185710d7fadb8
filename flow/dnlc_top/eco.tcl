# =============================================================================
# eco.tcl  Timing ECO of the routed top
# =============================================================================

# The top's last setup and hold misses are repaired on its routed database,
# timed with the SPEF of its finishing stage and the banks' timing views, as
# the bank's are (flow/lib/eco_stage.tcl).

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] .. lib eco.tcl]
# The top sizes slew drivers by their output pins too, and in a faster
# threshold voltage where none is larger (flow/lib/eco_slew.tcl)
source [file join [file dirname [info script]] .. lib eco_slew.tcl]
rename eco_upsize_slew_drivers {}
interp alias {} eco_upsize_slew_drivers {} eco_size_slew_drivers

# The setup repair's buffer removal crashed the top's ECO stage (signal 11
# in its slew estimate after removing a buffer, UnbufferMove, after 37
# passes on run top_route_11), so the top's setup repairs skip that move.
rename repair_timing dnlc_repair_timing
proc repair_timing {args} {
  if {"-setup" in $args && "-skip_buffer_removal" ni $args} {
    lappend args -skip_buffer_removal
  }
  uplevel 1 [list dnlc_repair_timing {*}$args]
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Routed top of the base run
set base $::env(DNLC_ECO_BASE)
read_db $base/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

set ::clock_tree_built 1
read_sdc $::env(DNLC_SDC_FILE)
set_propagated_clock [all_clocks]

# A SPEF read once annotates the first corner alone, so each corner reads it
read_spef -corner slow $base/6_final.spef
read_spef -corner fast $base/6_final.spef

source [file join [file dirname [info script]] .. lib eco_stage.tcl]
