# ------------------------------------------------------------------------------
#  spare_eco.tcl : metal-only change with spare cells
# ------------------------------------------------------------------------------

set started [clock milliseconds]
set lap     $started

set ::clock_tree_built 1
source flow/setup.tcl
source flow/report.tcl
source flow/clock_nets.tcl

set output   $::env(FLOW_OUTPUT)
set block    [ord::get_db_block]
set rc_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

proc lap_time {step} {
  global lap
  set now [clock milliseconds]
  puts [format "spare_eco: %-18s %7.1f s" $step [expr {($now - $lap) / 1000.0}]]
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

# Every line is checked before anything is changed, and every refusal is
# printed, so that one run shows all that is wrong with a list
set refusals {}
set edits    {}
set created  {}
set number   0
set source [open $::env(ECO_EDITS) r]
foreach line [split [read $source] "\n"] {
  incr number
  set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
  if {![llength $words]} {
    continue
  }
  set where "$::env(ECO_EDITS):$number"
  lassign $words kind first second
  set shape [list $kind [llength $words]]

  if {$shape eq {create 2}} {
    if {[find_object Net $first] ne "NULL" || $first in $created} {
      lappend refusals "$where: net $first exists already"
    } else {
      lappend created $first
      lappend edits [list create $first]
    }
    continue
  }

  if {$shape ni {{connect 3} {disconnect 2}}} {
    if {[string tolower $kind] in {add insert remove delete move place resize size swap replace}} {
      lappend refusals "$where: '$kind' would add, remove, move or resize a cell"
    } else {
      lappend refusals "$where: not an edit: [string trim $line]"
    }
    continue
  }

  set slash [string last / $first]
  set inst_name [string range $first 0 $slash-1]
  set pin_name  [string range $first $slash+1 end]
  set inst [find_object Inst $inst_name]
  if {$slash < 1 || $inst eq "NULL"} {
    lappend refusals "$where: no instance $inst_name"
    continue
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    lappend refusals "$where: no signal pin $pin_name on $inst_name ([[$inst getMaster] getName])"
    continue
  }
  set spare [string match spare_* [$inst getName]]

  if {$kind eq "disconnect"} {
    if {[$iterm getNet] eq "NULL"} {
      lappend refusals "$where: $first is on no net"
    } else {
      lappend edits [list disconnect $iterm]
    }
    continue
  }

  if {[find_object Net $second] eq "NULL" && $second ni $created} {
    lappend refusals "$where: no net $second"
    continue
  }
  if {!$spare && [$iterm isOutputSignal]} {
    lappend refusals "$where: $first is the output of $inst_name, which is no spare cell"
  } elseif {!$spare && [$iterm getNet] eq "NULL"} {
    lappend refusals "$where: $first is on no net, so it is no load moved between nets"
  } else {
    lappend edits [list connect $iterm $second]
  }
}
close $source

foreach refusal $refusals {
  puts "spare_eco: refused $refusal"
}
if {[llength $refusals]} {
  exit 1
}
if {![llength $edits]} {
  puts "spare_eco: refused $::env(ECO_EDITS): no edit"
  exit 1
}

# ------------------------------------------------------------------------------
#  Start: places, wires and slack
# ------------------------------------------------------------------------------

set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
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

# Start parasitics and slack
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rc_rules
write_spef $output/7_eco_before.spef
read_spef -corner slow $output/7_eco_before.spef
read_spef -corner fast $output/7_eco_before.spef
report_clock_slack $output/7_eco_before.rpt

# Slack at moved loads
set moved {}
foreach edit $edits {
  lassign $edit kind iterm
  if {$kind eq "connect" && ![$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
      && ![string match spare_* [[$iterm getInst] getName]]} {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin]} {
      lappend moved [list [get_full_name $pin] \
        [get_property $pin slack_max] [get_property $pin slack_min]]
    }
  }
}
lap_time "start"

# ------------------------------------------------------------------------------
#  Edits
# ------------------------------------------------------------------------------

# Router settings of the route stage
set_routing_layers -signal $signal_layers -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal1 0.80
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_route -start_incremental

# Spare gates, ties and tie nets are dont_touch, which odb honours on a
# connection too, so the mark is lifted for each edit and set again after it
set touched {}
foreach edit $edits {
  lassign $edit kind object target
  if {$kind eq "create"} {
    odb::dbNet_create $block $object
    puts "spare_eco: create $object"
    continue
  }
  set inst [$object getInst]
  set name [$inst getName]/[[$object getMTerm] getName]
  set nets {}
  if {[$object getNet] ne "NULL"} {
    lappend nets [$object getNet]
  }
  if {$kind eq "connect"} {
    lappend nets [find_object Net $target]
  }
  set marks [list [$inst isDoNotTouch] {*}[lmap net $nets {$net isDoNotTouch}]]
  $inst setDoNotTouch 0
  foreach net $nets {
    $net setDoNotTouch 0
  }
  set from [expr {[$object getNet] eq "NULL" ? "no net" : [[$object getNet] getName]}]
  $object disconnect
  if {$kind eq "connect"} {
    $object connect [lindex $nets end]
    puts "spare_eco: connect $name from $from to [[lindex $nets end] getName]"
  } else {
    puts "spare_eco: disconnect $name from $from"
  }
  $inst setDoNotTouch [lindex $marks 0]
  foreach net $nets mark [lrange $marks 1 end] {
    $net setDoNotTouch $mark
  }
  foreach net $nets {
    if {[lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}

# One driver on every loaded net
set faults 0
foreach net $touched {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers > 1 || ($drivers == 0 && $loads > 0)} {
    puts "spare_eco: refused [$net getName]: $drivers drivers for $loads loads after the edits"
    incr faults
  }
}
if {$faults} {
  exit 1
}
lap_time "edits"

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
    puts "spare_eco: detailed route failed: $message"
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
      puts "spare_eco: DRT-1231 on $pin, whose net is not found"
      exit 1
    }
    lappend nets [$iterm getNet]
  }
  puts "spare_eco: DRT-1231 on [join $pins {, }]; wires of [join [lmap net $nets {$net getName}] {, }] removed, route $round again"
  global_route -start_incremental
  set pins [route_nets $nets]
}
if {[llength $pins]} {
  puts "spare_eco: DRT-1231 still on [join $pins {, }] after two more routes"
  exit 1
}

# ------------------------------------------------------------------------------
#  Checks of the result
# ------------------------------------------------------------------------------

# Router count
set reports [regexp -all -inline {DRT-0199\]\s+Number of violations = (\d+)} $route_log]
if {![llength $reports]} {
  puts "spare_eco: no violation count in the router's output"
  exit 1
}
set violations [lindex $reports end]
puts "spare_eco: router violations $violations"

# Rerouted nets left without wire
set unrouted {}
foreach net $rerouted {
  set ends [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$ends > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "spare_eco: rerouted nets without a wire [llength $unrouted]"
foreach name $unrouted {
  puts "spare_eco:   unrouted $name"
}

set antennas [check_antennas -report_file $output/7_eco_antenna.rpt]
puts "spare_eco: antenna violations $antennas"

# Same cells, masters and places
set after 0
set changed {}
foreach inst [$block getInsts] {
  incr after
  set name [$inst getName]
  set place [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
  if {![dict exists $places $name]} {
    lappend changed "$name added"
  } elseif {[dict get $places $name] ne $place} {
    lappend changed "$name from [dict get $places $name] to $place"
  }
}
foreach name [dict keys $places] {
  if {[$block findInst $name] eq "NULL"} {
    lappend changed "$name removed"
  }
}
puts "spare_eco: instances before [dict size $places] after $after"
puts "spare_eco: instances with another place or master [llength $changed]"
foreach line [lrange $changed 0 19] {
  puts "spare_eco:   $line"
}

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
puts "spare_eco: rerouted [llength $own] nets: [join $own {, }]"
puts [format "spare_eco: moved by the router %d other nets: %d clock trunks, %d other clock nets, %d signal nets" \
  [llength $moved_nets] [dict get $tally trunk] [dict get $tally clock] [dict get $tally signal]]
foreach entry [lrange $moved_nets 0 19] {
  puts [format "spare_eco:   %-6s %s" {*}$entry]
}

if {$violations > 0 || [llength $unrouted] || $antennas > 0 || [llength $changed]} {
  puts "spare_eco: FAIL"
  exit 1
}

# ------------------------------------------------------------------------------
#  Database, views and parasitics
# ------------------------------------------------------------------------------

write_db      $output/7_eco.odb
write_def     $output/7_eco.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $output/7_eco.v

# Written after the database, since extraction drops the router's patches
extract_parasitics -ext_model_file $rc_rules
write_spef $output/7_eco.spef
read_spef -corner slow $output/7_eco.spef
read_spef -corner fast $output/7_eco.spef
report_clock_slack $output/7_eco_timing.rpt

foreach entry $moved {
  lassign $entry name setup hold
  set pin [get_pins $name]
  puts [format "spare_eco: %s setup slack %.3f to %.3f ns, hold %.3f to %.3f ns" $name \
    $setup [get_property $pin slack_max] $hold [get_property $pin slack_min]]
}
lap_time "views"
puts [format "spare_eco: done in %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
