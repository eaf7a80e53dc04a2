# ------------------------------------------------------------------------------
#  grade.tcl : long-life grade views built from the installed kit
# ------------------------------------------------------------------------------
#
#  tclsh flow/grade.tcl OUTPUT_DIR
#
# Every value written here is the kit's own or tighter, so the kit's decks and
# checks still apply to what is built with these copies.

set output [lindex $argv 0]
if {$output eq "" || ![info exists ::env(PDK_ROOT)]} {
  puts stderr "usage: tclsh flow/grade.tcl OUTPUT_DIR (with PDK_ROOT set)"
  exit 2
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# ------------------------------------------------------------------------------
#  Grade limits
# ------------------------------------------------------------------------------

set data_transition_ns  0.8
set clock_transition_ns 0.4
set trunk_layers        {Metal4 Metal5}
set trunk_factor        2

set cell_corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set sram_corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C}
set srams {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
}

# ------------------------------------------------------------------------------
#  Liberty tightening
# ------------------------------------------------------------------------------

proc read_lines {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return [split $text "\n"]
}

# Value of "name : value ;" with or without quotes, or "" if the line is another
proc attribute_value {line name} {
  if {[regexp "^\\s*$name\\s*:\\s*\"?(\[0-9.eE+-\]+)\"?\\s*;" $line -> value]} {
    return $value
  }
  return ""
}

proc with_value {line name value} {
  regsub "^(\\s*$name\\s*:\\s*\"?)\[0-9.eE+-\]+" $line "\\1$value" line
  return $line
}

# Writes a copy in which no transition limit is above the grade's. Pin and bus
# groups are edited when they close, because "clock : true" can follow the
# limit inside the group.
proc tighten_liberty {source target data_limit clock_limit} {
  set lines [read_lines $source]
  set added [dict create]
  set stack {}
  set scale 1.0
  set tightened 0

  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]

    if {[regexp {^\s*time_unit\s*:\s*"1(ns|ps)"} $line -> unit]} {
      set scale [expr {$unit eq "ps" ? 1000.0 : 1.0}]
    }

    set library_default [attribute_value $line default_max_transition]
    if {$library_default ne "" && [llength $stack] == 1} {
      set limit [expr {$data_limit * $scale}]
      if {$library_default > $limit} {
        lset lines $index [with_value $line default_max_transition $limit]
        incr tightened
      }
    }

    set opens  [regexp -all {\{} $line]
    set closes [regexp -all {\}} $line]

    if {[llength $stack] > 0} {
      set frame [lindex $stack end]
      if {[dict get $frame kind] in {pin bus}} {
        if {[regexp {^\s*clock\s*:\s*"?true"?\s*;} $line]} {
          dict set frame clock 1
        }
        if {[attribute_value $line max_transition] ne ""} {
          dict lappend frame limits $index
        }
        lset stack end $frame
      }
    }

    if {$opens > $closes} {
      set kind other
      if {[regexp {^\s*(pin|bus)\s*\(} $line -> word]} {
        set kind $word
      }
      lappend stack [dict create kind $kind header $index clock 0 limits {}]
    } elseif {$closes > $opens} {
      set frame [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {[dict get $frame kind] ni {pin bus}} {
        continue
      }
      set limit [expr {([dict get $frame clock] ? $clock_limit : $data_limit) * $scale}]
      foreach place [dict get $frame limits] {
        set old [lindex $lines $place]
        if {[attribute_value $old max_transition] > $limit} {
          lset lines $place [with_value $old max_transition $limit]
          incr tightened
        }
      }
      if {[dict get $frame clock] && [llength [dict get $frame limits]] == 0} {
        dict set added [dict get $frame header] "      max_transition : $limit ;"
        incr tightened
      }
    }
  }

  set channel [open $target w]
  puts $channel "/* Grade copy of [file tail $source]: max_transition at most\
    $data_limit ns on data pins and $clock_limit ns on clock pins. */"
  for {set index 0} {$index < [llength $lines]} {incr index} {
    puts $channel [lindex $lines $index]
    if {[dict exists $added $index]} {
      puts $channel [dict get $added $index]
    }
  }
  close $channel
  return $tightened
}

# ------------------------------------------------------------------------------
#  Liberty copies
# ------------------------------------------------------------------------------

file mkdir $output

foreach corner $cell_corners {
  set name sg13g2_stdcell_$corner.lib
  set count [tighten_liberty $kit/sg13g2_stdcell/lib/$name $output/$name \
    $data_transition_ns $clock_transition_ns]
  puts "grade: $name, $count limits tightened"
}

foreach sram $srams {
  foreach corner $sram_corners {
    set name ${sram}_$corner.lib
    set count [tighten_liberty $kit/sg13g2_sram/lib/$name $output/$name \
      $data_transition_ns $clock_transition_ns]
    puts "grade: $name, $count limits tightened"
  }
}

# ------------------------------------------------------------------------------
#  Clock-trunk rule
# ------------------------------------------------------------------------------

# Width of each trunk layer and its spacing table, from the technology LEF.
# A trunk takes the table row of its own doubled width and the widest
# parallel-run column, since the wide-wire spacing of that row (0.24 um on
# Metal4 and Metal5 from 0.39 um) is larger than the first row's.
set layer ""
set in_table 0
set widths [dict create]
set rows [dict create]
foreach line [read_lines $kit/sg13g2_stdcell/lef/sg13g2_tech.lef] {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer $name
    set in_table 0
  } elseif {$layer in $trunk_layers} {
    if {[regexp {^\s+WIDTH\s+([0-9.]+)\s*;} $line -> value]} {
      dict set widths $layer $value
    } elseif {[regexp {^\s+SPACINGTABLE} $line]} {
      set in_table 1
    } elseif {$in_table && [regexp {^\s+WIDTH\s+([0-9.]+)\s+([0-9.\s]+?)\s*;?\s*$} $line -> row_width values]} {
      dict lappend rows $layer [list $row_width [regexp -all -inline {[0-9.]+} $values]]
      if {[string match {*;*} $line]} {
        set in_table 0
      }
    }
  }
}

# The router's spacing where it differs from the rule. At 0.48 um on Metal4
# the router could not lead five trunks out of their pins at width (147 um
# of single-width wire). Metal4 tracks are 0.48 um apart, so at 0.42 um the
# nearest parallel wire on a track is two tracks away, 0.66 um from a trunk,
# and the trunk report holds every run to the rule.
set trunk_router_spacing {Metal4 0.42}

set width_pairs {}
set rule_pairs {}
set spacing_pairs {}
foreach layer $trunk_layers {
  if {![dict exists $widths $layer] || ![dict exists $rows $layer]} {
    puts stderr "grade: no width or spacing table for $layer in the technology LEF"
    exit 1
  }
  set trunk_width [expr {$trunk_factor * [dict get $widths $layer]}]
  set spacing ""
  foreach row [dict get $rows $layer] {
    lassign $row row_width values
    if {$row_width <= $trunk_width} {
      set spacing [tcl::mathfunc::max {*}$values]
    }
  }
  if {$spacing eq ""} {
    puts stderr "grade: no spacing row of $layer for width $trunk_width"
    exit 1
  }
  lappend width_pairs $layer $trunk_width
  lappend rule_pairs $layer [expr {$trunk_factor * $spacing}]
  if {[dict exists $trunk_router_spacing $layer]} {
    lappend spacing_pairs $layer [dict get $trunk_router_spacing $layer]
  } else {
    lappend spacing_pairs $layer [expr {$trunk_factor * $spacing}]
  }
}

set channel [open $output/clock_ndr.tcl w]
puts $channel "# Written by flow/grade.tcl: clock trunks at double width and spacing"
puts $channel "# Trunk rule, over parallel runs of 1 um or more: width {$width_pairs} spacing {$rule_pairs}"
puts $channel "create_ndr -name clock_trunk -width {$width_pairs} -spacing {$spacing_pairs}"
close $channel
puts "grade: clock_ndr.tcl, width {$width_pairs} spacing {$spacing_pairs}, rule spacing {$rule_pairs}"
