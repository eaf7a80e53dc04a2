# ------------------------------------------------------------------------------
#  eco.tcl : macro clock lead and timing on the routed database
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/setup.tcl
source flow/report.tcl
source flow/clock_nets.tcl

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

set output   $::env(FLOW_OUTPUT)
set db       [ord::get_db]
set block    [ord::get_db_block]
set rc_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# Extraction annotates one corner, so its SPEF is read back into each
proc extract_corners {path} {
  global rc_rules
  extract_parasitics -ext_model_file $rc_rules
  write_spef $path
  read_spef -corner slow $path
  read_spef -corner fast $path
}

define_process_corner -ext_model_index 0 nominal
extract_corners $output/5_eco_before.spef
report_clock_slack $output/5_eco_before.rpt

# ------------------------------------------------------------------------------
#  Data-store clock lead on the routed wires
# ------------------------------------------------------------------------------

# The clock tree step sets each macro branch from placement estimates, which
# miss the routed lead by up to 0.09 ns. Here the last two delay stages of
# each branch take the sizes that bring the lead of its macros on their
# capture flops nearest the middle of the 0.2 to 0.3 ns window. One stage
# alone moves the lead in steps of about 0.1 ns, which left a branch 7 ps
# under the window after routing.
set lead_aim 0.25

proc capture_lead {tap} {
  global block
  set leads {}
  foreach net [clock_network_from [[$tap findITerm X] getNet]] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set macro [$iterm getInst]
      set port [string index [[$iterm getMTerm] getName] 0]
      set clock [get_pins [$macro getName]/${port}_CLK]
      set captures {}
      foreach pin [get_pins -quiet [$macro getName]/${port}_DOUT*] {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
          set cell [get_cells -of_objects $load]
          if {[llength [get_pins -quiet [get_full_name $cell]/CLK]]} {
            lappend captures [get_property [get_pins [get_full_name $cell]/CLK] arrival_max_rise]
          }
        }
      }
      if {[llength $captures]} {
        set mean [expr {[tcl::mathop::+ {*}$captures] / double([llength $captures])}]
        lappend leads [expr {$mean - [get_property $clock arrival_max_rise]}]
      }
    }
  }
  return $leads
}

proc delay_stage_ahead {inst} {
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match clock_delay_* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Trials keep the extracted wires; only the drive of the resized cells moves
set delay_sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
foreach name {clock_north_macros clock_south_macros} {
  set tap    [$block findInst $name]
  set last   [delay_stage_ahead $tap]
  if {$last eq ""} {
    set last $tap
  }
  set stages [list $last]
  set second [delay_stage_ahead $last]
  if {$second ne ""} {
    lappend stages $second
  }
  foreach stage $stages {
    $stage setDoNotTouch 0
  }
  set best ""
  foreach cell $delay_sizes {
    foreach second_cell [expr {[llength $stages] > 1 ? $delay_sizes : [list {}]}] {
      $last swapMaster [$db findMaster $cell]
      if {$second_cell ne ""} {
        $second swapMaster [$db findMaster $second_cell]
      }
      set leads [capture_lead $tap]
      set low  [tcl::mathfunc::min {*}$leads]
      set high [tcl::mathfunc::max {*}$leads]
      set error [expr {max(abs($low - $lead_aim), abs($high - $lead_aim))}]
      puts [format "eco: %-20s %-14s %-14s lead %.3f to %.3f ns" $name $cell $second_cell $low $high]
      if {$best eq "" || $error < [lindex $best 2]} {
        set best [list $cell $second_cell $error]
      }
    }
  }
  lassign $best cell second_cell
  $last swapMaster [$db findMaster $cell]
  if {$second_cell ne ""} {
    $second swapMaster [$db findMaster $second_cell]
  }
  foreach stage $stages {
    $stage setDoNotTouch 1
  }
  puts "eco: [join [lmap stage $stages {$stage getName}] {, }] ahead of the $name macros set to [join [lrange $best 0 [expr {[llength $stages] - 1}]] {, }]"
}

# ------------------------------------------------------------------------------
#  Timing repair on the extracted wires
# ------------------------------------------------------------------------------

# Later macro clocks take hold slack from the write paths into the macros.
# Sign-off extracts each corner 12% off the nominal wires used here, hence
# the margins, and a fifth of each slew and load limit is kept for it.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05

# The write paths into the macros came out of routing and sign-off's
# extraction up to 0.06 ns below this estimate at the fast corner (run 041),
# so for this repair alone the macro clock pins take 0.05 ns more hold
# uncertainty than the constraints' 0.05 ns, rather than a margin that
# buffers every path of the block.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clocks {*}[get_pins [$inst getName]/*_CLK]
  }
}
set_clock_uncertainty -hold 0.10 $macro_clocks
repair_timing -hold -hold_margin 0.03
unset_clock_uncertainty -hold $macro_clocks

# Hold repair slows drivers down by resizing them, which can take a long net
# over the slew limit, so the limits are repaired once more
repair_design -slew_margin 20 -cap_margin 20

# ------------------------------------------------------------------------------
#  Legal places and the touched nets routed again
# ------------------------------------------------------------------------------

# Cells in place now are locked, so that legalizing moves only resized cells
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}
foreach inst $placed {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement

set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "eco: wires of $touched nets removed for routing again"

# Trunks that the router wrote as single-width taper for longer than pin
# access (4 um, as the trunk report counts it), or that it took down to
# Metal1 to Metal3 farther than that from a pin, are routed again ahead of
# all other nets. In a crowded spot the first route gives up the rule near a
# pin; the gated trunks of the exchange entries meet in a few spots, where
# forty of them can pass within 30 um. The trunks that pass within 15 um of
# a taper are therefore routed again too, after it, and the routed result is
# looked at again, for up to three rounds.
proc trunk_wires {def_path} {
  set channel [open $def_path]
  set wires {}
  set net ""
  set rule 0
  set in_nets 0
  while {[gets $channel line] >= 0} {
    if {!$in_nets} {
      set in_nets [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {[regexp {^    - (\S+) } $line -> name]} {
      set net $name
      set rule 0
    }
    if {[string first NONDEFAULTRULE $line] >= 0} {
      set rule 1
    }
    if {$rule && [regexp {Metal([1-5])( TAPER)? \( (-?[0-9]+) (-?[0-9]+) \) \( (\S+) (\S+) \)} $line -> layer taper x0 y0 x1 y1]} {
      set x1 [expr {$x1 eq "*" ? $x0 : $x1}]
      set y1 [expr {$y1 eq "*" ? $y0 : $y1}]
      lappend wires [list $net [expr {$taper ne ""}] [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                                                     [expr {max($x0, $x1)}] [expr {max($y0, $y1)}] $layer]
    }
  }
  close $channel
  return $wires
}

# A wire within reach of one of its net's pins, in database units
proc near_pin {name x0 y0 x1 y1 reach} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set gap_x [expr {max(0, max([$box xMin] - $x1, $x0 - [$box xMax]))}]
    set gap_y [expr {max(0, max([$box yMin] - $y1, $y0 - [$box yMax]))}]
    if {$gap_x + $gap_y <= $reach} {
      return 1
    }
  }
  return 0
}

# Tapered or lowered trunks, then the trunks near those wires, as two lists
# of names
proc tapered_trunks {def_path limit reach} {
  global dbu
  set wires [trunk_wires $def_path]
  set tapered {}
  set boxes {}
  foreach wire $wires {
    lassign $wire net taper x0 y0 x1 y1 layer
    set length [expr {($x1 - $x0) + ($y1 - $y0)}]
    set lowered [expr {$layer < 4 && ![near_pin $net $x0 $y0 $x1 $y1 [expr {round($limit * $dbu)}]]}]
    if {($taper && $length > $limit * $dbu) || $lowered} {
      lappend tapered $net
      set margin [expr {round($reach * $dbu)}]
      lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
  }
  set tapered [lsort -unique $tapered]
  set near {}
  foreach wire $wires {
    lassign $wire net taper x0 y0 x1 y1 layer
    if {$net in $tapered || $net in $near} {
      continue
    }
    foreach box $boxes {
      lassign $box llx lly urx ury
      if {$x0 <= $urx && $x1 >= $llx && $y0 <= $ury && $y1 >= $lly} {
        lappend near $net
        break
      }
    }
  }
  return [list $tapered $near]
}

proc destroy_wires {names} {
  global block
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

set dbu [$block getDbUnitsPerMicron]
lassign [tapered_trunks [file rootname $::env(FLOW_DB)].def 4.0 15.0] tapered near
destroy_wires [concat $tapered $near]
puts "eco: [llength $tapered] trunk nets with taper or lower layers beyond pin access routed again first: [join $tapered {, }]"
puts "eco: [llength $near] trunk nets near them routed again"

global_route -end_incremental -congestion_report_file $output/5_eco_congestion.rpt
if {[llength $tapered]} {
  detailed_route -output_drc $output/5_eco_drc.rpt -verbose 1 -first_nets $tapered
} else {
  detailed_route -output_drc $output/5_eco_drc.rpt -verbose 1
}

for {set round 1} {$round <= 3} {incr round} {
  write_def $output/5_eco_taper.def
  lassign [tapered_trunks $output/5_eco_taper.def 4.0 15.0] tapered near
  puts "eco: round $round, [llength $tapered] trunk nets with taper or lower layers beyond pin access, [llength $near] near them: [join $tapered {, }]"
  if {![llength $tapered]} {
    break
  }
  global_route -start_incremental
  destroy_wires [concat $tapered $near]
  global_route -end_incremental
  detailed_route -output_drc $output/5_eco_drc.rpt -verbose 1 -first_nets $tapered
}

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_antennas -report_file $output/5_eco_antenna.rpt

write_db      $output/5_eco.odb
write_def     $output/5_eco.def
write_verilog $output/5_eco.v

extract_corners $output/5_eco.spef
report_clock_slack $output/5_eco_timing.rpt
foreach name {clock_north_macros clock_south_macros} {
  set leads [capture_lead [$block findInst $name]]
  puts [format "eco: %-20s lead %.3f to %.3f ns after routing" $name \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}
