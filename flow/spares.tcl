# ------------------------------------------------------------------------------
#  spares.tcl : spare-cell clusters over the standard-cell area
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

proc spare_um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# ------------------------------------------------------------------------------
#  Logic cells and blocked areas
# ------------------------------------------------------------------------------

# Macros with their halo take no spares
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[spare_um [$box xMin]] - $macro_halo}] \
                          [expr {[spare_um [$box yMin]] - $macro_halo}] \
                          [expr {[spare_um [$box xMax]] + $macro_halo}] \
                          [expr {[spare_um [$box yMax]] + $macro_halo}]]
  }
}

set core_x0 [spare_um [$core xMin]]
set core_y0 [spare_um [$core yMin]]
set core_x1 [spare_um [$core xMax]]
set core_y1 [spare_um [$core yMax]]
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
set rows    [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch))}]

# Cell centres by tile of half the pitch
set tiles [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in {sg13g2_tielo sg13g2_tiehi}} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([spare_um [$box xMin]] + [spare_um [$box xMax]]) / 2.0}]
  set y [expr {([spare_um [$box yMin]] + [spare_um [$box yMax]]) / 2.0}]
  set column [expr {min(2 * $columns - 1, int(($x - $core_x0) / ($spare_pitch / 2.0)))}]
  set row    [expr {min(2 * $rows - 1, int(($y - $core_y0) / ($spare_pitch / 2.0)))}]
  dict lappend tiles "$column $row" [list $x $y]
}

# ------------------------------------------------------------------------------
#  Cluster sites
# ------------------------------------------------------------------------------

# One cluster in each tile of the pitch that holds logic, and one in each
# occupied quarter of a tile whose cell count is over spare_dense_factor
# times the mean of occupied tiles. A cluster sits at the cell nearest the
# centroid of its area's cells, so it always lands among placeable rows.
proc spare_site {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $points]}]
  set centre_y [expr {$sum_y / [llength $points]}]
  set best ""
  set best_distance 1e12
  foreach point $points {
    lassign $point x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

set counts {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set quarters {}
    set count 0
    foreach {dx dy} {0 0 1 0 0 1 1 1} {
      set key "[expr {2 * $column + $dx}] [expr {2 * $row + $dy}]"
      set points [expr {[dict exists $tiles $key] ? [dict get $tiles $key] : {}}]
      lappend quarters $points
      incr count [llength $points]
    }
    dict set tile_quarters "$column $row" $quarters
    if {$count >= $spare_least_cells} {
      lappend counts $count
    }
  }
}
set mean [expr {[tcl::mathop::+ {*}$counts] / double([llength $counts])}]

set sites {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set quarters [dict get $tile_quarters "$column $row"]
    set count [tcl::mathop::+ {*}[lmap points $quarters {llength $points}]]
    if {$count < $spare_least_cells} {
      continue
    }
    if {$count > $spare_dense_factor * $mean} {
      foreach points $quarters {
        if {[llength $points] >= $spare_least_cells} {
          lappend sites [spare_site $points]
        }
      }
    } else {
      lappend sites [spare_site [concat {*}$quarters]]
    }
  }
}

set grid_sites [llength $sites]

# Each listed unit's registers, cut into equal groups along their longer
# spread, get one site a group
foreach {unit count} $spare_unit_sites {
  set points {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [string match "${unit}\[./\]*" [$inst getName]]} {
      set box [$inst getBBox]
      lappend points [list [expr {([spare_um [$box xMin]] + [spare_um [$box xMax]]) / 2.0}] \
                           [expr {([spare_um [$box yMin]] + [spare_um [$box yMax]]) / 2.0}]]
    }
  }
  if {[llength $points] < $count} {
    error "spares: $unit has [llength $points] registers, too few for $count sites"
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -real -index [expr {$spread_x >= $spread_y ? 0 : 1}] $points]
  set size [expr {int(ceil([llength $points] / double($count)))}]
  for {set first 0} {$first < [llength $points]} {incr first $size} {
    lappend sites [spare_site [lrange $points $first [expr {$first + $size - 1}]]]
  }
  puts [format "spares: %d sites for the %d registers of %s" $count [llength $points] $unit]
}

# Registers beyond spare_reach of every site get a site of their own, the
# farthest first
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock]} {
    set box [$inst getBBox]
    lappend registers [list [expr {([spare_um [$box xMin]] + [spare_um [$box xMax]]) / 2.0}] \
                            [expr {([spare_um [$box yMin]] + [spare_um [$box yMax]]) / 2.0}]]
  }
}
set unit_sites [expr {[llength $sites] - $grid_sites}]
while {1} {
  set farthest ""
  set farthest_distance $spare_reach
  foreach register $registers {
    lassign $register x y
    set nearest 1e12
    foreach site $sites {
      lassign $site site_x site_y
      set nearest [expr {min($nearest, abs($site_x - $x) + abs($site_y - $y))}]
    }
    if {$nearest > $farthest_distance} {
      set farthest $register
      set farthest_distance $nearest
    }
  }
  if {$farthest eq ""} {
    break
  }
  lappend sites $farthest
}
puts [format "spares: %d sites on the grid, %d for units, %d for registers beyond %.0f um" \
  $grid_sites $unit_sites [expr {[llength $sites] - $grid_sites - $unit_sites}] $spare_reach]

# ------------------------------------------------------------------------------
#  Spare cells and their ties
# ------------------------------------------------------------------------------

# Cells of a cluster are laid out in rows of spare_row_width from the site
# and legalized with the rest; every input goes to a tie cell of its own
# cluster, at most spare_tie_fanout a tie
proc spare_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend pins $iterm
    }
  }
  return $pins
}

set row_height [spare_um [[[lindex [$block getRows] 0] getSite] getHeight]]
set spare_cells {}
set tie_cells {}
set index 0
foreach site $sites {
  set cluster [format c%02d $index]
  lassign $site site_x site_y
  set x [expr {$site_x - $spare_row_width / 2.0}]
  set y $site_y
  set members {}
  foreach {kind master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    for {set number 0} {$number < $count} {incr number} {
      set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$number]
      set width [spare_um [$master getWidth]]
      if {$x + $width > $site_x + $spare_row_width / 2.0} {
        set x [expr {$site_x - $spare_row_width / 2.0}]
        set y [expr {$y + $row_height}]
      }
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      set x [expr {$x + $width}]
      lappend members $inst
    }
  }

  set low {}
  set high {}
  foreach inst $members {
    foreach iterm [spare_inputs $inst] {
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        lappend high $iterm
      } else {
        lappend low $iterm
      }
    }
  }

  set y [expr {$y + $row_height}]
  set x [expr {$site_x - $spare_row_width / 2.0}]
  foreach {level pins master_name port} [list lo $low sg13g2_tielo L_LO hi $high sg13g2_tiehi L_HI] {
    set master [$db findMaster $master_name]
    set tie_kind [expr {$level eq "lo" ? "tielo" : "tiehi"}]
    for {set first 0; set number 0} {$first < [llength $pins]} {incr first $spare_tie_fanout; incr number} {
      set tie [odb::dbInst_create $block $master spare_${cluster}_${tie_kind}_$number]
      $tie setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $tie setPlacementStatus PLACED
      set x [expr {$x + [spare_um [$master getWidth]]}]
      set net [odb::dbNet_create $block spare_${cluster}_${level}_$number]
      [$tie findITerm $port] connect $net
      foreach iterm [lrange $pins $first [expr {$first + $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend tie_cells $tie
    }
  }
  lappend spare_cells {*}$members
  puts [format "spares: %s at %.1f %.1f, %d cells" $cluster $site_x $site_y [llength $members]]
  incr index
}

global_connect

# Repair never touches the gates, ties or tie nets. Flops stay free, since a
# dont_touch flop stops the clock tree builder; they are off every clock net.
foreach inst [concat $spare_cells $tie_cells] {
  if {![string match *_dff_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}
puts [format "spares: %d clusters, %d spare cells, %d tie cells" \
  [llength $sites] [llength $spare_cells] [llength $tie_cells]]
