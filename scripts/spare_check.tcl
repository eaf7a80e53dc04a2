# ------------------------------------------------------------------------------
#  spare_check.tcl : spare-cell clusters, ties and placement of fcrx
# ------------------------------------------------------------------------------
#
#  SPARE_DB=placed.odb SPARE_LOGIC_CELLS=31510 [SPARE_CLUSTERS=35] \
#    [SPARE_DISTANCE_UM=300] [SPARE_REPORT=spares.rpt] [SPARE_EDIT=edit.tcl] \
#    openroad -no_init -exit scripts/spare_check.tcl
#  SPARE_DB=final.odb SPARE_LIST=fcrx_spares.txt openroad -no_init -exit scripts/spare_check.tcl
#
# The database is read as it is, so the script runs in the tool whose schema
# wrote it. SPARE_EDIT is sourced after the database is read, to apply a bad
# case in memory. With SPARE_LIST the script writes the hand-off list of spare
# and tie cells and checks nothing.
# Prints one line per rule and exits 1 on any failure, 2 when it cannot run.

# ------------------------------------------------------------------------------
#  Spare mix of every cluster
# ------------------------------------------------------------------------------

set spare_mix {
  dff     sg13g2_dfrbpq_1   5
  xor2    sg13g2_xor2_1     3
  xnor2   sg13g2_xnor2_1    3
  aoi21   sg13g2_a21oi_1    1
  aoi22   sg13g2_a22oi_1    1
  oai21   sg13g2_o21ai_1    1
  nand2   sg13g2_nand2_1    1
  inv     sg13g2_inv_2      1
  buf     sg13g2_buf_4      1
}

# Tie kinds: master, output pin, level and the name of the nets they drive
set tie_kinds {
  tielo   sg13g2_tielo      L_LO   low    lo
  tiehi   sg13g2_tiehi      L_HI   high   hi
}

set high_pins        {RESET_B}
set tie_fanout       8
set share_low        1.8
set share_high       2.5
set distance_default 300.0
set detail_lines     10

set failures 0

proc give_up {text} {
  puts "ERROR spare_check: $text"
  exit 2
}

proc rule {ok text {details {}}} {
  global failures detail_lines
  if {$ok} {
    puts "pass  $text"
    return
  }
  puts "FAIL  $text"
  if {[llength $details] < 2} {
    set details {}
  }
  foreach line [lrange $details 0 [expr {$detail_lines - 1}]] {
    puts "      $line"
  }
  if {[llength $details] > $detail_lines} {
    puts "      and [expr {[llength $details] - $detail_lines}] more"
  }
  incr failures
}

proc count_env {name} {
  set value [string trim $::env($name)]
  if {![string is integer -strict $value] || $value <= 0} {
    give_up "$name is '$::env($name)', not a positive whole number"
  }
  return $value
}

# ------------------------------------------------------------------------------
#  Database
# ------------------------------------------------------------------------------

if {![info exists ::env(SPARE_DB)]} {
  give_up "SPARE_DB is not set"
}
if {![file readable $::env(SPARE_DB)]} {
  give_up "no database at $::env(SPARE_DB)"
}
if {[catch {read_db $::env(SPARE_DB)} message]} {
  give_up "cannot read $::env(SPARE_DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "no block in $::env(SPARE_DB)"
}
set dbu [$block getDbUnitsPerMicron]

if {[info exists ::env(SPARE_EDIT)]} {
  if {[catch {source $::env(SPARE_EDIT)} message]} {
    give_up "cannot apply $::env(SPARE_EDIT): $message"
  }
}

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

# ------------------------------------------------------------------------------
#  Spare and tie cells by cluster
# ------------------------------------------------------------------------------

set spare_kinds [dict create]
foreach {kind master count} $spare_mix {
  dict set spare_kinds $kind [list $master $count]
}
set tie_table [dict create]
foreach {kind master pin level stem} $tie_kinds {
  dict set tie_table $kind [list $master $pin $level $stem]
}
set kinds [concat [dict keys $spare_kinds] [dict keys $tie_table]]

set members  [dict create]
set unparsed {}
set spares   0
set ties     0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_(c([0-9]+))_([a-z0-9]+)_([0-9]+)$} $name -> cluster number kind index]
      || $cluster ne [format c%02d [scan $number %d]] || $kind ni $kinds
      || $index ne [scan $index %d]} {
    lappend unparsed $name
    continue
  }
  dict lappend members $cluster [list $inst $kind $index]
  set cluster_of($inst) $cluster
  set kind_of($inst)    $kind
  if {[dict exists $spare_kinds $kind]} {
    incr spares
  } else {
    incr ties
  }
}
if {[llength $unparsed]} {
  give_up "[llength $unparsed] instance names of the spare form not understood, such as [lindex $unparsed 0]"
}
if {[dict size $members] == 0} {
  give_up "no spare cell in $::env(SPARE_DB)"
}

set clusters [lsort -command {apply {{a b} {
  expr {[scan [string range $a 1 end] %d] - [scan [string range $b 1 end] %d]}
}}} [dict keys $members]]

proc order {item} {
  global kinds
  list [lsearch -exact $kinds [lindex $item 1]] [lindex $item 2]
}

proc sorted_members {cluster} {
  global members
  lsort -command {apply {{a b} {
    lassign [order $a] kind_a index_a
    lassign [order $b] kind_b index_b
    expr {$kind_a != $kind_b ? $kind_a - $kind_b : $index_a - $index_b}
  }}} [dict get $members $cluster]
}

# ------------------------------------------------------------------------------
#  Hand-off list
# ------------------------------------------------------------------------------

if {[info exists ::env(SPARE_LIST)]} {
  set table [open $::env(SPARE_LIST) w]
  puts $table [format "# %-26s %-16s %-7s %10s %10s  %s   (written by scripts/spare_check.tcl from %s)" \
    instance master cluster x_um y_um orientation [file tail $::env(SPARE_DB)]]
  foreach cluster $clusters {
    foreach item [sorted_members $cluster] {
      set inst [lindex $item 0]
      lassign [$inst getLocation] x y
      puts $table [format "%-28s %-16s %-7s %10.3f %10.3f  %s" [$inst getName] \
        [[$inst getMaster] getName] $cluster [um $x] [um $y] [$inst getOrient]]
    }
  }
  close $table
  puts "spare_check: [expr {$spares + $ties}] spare and tie cells of [llength $clusters] clusters listed in $::env(SPARE_LIST)"
  exit 0
}

# ------------------------------------------------------------------------------
#  Logic cells, planned clusters and distance bound
# ------------------------------------------------------------------------------

if {![info exists ::env(SPARE_LOGIC_CELLS)]} {
  give_up "SPARE_LOGIC_CELLS is not set"
}
set logic_cells [count_env SPARE_LOGIC_CELLS]
if {[info exists ::env(SPARE_CLUSTERS)]} {
  set planned [count_env SPARE_CLUSTERS]
}
set bound $distance_default
if {[info exists ::env(SPARE_DISTANCE_UM)]} {
  set bound [string trim $::env(SPARE_DISTANCE_UM)]
  if {![string is double -strict $bound] || $bound <= 0} {
    give_up "SPARE_DISTANCE_UM is '$::env(SPARE_DISTANCE_UM)', not a positive number"
  }
}

# ------------------------------------------------------------------------------
#  Numbering
# ------------------------------------------------------------------------------

set numbers [lmap cluster $clusters {scan [string range $cluster 1 end] %d}]
set found_count [llength $numbers]
set cluster_count [expr {[lindex $numbers end] + 1}]
set missing {}
for {set number 0} {$number < $cluster_count} {incr number} {
  if {$number ni $numbers} {
    lappend missing [format c%02d $number]
  }
}
set last [format c%02d [expr {$cluster_count - 1}]]
rule [expr {[llength $missing] == 0}] \
  "$cluster_count clusters c00 to $last, $found_count found[expr {[llength $missing] ? ", missing [join $missing {, }]" : ""}]"

if {[info exists planned]} {
  set beyond {}
  for {set number $cluster_count} {$number < $planned} {incr number} {
    lappend beyond [format c%02d $number]
  }
  rule [expr {$cluster_count == $planned}] \
    "$cluster_count clusters where $planned are planned[expr {[llength $beyond] ? ", missing [join $beyond {, }]" : ""}]"
} else {
  puts "      no planned cluster count given (SPARE_CLUSTERS)"
}

# ------------------------------------------------------------------------------
#  Mix
# ------------------------------------------------------------------------------

set per_cluster 0
set mix_text {}
foreach {kind master count} $spare_mix {
  incr per_cluster $count
  lappend mix_text "$count $kind"
}

set complete {}
set mix_faults {}
foreach cluster $clusters {
  set faults {}
  set indexes [dict create]
  set cluster_spares 0
  foreach item [dict get $members $cluster] {
    lassign $item inst kind index
    set master [[$inst getMaster] getName]
    if {[dict exists $spare_kinds $kind]} {
      set planned_master [lindex [dict get $spare_kinds $kind] 0]
      incr cluster_spares
    } else {
      set planned_master [lindex [dict get $tie_table $kind] 0]
    }
    if {$master ne $planned_master} {
      lappend faults "[$inst getName] is $master, not $planned_master"
    }
    dict lappend indexes $kind $index
  }
  dict for {kind entry} $spare_kinds {
    set count [lindex $entry 1]
    set have [expr {[dict exists $indexes $kind] ? [lsort -integer [dict get $indexes $kind]] : {}}]
    set expected {}
    for {set index 0} {$index < $count} {incr index} {
      lappend expected $index
    }
    if {$have ne $expected} {
      lappend faults "$kind [expr {[llength $have] ? "numbered [join $have {, }]" : "none"}], not $count"
    }
  }
  if {[llength $faults]} {
    lappend mix_faults "$cluster: $cluster_spares spares, [join $faults {; }]"
  } else {
    lappend complete $cluster
  }
}
rule [expr {[llength $mix_faults] == 0}] \
  "[llength $complete] of [llength $clusters] clusters hold exactly $per_cluster spares ([join $mix_text {, }])[expr {[llength $mix_faults] ? ", first fault [lindex $mix_faults 0]" : ""}]" \
  $mix_faults

set share [expr {100.0 * $spares / $logic_cells}]
rule [expr {$share >= $share_low && $share <= $share_high}] \
  [format "%d spares for %d logic cells: %.2f%% (%.1f%% to %.1f%%)" $spares $logic_cells $share $share_low $share_high]

# ------------------------------------------------------------------------------
#  Ties
# ------------------------------------------------------------------------------

proc net_name {net} {
  expr {$net eq "NULL" ? "no net" : "net [$net getName]"}
}

# Drivers of a net, each as an instance pin or a port
proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT}} {
      lappend found [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend found "port [$bterm getName]"
    }
  }
  return $found
}

proc signal_terms {inst direction} {
  set terms {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
      lappend terms $iterm
    }
  }
  return $terms
}

# Each tie cell's level and its net
set tie_nets [dict create]
set unused_ties 0
foreach cluster $clusters {
  foreach item [dict get $members $cluster] {
    lassign $item inst kind
    if {![dict exists $tie_table $kind]} {
      continue
    }
    lassign [dict get $tie_table $kind] master pin level stem
    set iterm [$inst findITerm $pin]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL"} {
      incr unused_ties
      continue
    }
    set level_of($net) $level
    dict set tie_nets $net [list $cluster $inst $stem]
  }
}

set inputs       0
set off_tie      {}
set wrong_level  {}
foreach cluster $clusters {
  foreach item [dict get $members $cluster] {
    lassign $item inst kind
    if {![dict exists $spare_kinds $kind]} {
      continue
    }
    foreach iterm [signal_terms $inst INPUT] {
      incr inputs
      set pin  [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set net  [$iterm getNet]
      set want [expr {[[$iterm getMTerm] getName] in $high_pins ? "high" : "low"}]
      if {$net eq "NULL"} {
        lappend off_tie "$pin on no net"
        continue
      }
      set sources [drivers $net]
      if {![dict exists $tie_nets $net] || [llength $sources] != 1
          || [lindex [dict get $tie_nets $net] 0] ne $cluster} {
        lappend off_tie "$pin on [net_name $net], driven by [expr {[llength $sources] ? [join $sources {, }] : "nothing"}]"
        continue
      }
      if {$level_of($net) ne $want} {
        lappend wrong_level "$pin $level_of($net) on [net_name $net], must be $want"
      }
    }
  }
}
rule [expr {[llength $off_tie] == 0}] \
  "$inputs spare inputs on tie nets of their own cluster[expr {[llength $off_tie] ? ", [llength $off_tie] not, such as [lindex $off_tie 0]" : ""}]" \
  $off_tie
rule [expr {[llength $wrong_level] == 0}] \
  "flop [join $high_pins {, }] high, every other spare input low[expr {[llength $wrong_level] ? ", [llength $wrong_level] not, such as [lindex $wrong_level 0]" : ""}]" \
  $wrong_level

# Loads of each tie net: the spares of its own cluster alone, at most the fanout
set foreign    {}
set misnamed   {}
set crowded    {}
set widest     0
set widest_net ""
dict for {net entry} $tie_nets {
  lassign $entry cluster tie stem
  set loads 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $tie} {
      continue
    }
    incr loads
    set owner [expr {[info exists cluster_of($inst)] ? $cluster_of($inst) : ""}]
    if {$owner ne $cluster || ![dict exists $spare_kinds $kind_of($inst)]} {
      lappend foreign "[$net getName] of [$tie getName] loads [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    incr loads
    lappend foreign "[$net getName] of [$tie getName] reaches port [$bterm getName]"
  }
  if {![regexp "^spare_${cluster}_${stem}_\[0-9\]+\$" [$net getName]]} {
    lappend misnamed "[$tie getName] drives [$net getName]"
  }
  if {$loads > $tie_fanout} {
    lappend crowded "[$net getName] has $loads loads"
  }
  if {$loads > $widest} {
    set widest $loads
    set widest_net [$net getName]
  }
}
set tie_net_count [dict size $tie_nets]
rule [expr {[llength $foreign] == 0}] \
  "$tie_net_count tie nets load the spares of their own cluster alone[expr {[llength $foreign] ? ", [llength $foreign] loads elsewhere, such as [lindex $foreign 0]" : ""}]" \
  $foreign
rule [expr {[llength $misnamed] == 0}] \
  "tie nets named spare_<cluster>_lo_<n> and spare_<cluster>_hi_<n>[expr {[llength $misnamed] ? ", [llength $misnamed] not, such as [lindex $misnamed 0]" : ""}]" \
  $misnamed
rule [expr {[llength $crowded] == 0}] \
  "every tie net at most $tie_fanout loads, the most $widest ($widest_net)" $crowded
if {$unused_ties} {
  puts "      $unused_ties tie cells drive no net"
}

# ------------------------------------------------------------------------------
#  Outputs
# ------------------------------------------------------------------------------

set outputs 0
set loaded  {}
foreach cluster $clusters {
  foreach item [dict get $members $cluster] {
    lassign $item inst kind
    if {![dict exists $spare_kinds $kind]} {
      continue
    }
    foreach iterm [signal_terms $inst OUTPUT] {
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$others > 0} {
        lappend loaded "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName], which has $others more [expr {$others == 1 ? "pin" : "pins"}]"
      }
    }
  }
}
rule [expr {[llength $loaded] == 0}] \
  "$outputs spare outputs unloaded[expr {[llength $loaded] ? ", [llength $loaded] loaded, such as [lindex $loaded 0]" : ""}]" \
  $loaded

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set loose   {}
set outside {}
set covered {}
foreach cluster $clusters {
  set llx 1e18
  set lly 1e18
  set urx -1e18
  set ury -1e18
  foreach item [dict get $members $cluster] {
    set inst [lindex $item 0]
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED FIXED}} {
      lappend loose "$name is $status"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend outside [format "%s at (%.3f, %.3f)" $name [um [$box xMin]] [um [$box yMin]]]
    }
    foreach macro $macros {
      set other [$macro getBBox]
      if {[$box xMin] < [$other xMax] && [$box xMax] > [$other xMin]
          && [$box yMin] < [$other yMax] && [$box yMax] > [$other yMin]} {
        lappend covered "$name overlaps [$macro getName]"
      }
    }
    set llx [expr {min($llx, [$box xMin])}]
    set lly [expr {min($lly, [$box yMin])}]
    set urx [expr {max($urx, [$box xMax])}]
    set ury [expr {max($ury, [$box yMax])}]
  }
  set centre($cluster) [list [expr {($llx + $urx) / 2.0}] [expr {($lly + $ury) / 2.0}]]
}
set placed_count [expr {$spares + $ties}]
rule [expr {[llength $loose] == 0}] \
  "$placed_count spare and tie cells FIRM or fixed[expr {[llength $loose] ? ", [llength $loose] not, such as [lindex $loose 0]" : ""}]" \
  $loose
rule [expr {[llength $outside] == 0}] \
  "spare and tie cells inside the core[expr {[llength $outside] ? ", [llength $outside] not, such as [lindex $outside 0]" : ""}]" \
  $outside
rule [expr {[llength $covered] == 0}] \
  "spare and tie cells clear of the [llength $macros] macros[expr {[llength $covered] ? ", [llength $covered] not, such as [lindex $covered 0]" : ""}]" \
  $covered

# ------------------------------------------------------------------------------
#  Distance from the registers
# ------------------------------------------------------------------------------

# Clock gates are sequential cells too but hold no data, so a register is a
# sequential standard cell with a D pin
set registers 0
set farthest  -1
set far_register ""
set far_cluster  ""
set centres {}
foreach cluster $complete {
  lappend centres $cluster {*}$centre($cluster)
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$master findMTerm D] eq "NULL"
      || [info exists cluster_of($inst)]} {
    continue
  }
  incr registers
  if {![llength $centres]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest 1e18
  foreach {cluster cx cy} $centres {
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $nearest} {
      set nearest $distance
      set near_cluster $cluster
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set far_register [$inst getName]
    set far_cluster $near_cluster
  }
}
if {$registers == 0} {
  give_up "no register found (no sequential cell with a D pin outside the spares)"
}
if {![llength $centres]} {
  rule 0 "no complete cluster to measure $registers registers against"
} else {
  set farthest_um [um $farthest]
  rule [expr {$farthest_um <= $bound}] \
    [format "largest distance from a register to the nearest complete cluster %.1f um (bound %.1f um): %s to %s, over %d registers" \
      $farthest_um $bound $far_register $far_cluster $registers]
}

# ------------------------------------------------------------------------------
#  Report and verdict
# ------------------------------------------------------------------------------

if {[info exists ::env(SPARE_REPORT)]} {
  set report [open $::env(SPARE_REPORT) w]
  puts $report "# Spare clusters of $::env(SPARE_DB)"
  puts $report "# Written by scripts/spare_check.tcl"
  puts $report "# Centre of the box around the cluster's spare and tie cells; complete: the mix exactly as planned"
  puts $report [format "# %-7s %10s %10s %6s %5s  %s" cluster x_um y_um cells ties complete]
  foreach cluster $clusters {
    set cells 0
    set cluster_ties 0
    foreach item [dict get $members $cluster] {
      if {[dict exists $spare_kinds [lindex $item 1]]} {
        incr cells
      } else {
        incr cluster_ties
      }
    }
    lassign $centre($cluster) x y
    puts $report [format "%-9s %10.3f %10.3f %6d %5d  %s" $cluster [um $x] [um $y] $cells $cluster_ties \
      [expr {$cluster in $complete ? "yes" : "no"}]]
  }
  close $report
}

puts "spare_check: [llength $clusters] clusters, $spares spares, $ties tie cells, $failures [expr {$failures == 1 ? "failure" : "failures"}]"
exit [expr {$failures ? 1 : 0}]
