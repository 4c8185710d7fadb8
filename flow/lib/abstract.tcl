# =============================================================================
# abstract.tcl  Partition timing view of one corner, and its LEF
# =============================================================================

# Run once for each corner, with that corner alone in CORNERS: with several
# corners loaded, every view gets the slow clock-to-output. The SDC is the
# project's own, read with dnlc_timing_view set, so that no driving cell on
# the clock ports is counted into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner [lindex $::env(CORNERS) 0]
if {[llength $::env(CORNERS)] != 1} {
  error "abstract: one corner a session, not $::env(CORNERS)"
}

read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
source $::env(LAYER_PARASITICS_FILE)

set ::dnlc_timing_view  1
set ::clock_tree_built  1
read_sdc $::env(DNLC_VIEW_SDC)

# The view's output arcs carry the load as a table, so the outputs are
# unloaded here, before the parasitics are read: the constraints' 10 fF on
# each output, read after them, stayed in the delays to the port and was
# counted again by the table (rsp_data[4] at FF: 226.3 ps at 1.44 fF in
# place of 213.3 ps, own comparison with sign-off's parasitics of run
# bank_eco_2), which made the top's hold through the view read better
# than flat timing.
set_load 0 [all_outputs]

# Routed parasitics, else the placement estimate. The timing is updated
# before the model is written: written straight after read_spef, the
# clock-to-output arcs lacked the clock wires' parasitics and came out up
# to 40 ps short at the slow corner.
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# The view's clock arcs start at the port
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
