# ------------------------------------------------------------------------------
#  checks.tcl : constraint, placement and supply checks for CI
# ------------------------------------------------------------------------------
#
# Runs on a placed database (FLOW_DB) with one mode's constraints (FLOW_SDC).
# Prints one line per check and exits 1 on any failure.

set failures 0

proc rule {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

# ------------------------------------------------------------------------------
#  Queries that match nothing
# ------------------------------------------------------------------------------

# Each object query records every pattern that finds nothing while the
# constraints are read
set unmatched {}
foreach name {get_ports get_pins get_cells get_nets get_clocks} {
  set origin [namespace origin $name]
  rename $origin ${origin}_unchecked
  catch {rename ::$name ""}
  set body [string map [list @QUERY@ ${origin}_unchecked @NAME@ $name] {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -of_objects -hsc}} {
        lappend options $word [lindex $args [incr index]]
      } elseif {[string index $word 0] eq "-"} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-quiet" ni $options && "-of_objects" ni $options} {
      foreach pattern $patterns {
        if {[llength [@QUERY@ -quiet {*}$options $pattern]] == 0} {
          lappend ::unmatched "@NAME@ $pattern"
        }
      }
    }
    return [@QUERY@ {*}$args]
  }]
  proc $origin args $body
  proc ::$name args $body
}

set sdc_as_written 1
if {[catch {source flow/setup.tcl} message]} {
  puts "ERROR checks: cannot read the design or constraints: $message"
  exit 2
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

rule [expr {[llength $unmatched] == 0}] \
  "every object that $sdc_file names exists ([llength $unmatched] not found[expr {[llength $unmatched] ? ": [lindex $unmatched 0]" : ""}])"

# ------------------------------------------------------------------------------
#  Constraints
# ------------------------------------------------------------------------------

with_output_to_variable text {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
    -loops -generated_clocks -no_output_delay
}

# Spare flops have their clock and data tied off and no load
# (Specification, section 13), so their pins are the only unclocked or
# unconstrained ones allowed. A warning whose every pin is a spare's is left
# out with them.
set groups {}
foreach line [split [string trim $text] "\n"] {
  if {[regexp {^\s+(\S+)} $line -> pin] && [llength $groups] > 0} {
    lset groups end 1 [concat [lindex $groups end 1] [list $pin]]
  } elseif {[string trim $line] ne ""} {
    lappend groups [list $line {}]
  }
}
set spare_pins 0
set kept {}
foreach group $groups {
  lassign $group heading pins
  set others {}
  foreach pin $pins {
    if {[string match spare_*_dff_*/* $pin]} {
      incr spare_pins
    } else {
      lappend others "  $pin"
    }
  }
  if {[llength $pins] == 0 || [llength $others] > 0} {
    lappend kept $heading {*}$others
  }
}
rule [expr {[llength $kept] == 0}] \
  "check_setup: no unconstrained endpoint or unclocked register ($spare_pins pins of spare flops left out)"
if {[llength $kept] > 0} {
  puts [join [lrange $kept 0 20] "\n"]
}

# Inputs without a delay are the asynchronous resets, which set_max_delay bounds
with_output_to_variable text {
  check_setup -verbose -no_input_delay
}
set open_inputs {}
foreach line [split $text "\n"] {
  if {[regexp {^\s+(\S+)\s*$} $line -> port]} {
    lappend open_inputs $port
  }
}
rule [expr {[lsort $open_inputs] eq [lsort {apb_rst_n core_rst_n line_rst_n}]
            || [llength $open_inputs] == 0}] \
  "inputs without a delay: [expr {[llength $open_inputs] ? [join [lsort $open_inputs]] : "none"}]"

# ------------------------------------------------------------------------------
#  Placement and macros
# ------------------------------------------------------------------------------

set failed [catch {check_placement -verbose} message]
rule [expr {!$failed}] "check_placement[expr {$failed ? ": $message" : ""}]"

set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
lassign [corners $core] core_llx core_lly core_urx core_ury
set illegal {}
foreach inst $macros {
  lassign [corners [$inst getBBox]] llx lly urx ury
  if {$llx < $core_llx || $lly < $core_lly || $urx > $core_urx || $ury > $core_ury
      || $llx % $grid || $lly % $grid
      || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal [$inst getName]
  }
  foreach other $macros {
    lassign [corners [$other getBBox]] ollx olly ourx oury
    if {$other ne $inst && $llx < $ourx && $ollx < $urx && $lly < $oury && $olly < $ury} {
      lappend illegal "[$inst getName] over [$other getName]"
    }
  }
}
rule [expr {[llength $macros] > 0 && [llength $illegal] == 0}] \
  "[llength $macros] macros inside the core, on the grid, fixed and apart[expr {[llength $illegal] ? ": [lindex $illegal 0]" : ""}]"

# ------------------------------------------------------------------------------
#  Supplies
# ------------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        incr open_supplies
      }
    }
  }
}
rule [expr {$open_supplies == 0}] "every supply pin on its supply net ($open_supplies open)"

foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net} message]
  rule [expr {!$failed}] "$net grid reaches every placed cell and macro[expr {$failed ? ": $message" : ""}]"
}

if {$failures} {
  puts "checks: $failures failures"
  exit 1
}
puts "checks: all pass"
exit 0
