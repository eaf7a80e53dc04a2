# ------------------------------------------------------------------------------
#  reset_tree.tcl : planned buffer trees of the register resets
# ------------------------------------------------------------------------------

set reset_fanout     8
set reset_leaf_cell  sg13g2_buf_4
set reset_upper_cell sg13g2_buf_8
set reset_root_cell  sg13g2_buf_16
set reset_sizes      {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_slew_aim   0.3
set reset_span       400.0

set reset_block [ord::get_db_block]
set reset_db    [ord::get_db]
set reset_dbu   [$reset_block getDbUnitsPerMicron]

proc reset_kind {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|dlygate)} $name]} {
    return buffer
  }
  if {[regexp {^sg13g2_inv} $name]} {
    return inverter
  }
  return other
}

proc reset_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc reset_centre {inst} {
  global reset_dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $reset_dbu}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $reset_dbu}]
}

# ------------------------------------------------------------------------------
#  Reset nets and their roots
# ------------------------------------------------------------------------------

# Each RESET_B pin is traced back through buffers to the first other
# driver. An inverter on the way stops the run, because the trees are built
# of buffers alone and the netlist has none there.
set reset_roots [dict create]
foreach inst [$reset_block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set net [$pin getNet]
  while 1 {
    set driver [reset_driver $net]
    if {$driver eq "NULL"} {
      set root ""
      break
    }
    set cell [$driver getInst]
    set kind [reset_kind $cell]
    if {$kind eq "inverter"} {
      error "reset_tree: inverter [$cell getName] between a root and [$inst getName]/RESET_B"
    }
    # A buffer fed by a port, or kept by an earlier step, is the root
    set input [$cell findITerm A]
    if {$kind ne "buffer" || [$cell isDoNotTouch] || [llength [[$input getNet] getBTerms]]} {
      set root $cell
      break
    }
    set net [$input getNet]
  }
  if {$root eq "" || [string match sg13g2_tie* [[$root getMaster] getName]]} {
    continue
  }
  dict lappend reset_roots [$root getName] $pin
}

# ------------------------------------------------------------------------------
#  Old buffers
# ------------------------------------------------------------------------------

# Every buffer between a root and its RESET_B pins goes, and other loads of
# the buffered nets move to the root's own net
proc reset_strip {root} {
  set root_net [[$root findITerm X] getNet]
  set removed 0
  set moved 0
  set pending [list $root_net]
  set nets {}
  set cells {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      if {[reset_kind $cell] eq "buffer" && ![$cell isDoNotTouch] && [[$iterm getMTerm] getName] eq "A"} {
        lappend cells $cell
        lappend pending [[$cell findITerm X] getNet]
      } elseif {$net ne $root_net && [[$iterm getMTerm] getName] ne "RESET_B"} {
        $iterm disconnect
        $iterm connect $root_net
        incr moved
      }
    }
    if {$net ne $root_net} {
      lappend nets $net
    }
  }
  foreach cell $cells {
    odb::dbInst_destroy $cell
    incr removed
  }
  # RESET_B pins are left unconnected here and taken by the new leaves
  foreach net $nets {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
  }
  list $removed $moved
}

# ------------------------------------------------------------------------------
#  Clusters
# ------------------------------------------------------------------------------

# Points {x y item} in groups of at most reset_fanout, by cuts across the
# longer side of each bounding box. Each cut shares the groups between its
# halves and puts the points in proportion, so every group is nearly full.
# A group wider than span is cut once more.
proc reset_bisect {points groups span} {
  global reset_fanout
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$groups <= 1} {
    if {[llength $points] < 2 || $width + $height <= $span} {
      return [list $points]
    }
    set groups 2
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]

  set count [llength $points]
  set low_groups  [expr {$groups / 2}]
  set high_groups [expr {$groups - $low_groups}]
  set low [expr {round($count * $low_groups / double($groups))}]
  set low [expr {max($low, $count - $reset_fanout * $high_groups)}]
  set low [expr {min($low, $reset_fanout * $low_groups)}]
  concat [reset_bisect [lrange $sorted 0 $low-1] $low_groups $span] \
         [reset_bisect [lrange $sorted $low end] $high_groups $span]
}

# Macro outlines with halo (um)
set reset_blocked {}
foreach inst [$reset_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend reset_blocked [list \
      [expr {[$box xMin] / double($reset_dbu) - $macro_halo}] \
      [expr {[$box yMin] / double($reset_dbu) - $macro_halo}] \
      [expr {[$box xMax] / double($reset_dbu) + $macro_halo}] \
      [expr {[$box yMax] / double($reset_dbu) + $macro_halo}]]
  }
}

proc reset_free {x y} {
  global reset_blocked
  foreach box $reset_blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# A buffer goes to its group's centroid. A centroid on a macro moves to the
# group member nearest it, which always stands among placeable rows.
proc reset_site {points} {
  set count [llength $points]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double($count)}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($count)}]
  if {[reset_free $x $y]} {
    return [list $x $y]
  }
  set best ""
  set best_distance 1e12
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$distance < $best_distance} {
      set best [lrange $point 0 1]
      set best_distance $distance
    }
  }
  return $best
}

proc reset_buffer {name cell location} {
  global reset_block reset_db reset_dbu
  set inst [odb::dbInst_create $reset_block [$reset_db findMaster $cell] $name]
  set master [$inst getMaster]
  lassign $location x y
  $inst setLocation [expr {round($x * $reset_dbu - [$master getWidth] / 2.0)}] \
                    [expr {round($y * $reset_dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc reset_net {name driver loads} {
  global reset_block
  set net [odb::dbNet_create $reset_block $name]
  [$driver findITerm X] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return $net
}

# Half-perimeter of a net's pins (um)
proc reset_net_length {net} {
  global reset_dbu
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [reset_centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Worst slew of a net over all corners
proc reset_net_slew {name} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets $name]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# ------------------------------------------------------------------------------
#  Trees
# ------------------------------------------------------------------------------

set reset_trees [dict create]
set reset_count 0
foreach root_name [lsort [dict keys $reset_roots]] {
  set pins [dict get $reset_roots $root_name]
  if {[llength $pins] <= $reset_fanout} {
    continue
  }
  set root [$reset_block findInst $root_name]

  # Named after the clock of most of its registers
  set domains [dict create $root_name 0]
  foreach pin $pins {
    if {![catch {scan_domain [$pin getInst]} port]} {
      dict incr domains $port
    }
  }
  set domain [lindex [lsort -integer -decreasing -stride 2 -index 1 $domains] 0]
  set name reset_[regsub {_clk$} $domain ""]
  while {[dict exists $reset_trees $name]} {
    append name _[dict size $reset_trees]
  }

  lassign [reset_strip $root] removed moved

  # Leaves on the RESET_B pins, then levels above until at most reset_fanout
  # buffers remain. Names are given once the depth is known. The two lowest
  # levels keep each group within reset_span, since repair found that
  # switching neighbours could flip a 770 um net above the leaves.
  set points [lmap pin $pins {concat [reset_centre [$pin getInst]] $pin}]
  set levels {}
  while {[llength $points] > $reset_fanout} {
    set groups [expr {([llength $points] + $reset_fanout - 1) / $reset_fanout}]
    set cell [expr {[llength $levels] ? $reset_upper_cell : $reset_leaf_cell}]
    set buffers {}
    set next {}
    set span [expr {[llength $levels] < 2 ? $reset_span : 1e9}]
    foreach cluster [reset_bisect $points $groups $span] {
      set location [reset_site $cluster]
      set buffer [reset_buffer reset_tree_[incr reset_count] $cell $location]
      reset_net reset_tree_net_$reset_count $buffer [lmap point $cluster {lindex $point 2}]
      lappend buffers $buffer
      lappend next [concat $location [$buffer findITerm A]]
    }
    set levels [linsert $levels 0 $buffers]
    set points $next
  }

  # A strong buffer beside the root drives the top level, so that the root
  # gate (an OR cell of the smallest drive on every reset here) keeps a short
  # wire
  set root_net [[$root findITerm X] getNet]
  set top [reset_buffer reset_tree_[incr reset_count] $reset_root_cell [reset_centre $root]]
  reset_net reset_tree_net_$reset_count $top [lmap point $points {lindex $point 2}]
  [$top findITerm A] connect $root_net
  set levels [linsert $levels 0 [list $top]]

  # From the top down, each buffer above the leaves moves halfway from its
  # group's centroid towards its driver, so that the long wires near the
  # root are shared between the nets above and below it
  foreach buffers [lrange $levels 1 end-1] {
    foreach buffer $buffers {
      set input  [[$buffer findITerm A] getNet]
      set driver [reset_centre [[reset_driver $input] getInst]]
      lassign [reset_centre $buffer] x y
      set x [expr {($x + [lindex $driver 0]) / 2}]
      set y [expr {($y + [lindex $driver 1]) / 2}]
      if {[reset_free $x $y]} {
        set master [$buffer getMaster]
        $buffer setLocation [expr {round($x * $reset_dbu - [$master getWidth] / 2.0)}] \
                            [expr {round($y * $reset_dbu - [$master getHeight] / 2.0)}]
      }
    }
  }

  dict set reset_trees $name [dict create root $root pins $pins levels $levels \
    removed $removed moved $moved]
}

# ------------------------------------------------------------------------------
#  Sizes
# ------------------------------------------------------------------------------

# A buffer whose net is slower than reset_slew_aim takes the next size up.
# The aim lies well under the 0.8 ns data limit, to leave room for routed
# wires and the repair margin.
for {set round 0} {$round < [llength $reset_sizes]} {incr round} {
  estimate_parasitics -placement
  set grown 0
  dict for {name tree} $reset_trees {
    foreach buffers [lreverse [dict get $tree levels]] {
      foreach buffer $buffers {
        set size [lsearch $reset_sizes [[$buffer getMaster] getName]]
        set net [[$buffer findITerm X] getNet]
        if {$size < [llength $reset_sizes] - 1 && [reset_net_slew [$net getName]] > $reset_slew_aim} {
          $buffer swapMaster [$reset_db findMaster [lindex $reset_sizes $size+1]]
          incr grown
        }
      }
    }
  }
  if {!$grown} {
    break
  }
}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
#  Names, checks and report
# ------------------------------------------------------------------------------

dict for {name tree} $reset_trees {
  set root   [dict get $tree root]
  set levels [dict get $tree levels]
  set level 0
  set count 0
  set cells [dict create]
  foreach buffers $levels {
    incr level
    set index 0
    foreach buffer $buffers {
      $buffer rename ${name}_l${level}_$index
      [[$buffer findITerm X] getNet] rename ${name}_l${level}_${index}_out
      dict incr cells [regsub {^sg13g2_} [[$buffer getMaster] getName] ""]
      incr index
      incr count
    }
  }
  set leaf_wire 0.0
  foreach buffer [lindex $levels end] {
    set net [[$buffer findITerm X] getNet]
    set leaf_wire [expr {max($leaf_wire, [reset_net_length $net])}]
  }
  set tree_slew 0.0
  foreach buffers $levels {
    foreach buffer $buffers {
      set tree_slew [expr {max($tree_slew, [reset_net_slew [[[$buffer findITerm X] getNet] getName]])}]
    }
  }

  # Equal depth for every sink
  set depths [dict create]
  foreach pin [dict get $tree pins] {
    set depth 0
    set net [$pin getNet]
    while {[set driver [reset_driver $net]] ne "NULL" && [$driver getInst] ne $root} {
      incr depth
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$driver eq "NULL"} {
      error "reset_tree: [[$pin getInst] getName]/RESET_B does not reach [$root getName]"
    }
    dict incr depths $depth
  }
  if {[dict size $depths] != 1} {
    error "reset_tree: $name has sinks at depths [dict keys $depths]"
  }

  puts [format "reset_tree: %-10s root %s (%s), %d sinks, %d levels, %d buffers (%s), old buffers removed %d, other loads moved to the root %d, longest leaf wire %.0f um, worst slew %.3f ns" \
    $name [$root getName] [[$root getMaster] getName] [llength [dict get $tree pins]] \
    [dict keys $depths] $count [join [lmap {cell number} $cells {string cat "$number $cell"}] ", "] \
    [dict get $tree removed] [dict get $tree moved] $leaf_wire $tree_slew]
}

# Later repair rebuilds cells put in by hand and buffers reset nets against
# their neighbours' switching, which no limit asks for, so the trees' cells
# and nets are kept from it. The root nets stay free for their other loads.
dict for {name tree} $reset_trees {
  foreach buffers [dict get $tree levels] {
    foreach buffer $buffers {
      $buffer setDoNotTouch 1
      [[$buffer findITerm X] getNet] setDoNotTouch 1
    }
  }
}

# Supply pins of the new buffers
global_connect
