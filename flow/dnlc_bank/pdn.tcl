# =============================================================================
# pdn.tcl  Bank power grid: M1 rails, M5 and M6 straps
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid, with the M6 straps as the block's power pins
define_pdn_grid -name core -voltage_domains CORE -pins M6

# The M1 rail is doubled on M2, as in the platform's grid, because a lone
# M1 rail is only 0.018 um wide.
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Way 0 reaches the pipeline over way 1's column on M6: 543 pins along
# 127 um need 27% of the M6 tracks there. A strap pair every 5.4 um takes
# 12 of the 84 tracks in each pitch (14%), so the straps keep the same
# pitch over the columns as over the logic. M5 carries no crossing wires.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# One more M5 pair over the SRAM clock buffers, which clock_buffer_macros
# places 2.5 um west of way 1's column (run bank_grid_1)
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set core_west [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set macro_west {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {fakeram7_128x64 fakeram_256x128}} {
    lappend macro_west [[$inst getBBox] xMin]
  }
}
set column_west   [expr {double([tcl::mathfunc::min {*}$macro_west]) / $dbu}]
set buffer_width  [expr {double([[[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] getWidth]) / $dbu}]
set buffer_centre [expr {$column_west - 2.5 - $buffer_width / 2}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
  -offset [expr {$buffer_centre - (0.12 + 0.072) / 2 - $core_west}] -number_of_straps 1

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins are M4 bars across each macro, joined to the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram7_128x64 fakeram_256x128} \
  -halo [lrepeat 4 $::env(MACRO_ROWS_HALO_X)]
add_pdn_connect -grid sram -layers {M4 M5}
