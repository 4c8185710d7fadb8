# =============================================================================
# clock_pre.tcl  SRAM clock pins off the tree builder's macro tree
# =============================================================================

source [file join [file dirname [info script]] .. lib scan.tcl]
source [file join [file dirname [info script]] .. lib clock.tcl]

set ::dnlc_detached_srams [clock_detach_macros {fakeram7_64x256 fakeregfile_128x64}]
