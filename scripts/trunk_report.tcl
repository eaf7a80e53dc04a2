# ------------------------------------------------------------------------------
#  trunk_report.tcl : layer, width and spacing of clock trunk segments
# ------------------------------------------------------------------------------
#
#  TRUNK_DEF=routed.def TRUNK_REPORT=trunks.rpt [TRUNK_GRADE=build/grade] \
#    openroad -no_init -exit scripts/trunk_report.tcl
#
# Exits 1 when a segment breaks the trunk rule and 2 when it cannot run. The
# spacing rule is the technology's spacing table at the trunk width; the
# grade's clock_ndr.tcl, when TRUNK_GRADE names its folder, is only printed.

set trunk_layers  {Metal4 Metal5}
set width_factor  2.0
set space_factor  2.0
set clock_ports   {core_clk line_clk apb_clk}

# Shapes of other nets are looked for this far from each segment, in bins
set space_reach   2.0
set bin_size      10.0

# Wire within this reach of a cell pin of the net joins the trunk to that
# pin, whose shapes lie on Metal1, and is listed as pin access. So is wire
# off the trunk layers that reaches such a piece through other pieces off
# the trunk layers, within the same length in all: the router may land the
# trunk's via stack a few tracks from a small buffer's input and join the
# two on Metal1.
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

  # Pin access: pieces near a pin, then pieces off the trunk layers that
  # touch one, as long as the wire from the pin stays within access_length
  set reach [dict create]
  set index 0
  foreach item $shapes {
    lassign $item box width length full
    if {!$full && $length <= $access_length && [near_pin $box $boxes]} {
      dict set reach $index $length
    }
    incr index
  }
  set grown 1
  while {$grown} {
    set grown 0
    set index 0
    foreach item $shapes {
      lassign $item box width length full
      if {!$full && ![dict exists $reach $index] && [lindex $box 0] ni $trunk_layers} {
        dict for {other used} $reach {
          if {$used + $length <= $access_length && [near_pin $box [list [lrange [lindex $shapes $other 0] 1 4]]]} {
            dict set reach $index [expr {$used + $length}]
            set grown 1
            break
          }
        }
      }
      incr index
    }
  }

  set index 0
  foreach item $shapes {
    lassign $item box width length full
    set name [lindex $box 0]
    if {$full} {
      set class trunk
    } elseif {$name in $trunk_layers && [covered $box $wide]} {
      set class covered
    } elseif {[dict exists $reach $index]} {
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
    incr index
  }
}

# ------------------------------------------------------------------------------
#  Spacing rule
# ------------------------------------------------------------------------------

# The table getters of the database return through vector arguments that Tcl
# cannot pass, so the tables are read back from a technology LEF written by
# the database, and every entry is then compared with the database's lookup.
proc spacing_tables {tech} {
  global dbu
  set channel [file tempfile path]
  close $channel
  set failed [catch {odb::write_tech_lef $tech $path} message]
  if {!$failed} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
  }
  file delete $path
  if {$failed} {
    error "cannot write the technology: $message"
  }

  set tables [dict create]
  set layer  ""
  set tokens ""
  foreach line [split $text "\n"] {
    if {$tokens eq "" && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    } elseif {$tokens eq "" && [regexp {^\s*SPACINGTABLE\M(.*)$} $line -> rest]} {
      set tokens "$rest "
    } elseif {$tokens ne ""} {
      append tokens "$line "
    }
    if {$tokens eq "" || [string first ";" $tokens] < 0} {
      continue
    }
    set words [string map {";" " "} $tokens]
    set tokens ""
    if {[lindex $words 0] ne "PARALLELRUNLENGTH"} {
      continue
    }
    set at 1
    set lengths {}
    while {$at < [llength $words] && [lindex $words $at] ne "WIDTH"} {
      lappend lengths [lindex $words $at]
      incr at
    }
    set widths {}
    set rows {}
    while {$at < [llength $words]} {
      set row [lrange $words [expr {$at + 1}] [expr {$at + [llength $lengths] + 1}]]
      if {[lindex $words $at] ne "WIDTH" || [llength $row] != [llength $lengths] + 1} {
        error "spacing table of $layer: cannot read \"[lrange $words $at end]\""
      }
      lappend widths [lindex $row 0]
      lappend rows [lrange $row 1 end]
      incr at [expr {[llength $lengths] + 2}]
    }
    if {![llength $lengths] || ![llength $rows]} {
      error "spacing table of $layer has no run lengths or no width rows"
    }
    foreach value [concat $lengths $widths {*}$rows] {
      if {![string is double -strict $value]} {
        error "spacing table of $layer: \"$value\" is not a number"
      }
    }
    dict set tables $layer [dict create \
      lengths [lmap value $lengths {expr {round($value * $dbu)}}] \
      widths  [lmap value $widths {expr {round($value * $dbu)}}] \
      rows    [lmap row $rows {lmap value $row {expr {round($value * $dbu)}}}]]
  }

  dict for {layer table} $tables {
    set tech_layer [$tech findLayer $layer]
    if {![$tech_layer hasV55SpacingRules]} {
      error "$layer has a parallel-run spacing table in the written LEF but none in the database"
    }
    foreach width [dict get $table widths] row [dict get $table rows] {
      foreach length [dict get $table lengths] value $row {
        set lookup [$tech_layer findV55Spacing [expr {$width + 1}] [expr {$length + 1}]]
        if {$lookup != $value} {
          error "spacing table of $layer reads $value at width $width and run $length, the database $lookup"
        }
      }
    }
  }
  return $tables
}

# Spacing held by a trunk on a layer, as run length and spacing pairs. Both
# lookups take the row or column whose index is below the value, as the
# database's lookup does, so a run of exactly 1.00 um still takes 0.21 um.
proc trunk_rule {table width} {
  global space_factor
  set row [lindex [dict get $table rows] 0]
  foreach row_width [dict get $table widths] values [dict get $table rows] {
    if {$row_width < $width} {
      set row $values
    }
  }
  set rule {}
  foreach length [dict get $table lengths] value $row {
    lappend rule [list $length [expr {round($space_factor * $value)}]]
  }
  return $rule
}

# Runs of the rule joined where the spacing held does not change
proc rule_bands {rule} {
  set bands {}
  foreach step $rule {
    if {![llength $bands] || [lindex $bands end 1] != [lindex $step 1]} {
      lappend bands $step
    }
  }
  return $bands
}

proc band_of {bands run} {
  set band 0
  for {set index 1} {$index < [llength $bands]} {incr index} {
    if {[lindex $bands $index 0] < $run} {
      set band $index
    }
  }
  return $band
}

proc band_name {bands band} {
  set from [lindex $bands $band 0]
  if {$band + 1 < [llength $bands]} {
    set to [lindex $bands [expr {$band + 1}] 0]
    if {$band == 0} {
      return [format "run up to %.2f um" [um $to]]
    }
    return [format "run %.2f to %.2f um" [um $from] [um $to]]
  }
  if {$band == 0} {
    return "any run"
  }
  return [format "run over %.2f um" [um $from]]
}

if {[catch {set tables [spacing_tables $tech]} message]} {
  give_up "cannot read the spacing tables: $message"
}

foreach record $records {
  set seg_layers([lindex $record 2 0]) 1
}
foreach layer [lsort -unique [concat $trunk_layers [array names seg_layers]]] {
  if {![dict exists $tables $layer]} {
    give_up "no parallel-run spacing table for $layer in the technology"
  }
  set trunk_width($layer) [expr {round($width_factor * [[$tech findLayer $layer] getWidth])}]
  set bands($layer) [rule_bands [trunk_rule [dict get $tables $layer] $trunk_width($layer)]]
  set widest($layer) [tcl::mathfunc::max {*}[lmap band $bands($layer) {lindex $band 1}]]
}

# Rule that the grade wrote and the rule that the layout carries, printed
# beside the table's rule and not used for the verdict
set grade_rule {}
if {[info exists ::env(TRUNK_GRADE)]} {
  set grade_file $::env(TRUNK_GRADE)/clock_ndr.tcl
  if {[catch {
    set channel [open $grade_file r]
    set text [read $channel]
    close $channel
  } message]} {
    give_up "cannot read the grade's trunk rule: $message"
  }
  if {![regexp -line {^\s*create_ndr\M.*$} $text command]
      || ![regexp -- {-width\s+\{([^\}]*)\}} $command -> grade_widths]
      || ![regexp -- {-spacing\s+\{([^\}]*)\}} $command -> grade_spacings]} {
    give_up "no create_ndr with -width and -spacing lists in $grade_file"
  }
  foreach layer $trunk_layers {
    if {![dict exists $grade_widths $layer] || ![dict exists $grade_spacings $layer]} {
      give_up "no $layer width or spacing in $grade_file"
    }
    dict set grade_rule $layer [list [dict get $grade_widths $layer] [dict get $grade_spacings $layer]]
  }
}
set layout_rule {}
set ndr [$block findNonDefaultRule clock_trunk]
if {$ndr ne "NULL"} {
  foreach layer $trunk_layers {
    set layer_rule [$ndr getLayerRule [$tech findLayer $layer]]
    if {$layer_rule ne "NULL"} {
      dict set layout_rule $layer [list [um [$layer_rule getWidth]] [um [$layer_rule getSpacing]]]
    }
  }
}

# ------------------------------------------------------------------------------
#  Spacing
# ------------------------------------------------------------------------------

set bin   [expr {round($bin_size * $dbu)}]
set reach [expr {round($space_reach * $dbu)}]

# Segment boxes in bins of their layer
set close_pairs {}
set index 0
foreach record $records {
  lassign $record net_name owner box
  lassign $box layer llx lly urx ury
  set seg_owner($index) $owner
  set seg_layer($index) $layer
  set seg_box($index)   [list $llx $lly $urx $ury]
  for {set bx [expr {$llx / $bin}]} {$bx <= $urx / $bin} {incr bx} {
    for {set by [expr {$lly / $bin}]} {$by <= $ury / $bin} {incr by} {
      lappend bins($layer,$bx,$by) $index
      set occupied($bx,$by) 1
    }
  }
  incr index
}

# A pair of segment and other shape is judged at once when it lies as far as
# the widest spacing of the layer or farther. A closer pair is kept, and its
# run is joined later with the runs of the other pieces of both nets that lie
# as close on the same side and edge, as one polygon beside another would be.
proc judge {index distance run place label} {
  global seg_layer bands worst band_min
  set layer $seg_layer($index)
  set band [band_of $bands($layer) $run]
  set need [lindex $bands($layer) $band 1]
  set margin [expr {$distance - $need}]
  if {![info exists worst($index)] || $margin < [lindex $worst($index) 0]} {
    set worst($index) [list $margin $distance $run $need $place $label]
  }
  if {![info exists band_min($index,$band)] || $distance < $band_min($index,$band)} {
    set band_min($index,$band) $distance
  }
  return [list $margin $distance $run $need $place $label]
}

proc measure {layer owner llx lly urx ury kind name} {
  global seg_layers bins bin reach seg_owner seg_box widest close_pairs joins
  if {![info exists seg_layers($layer)]} {
    return
  }
  set other [expr {$owner >= 0 ? $owner : "$kind $name"}]
  set seen {}
  for {set bx [expr {($llx - $reach) / $bin}]} {$bx <= ($urx + $reach) / $bin} {incr bx} {
    for {set by [expr {($lly - $reach) / $bin}]} {$by <= ($ury + $reach) / $bin} {incr by} {
      if {![info exists bins($layer,$bx,$by)]} {
        continue
      }
      foreach index $bins($layer,$bx,$by) {
        if {$seg_owner($index) == $owner || [dict exists $seen $index]} {
          continue
        }
        dict set seen $index 1
        lassign $seg_box($index) seg_llx seg_lly seg_urx seg_ury
        set dx [expr {max(0, $llx - $seg_urx, $seg_llx - $urx)}]
        set dy [expr {max(0, $lly - $seg_ury, $seg_lly - $ury)}]
        if {$dx > $reach || $dy > $reach} {
          continue
        }
        set distance [expr {hypot($dx, $dy)}]
        if {$distance > $reach} {
          continue
        }

        # Middle of the gap, and the run along the facing edges
        set x [expr {$llx >= $seg_urx ? ($seg_urx + $llx) / 2.0
          : $urx <= $seg_llx ? ($urx + $seg_llx) / 2.0
          : (max($llx, $seg_llx) + min($urx, $seg_urx)) / 2.0}]
        set y [expr {$lly >= $seg_ury ? ($seg_ury + $lly) / 2.0
          : $ury <= $seg_lly ? ($ury + $seg_lly) / 2.0
          : (max($lly, $seg_lly) + min($ury, $seg_ury)) / 2.0}]
        set join ""
        set low  0
        set high 0
        if {$dx > 0 && $dy == 0} {
          set low  [expr {max($lly, $seg_lly)}]
          set high [expr {min($ury, $seg_ury)}]
          set join [list $seg_owner($index) $layer \
            {*}[expr {$llx >= $seg_urx ? [list east $seg_urx] : [list west $seg_llx]}] $other]
        } elseif {$dy > 0 && $dx == 0} {
          set low  [expr {max($llx, $seg_llx)}]
          set high [expr {min($urx, $seg_urx)}]
          set join [list $seg_owner($index) $layer \
            {*}[expr {$lly >= $seg_ury ? [list north $seg_ury] : [list south $seg_lly]}] $other]
        }
        set run [expr {$high - $low}]

        if {$distance >= $widest($layer)} {
          judge $index $distance $run [list $x $y] "$kind $name"
          continue
        }
        set pair [llength $close_pairs]
        lappend close_pairs [list $index $distance $run $low $high [list $x $y] "$kind $name" $other]
        if {$join ne ""} {
          lappend joins($join) $pair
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
#  Parallel runs
# ------------------------------------------------------------------------------

# Close pairs on one edge of a trunk net and one other net are joined where
# their runs touch or overlap
foreach join [array names joins] {
  set order [lsort -integer -index 1 [lmap pair $joins($join) {list $pair [lindex $close_pairs $pair 3]}]]
  set group {}
  foreach item $order {
    set pair [lindex $item 0]
    lassign [lrange [lindex $close_pairs $pair] 3 4] low high
    if {[llength $group] && $low <= $group_high} {
      lappend group $pair
      set group_high [expr {max($group_high, $high)}]
      continue
    }
    foreach member $group {
      set joined($member) [expr {$group_high - $group_low}]
    }
    set group      [list $pair]
    set group_low  $low
    set group_high $high
  }
  foreach member $group {
    set joined($member) [expr {$group_high - $group_low}]
  }
}

set misses [dict create]
set pair 0
foreach item $close_pairs {
  lassign $item index distance run low high place label other
  if {[info exists joined($pair)]} {
    set run $joined($pair)
  }
  set verdict [judge $index $distance $run $place $label]
  if {[lindex $verdict 0] < 0} {
    set key [list $index $other]
    if {![dict exists $misses $key] || [lindex $verdict 0] < [lindex [dict get $misses $key] 0]} {
      dict set misses $key $verdict
    }
  }
  incr pair
}

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

proc rule_text {layer} {
  global bands
  set parts {}
  for {set band 0} {$band < [llength $bands($layer)]} {incr band} {
    lappend parts [format "%.3f um for %s" [um [lindex $bands($layer) $band 1]] [band_name $bands($layer) $band]]
  }
  return [join $parts ", "]
}

proc miss_text {net_name layer verdict} {
  lassign $verdict margin distance run need place label
  format "%s %s %.3f um over a %.2f um run, under %.3f um, at (%.2f, %.2f) beside %s" \
    $net_name $layer [um $distance] [um $run] [um $need] [um [lindex $place 0]] [um [lindex $place 1]] $label
}

set report [open $::env(TRUNK_REPORT) w]
puts $report "# Clock trunk segments of $::env(TRUNK_DEF)"
puts $report "# Written by scripts/trunk_report.tcl"
puts $report "#"
puts $report [format "# Spacing is measured to every shape of another net on the same layer within %.2f um:" \
  $space_reach]
puts $report "# wires, vias and patches, supply straps and via stacks, ports, cell and macro pins and obstructions."
puts $report [format "# Trunk, covered and failing pieces must keep %.1f times the LEF spacing table's value for the" \
  $space_factor]
puts $report [format "# trunk width (%.1f times the layer width) and the parallel run of the two shapes. The run is the" \
  $width_factor]
puts $report "# overlap of their facing edges, joined over the pieces of both nets that lie closer than the"
puts $report "# layer's widest spacing on the same edge. Pin access pieces are measured and listed as exempt."
foreach layer [lsort [array names bands]] {
  puts $report [format "# %-7s %.3f um wide: %s" $layer [um $trunk_width($layer)] [rule_text $layer]]
}
puts $report "# Each segment is listed with the shape that comes nearest to its spacing."
puts $report "#"
puts $report [format "# %-38s %-7s %8s %9s %10s %10s  %-10s %8s %8s %8s  %-10s %s" \
  net layer width_um length_um x_um y_um class space_um run_um need_um spacing neighbour]

set space_failures 0
set worst_fault    ""
set space_totals   [dict create]
set index 0
foreach record $records {
  lassign $record net_name owner box width length class
  set layer [lindex $box 0]
  set group [expr {$class eq "access" ? "exempt" : "held"}]
  if {[info exists worst($index)]} {
    lassign $worst($index) margin distance run need place label
    set figures [format "%8.3f %8.2f %8.3f" [um $distance] [um $run] [um $need]]
    set under [expr {$margin < 0}]
  } else {
    set label  "-"
    set figures [format "%8s %8s %8s" [format ">%.3f" $space_reach] - -]
    set under 0
  }
  for {set band 0} {$band < [llength $bands($layer)]} {incr band} {
    foreach key {count smallest} {
      if {![dict exists $space_totals $group $layer $band $key]} {
        dict set space_totals $group $layer $band $key [expr {$key eq "count" ? 0 : ""}]
      }
    }
    if {![info exists band_min($index,$band)]} {
      continue
    }
    set smallest [dict get $space_totals $group $layer $band smallest]
    if {$smallest eq "" || $band_min($index,$band) < $smallest} {
      dict set space_totals $group $layer $band smallest $band_min($index,$band)
    }
    if {$band_min($index,$band) < [lindex $bands($layer) $band 1]} {
      dict set space_totals $group $layer $band count \
        [expr {[dict get $space_totals $group $layer $band count] + 1}]
    }
  }
  if {$class eq "access"} {
    set verdict exempt
  } elseif {$under} {
    set verdict FAIL_space
    incr space_failures
    if {$worst_fault eq "" || $margin < [lindex $worst_fault 0]} {
      set worst_fault [list $margin [miss_text $net_name $layer $worst($index)]]
    }
  } else {
    set verdict pass
  }
  puts $report [format "%-40s %-7s %8.3f %9.2f %10.2f %10.2f  %-10s %s  %-10s %s" $net_name $layer \
    $width $length [um [lindex $box 1]] [um [lindex $box 2]] $class $figures $verdict $label]
  incr index
}

# Misses of held pieces, one for each segment and other net, by layer and spacing
set miss_lines {}
dict for {key verdict} $misses {
  lassign $key index other
  lassign [lindex $records $index] net_name owner box width length class
  if {$class ne "access"} {
    lappend miss_lines [list [lindex $box 0] [lindex $verdict 1] [miss_text $net_name [lindex $box 0] $verdict]]
  }
}
set miss_lines [lsort -index 0 [lsort -real -index 1 $miss_lines]]
puts $report "#"
puts $report "# Misses of trunk, covered and failing pieces: [llength $miss_lines]"
foreach line $miss_lines {
  puts $report "miss [lindex $line 2]"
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

puts [format "rule: %.1f times the LEF spacing table at the trunk width, by parallel run" $space_factor]
foreach layer $trunk_layers {
  puts [format "  %-11s %-7s %.3f um wide  %s" table $layer [um $trunk_width($layer)] [rule_text $layer]]
}
foreach layer $trunk_layers {
  if {![info exists ::env(TRUNK_GRADE)]} {
    puts [format "  %-11s %-7s not given (TRUNK_GRADE unset), not compared" grade $layer]
    continue
  }
  lassign [dict get $grade_rule $layer] width spacing
  set note [expr {round($spacing * $dbu) < $widest($layer)
    ? [format ", under the table's %.3f um" [um $widest($layer)]] : ""}]
  puts [format "  %-11s %-7s %.3f um wide  %.3f um for any run%s, from %s" \
    grade $layer $width $spacing $note $grade_file]
}
foreach layer $trunk_layers {
  if {![dict exists $layout_rule $layer]} {
    puts [format "  %-11s %-7s no clock_trunk rule in the layout" layout $layer]
    continue
  }
  lassign [dict get $layout_rule $layer] width spacing
  puts [format "  %-11s %-7s %.3f um wide  %.3f um for any run, rule clock_trunk of the layout" \
    layout $layer $width $spacing]
}

puts [format "spacing: other nets within %.2f um, against the rule of the run" $space_reach]
foreach group {held exempt} {
  if {![dict exists $space_totals $group]} {
    continue
  }
  foreach layer [lsort [dict keys [dict get $space_totals $group]]] {
    for {set band 0} {$band < [llength $bands($layer)]} {incr band} {
      set figures [dict get $space_totals $group $layer $band]
      set smallest [dict get $figures smallest]
      if {$smallest eq ""} {
        set smallest [format ">%.3f" $space_reach]
      } else {
        set smallest [format "%.3f" [um $smallest]]
      }
      puts [format "  %-11s %-7s %-20s %5d under %.3f um, smallest %s um" \
        [expr {$group eq "held" ? "spacing" : "exempt"}] $layer [band_name $bands($layer) $band] \
        [dict get $figures count] [um [lindex $bands($layer) $band 1]] $smallest]
    }
  }
}
foreach line $miss_lines {
  puts "  miss        [lindex $line 2]"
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
  puts "FAIL  $space_failures segments under $space_factor times the table's spacing for their run, the worst [lindex $worst_fault 1]"
  set status 1
} else {
  puts "pass  every trunk segment at $space_factor times the table's spacing for its run or more from other nets, pin access aside"
}
exit $status
