# ------------------------------------------------------------------------------
#  pdn.tcl : block power grid and SRAM supply straps
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
#  Global connections
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!?$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
#  Block grid
# ------------------------------------------------------------------------------

# Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical straps, which
# are the block's supply pins. TopMetal2 is left to the chip grid. The Metal5
# straps run along the middle of a row: over a rail they would cut the via
# stacks from that rail up to TopMetal1.
define_pdn_grid -name block -voltage_domains CORE -pins TopMetal1

# TopMetal1 pairs at about 75.6 um, stretched so that the first VDD strap and
# the last VSS strap lie 5 um inside the core and every rail end is fed
set core [[ord::get_db_block] getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set strap_pairs [expr {round($core_width / 75.6)}]
set strap_pitch [expr {round(100 * ($core_width - 10.0) / ($strap_pairs - 0.5)) / 100.0}]

add_pdn_stripe -grid block -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid block -layer Metal4    -width 2.2  -pitch $strap_pitch -offset 3.9
add_pdn_stripe -grid block -layer Metal5    -width 2.0  -pitch 75.6 -offset 39.69
add_pdn_stripe -grid block -layer TopMetal1 -width 2.2  -pitch $strap_pitch -offset 3.9

# The rails climb only to the Metal4 straps under the TopMetal1 straps, which
# join the upper grid where the Metal5 straps cross. Stacks from every rail up
# to TopMetal1 left a Metal5 pad each 3.78 um along each strap, and clock
# trunks turning between them lost their double width and spacing.
add_pdn_connect -grid block -layers {Metal1 Metal4}
add_pdn_connect -grid block -layers {Metal4 Metal5}
add_pdn_connect -grid block -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
#  SRAM straps
# ------------------------------------------------------------------------------

# Each SRAM has upright Metal4 pins for VDD! over its periphery and VDDARRAY!
# over its array. Metal5 straps cross both parts, so the pitch is set by the
# shorter part of each macro: 18.9 um of array on the 64x64 context macro.
foreach {macro pitch width} [list \
    $data_macro    25.2 1.8 \
    $links_macro   25.2 1.8 \
    $context_macro 12.6 1.6] {
  define_pdn_grid -name $macro -macro -cells $macro -voltage_domains CORE \
    -halo $macro_halo
  add_pdn_stripe -grid $macro -layer Metal5 -width $width -pitch $pitch \
    -offset [expr {$pitch / 4}]
  add_pdn_connect -grid $macro -layers {Metal4 Metal5}
  add_pdn_connect -grid $macro -layers {Metal5 TopMetal1}
}

pdngen
