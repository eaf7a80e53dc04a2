# ------------------------------------------------------------------------------
#  cell_eco.tcl : functional change with added cells on the final layout
# ------------------------------------------------------------------------------

set started [clock milliseconds]
set lap     $started

set ::clock_tree_built 1
source flow/setup.tcl
source flow/report.tcl
source flow/clock_nets.tcl

set output   $::env(FLOW_OUTPUT)
set db       [ord::get_db]
set block    [ord::get_db_block]
set rc_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

proc lap_time {step} {
  global lap
  set now [clock milliseconds]
  puts [format "cell_eco: %-18s %7.1f s" $step [expr {($now - $lap) / 1000.0}]]
  set lap $now
}

# Names plain or escaped as in the DEF
proc find_object {kind name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name] [string map {\\ ""} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

# ------------------------------------------------------------------------------
#  Edit list
# ------------------------------------------------------------------------------

# create NET, add INSTANCE MASTER, connect INSTANCE/PIN NET. Only an added
# cell may drive a net, and a cell of the layout may only move a load pin.
# Every line is checked first and every refusal printed.
set refusals {}
set nets_new {}
set cells_new [dict create]
set connects {}
set number 0
set source [open $::env(ECO_EDITS) r]
foreach line [split [read $source] "\n"] {
  incr number
  set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
  if {![llength $words]} {
    continue
  }
  set where "$::env(ECO_EDITS):$number"
  lassign $words kind first second
  switch -- "$kind [llength $words]" {
    "create 2" {
      if {[find_object Net $first] ne "NULL" || $first in $nets_new} {
        lappend refusals "$where: net $first exists already"
      } else {
        lappend nets_new $first
      }
    }
    "add 3" {
      if {[find_object Inst $first] ne "NULL" || [dict exists $cells_new $first]} {
        lappend refusals "$where: instance $first exists already"
      } elseif {[$db findMaster $second] eq "NULL"} {
        lappend refusals "$where: no cell $second"
      } else {
        dict set cells_new $first $second
      }
    }
    "connect 3" {
      set slash [string last / $first]
      set inst_name [string range $first 0 $slash-1]
      set pin_name  [string range $first $slash+1 end]
      if {[find_object Net $second] eq "NULL" && $second ni $nets_new} {
        lappend refusals "$where: no net $second"
      } elseif {[dict exists $cells_new $inst_name]} {
        set master [$db findMaster [dict get $cells_new $inst_name]]
        if {[$master findMTerm $pin_name] eq "NULL"} {
          lappend refusals "$where: no pin $pin_name on [$master getName]"
        } else {
          lappend connects [list $inst_name $pin_name $second]
        }
      } else {
        set inst [find_object Inst $inst_name]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
        if {$iterm eq "NULL"} {
          lappend refusals "$where: no pin $first"
        } elseif {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          lappend refusals "$where: $first is no load of the layout"
        } else {
          lappend connects [list [$inst getName] $pin_name $second]
        }
      }
    }
    default {
      lappend refusals "$where: not an edit: [string trim $line]"
    }
  }
}
close $source
foreach refusal $refusals {
  puts "cell_eco: refused $refusal"
}
if {[llength $refusals]} {
  exit 1
}

# ------------------------------------------------------------------------------
#  Start: places and slack at the moved loads
# ------------------------------------------------------------------------------

set places [dict create]
foreach inst [$block getInsts] {
  if {![string match FILLER_* [$inst getName]]} {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
  }
}

# Wire length, encoding size and box
proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set box [$wire getBBox]
  list [$wire getLength] [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set wires_before [dict create]
foreach net [$block getNets] {
  dict set wires_before [$net getName] [wire_print $net]
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rc_rules
write_spef $output/7_eco_before.spef
read_spef -corner slow $output/7_eco_before.spef
read_spef -corner fast $output/7_eco_before.spef
report_clock_slack $output/7_eco_before.rpt

set moved {}
foreach connect $connects {
  lassign $connect inst_name pin_name
  if {![dict exists $cells_new $inst_name]} {
    set pin [get_pins $inst_name/$pin_name]
    lappend moved [list $inst_name/$pin_name [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}
lap_time "start"

# ------------------------------------------------------------------------------
#  Edits
# ------------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal1 0.80
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4-Metal5 0.15

remove_fillers
global_route -start_incremental

foreach name $nets_new {
  odb::dbNet_create $block $name
}
dict for {name master} $cells_new {
  odb::dbInst_create $block [$db findMaster $master] $name
}
set touched {}
foreach connect $connects {
  lassign $connect inst_name pin_name net_name
  set iterm [[find_object Inst $inst_name] findITerm $pin_name]
  set net [find_object Net $net_name]
  if {[$iterm getNet] ne "NULL"} {
    lappend touched [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched $net
}
set touched [lsort -unique $touched]
set touched_names [lmap net $touched {$net getName}]
global_connect

# One driver on every touched net
set faults 0
foreach net $touched {
  set drivers 0
  foreach iterm [$net getITerms] {
    incr drivers [$iterm isOutputSignal]
  }
  foreach bterm [$net getBTerms] {
    incr drivers [expr {[$bterm getIoType] eq "INPUT"}]
  }
  if {$drivers != 1} {
    puts "cell_eco: refused [$net getName]: $drivers drivers after the edits"
    incr faults
  }
}
if {$faults} {
  exit 1
}
lap_time "edits"

# ------------------------------------------------------------------------------
#  Placement of the added cells
# ------------------------------------------------------------------------------

# Each added cell starts at the middle of the placed pins on its nets, in
# rounds, so that a chain of added cells follows its inputs. Legalizing then
# moves only the added cells, with every other cell locked.
set added [lmap name [dict keys $cells_new] {$block findInst $name}]
foreach name [dict keys $cells_new] {
  set is_added($name) 1
}
set located {}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || ([info exists is_added([$peer getName])] && $peer ni $located)} {
          continue
        }
        if {[$peer getPlacementStatus] ne "NONE"} {
          set box [$peer getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
      if {$inst ni $located} {
        lappend located $inst
      }
    }
  }
}
if {[llength $located] != [llength $added]} {
  puts "cell_eco: [expr {[llength $added] - [llength $located]}] added cells have no placed neighbour"
  exit 1
}

# ------------------------------------------------------------------------------
#  Repair of the added logic
# ------------------------------------------------------------------------------

# Every cell and net of the start is held as it is, so that repair sizes
# and buffers only the added cells, the nets that they drive and the nets
# of the start that gained loads. The marks of the start are set back
# afterwards.
set start_marks [dict create]
foreach inst [$block getInsts] {
  if {![info exists is_added([$inst getName])]} {
    dict set start_marks [$inst getName] [$inst isDoNotTouch]
    $inst setDoNotTouch 1
  }
}
foreach name [concat $nets_new $touched_names] {
  set is_new_net($name) 1
}
set net_marks [dict create]
foreach net [$block getNets] {
  if {![info exists is_new_net([$net getName])] && ![$net isSpecial]} {
    dict set net_marks [$net getName] [$net isDoNotTouch]
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05
repair_design -slew_margin 20 -cap_margin 20
dict for {name mark} $start_marks {
  [$block findInst $name] setDoNotTouch $mark
}
dict for {name mark} $net_marks {
  [$block findNet $name] setDoNotTouch $mark
}

# Cells of the start are locked, so that legalizing moves only the added
# cells and the buffers of repair
set new_cells {}
set unlocked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_marks $name]} {
    lappend new_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
check_placement
# Nets of the edits by name, since repair may have removed some of them
set names $touched_names
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend names [$net getName]
    }
  }
}
set touched {}
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend touched $net
  }
}
puts "cell_eco: [llength $new_cells] cells added with repair, [llength $touched] nets to route"
lap_time "placement"

# ------------------------------------------------------------------------------
#  Routing of the touched nets
# ------------------------------------------------------------------------------

# The router can stop with DRT-1231 (a pin with no access point) on a net
# that no edit touched but whose old wire blocks the way in. Such nets lose
# their wires as well and the route is run again, twice at most.
set rerouted {}
set route_options [expr {[info exists ::env(FLOW_ROUTE_OPTIONS)] ? $::env(FLOW_ROUTE_OPTIONS) : ""}]
proc route_nets {nets} {
  global output rerouted route_log route_options
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[lsearch -exact $rerouted $net] < 0} {
      lappend rerouted $net
    }
  }
  global_route -end_incremental -congestion_report_file $output/7_eco_congestion.rpt
  lap_time "global route"

  set_thread_count 4
  set failed [catch {
    tee -variable route_log [list detailed_route -output_drc $output/7_eco_drc.rpt -verbose 1 {*}$route_options]
  } message]
  lap_time "detailed route"
  if {!$failed} {
    return {}
  }
  set pins {}
  foreach line [split $route_log "\n"] {
    if {[string match *DRT-1231* $line] && [regexp {\S+/\S+} $line pin]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    puts "cell_eco: detailed route failed: $message"
    exit 1
  }
  return [lsort -unique $pins]
}

set pins [route_nets $touched]
for {set round 1} {[llength $pins] && $round <= 2} {incr round} {
  set nets {}
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [find_object Inst [string range $pin 0 $slash-1]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin $slash+1 end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      puts "cell_eco: DRT-1231 on $pin, whose net is not found"
      exit 1
    }
    lappend nets [$iterm getNet]
  }
  puts "cell_eco: DRT-1231 on [join $pins {, }]; wires of [join [lmap net $nets {$net getName}] {, }] removed, route $round again"
  global_route -start_incremental
  set pins [route_nets $nets]
}
if {[llength $pins]} {
  puts "cell_eco: DRT-1231 still on [join $pins {, }] after two more routes"
  exit 1
}

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# ------------------------------------------------------------------------------
#  Checks of the result
# ------------------------------------------------------------------------------

set reports [regexp -all -inline {DRT-0199\]\s+Number of violations = (\d+)} $route_log]
if {![llength $reports]} {
  puts "cell_eco: no violation count in the router's output"
  exit 1
}
set violations [lindex $reports end]
puts "cell_eco: router violations $violations"

set unrouted {}
foreach net $rerouted {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "cell_eco: touched nets without a wire [llength $unrouted]"

set antennas [check_antennas -report_file $output/7_eco_antenna.rpt]
puts "cell_eco: antenna violations $antennas"

# Cells of the start keep master and place; fill is placed anew
set changed {}
foreach name [dict keys $places] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend changed "$name removed"
  } elseif {[dict get $places $name] ne [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]} {
    lappend changed "$name from [dict get $places $name]"
  }
}
puts "cell_eco: added cells [llength $new_cells], cells of the start moved, resized or removed [llength $changed]"
foreach line [lrange $changed 0 19] {
  puts "cell_eco:   $line"
}

set record [open $output/7_eco_cells.txt w]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $record [format "%-28s %-16s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $record

# The router also moves wires of nets that no edit touched, clock nets
# among them, so every wire is compared with the start
set ports {core_clk line_clk apb_clk}
set kinds [dict create]
foreach port $ports {
  foreach net [clock_network $port] {
    dict set kinds [$net getName] clock
  }
}
foreach net [clock_trunk_nets $ports] {
  dict set kinds [$net getName] trunk
}
set own [lmap net $rerouted {$net getName}]
set moved_nets {}
set tally [dict create trunk 0 clock 0 signal 0]
foreach net [$block getNets] {
  set name [$net getName]
  if {$name in $own} {
    continue
  }
  set before [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : ""}]
  if {$before ne [wire_print $net]} {
    set kind [expr {[dict exists $kinds $name] ? [dict get $kinds $name] : "signal"}]
    lappend moved_nets [list $kind $name]
    dict incr tally $kind
  }
}
set record [open $output/7_eco_rerouted.txt w]
foreach name $own {
  puts $record [format "%-8s %s" edited $name]
}
foreach entry $moved_nets {
  puts $record [format "%-8s %s" {*}$entry]
}
close $record
puts "cell_eco: rerouted [llength $own] nets: [join $own {, }]"
puts [format "cell_eco: moved by the router %d other nets: %d clock trunks, %d other clock nets, %d signal nets" \
  [llength $moved_nets] [dict get $tally trunk] [dict get $tally clock] [dict get $tally signal]]
foreach entry [lrange $moved_nets 0 19] {
  puts [format "cell_eco:   %-6s %s" {*}$entry]
}

if {$violations > 0 || [llength $unrouted] || $antennas > 0 || [llength $changed]} {
  puts "cell_eco: FAIL"
  exit 1
}

# ------------------------------------------------------------------------------
#  Database, views and parasitics
# ------------------------------------------------------------------------------

write_db      $output/7_eco.odb
write_def     $output/7_eco.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $output/7_eco.v

extract_parasitics -ext_model_file $rc_rules
write_spef $output/7_eco.spef
read_spef -corner slow $output/7_eco.spef
read_spef -corner fast $output/7_eco.spef
report_clock_slack $output/7_eco_timing.rpt

# Least slack at the moved loads, before and after
set worst_before {}
set worst_after {}
foreach entry $moved {
  lassign $entry name setup hold
  set pin [get_pins $name]
  lappend worst_before [list $setup $hold]
  lappend worst_after [list [get_property $pin slack_max] [get_property $pin slack_min]]
}
foreach label {before after} list [list $worst_before $worst_after] {
  puts [format "cell_eco: %d moved loads %s, least setup slack %.3f ns, least hold slack %.3f ns" \
    [llength $list] $label [tcl::mathfunc::min {*}[lmap pair $list {lindex $pair 0}]] \
    [tcl::mathfunc::min {*}[lmap pair $list {lindex $pair 1}]]]
}
lap_time "views"
puts [format "cell_eco: done in %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
