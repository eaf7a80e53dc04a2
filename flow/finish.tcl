# ------------------------------------------------------------------------------
#  finish.tcl : final database, parasitics and hand-off views
# ------------------------------------------------------------------------------
#
# FLOW_STEP final writes the final database, DEF, netlist, SPEF, LEF and
# reports from the routed database (FLOW_DB). FLOW_STEP view writes one
# corner's timing view (FLOW_CORNER slow, typ or fast) in a session that
# loads that corner alone, since a session with several corners gives the
# fast view the slow clock-to-output delays. FLOW_STEP sdc writes the
# hand-off constraints of one mode (FLOW_MODE func or shift).

set output $::env(FLOW_OUTPUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set rc_rules $platform/IHP_rcx_patterns.rules

# ------------------------------------------------------------------------------
#  Timing view of one corner
# ------------------------------------------------------------------------------

if {$::env(FLOW_STEP) eq "view"} {
  source flow/settings.tcl
  set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

  set corner $::env(FLOW_CORNER)
  set grade  $::env(FLOW_GRADE)
  set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

  read_db $::env(FLOW_DB)
  read_liberty $grade/sg13g2_stdcell_$cell_corner.lib
  foreach sram [list $data_macro $context_macro $links_macro] {
    read_liberty $grade/${sram}_$sram_corner.lib
  }

  # The view's arcs start at the ports, so the constraints are read without
  # the driving cells, which would add their delay to every arc
  foreach name {fcrx_func.sdc fcrx_grade.sdc} {
    set source [open constraints/$name r]
    set target [open $output/view_$name w]
    foreach line [split [read $source] "\n"] {
      if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $target [string map {fcrx_grade.sdc view_fcrx_grade.sdc} $line]
      }
    }
    close $source
    close $target
  }
  set ::clock_tree_built 1
  read_sdc $output/view_fcrx_func.sdc
  source $platform/setRC.tcl

  read_spef $::env(FLOW_SPEF)
  write_timing_model -library_name fcrx_$corner -cell_name fcrx $output/fcrx_${corner}_model.lib

  # The model's clock-to-output tables leave out set_timing_derate, while its
  # setup and hold tables carry it. Those tables are scaled by the grade's
  # cell derates, which is a few ps pessimistic on the nets (derated 1.05
  # and 0.95 in flat timing).
  set derates [dict create]
  set source [open constraints/fcrx_grade.sdc r]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*set_timing_derate\s+-(late|early)\s+-cell_delay\s+([0-9.]+)} $line -> edge value]} {
      dict set derates $edge $value
    }
  }
  close $source
  if {[dict size $derates] != 2} {
    puts stderr "finish: no late and early cell derates in constraints/fcrx_grade.sdc"
    exit 1
  }

  set source [open $output/fcrx_${corner}_model.lib r]
  set lines [split [read $source] "\n"]
  close $source
  set target [open $output/fcrx_$corner.lib w]
  set kind ""
  set early 0
  set scale 0
  set scaled 0
  foreach line $lines {
    if {[regexp {^\s*timing\(\)} $line]} {
      set kind ""
      set early 0
    } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> value]} {
      set kind $value
    } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
      # The model puts its early tables in the groups with an sdf_cond
      set early 1
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line]} {
      set scale [expr {$kind in {rising_edge falling_edge}}]
      set factor [dict get $derates [expr {$early ? "early" : "late"}]]
    } elseif {[regexp {^\s*\}} $line]} {
      set scale 0
    } elseif {$scale && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head body tail]} {
      set body [join [lmap value [split $body ","] {format %.5f [expr {$value * $factor}]}] ","]
      set line $head$body$tail
      incr scaled
    }
    puts $target $line
    if {[regexp {^library\s*\(} $line]} {
      puts $target "  /* Clock-to-output tables scaled by the grade's cell derates,\
        late [dict get $derates late] and early [dict get $derates early]. */"
    }
  }
  close $target
  puts "finish: fcrx_$corner.lib, $scaled clock-to-output table rows derated"
  exit
}

# ------------------------------------------------------------------------------
#  Hand-off constraints of one mode
# ------------------------------------------------------------------------------

# The mode's own SDC with its driving cells and loads, written with every
# clock arrival resolved to a register clock pin of the netlist. The grade
# file's derates and transition limits are left out, since the chip applies
# them from its own copy of the grade file.
if {$::env(FLOW_STEP) eq "sdc"} {
  source flow/settings.tcl
  set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

  set mode  $::env(FLOW_MODE)
  set grade $::env(FLOW_GRADE)

  read_db $::env(FLOW_DB)
  read_liberty $grade/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach sram [list $data_macro $context_macro $links_macro] {
    read_liberty $grade/${sram}_slow_1p08V_125C.lib
  }
  set ::clock_tree_built 1
  read_sdc constraints/fcrx_$mode.sdc
  source $platform/setRC.tcl
  read_spef $::env(FLOW_SPEF)

  write_sdc -no_timestamp $output/fcrx_${mode}_full.sdc
  set source [open $output/fcrx_${mode}_full.sdc r]
  set target [open $output/fcrx_$mode.sdc w]
  set dropped 0
  foreach line [split [read $source] "\n"] {
    if {[regexp {^(set_timing_derate|set_max_transition) } $line]} {
      incr dropped
      continue
    }
    puts $target $line
  }
  close $source
  close $target
  puts "finish: fcrx_$mode.sdc, $dropped grade lines left out"
  exit
}

# ------------------------------------------------------------------------------
#  Final database
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/setup.tcl
source flow/report.tcl
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

check_placement
check_antennas -report_file $output/6_antenna.rpt

write_db      $output/6_final.odb
write_def     $output/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $output/6_final.v
write_abstract_lef -bloat_occupied_layers $output/fcrx_full.lef

# ------------------------------------------------------------------------------
#  Abstract obstructions
# ------------------------------------------------------------------------------

# The abstract covers every occupied layer, TopMetal1 included, with one
# rectangle over the whole die, so its obstructions cover the pins too. They
# are written again on Metal1 to Metal5 only, with each pin's own layer left
# open around the pin by that layer's spacing, and TopMetal1 holds just the
# supply pins.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# Die less the keep-outs, in rectangles, by vertical slabs; equal free spans
# of neighbouring slabs make one rectangle
proc free_boxes {die_box keepouts} {
  lassign $die_box x_min y_min x_max y_max
  set edges [list $x_min $x_max]
  foreach keep $keepouts {
    lappend edges [lindex $keep 0] [lindex $keep 2]
  }
  set edges [lsort -integer -unique $edges]
  set boxes {}
  set open [dict create]
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set left  [lindex $edges $index]
    set right [lindex $edges $index+1]
    set covered {}
    foreach keep $keepouts {
      if {[lindex $keep 0] <= $left && [lindex $keep 2] >= $right} {
        lappend covered [list [lindex $keep 1] [lindex $keep 3]]
      }
    }
    set spans {}
    set low $y_min
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span bottom top
      if {$bottom > $low} {
        lappend spans [list $low $bottom]
      }
      set low [expr {max($low, $top)}]
    }
    if {$low < $y_max} {
      lappend spans [list $low $y_max]
    }
    set next [dict create]
    foreach span $spans {
      dict set next $span [expr {[dict exists $open $span] ? [dict get $open $span] : $left}]
    }
    dict for {span start} $open {
      if {![dict exists $next $span]} {
        lappend boxes [list $start [lindex $span 0] $left [lindex $span 1]]
      }
    }
    set open $next
  }
  dict for {span start} $open {
    lappend boxes [list $start [lindex $span 0] $x_max [lindex $span 1]]
  }
  return $boxes
}

set obstructions {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  set spacing [$layer getSpacing]
  set keepouts {}
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq $name} {
          lappend keepouts [list \
            [expr {max([$box xMin] - $spacing, [lindex $die_box 0])}] \
            [expr {max([$box yMin] - $spacing, [lindex $die_box 1])}] \
            [expr {min([$box xMax] + $spacing, [lindex $die_box 2])}] \
            [expr {min([$box yMax] + $spacing, [lindex $die_box 3])}]]
        }
      }
    }
  }
  lappend obstructions "    LAYER $name ;"
  foreach box [free_boxes $die_box $keepouts] {
    lappend obstructions [format "     RECT  %s %s %s %s ;" \
      {*}[lmap value $box {expr {$value / double($dbu)}}]]
  }
}

set source [open $output/fcrx_full.lef r]
set lines [split [read $source] "\n"]
close $source
set start [lsearch -exact $lines "  OBS"]
set end   [lsearch -exact $lines "END fcrx"]
if {$start < 0 || $end < $start} {
  puts stderr "finish: no obstruction section in $output/fcrx_full.lef"
  exit 1
}
set target [open $output/fcrx.lef w]
puts $target [join [concat [lrange $lines 0 $start] $obstructions {"  END"} [lrange $lines $end end]] "\n"]
close $target

# The stream reads every LEF beside the DEF, where two views of fcrx clash
file delete $output/fcrx_full.lef

# ------------------------------------------------------------------------------
#  Parasitics and timing
# ------------------------------------------------------------------------------

# Written after the database, since extraction drops the router's patches.
# The SPEF is read back into each corner, since extraction annotates one.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rc_rules
write_spef $output/6_final.spef
read_spef -corner slow $output/6_final.spef
read_spef -corner fast $output/6_final.spef

report_clock_slack $output/6_final_timing.rpt
report_clock_latency -clock core_clk > $output/6_final_latency.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $output/6_final_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $output/6_final_hold_paths.rpt
