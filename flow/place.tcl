# ------------------------------------------------------------------------------
#  place.tcl : scan stitching, timing-driven placement and repair
# ------------------------------------------------------------------------------
#
# FLOW_STEP stitch starts from the floorplan and stitches the chains after a
# first placement; FLOW_STEP place starts from that database.

source flow/setup.tcl
source flow/scan.tcl
source flow/report.tcl

set output $::env(FLOW_OUTPUT)
set place_density 0.60

# ------------------------------------------------------------------------------
#  Scan chains
# ------------------------------------------------------------------------------

if {$::env(FLOW_STEP) eq "stitch"} {
  # A placement for wire length alone gives the flops' places for the order
  global_placement -density $place_density

  # One tie cell beside each tied pin
  repair_tie_fanout sg13g2_tielo/L_LO
  repair_tie_fanout sg13g2_tiehi/L_HI

  scan_stitch

  write_db $output/2_1_stitch.odb
  exit
}

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------

# Input ports get a buffer each; synthesis has put one on every output
buffer_ports -inputs

global_placement -timing_driven -skip_initial_place -density $place_density

# ------------------------------------------------------------------------------
#  Spare cells
# ------------------------------------------------------------------------------

source flow/spares.tcl

# The plan of clusters for the spare check
set plan [open $output/2_place_spares.txt w]
puts $plan "# Written by flow/spares.tcl: cluster, site x y (um)"
for {set index 0} {$index < [llength $sites]} {incr index} {
  puts $plan [format "c%02d %.2f %.2f" $index {*}[lindex $sites $index]]
}
close $plan

# ------------------------------------------------------------------------------
#  Repair and legal places
# ------------------------------------------------------------------------------

# Slew, capacitance and fanout, which also builds the scan_en tree. A tenth
# of each limit is kept for what routing adds.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

detailed_placement
optimize_mirroring
check_placement

# Spares stay where they are from here on
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

estimate_parasitics -placement
report_clock_slack $output/2_place_timing.rpt

write_db      $output/2_place.odb
write_def     $output/2_place.def
write_verilog $output/2_place.v
