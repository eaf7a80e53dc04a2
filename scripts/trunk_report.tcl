# ------------------------------------------------------------------------------
#  trunk_report.tcl : layer, width and spacing of clock trunk segments
# ------------------------------------------------------------------------------
#
#  TRUNK_DEF=routed.def TRUNK_REPORT=trunks.rpt \
#    openroad -no_init -exit scripts/trunk_report.tcl
#
# Exits 1 when a segment breaks the trunk rule and 2 when it cannot run.

set trunk_layers  {Metal4 Metal5}
set width_factor  2.0
set space_factor  2.0
set clock_ports   {core_clk line_clk apb_clk}

# Shapes of other nets are looked for this far from each segment, in bins
set space_reach   2.0
set bin_size      10.0

# Wire within this reach of a cell pin of the net joins the trunk to that
# pin, whose shapes lie on Metal1, and is listed as pin access
set access_reach  1.5
set access_length 4.0

proc give_up {text} {
  puts "ERROR trunk_report: $text"
  exit 2
}

# ------------------------------------------------------------------------------
#  Layout
# ------------------------------------------------------------------------------

foreach name {TRUNK_DEF TRUNK_REPORT} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
if {![file readable $::env(TRUNK_DEF)]} {
  give_up "no layout at $::env(TRUNK_DEF)"
}

if {[catch {
  source flow/settings.tcl
  source flow/clock_nets.tcl
  set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro [list $data_macro $context_macro $links_macro] {
    if {[file exists $platform/lef/$macro.lef]} {
      read_lef $platform/lef/$macro.lef
    } else {
      read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
  }
  read_def $::env(TRUNK_DEF)
} message]} {
  give_up "cannot read the layout: $message"
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

# ------------------------------------------------------------------------------
#  Trunk nets
# ------------------------------------------------------------------------------

if {[catch {set trunks [clock_trunk_nets $clock_ports]} message]} {
  give_up "cannot trace the clock networks: $message"
}
if {[llength $trunks] == 0} {
  give_up "no clock trunk nets found"
}

# Pin boxes of a net's cells and ports, grown by the access reach
proc pin_boxes {net} {
  global access_reach dbu
  set reach [expr {round($access_reach * $dbu)}]
  set boxes {}
  set terms [$net getITerms]
  foreach bterm [$net getBTerms] {
    lappend terms $bterm
  }
  foreach term $terms {
    set box [$term getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  return $boxes
}

proc near_pin {shape boxes} {
  lassign $shape layer shape_llx shape_lly shape_urx shape_ury
  foreach box $boxes {
    lassign $box llx lly urx ury
    if {$shape_llx <= $urx && $shape_urx >= $llx
        && $shape_lly <= $ury && $shape_ury >= $lly} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
#  Segments
# ------------------------------------------------------------------------------

set failures    0
set segments    0
set unrouted    {}
set totals      [dict create]
set first_fault ""
set records     {}

# A piece narrower than the trunk that lies wholly inside a full-width wire
# of the same net and layer adds no metal of its own. The router writes such
# pieces as tapers of a few hundredths of a micron where a via lands beside
# the start of a wide wire, so they are listed as covered.
proc covered {box wide} {
  lassign $box layer llx lly urx ury
  foreach other $wide {
    lassign $other other_layer other_llx other_lly other_urx other_ury
    if {$other_layer eq $layer && $other_llx <= $llx && $other_lly <= $lly
        && $other_urx >= $urx && $other_ury >= $ury} {
      return 1
    }
  }
  return 0
}

foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunks] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  set boxes [pin_boxes $net]

  set shapes {}
  set wide   {}
  set paths [odb::new_dbWirePathItr]
  set path  [odb::new_dbWirePath]
  set step  [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [odb::dbWirePathShape_shape_get $step]
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      set name  [$layer getName]
      set box   [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      set width [um [expr {min([$shape getDX], [$shape getDY])}]]
      set full  [expr {$name in $trunk_layers && $width >= $width_factor * [um [$layer getWidth]] - 1e-6}]
      lappend shapes [list $box $width [um [expr {max([$shape getDX], [$shape getDY])}]] $full]
      if {$full} {
        lappend wide $box
      }
    }
  }
  odb::delete_dbWirePathItr $paths
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $step

  foreach item $shapes {
    lassign $item box width length full
    set name [lindex $box 0]
    if {$full} {
      set class trunk
    } elseif {$name in $trunk_layers && [covered $box $wide]} {
      set class covered
    } elseif {$length <= $access_length && [near_pin $box $boxes]} {
      set class access
    } else {
      set class [expr {$name in $trunk_layers ? "FAIL_width" : "FAIL_layer"}]
      incr failures
      if {$first_fault eq ""} {
        set first_fault [format "%s %s %.3f um wide, %.2f um long" [$net getName] $name $width $length]
      }
    }
    incr segments
    dict set totals $class $name [expr {[dict exists $totals $class $name]
      ? [dict get $totals $class $name] + $length : $length}]
    lappend records [list [$net getName] [$net getId] $box $width $length $class]
  }
}

# ------------------------------------------------------------------------------
#  Spacing
# ------------------------------------------------------------------------------

foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set min_space([$layer getName]) [$layer getSpacing]
  }
}

set bin   [expr {round($bin_size * $dbu)}]
set reach [expr {round($space_reach * $dbu)}]

# Segment boxes in bins of their layer
set index 0
foreach record $records {
  lassign $record net_name owner box
  lassign $box layer llx lly urx ury
  if {![info exists min_space($layer)] || $min_space($layer) <= 0} {
    give_up "no minimum spacing for $layer in the technology"
  }
  set seg_owner($index) $owner
  set seg_box($index)   [list $llx $lly $urx $ury]
  set nearest($index)   ""
  set seg_layers($layer) 1
  for {set bx [expr {$llx / $bin}]} {$bx <= $urx / $bin} {incr bx} {
    for {set by [expr {$lly / $bin}]} {$by <= $ury / $bin} {incr by} {
      lappend bins($layer,$bx,$by) $index
      set occupied($bx,$by) 1
    }
  }
  incr index
}

# Keep the nearest shape of another net for every segment within reach
proc measure {layer owner llx lly urx ury kind name} {
  global seg_layers bins bin reach seg_owner seg_box nearest neighbour
  if {![info exists seg_layers($layer)]} {
    return
  }
  for {set bx [expr {($llx - $reach) / $bin}]} {$bx <= ($urx + $reach) / $bin} {incr bx} {
    for {set by [expr {($lly - $reach) / $bin}]} {$by <= ($ury + $reach) / $bin} {incr by} {
      if {![info exists bins($layer,$bx,$by)]} {
        continue
      }
      foreach index $bins($layer,$bx,$by) {
        if {$seg_owner($index) == $owner} {
          continue
        }
        lassign $seg_box($index) seg_llx seg_lly seg_urx seg_ury
        set dx [expr {max(0, $llx - $seg_urx, $seg_llx - $urx)}]
        set dy [expr {max(0, $lly - $seg_ury, $seg_lly - $ury)}]
        if {$dx > $reach || $dy > $reach} {
          continue
        }
        set distance [expr {hypot($dx, $dy)}]
        if {$distance <= $reach && ($nearest($index) eq "" || $distance < $nearest($index))} {
          set nearest($index) $distance
          set neighbour($index) "$kind $name"
        }
      }
    }
  }
}

# Metal boxes of a via around its origin, by layer
proc via_boxes {via} {
  global via_cache
  if {![info exists via_cache($via)]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set via_cache($via) $boxes
  }
  return $via_cache($via)
}

proc measure_via {via x y owner kind name} {
  foreach box [via_boxes $via] {
    lassign $box layer llx lly urx ury
    measure $layer $owner [expr {$x + $llx}] [expr {$y + $lly}] [expr {$x + $urx}] [expr {$y + $ury}] $kind $name
  }
}

foreach net $trunks {
  set is_trunk([$net getId]) 1
}

# Wires, vias and patches of every net
if {[catch {
  set paths   [odb::new_dbWirePathItr]
  set path    [odb::new_dbWirePath]
  set step    [odb::new_dbWirePathShape]
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set owner [$net getId]
    set name  [$net getName]
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia]} {
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
              set via [$sbox getBlockVia]
            }
            lassign [$sbox getViaXY] x y
            measure_via $via $x $y $owner supply_via $name
          } else {
            measure [[$sbox getTechLayer] getName] $owner \
              [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] supply_wire $name
          }
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    if {[info exists is_trunk($owner)]} {
      set kind trunk
    } elseif {[$net getSigType] eq "CLOCK"} {
      set kind clock
    } else {
      set kind signal
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $step]} {
        set shape [odb::dbWirePathShape_shape_get $step]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set point [odb::dbWirePathShape_point_get $step]
          measure_via $via [$point getX] [$point getY] $owner ${kind}_via $name
        } else {
          measure [[$shape getTechLayer] getName] $owner \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] ${kind}_wire $name
        }
      }
    }

    # The path iterator leaves out patch rectangles, so the decoder picks them
    # up and the offsets are read from the wire's own data.
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op != $odb::dbWireDecoder_RECT} {
        continue
      }
      set at [$decoder getJunctionId]
      lassign [$decoder getPoint] x y
      measure [[$decoder getLayer] getName] $owner \
        [expr {$x + [$wire getData $at]}] [expr {$y + [$wire getData [expr {$at + 1}]]}] \
        [expr {$x + [$wire getData [expr {$at + 2}]]}] [expr {$y + [$wire getData [expr {$at + 3}]]}] \
        ${kind}_patch $name
    }
  }
  odb::delete_dbWirePathItr $paths
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $step
} message]} {
  give_up "cannot read the wires: $message"
}

# Block ports
foreach bterm [$block getBTerms] {
  set net   [$bterm getNet]
  set owner [expr {$net eq "NULL" ? -1 : [$net getId]}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        measure [$layer getName] $owner [$box xMin] [$box yMin] [$box xMax] [$box yMax] port [$bterm getName]
      }
    }
  }
}

# Pin and obstruction boxes of a master on the measured layers, in its own
# frame, as layer, pin name (empty for an obstruction) and box
proc master_boxes {master} {
  global master_cache seg_layers
  if {![info exists master_cache($master)]} {
    set boxes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [info exists seg_layers([$layer getName])]} {
            lappend boxes [list [$layer getName] [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [info exists seg_layers([$layer getName])]} {
        lappend boxes [list [$layer getName] "" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set master_cache($master) $boxes
  }
  return $master_cache($master)
}

# Box of a master placed with its lower left corner at x, y
proc place_box {orient x y width height llx lly urx ury} {
  switch $orient {
    R0     {list [expr {$x + $llx}] [expr {$y + $lly}] [expr {$x + $urx}] [expr {$y + $ury}]}
    MX     {list [expr {$x + $llx}] [expr {$y + $height - $ury}] [expr {$x + $urx}] [expr {$y + $height - $lly}]}
    MY     {list [expr {$x + $width - $urx}] [expr {$y + $lly}] [expr {$x + $width - $llx}] [expr {$y + $ury}]}
    R180   {list [expr {$x + $width - $urx}] [expr {$y + $height - $ury}] [expr {$x + $width - $llx}] [expr {$y + $height - $lly}]}
    R90    {list [expr {$x + $height - $ury}] [expr {$y + $llx}] [expr {$x + $height - $lly}] [expr {$y + $urx}]}
    R270   {list [expr {$x + $lly}] [expr {$y + $width - $urx}] [expr {$x + $ury}] [expr {$y + $width - $llx}]}
    MXR90  {list [expr {$x + $lly}] [expr {$y + $llx}] [expr {$x + $ury}] [expr {$y + $urx}]}
    MYR90  {list [expr {$x + $height - $ury}] [expr {$y + $width - $urx}] [expr {$x + $height - $lly}] [expr {$y + $width - $llx}]}
    default {error "orientation $orient"}
  }
}

# Cell and macro pins and obstructions, of instances that reach a segment bin
if {[catch {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set boxes  [master_boxes $master]
    if {![llength $boxes]} {
      continue
    }
    set box [$inst getBBox]
    set llx [$box xMin]
    set lly [$box yMin]
    set urx [$box xMax]
    set ury [$box yMax]
    set near 0
    for {set bx [expr {($llx - $reach) / $bin}]} {$bx <= ($urx + $reach) / $bin && !$near} {incr bx} {
      for {set by [expr {($lly - $reach) / $bin}]} {$by <= ($ury + $reach) / $bin} {incr by} {
        if {[info exists occupied($bx,$by)]} {
          set near 1
          break
        }
      }
    }
    if {!$near} {
      continue
    }
    set kind   [expr {[$master isBlock] ? "macro" : "cell"}]
    set orient [$inst getOrient]
    set owners [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      dict set owners [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? -1 : [$net getId]}]
    }
    foreach item $boxes {
      lassign $item layer pin pin_llx pin_lly pin_urx pin_ury
      set placed [place_box $orient $llx $lly [$master getWidth] [$master getHeight] \
        $pin_llx $pin_lly $pin_urx $pin_ury]
      if {$pin eq ""} {
        measure $layer -1 {*}$placed ${kind}_obs [$inst getName]
      } else {
        measure $layer [dict get $owners $pin] {*}$placed ${kind}_pin [$inst getName]/$pin
      }
    }
  }
} message]} {
  give_up "cannot read the instance pins: $message"
}

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

set report [open $::env(TRUNK_REPORT) w]
puts $report "# Clock trunk segments of $::env(TRUNK_DEF)"
puts $report "# Written by scripts/trunk_report.tcl"
puts $report "#"
puts $report [format "# Spacing is the distance to the nearest shape of another net on the same layer within %.2f um:" \
  $space_reach]
puts $report "# wires, vias and patches, supply straps and via stacks, ports, cell and macro pins and obstructions."
puts $report [format "# Trunk, covered and failing pieces must keep %.1f times the minimum spacing of their layer." \
  $space_factor]
puts $report "# Pin access pieces are measured and listed as exempt."
set minimums {}
foreach layer [lsort [array names seg_layers]] {
  lappend minimums [format "%s %.3f um" $layer [um $min_space($layer)]]
}
puts $report "# Minimum spacing from the technology: [join $minimums {, }]"
puts $report "#"
puts $report [format "# %-38s %-7s %8s %9s %10s %10s  %-10s %8s  %-10s %s" \
  net layer width_um length_um x_um y_um class space_um spacing neighbour]

set space_failures 0
set worst_fault    ""
set space_totals   [dict create]
set index 0
foreach record $records {
  lassign $record net_name owner box width length class
  set layer [lindex $box 0]
  set limit [expr {$space_factor * $min_space($layer)}]
  set group [expr {$class eq "access" ? "exempt" : "held"}]
  if {$nearest($index) eq ""} {
    set figure [format ">%.3f" $space_reach]
    set near   "-"
    set under  0
  } else {
    set figure [format "%.3f" [um $nearest($index)]]
    set near   $neighbour($index)
    set under  [expr {$nearest($index) < $limit}]
    if {![dict exists $space_totals $group $layer smallest]
        || $nearest($index) < [dict get $space_totals $group $layer smallest]} {
      dict set space_totals $group $layer smallest $nearest($index)
    }
  }
  dict set space_totals $group $layer limit $limit
  foreach key {count length} {
    if {![dict exists $space_totals $group $layer $key]} {
      dict set space_totals $group $layer $key 0
    }
  }
  if {$class eq "access"} {
    set verdict exempt
  } elseif {$under} {
    set verdict FAIL_space
  } else {
    set verdict pass
  }
  if {$under} {
    dict set space_totals $group $layer count [expr {[dict get $space_totals $group $layer count] + 1}]
    dict set space_totals $group $layer length [expr {[dict get $space_totals $group $layer length] + $length}]
  }
  if {$verdict eq "FAIL_space"} {
    incr space_failures
    set kind [lindex $near 0]
    dict set space_totals kinds $layer $kind [expr {[dict exists $space_totals kinds $layer $kind]
      ? [dict get $space_totals kinds $layer $kind] + 1 : 1}]
    if {$worst_fault eq "" || $nearest($index) < [lindex $worst_fault 0]} {
      set worst_fault [list $nearest($index) [format "%s %s %s um from %s at (%.2f, %.2f)" \
        $net_name $layer $figure $near [um [lindex $box 1]] [um [lindex $box 2]]]]
    }
  }
  puts $report [format "%-40s %-7s %8.3f %9.2f %10.2f %10.2f  %-10s %8s  %-10s %s" $net_name $layer \
    $width $length [um [lindex $box 1]] [um [lindex $box 2]] $class $figure $verdict $near]
  incr index
}
close $report

# ------------------------------------------------------------------------------
#  Summary
# ------------------------------------------------------------------------------

puts "trunk_report: [llength $trunks] trunk nets of [join $clock_ports {, }], $segments segments, written to $::env(TRUNK_REPORT)"
dict for {class layers} $totals {
  dict for {layer length} $layers {
    puts [format "  %-11s %-7s %10.1f um" $class $layer $length]
  }
}

puts [format "spacing: nearest other net within %.2f um, %.1f times the minimum spacing of the layer" \
  $space_reach $space_factor]
foreach group {held exempt} {
  if {![dict exists $space_totals $group]} {
    continue
  }
  foreach layer [lsort [dict keys [dict get $space_totals $group]]] {
    set figures [dict get $space_totals $group $layer]
    if {[dict exists $figures smallest]} {
      set smallest [format "%.3f" [um [dict get $figures smallest]]]
    } else {
      set smallest [format ">%.3f" $space_reach]
    }
    puts [format "  %-11s %-7s %5d under %.3f um %10.1f um, smallest %s um" \
      [expr {$group eq "held" ? "spacing" : "exempt"}] $layer [dict get $figures count] \
      [um [dict get $figures limit]] [dict get $figures length] $smallest]
  }
}
if {[dict exists $space_totals kinds]} {
  dict for {layer kinds} [dict get $space_totals kinds] {
    dict for {kind count} $kinds {
      puts [format "  %-11s %-7s %5d beside %s" miss $layer $count $kind]
    }
  }
}

set status 0
if {[llength $unrouted]} {
  puts "FAIL  [llength $unrouted] trunk nets have no routed wire, such as [lindex $unrouted 0]"
  set status 1
}
if {$failures} {
  puts "FAIL  $failures segments off [join $trunk_layers { and }] or under $width_factor times the width, such as $first_fault"
  set status 1
} else {
  puts "pass  every trunk segment on [join $trunk_layers { or }] at $width_factor times the width or more, pin access and covered tapers aside"
}
if {$space_failures} {
  puts "FAIL  $space_failures segments under $space_factor times the minimum spacing to another net, the closest [lindex $worst_fault 1]"
  set status 1
} else {
  puts "pass  every trunk segment $space_factor times the minimum spacing or more from other nets, pin access aside"
}
exit $status
