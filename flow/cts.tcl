# ------------------------------------------------------------------------------
#  cts.tcl : core clock trunk, clock trees and timing repair
# ------------------------------------------------------------------------------

source flow/setup.tcl
source flow/report.tcl
source flow/clock_nets.tcl

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

set output $::env(FLOW_OUTPUT)
set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

source $::env(FLOW_GRADE)/clock_ndr.tcl

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

# ------------------------------------------------------------------------------
#  Regions of the core clock
# ------------------------------------------------------------------------------

# Strips, channels and the middle band from the data-store macros
set strip_west 1e9
set strip_east 0
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $data_macro} {
    continue
  }
  set box [$inst getBBox]
  set strip_west [expr {min($strip_west, [um [$box xMin]])}]
  set strip_east [expr {max($strip_east, [um [$box xMax]])}]
  regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
  dict set banks $bank [list [um [$box yMin]] [um [$box yMax]]]
}
lassign [dict get $banks 0] bank0_bottom bank0_top
lassign [dict get $banks 1] bank1_bottom bank1_top
lassign [dict get $banks 2] bank2_bottom bank2_top
lassign [dict get $banks 3] bank3_bottom bank3_top

set core_urx [um [[$block getCoreArea] xMax]]
set core_ury [um [[$block getCoreArea] yMax]]

set north_channel_y [expr {($bank1_top + $bank0_bottom) / 2}]
set south_channel_y [expr {($bank3_top + $bank2_bottom) / 2}]
set middle_y        [expr {($bank2_top + $bank1_bottom) / 2}]
set east_x          [expr {($strip_east + $core_urx) / 2}]
set channel_x       [expr {($strip_west + $strip_east) / 2}]
set hub_x           [expr {$strip_west - 2 * $macro_halo}]

proc region_of {x y} {
  global strip_west macro_halo middle_y bank0_bottom bank1_top bank2_bottom bank3_top
  if {$x < $strip_west - $macro_halo} {
    return [expr {$y > $middle_y ? "core_north" : "core_south"}]
  } elseif {$y > $bank1_top && $y < $bank0_bottom} {
    return north_channel
  } elseif {$y > $bank3_top && $y < $bank2_bottom} {
    return south_channel
  }
  return middle
}

# ------------------------------------------------------------------------------
#  Core clock sinks by region
# ------------------------------------------------------------------------------

# Data-store clock pins go to their strip's macro branch, every other sink of
# the port net to the tap of its region
set port_net [[$block findBTerm core_clk] getNet]
set sinks [dict create]
set sum_x [dict create]
set sum_y [dict create]
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set box  [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[[$inst getMaster] getName] eq $data_macro} {
    set group [expr {$y > $middle_y ? "north_macros" : "south_macros"}]
  } else {
    set group [region_of $x $y]
  }
  dict lappend sinks $group $iterm
  dict incr sum_x $group [expr {round($x)}]
  dict incr sum_y $group [expr {round($y)}]
}

proc centroid {group} {
  global sinks sum_x sum_y
  set count [llength [dict get $sinks $group]]
  list [expr {[dict get $sum_x $group] / double($count)}] [expr {[dict get $sum_y $group] / double($count)}]
}

foreach group [dict keys $sinks] {
  puts [format "clock: core_clk %-14s %5d sinks, centroid %s" $group \
    [llength [dict get $sinks $group]] [lmap value [centroid $group] {format %.0f $value}]]
}

# ------------------------------------------------------------------------------
#  Core clock trunk
# ------------------------------------------------------------------------------

# Root at the NE pin, down the east channel on Metal4 and west along the
# middle band on Metal5 to the hub at the west end of the strips. The hub
# feeds the two channels from their west mouths, the middle band and the
# two halves of the core logic.
proc trunk_buffer {name location} {
  global block db dbu
  lassign $location x y
  set inst [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc trunk_net {name driver loads} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$driver findITerm X] connect $net
  foreach load $loads {
    $load connect $net
  }
  return $net
}

# Each clock's root buffer stands straight in from its pin, 16 um inside the
# core, so that the port's wire leaves the pin on the pin's own layer. The
# router keeps a wire at the pin's width wherever it overlaps the pin, and a
# root off to one side gave 5 to 50 um of single-width wire along the edge.
proc port_root {name port} {
  global block db dbu
  set master   [$db findMaster sg13g2_buf_16]
  set input    [[lindex [[$master findMTerm A] getMPins] 0] getBBox]
  set input_dx [expr {([$input xMin] + [$input xMax]) / 2.0 / $dbu}]
  set input_dy [expr {([$input yMin] + [$input yMax]) / 2.0 / $dbu}]
  set pin  [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set x    [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set y    [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  set core [$block getCoreArea]
  set die  [$block getDieArea]
  set distances [dict create \
    west  [expr {$x - [$die xMin] / double($dbu)}] \
    east  [expr {[$die xMax] / double($dbu) - $x}] \
    south [expr {$y - [$die yMin] / double($dbu)}] \
    north [expr {[$die yMax] / double($dbu) - $y}]]
  switch [lindex [lsort -real -stride 2 -index 1 $distances] 0] {
    west  { set x [expr {[$core xMin] / double($dbu) + 16}] }
    east  { set x [expr {[$core xMax] / double($dbu) - 16}] }
    south { set y [expr {[$core yMin] / double($dbu) + 16}] }
    north { set y [expr {[$core yMax] / double($dbu) - 16}] }
  }
  # On the site grid of the row below that point, and firm, so that
  # legalizing moves the cells around it rather than the root from its pin
  set left   [expr {round(($x - $input_dx) * $dbu)}]
  set bottom [expr {round(($y - $input_dy) * $dbu)}]
  set place {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$bottom >= [$box yMin] && $bottom < [$box yMax]
        && $left >= [$box xMin] && $left + [$master getWidth] <= [$box xMax]} {
      set site_width [[$row getSite] getWidth]
      set snapped [expr {[$box xMin] + $site_width * round(($left - [$box xMin]) / double($site_width))}]
      set place [list $snapped [$box yMin] [$row getOrient]]
    }
  }
  if {$place eq ""} {
    error "no row under the root of $port"
  }
  set inst [trunk_buffer $name {0 0}]
  $inst setOrient [lindex $place 2]
  $inst setLocation [lindex $place 0] [lindex $place 1]
  $inst setPlacementStatus FIRM
  return $inst
}

set root          [port_root clock_root core_clk]
set east          [trunk_buffer clock_east          [list $east_x $middle_y]]
set hub           [trunk_buffer clock_hub           [list $hub_x $middle_y]]
set north_channel [trunk_buffer clock_north_channel [list $hub_x $north_channel_y]]
set south_channel [trunk_buffer clock_south_channel [list $hub_x $south_channel_y]]
set north_flops   [trunk_buffer clock_north_flops   [list $channel_x $north_channel_y]]
set north_macros  [trunk_buffer clock_north_macros  [list $channel_x $north_channel_y]]
set south_flops   [trunk_buffer clock_south_flops   [list $channel_x $south_channel_y]]
set south_macros  [trunk_buffer clock_south_macros  [list $channel_x $south_channel_y]]
set middle        [trunk_buffer clock_middle        [centroid middle]]
set core_north    [trunk_buffer clock_core_north    [centroid core_north]]
set core_south    [trunk_buffer clock_core_south    [centroid core_south]]

foreach iterm [$port_net getITerms] {
  $iterm disconnect
}
[$root findITerm A] connect $port_net

proc inputs {args} {
  lmap inst $args {$inst findITerm A}
}

trunk_net core_clk_trunk_east   $root  [inputs $east]
trunk_net core_clk_trunk_middle $east  [inputs $hub]
trunk_net core_clk_hub          $hub   [inputs $north_channel $south_channel $middle $core_north $core_south]
trunk_net core_clk_north_branch $north_channel [inputs $north_flops $north_macros]
trunk_net core_clk_south_branch $south_channel [inputs $south_flops $south_macros]

# Macro clocks leave their channel's branch ahead of the register tree, so
# they arrive early, as the data-store read path needs
trunk_net core_clk_north_macros $north_macros [dict get $sinks north_macros]
trunk_net core_clk_south_macros $south_macros [dict get $sinks south_macros]

set tap_nets {}
foreach {name driver group} [list \
    core_clk_north_flops $north_flops north_channel \
    core_clk_south_flops $south_flops south_channel \
    core_clk_middle      $middle      middle \
    core_clk_core_north  $core_north  core_north \
    core_clk_core_south  $core_south  core_south] {
  trunk_net $name $driver [dict get $sinks $group]
  lappend tap_nets $name
}

# ------------------------------------------------------------------------------
#  Clock gates
# ------------------------------------------------------------------------------

# A clock gate drives one buffer, which roots the tree of its gated clock.
# The gate is an X1 cell: driving three flops of a header word spread over
# the sequence unit, it gave 150.14 ps of clock slew at the typical corner,
# over the 150 ps limit.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
set gated_nets {}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set name [regsub -all {[^A-Za-z0-9]+} [$gate getName] _]
  insert_buffer -net [$gated getName] -buffer_cell sg13g2_buf_8 \
    -buffer_name ${name}root -net_name ${name}tree
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend gated_nets [[[[$iterm getInst] findITerm X] getNet] getName]
    }
  }
}
puts "clock: [llength $gated_nets] of [llength $gates] clock gates drive one buffer"

# ------------------------------------------------------------------------------
#  Trees
# ------------------------------------------------------------------------------

# Leaves of at most 8 sinks, the library's fanout limit, and no X1 cells.
# The gated trees are built first, so that the trees above them see their
# delay and reach the clock gates that much earlier.
set tree_options {
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  -root_buf sg13g2_buf_16
  -sink_clustering_size 8
  -max_sink_slew 0.2
  -max_skew 0.3
  -apply_ndr none
  -no_gate_clones
}
# The line and APB clocks get their root buffers at their pins too, and
# their trees are built below them
set port_roots {}
foreach port {line_clk apb_clk} {
  set net [[$block findBTerm $port] getNet]
  set root_buffer [port_root ${port}_root $port]
  set tree_net [odb::dbNet_create $block ${port}_tree]
  $tree_net setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
  }
  [$root_buffer findITerm A] connect $net
  [$root_buffer findITerm X] connect $tree_net
  lappend port_roots $root_buffer
}

clock_tree_synthesis -clk_nets $gated_nets {*}$tree_options
clock_tree_synthesis -clk_nets [concat $tap_nets line_clk_tree apb_clk_tree] {*}$tree_options

# ------------------------------------------------------------------------------
#  Tap balance
# ------------------------------------------------------------------------------

# Buffers ahead of a tap's buffer bring its registers' latest late arrival to
# within half a stage of that of the latest tap. The data-store macros get
# buffers until they lead the mean of their channel's flops by about
# macro_lead, so that the routed lead falls within the 0.2 to 0.3 ns that the
# read path needs.
set macro_lead       0.21
set balance_step     0.07
set delay_cell       sg13g2_buf_4
set macro_step       0.08
set macro_delay_cell sg13g2_buf_16
set delay_stages  {}
set stage_count   0

set flop_taps [dict create \
  north_flops $north_flops south_flops $south_flops middle $middle \
  core_north $core_north core_south $core_south]
set macro_taps [dict create north_macros $north_macros south_macros $south_macros]

set tap_of_net [dict create]
foreach {tap driver} [concat $flop_taps $macro_taps] {
  foreach net [clock_network_from [[$driver findITerm X] getNet]] {
    dict set tap_of_net [$net getName] $tap
  }
}

proc tap_arrivals {} {
  global block tap_of_net
  estimate_parasitics -placement
  set arrivals [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set net [[$block findITerm [get_full_name $pin]] getNet]
    dict lappend arrivals [dict get $tap_of_net [$net getName]] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# A new stage goes in just ahead of the tap buffer, and the stages of a tap
# are then spread evenly along the way from the trunk cell that feeds them,
# so that each net between them is long enough to be routed on the trunk
# layers
set chains [dict create]

proc add_delay_stage {inst cell} {
  global block db delay_stages chains
  set name [$inst getName]
  if {![dict exists $chains $name]} {
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set chains $name origin [[$iterm getInst] getLocation]
      }
    }
    dict set chains $name stages {}
  }

  set index [incr ::stage_count]
  set input [$inst findITerm A]
  set net [$input getNet]
  set stage [odb::dbInst_create $block [$db findMaster $cell] clock_delay_$index]
  $stage setPlacementStatus PLACED
  $input disconnect
  [$stage findITerm A] connect $net
  set between [odb::dbNet_create $block core_clk_delay_$index]
  $between setSigType CLOCK
  [$stage findITerm X] connect $between
  $input connect $between
  lappend delay_stages $stage
  dict lappend chains $name stages $stage

  lassign [dict get $chains $name origin] x0 y0
  lassign [$inst getLocation] x1 y1
  set stages [dict get $chains $name stages]
  set count [llength $stages]
  for {set place 0} {$place < $count} {incr place} {
    set share [expr {($place + 1) / double($count + 1)}]
    [lindex $stages $place] setLocation [expr {round($x0 + $share * ($x1 - $x0))}] \
      [expr {round($y0 + $share * ($y1 - $y0))}]
  }
}

for {set round 0} {$round < 16} {incr round} {
  set arrivals [tap_arrivals]
  set latest [dict create]
  dict for {tap driver} $flop_taps {
    dict set latest $tap [tcl::mathfunc::max {*}[dict get $arrivals $tap]]
  }
  # The aim stays that of the first round, since a stage that overshoots
  # would otherwise raise it for every other tap
  if {$round == 0} {
    set target [tcl::mathfunc::max {*}[dict values $latest]]
  }

  set moved 0
  dict for {tap driver} $flop_taps {
    if {$target - [dict get $latest $tap] > $balance_step} {
      add_delay_stage $driver $delay_cell
      incr moved
    }
  }
  foreach {macros flops} {north_macros north_flops south_macros south_flops} {
    set lead [expr {[mean [dict get $arrivals $flops]] - [mean [dict get $arrivals $macros]]}]
    if {$lead > $macro_lead + $macro_step / 2} {
      add_delay_stage [dict get $macro_taps $macros] $macro_delay_cell
      incr moved
    }
  }
  if {$moved == 0} {
    break
  }
}

# A stage can overshoot the aim by up to half its delay, so the size of each
# tap's last stage is then chosen to bring its latest arrival nearest the aim
dict for {tap driver} $flop_taps {
  set name [$driver getName]
  if {![dict exists $chains $name]} {
    continue
  }
  set last [lindex [dict get $chains $name stages] end]
  set best ""
  foreach cell {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} {
    $last swapMaster [$db findMaster $cell]
    set arrivals [tap_arrivals]
    set error [expr {abs([tcl::mathfunc::max {*}[dict get $arrivals $tap]] - $target)}]
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list $cell $error]
    }
  }
  $last swapMaster [$db findMaster [lindex $best 0]]
}

# A macro branch's last stage overshoots the lead by up to a stage, so the
# branch then takes whichever is nearest the aim: the last stage at one of
# four sizes, or no last stage. The routed wires add a few hundredths to the
# lead that the placement estimate gives (0.02 to 0.07 ns in the runs so
# far), so the aim sits below the middle of the window.
proc remove_last_stage {inst} {
  global chains delay_stages
  set name [$inst getName]
  set stages [dict get $chains $name stages]
  set last [lindex $stages end]
  set upstream [[$last findITerm A] getNet]
  set between [[$last findITerm X] getNet]
  [$inst findITerm A] disconnect
  odb::dbInst_destroy $last
  odb::dbNet_destroy $between
  [$inst findITerm A] connect $upstream
  dict set chains $name stages [lrange $stages 0 end-1]
  set delay_stages [lsearch -all -inline -not -exact $delay_stages $last]
}

foreach {macros flops} {north_macros north_flops south_macros south_flops} {
  set inst [dict get $macro_taps $macros]
  set name [$inst getName]
  if {![dict exists $chains $name]} {
    continue
  }
  set last [lindex [dict get $chains $name stages] end]
  set best ""
  foreach cell {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} {
    $last swapMaster [$db findMaster $cell]
    set arrivals [tap_arrivals]
    set lead [expr {[mean [dict get $arrivals $flops]] - [mean [dict get $arrivals $macros]]}]
    set error [expr {abs($lead - $macro_lead)}]
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list $cell $error]
    }
  }
  $last swapMaster [$db findMaster [lindex $best 0]]
  remove_last_stage $inst
  set arrivals [tap_arrivals]
  set lead [expr {[mean [dict get $arrivals $flops]] - [mean [dict get $arrivals $macros]]}]
  if {abs($lead - $macro_lead) >= [lindex $best 1]} {
    add_delay_stage $inst [lindex $best 0]
  }

  # Then the tap buffer's own size trims the lead by a few hundredths
  set best ""
  foreach cell {sg13g2_buf_16 sg13g2_buf_8} {
    $inst swapMaster [$db findMaster $cell]
    set arrivals [tap_arrivals]
    set lead [expr {[mean [dict get $arrivals $flops]] - [mean [dict get $arrivals $macros]]}]
    set error [expr {abs($lead - $macro_lead)}]
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list $cell $error]
    }
  }
  $inst swapMaster [$db findMaster [lindex $best 0]]
}

set arrivals [tap_arrivals]
dict for {tap values} $arrivals {
  puts [format "clock: core_clk %-14s %5d sinks, late arrival %.3f to %.3f ns" $tap \
    [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts "clock: [llength $delay_stages] delay stages ahead of the taps"

# The designed trunk keeps its cells through every later repair
foreach inst [concat $root $east $hub $north_channel $south_channel \
    [dict values $flop_taps] [dict values $macro_taps] $delay_stages $port_roots] {
  $inst setDoNotTouch 1
}

set trunks [apply_clock_trunk_rule {core_clk line_clk apb_clk}]
puts "clock: $trunks trunk nets on Metal4 and Metal5 at double width and spacing"

# Trunk layers held in the router too, by a hook of the tool layer
if {[info exists ::env(FLOW_TRUNK_HOOK)]} {
  source $::env(FLOW_TRUNK_HOOK)
}

# ------------------------------------------------------------------------------
#  Propagated clocks and repair
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports {scan_en scan_mode}]

estimate_parasitics -placement
report_clock_latency -clock core_clk > $output/3_cts_latency.rpt
report_clock_slack $output/3_cts_tree.rpt

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1

detailed_placement
check_placement

estimate_parasitics -placement
report_clock_slack $output/3_cts_timing.rpt

write_db      $output/3_cts.odb
write_def     $output/3_cts.def
write_verilog $output/3_cts.v
