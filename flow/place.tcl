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

# Input ports get a buffer each. Synthesis puts a buffer on an output whose
# register feeds nothing else, but a register that also feeds logic drives
# its port straight (the APB read data that the slave holds), and repair
# then buffered the logic side of one such net and left the port on the
# register. Such a port gets a buffer of its own, and the logic stays on the
# register's net.
buffer_ports -inputs

set block [ord::get_db_block]
set port_buffers 0
foreach port [get_ports -filter "direction == output"] {
  set net   [get_nets -of_objects $port]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {![llength $loads]} {
    continue
  }
  set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net $net -buffer_name port_buffer -net_name port_driver]
  set driver_net [[[$block findInst [get_full_name $buffer]] findITerm A] getNet]
  foreach pin $loads {
    set iterm [$block findITerm [get_full_name $pin]]
    $iterm disconnect
    $iterm connect $driver_net
  }
  incr port_buffers
}
puts "place: $port_buffers output ports that shared a net with logic got a buffer of their own"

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
#  Reset trees
# ------------------------------------------------------------------------------

# Built ahead of repair, whose chains on the resets reached 19 buffers
source flow/reset_tree.tcl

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
