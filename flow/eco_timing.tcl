# ------------------------------------------------------------------------------
#  eco_timing.tcl : flow timing and limits of an ECO layout
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/setup.tcl

set output $::env(FLOW_OUTPUT)
read_spef -corner slow $::env(FLOW_SPEF)
read_spef -corner fast $::env(FLOW_SPEF)

# Loads that the edit list moves, and the nets that it creates
set moved {}
set created {}
set added {}
set source [open $::env(ECO_EDITS) r]
foreach line [split [read $source] "\n"] {
  set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
  switch -- [lindex $words 0] {
    create {
      lappend created [lindex $words 1]
    }
    add {
      lappend added [lindex $words 1]
    }
    connect {
      set pin [lindex $words 1]
      set inst [string range $pin 0 [string last / $pin]-1]
      if {![string match spare_* $inst] && $inst ni $added} {
        lappend moved $pin
      }
    }
  }
}
close $source
if {![llength $moved]} {
  puts "eco_timing: ERROR no moved load in $::env(ECO_EDITS)"
  exit 1
}

# Changed paths: setup at the slow aged corner, hold at the fast corner. The
# hold slack printed for each pin is the worse of both corners, and the hold
# path report is of the fast corner alone.
foreach name $moved {
  set pin [get_pins $name]
  puts [format "eco_timing: %s setup slack %.3f ns (slow), hold slack %.3f ns" \
    $name [get_property $pin slack_max] [get_property $pin slack_min]]
}
report_checks -path_delay max -to [get_pins $moved] -corner slow -fields {slew cap fanout} -digits 3 \
  > $output/eco_setup_paths.rpt
report_checks -path_delay min -to [get_pins $moved] -corner fast -fields {slew cap fanout} -digits 3 \
  > $output/eco_hold_paths.rpt

# Block figures for comparison
puts [format "eco_timing: block worst setup slack %.3f ns, worst hold slack %.3f ns" \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]

# Transition, load and fanout limits over the whole block
report_check_types -max_slew -max_capacitance -max_fanout -violators > $output/eco_limits.rpt
set source [open $output/eco_limits.rpt r]
set violations [regexp -all {\(VIOLATED\)} [read $source]]
close $source
puts "eco_timing: transition, load and fanout violations $violations"

# Largest transition on the created nets
set worst 0.0
set worst_pin ""
foreach name $created {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
}
puts [format "eco_timing: largest transition on the %d created nets %.3f ns at %s" [llength $created] $worst $worst_pin]

if {$violations > 0} {
  exit 1
}
