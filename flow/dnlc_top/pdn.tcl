# =============================================================================
# pdn.tcl  Top power grid from the bumps down to the banks and the spine
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps stand at 50 um pitch from (25, 25) um, VDD in even columns and VSS
# in odd ones, so every bump column is one net and every bump row holds both
set bump_pitch 50.0
set bump_first 25.0

define_pdn_grid -name top -voltage_domains CORE -pins M9

# Spine rows and straps, as in the bank. The banks' obstructions cut the
# M1 to M6 shapes, so these stay in the spine and the channel.
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# The two-port fill queue is 8.36 um wide and draws 11.9 mW at the virus, so
# at the 5.4 um pitch one or two straps of each net fed it and it dropped
# 23 mV. M5 pairs at 1.08 um cover it and 10.8 um on either side.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $dbu - 10.8}]
  set width [expr {double([$box xMax] - [$box xMin]) / $dbu + 21.6}]
  add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 \
    -offset [expr {$left - 0.78}] -number_of_straps [expr {int($width / 1.08)}]
}

add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 over the whole die, down to the banks' M6 pins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 1.0

# M8 carries the current across from the bump columns, 100 um apart for each
# net. It holds power only, so VDD and VSS alternate at the widest strap and
# spacing that the kit allows (2 um, 1 um for straps over 1 um wide), here
# 1.8 um and 1 um. With 1.6 um pairs every 25 um the top dropped 6.85%.
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 0.5

# M9 under every bump column, nine straps of the column's net 5 um apart,
# so that each net's M9 covers the 40 um band around its columns and every
# strap under a bump's pad takes current. At 2.5 um pdngen dropped every
# other strap, and the kit allows no strap over 2 um wide.
set m9_step 5.0
set m9_reach 20.0
for {set step [expr {-int($m9_reach / $m9_step)}]} {$step <= int($m9_reach / $m9_step)} {incr step} {
  set centre [expr {$bump_first + $step * $m9_step}]
  add_pdn_stripe -grid top -layer M9 -nets VDD -width 1.96 -pitch [expr {2 * $bump_pitch}] \
    -offset [expr {$centre - 0.98}]
  add_pdn_stripe -grid top -layer M9 -nets VSS -width 1.96 -pitch [expr {2 * $bump_pitch}] \
    -offset [expr {$centre + $bump_pitch - 0.98}]
}

# The default via arrays break the V6 and V8 spacing rules
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Banks: their M6 pins to the M7 straps
define_pdn_grid -name banks -voltage_domains CORE -macro -cells dnlc_bank
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.078 0.078}

# Spine SRAMs: their M4 bars to the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram7_64x256 fakeregfile_128x64} \
  -halo [lrepeat 4 $::env(MACRO_ROWS_HALO_X)]
add_pdn_connect -grid sram -layers {M4 M5}
