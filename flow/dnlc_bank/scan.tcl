# =============================================================================
# scan.tcl  Scan flops in place of the plain ones
# =============================================================================

source [file join [file dirname [info script]] .. lib scan.tcl]

# The floorplan's repair may have sized flops up, in any flavour
set swaps {}
foreach drive {1 2 3} {
  foreach flavour {L R SL} {
    lappend swaps DFFHQNx${drive}_ASAP7_75t_$flavour SDFHx${drive}_ASAP7_75t_$flavour
  }
}
scan_swap_flops $swaps

# The SDC's exceptions still point at the destroyed plain flops, so the
# stage's SDC is the project's own, read afresh by the next stage
proc ::orfs_write_sdc {output_file} {
  file copy -force $::env(DNLC_SDC_FILE) $output_file
}
