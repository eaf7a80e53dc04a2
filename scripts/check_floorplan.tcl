# ------------------------------------------------------------------------------
#  check_floorplan.tcl : floorplan, pin, layer and scan rules of fcrx
# ------------------------------------------------------------------------------
#
#  CHECK_DEF=placed.def CHECK_FLOORPLAN_DEF=floorplan.def [CHECK_LEF=fcrx.lef] \
#    openroad -no_init -exit scripts/check_floorplan.tcl
#  CHECK_LEF=fcrx.lef openroad -no_init -exit scripts/check_floorplan.tcl
#
# Reads the layout views alone (the LEFs that the flow uses, and DEF), so it
# needs no timing views. With CHECK_LEF it checks the block's abstract too,
# and without CHECK_DEF the abstract alone.
# Prints one line per rule and exits 1 on any failure, 2 when an input
# cannot be read.

set failures 0
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc fail {text} {
  global failures
  puts "FAIL  $text"
  incr failures
}

proc pass {text} {
  puts "pass  $text"
}

proc rule {ok text} {
  if {$ok} {
    pass $text
  } else {
    fail $text
  }
}

# ------------------------------------------------------------------------------
#  Targets of the plan
# ------------------------------------------------------------------------------

set target_utilization 0.52
set utilization_slack  0.005
set target_aspect      1.5
set target_margin      10.0
set target_layers      Metal1-Metal5
set target_chains      8
set channel_range      {70.0 90.0}

# Planned edge of each group of signal pins
set pin_edges {
  pcs_a_*     west
  pcs_b_*     west
  line_clk    west
  line_rst_n  west
  host_*      east
  apb_*       south
  scan_*      south
  core_clk    north
  core_rst_n  north
}

proc verdict {} {
  global failures
  if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
  }
  puts "check_floorplan: all rules hold"
  exit 0
}

# ------------------------------------------------------------------------------
#  Abstract
# ------------------------------------------------------------------------------

# Pins of the hand-off LEF on their planned edges and layers, supplies on
# TopMetal1, obstructions over Metal1 to Metal5 that leave every pin open.
# With a layout loaded, the LEF must have its outline and pins.
proc check_abstract {path} {
  global pin_edges pin_layer_hor pin_layer_ver clock_pin_layers
  if {[catch {read_lef $path} message]} {
    puts "ERROR check_floorplan: cannot read $path: $message"
    exit 2
  }
  set db [ord::get_db]
  set master [$db findMaster fcrx]
  if {$master eq "NULL"} {
    puts "ERROR check_floorplan: no macro fcrx in $path"
    exit 2
  }
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set block [ord::get_db_block]
  if {$block ne "NULL"} {
    set die [$block getDieArea]
    rule [expr {[$die dx] == [$master getWidth] && [$die dy] == [$master getHeight]}] \
      [format "abstract outline %.3f x %.3f um is the die's" $width $height]
  }

  set edge_layers [dict create west $pin_layer_hor east $pin_layer_hor \
    south $pin_layer_ver north $pin_layer_ver]
  set places [dict create]
  set pin_shapes {}
  set supplies [dict create]
  set off_layer {}
  set off_edge {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set kind [$mterm getSigType]
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend pin_shapes [list $name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {$kind in {POWER GROUND}} {
      foreach box $boxes {
        dict lappend supplies "$name $kind" [lindex $box 0]
      }
      continue
    }
    if {[llength $boxes] == 0} {
      fail "abstract pin $name has no shape"
      continue
    }
    lassign [lindex $boxes 0] layer x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0 / $dbu}]
    set y [expr {($y0 + $y1) / 2.0 / $dbu}]
    set distances [dict create west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    dict set places $name [list $side $x $y]
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      set planned [dict get $edge_layers $side]
      if {[dict exists $clock_pin_layers $name]} {
        set planned [dict get $clock_pin_layers $name]
      }
      if {$layer ne $planned} {
        lappend off_layer "$name on $layer"
      }
      set touches [dict create west [expr {$x0 == 0}] east [expr {$x1 == [$master getWidth]}] \
        south [expr {$y0 == 0}] north [expr {$y1 == [$master getHeight]}]]
      if {![dict get $touches $side]} {
        lappend off_edge $name
      }
    }
  }
  rule [expr {[llength $off_layer] == 0}] \
    "abstract pins on $pin_layer_hor on the west and east edges and $pin_layer_ver on the south and\
     north edges, clock pins on [join [dict values $clock_pin_layers] /]\
     ([llength $off_layer] off[expr {[llength $off_layer] ? ": [lindex $off_layer 0]" : ""}])"
  rule [expr {[llength $off_edge] == 0}] \
    "abstract pins reach the die edge ([llength $off_edge] short[expr {[llength $off_edge] ? ": [lindex $off_edge 0]" : ""}])"

  foreach {pattern side} $pin_edges {
    set total 0
    set wrong {}
    dict for {name place} $places {
      if {[string match $pattern $name]} {
        incr total
        if {[lindex $place 0] ne $side} {
          lappend wrong "$name on the [lindex $place 0] edge"
        }
      }
    }
    rule [expr {$total > 0 && [llength $wrong] == 0}] \
      "abstract $pattern on the $side edge ([llength $wrong] of $total elsewhere[expr {[llength $wrong] ? ": [lindex $wrong 0]" : ""}])"
  }
  set unplanned {}
  dict for {name place} $places {
    set planned 0
    foreach {pattern side} $pin_edges {
      if {[string match $pattern $name]} {
        set planned 1
      }
    }
    if {!$planned} {
      lappend unplanned $name
    }
  }
  rule [expr {[llength $unplanned] == 0}] "abstract pins all in a planned group ([llength $unplanned] not)"

  if {[catch {
    lassign {1e9 -1e9 1e9 -1e9 1e9 -1e9} a_low a_high b_low b_high line_low line_high
    dict for {name place} $places {
      set y [lindex $place 2]
      if {[string match pcs_a_* $name]} {
        set a_low [expr {min($a_low, $y)}]
        set a_high [expr {max($a_high, $y)}]
      } elseif {[string match pcs_b_* $name]} {
        set b_low [expr {min($b_low, $y)}]
        set b_high [expr {max($b_high, $y)}]
      } elseif {[string match line_* $name]} {
        set line_low [expr {min($line_low, $y)}]
        set line_high [expr {max($line_high, $y)}]
      }
    }
    rule [expr {$b_high < $line_low && $line_high < $a_low}] \
      "abstract west edge: PCS B below the line clock and reset, PCS A above them"
    set corner_x [lindex [dict get $places core_clk] 1]
    rule [expr {$width - $corner_x < 0.1 * $width}] \
      [format "abstract core_clk %.1f um from the north-east corner" [expr {$width - $corner_x}]]
  }]} {
    fail "abstract west and north pins cannot be compared"
  }

  foreach {name kind} {VDD POWER VSS GROUND} {
    set layers [expr {[dict exists $supplies "$name $kind"] ? [lsort -unique [dict get $supplies "$name $kind"]] : {}}]
    rule [expr {$layers eq "TopMetal1"}] "abstract supply pin $name ($kind) on TopMetal1 ([join $layers])"
  }

  # Obstructions: coverage of each lower layer, and none over a pin
  set die_area [expr {double([$master getWidth]) * [$master getHeight]}]
  set covered [dict create]
  set over_pins {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict incr covered $layer [expr {[$box getDX] * [$box getDY]}]
    foreach shape $pin_shapes {
      lassign $shape name pin_layer x0 y0 x1 y1
      if {$pin_layer eq $layer && [$box xMin] < $x1 && [$box xMax] > $x0
          && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend over_pins "$name on $layer"
      }
    }
  }
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set share [expr {[dict exists $covered $layer] ? [dict get $covered $layer] / $die_area : 0.0}]
    rule [expr {$share >= 0.99 && $share <= 1.0 + 1e-9}] \
      [format "abstract obstructions cover %.2f%% of the die on %s" [expr {100 * $share}] $layer]
  }
  set above [lsearch -all -inline -not -regexp [dict keys $covered] {^Metal[1-5]$}]
  rule [expr {[llength $above] == 0}] \
    "abstract obstructions on Metal1 to Metal5 only ([expr {[llength $above] ? [join $above] : "none above"}])"
  rule [expr {[llength $over_pins] == 0}] \
    "no abstract obstruction over a pin ([llength $over_pins] found[expr {[llength $over_pins] ? ": [lindex $over_pins 0]" : ""}])"

  if {$block ne "NULL"} {
    set block_pins [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
    set lef_pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    rule [expr {$block_pins eq $lef_pins}] \
      "abstract has the block's [llength $block_pins] pins ([llength $lef_pins] in the LEF)"
  }
}

# ------------------------------------------------------------------------------
#  Inputs
# ------------------------------------------------------------------------------

if {[catch {
  source flow/settings.tcl
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
  read_lef $platform/sg13g2_tech.lef
  read_lef $platform/sg13g2_stdcell.lef
  foreach macro [list $data_macro $context_macro $links_macro] {
    if {[file exists $platform/$macro.lef]} {
      read_lef $platform/$macro.lef
    } else {
      read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
  }
  if {![info exists ::env(CHECK_DEF)] && [info exists ::env(CHECK_LEF)]} {
    set layout 0
  } else {
    set layout 1
    read_def $::env(CHECK_DEF)
    set channel [open $::env(CHECK_FLOORPLAN_DEF) r]
    set floorplan [read $channel]
    close $channel
  }
} message]} {
  puts "ERROR check_floorplan: cannot read the inputs: $message"
  exit 2
}

if {!$layout} {
  check_abstract $::env(CHECK_LEF)
  verdict
}

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc core_box {block} {
  set box [$block getCoreArea]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# ------------------------------------------------------------------------------
#  Flow settings
# ------------------------------------------------------------------------------

rule [expr {$utilization == $target_utilization}] "utilization setting $utilization"
rule [expr {$die_aspect == $target_aspect}] "die aspect setting $die_aspect"
rule [expr {$core_margin == $target_margin}] "core margin setting $core_margin um"
rule [expr {$signal_layers eq $target_layers}] "signal layers setting $signal_layers"
rule [expr {$macro_halo > 0}] "macro halo setting $macro_halo um"
set chain_ports [concat {*}[dict values $scan_chains]]
rule [expr {[llength $chain_ports] == $target_chains
            && [llength [lsort -unique $chain_ports]] == $target_chains}] \
  "scan chains setting: [llength $chain_ports] chains"

# ------------------------------------------------------------------------------
#  Utilization of the floorplan netlist
# ------------------------------------------------------------------------------

# The floorplan holds the synthesized netlist with its scan flops, before
# placement adds ties and buffers; its components are counted from the text
set area 0.0
set components 0
set in_components 0
foreach line [split $floorplan "\n"] {
  if {[regexp {^COMPONENTS\s} $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    set in_components 0
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> kind]} {
    set master [$db findMaster $kind]
    if {$master eq "NULL"} {
      puts "ERROR check_floorplan: no LEF for $kind in the floorplan"
      exit 2
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr components
  }
}
if {$components == 0} {
  puts "ERROR check_floorplan: no components in the floorplan"
  exit 2
}
lassign [core_box $block] llx lly urx ury
set floorplan_utilization [expr {$area / (($urx - $llx) * ($ury - $lly))}]
rule [expr {abs($floorplan_utilization - $target_utilization) <= $utilization_slack}] \
  [format "utilization of the floorplan netlist %.4f (%d cells)" $floorplan_utilization $components]

# ------------------------------------------------------------------------------
#  Outline
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set die_llx [um [$die xMin]]
set die_lly [um [$die yMin]]
set die_urx [um [$die xMax]]
set die_ury [um [$die yMax]]
set die_width  [expr {$die_urx - $die_llx}]
set die_height [expr {$die_ury - $die_lly}]
rule [expr {[$die dx] * 2 == [$die dy] * 3}] \
  [format "die %.3f x %.3f um is exactly 1.5:1" $die_width $die_height]

lassign [core_box $block] llx lly urx ury
set site_width 0.48
set margins [list [expr {$llx - $die_llx}] [expr {$lly - $die_lly}] \
  [expr {$die_urx - $urx}] [expr {$die_ury - $ury}]]
set margins_ok 1
foreach margin $margins {
  if {$margin < $target_margin - 1e-6 || $margin >= $target_margin + $site_width} {
    set margins_ok 0
  }
}
rule $margins_ok [format "core margins %.3f %.3f %.3f %.3f um (west south east north)" {*}$margins]

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------

set macros {}
set banks [dict create]
set context NULL
set links NULL
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lappend macros $inst
  set kind [$master getName]
  if {$kind eq $data_macro} {
    set indexes [lmap {whole number} [regexp -all -inline {\\?\[(\d+)\\?\]} [$inst getName]] {set number}]
    if {[llength $indexes] == 2} {
      dict set banks [lindex $indexes 0] [lindex $indexes 1] $inst
    } elseif {[llength $indexes] == 1} {
      dict set banks [expr {[lindex $indexes 0] / 2}] [expr {[lindex $indexes 0] % 2}] $inst
    }
  } elseif {$kind eq $context_macro} {
    set context $inst
  } elseif {$kind eq $links_macro} {
    set links $inst
  }
}
set found_banks [expr {[dict size $banks] == 4 && [llength [concat {*}[dict values $banks]]] == 16}]
rule [expr {$found_banks && $context ne "NULL" && $links ne "NULL" && [llength $macros] == 10}] \
  "ten macros: eight data halves in four banks, the context and the page links"

foreach inst $macros {
  set orientation [$inst getOrient]
  rule [expr {$orientation in {R0 MX}}] "[$inst getName] is $orientation, not rotated"
  rule [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "[$inst getName] is fixed ([$inst getPlacementStatus])"
}

proc box_of {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Pins lie on the bottom edge in R0 and on the top edge in MX
proc pin_side {inst} {
  expr {[$inst getOrient] eq "R0" ? "down" : "up"}
}

# Places of the plan, where every macro was found
if {$found_banks && $context ne "NULL" && $links ne "NULL"} {
  set row_height 3.78
  foreach {bank orientation edge} {0 R0 north 1 MX {} 2 R0 {} 3 MX south} {
    foreach half {0 1} {
      set inst [dict get $banks $bank $half]
      rule [expr {[$inst getOrient] eq $orientation}] \
        "bank $bank half $half is $orientation (pins [expr {$orientation eq "R0" ? "down" : "up"}])"
      lassign [box_of $inst] x0 y0 x1 y1
      if {$edge eq "north"} {
        rule [expr {$ury - $y1 < $row_height}] "bank $bank half $half at the north edge"
      } elseif {$edge eq "south"} {
        rule [expr {$y0 - $lly < $row_height}] "bank $bank half $half at the south edge"
      }
    }
  }

  # Facing rows: bank 0 over bank 1, bank 2 over bank 3, pins into one channel
  foreach {upper lower} {0 1 2 3} {
    foreach half {0 1} {
      lassign [box_of [dict get $banks $upper $half]] ux0 uy0 ux1 uy1
      lassign [box_of [dict get $banks $lower $half]] lx0 ly0 lx1 ly1
      set channel [expr {$uy0 - $ly1}]
      lassign $channel_range low high
      rule [expr {$channel >= $low && $channel <= $high
                  && [pin_side [dict get $banks $upper $half]] eq "down"
                  && [pin_side [dict get $banks $lower $half]] eq "up"}] \
        [format "banks %d and %d half %d face a %.1f um channel" $upper $lower $half $channel]
    }
  }

  lassign [box_of $context] cx0 cy0 cx1 cy1
  rule [expr {[$context getOrient] eq "R0" && $ury - $cy1 < $row_height}] \
    "context at the north edge with pins down"
  lassign [box_of $links] lx0 ly0 lx1 ly1
  rule [expr {[$links getOrient] eq "MX" && $ly0 - $lly < $row_height}] \
    "page links at the south edge with pins up"

  # The data strips lie east of the context and the page links
  set strip_west 1e9
  dict for {bank halves} $banks {
    dict for {half inst} $halves {
      set strip_west [expr {min($strip_west, [lindex [box_of $inst] 0])}]
    }
  }
  rule [expr {$cx1 < $strip_west && $lx1 < $strip_west}] "data strips east of the context and the page links"
}

# ------------------------------------------------------------------------------
#  Keep-outs
# ------------------------------------------------------------------------------

set halo $macro_halo
set keepouts [dict create]
set inside_halo 0
set rows_inside 0
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  set keep [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box xMin]] < [lindex $keep 2] - 1e-6 && [um [$box xMax]] > [lindex $keep 0] + 1e-6
        && [um [$box yMin]] < [lindex $keep 3] - 1e-6 && [um [$box yMax]] > [lindex $keep 1] + 1e-6} {
      incr rows_inside
    }
  }
  dict set keepouts $inst $keep
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [box_of $inst] x0 y0 x1 y1
  dict for {macro keep} $keepouts {
    if {$x0 < [lindex $keep 2] - 1e-6 && $x1 > [lindex $keep 0] + 1e-6
        && $y0 < [lindex $keep 3] - 1e-6 && $y1 > [lindex $keep 1] + 1e-6} {
      incr inside_halo
      if {$inside_halo <= 5} {
        puts "      [$inst getName] lies in the halo of [$macro getName]"
      }
    }
  }
}
rule [expr {$rows_inside == 0}] "no row within $halo um of a macro ($rows_inside found)"
rule [expr {$inside_halo == 0}] "no cell within $halo um of a macro ($inside_halo found)"

# Every macro is on core_clk and faces the core logic region, which holds the
# APB registers too: no line_clk flop lies within 60 um beyond its pin edge
proc flop_domain {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        foreach pin {CLK A} {
          set input [$driver findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

set facing_depth 60.0
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  if {[pin_side $inst] eq "down"} {
    set window [list $x0 [expr {$y0 - $facing_depth}] $x1 $y0]
  } else {
    set window [list $x0 $y1 $x1 [expr {$y1 + $facing_depth}]]
  }
  set counts [dict create]
  foreach cell [$block getInsts] {
    if {[$cell findITerm SCD] eq "NULL"} {
      continue
    }
    lassign [$cell getLocation] x y
    set x [um $x]
    set y [um $y]
    if {$x >= [lindex $window 0] && $x <= [lindex $window 2]
        && $y >= [lindex $window 1] && $y <= [lindex $window 3]} {
      dict incr counts [flop_domain $cell]
    }
  }
  set total 0
  dict for {domain count} $counts {
    incr total $count
  }
  set core [expr {[dict exists $counts core_clk] ? [dict get $counts core_clk] : 0}]
  set line [expr {[dict exists $counts line_clk] ? [dict get $counts line_clk] : 0}]
  rule [expr {$line == 0}] \
    "flops beyond the pin edge of [$inst getName]: $line of $total on line_clk ($core on core_clk)"
}

# ------------------------------------------------------------------------------
#  Pins and layers
# ------------------------------------------------------------------------------

set layer_names {}
foreach index {1 2 3 4 5} {
  lappend layer_names Metal$index
}

set sides [dict create]
set wrong_layer 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set box NULL
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set box $shape
      if {[[$shape getTechLayer] getName] ni $layer_names} {
        incr wrong_layer
      }
    }
  }
  if {$box eq "NULL"} {
    fail "pin $name is not placed"
    continue
  }
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set distances [dict create west [expr {$x - $die_llx}] east [expr {$die_urx - $x}] \
    south [expr {$y - $die_lly}] north [expr {$die_ury - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  dict set sides $name [list $side $x $y]
}
rule [expr {$wrong_layer == 0}] "signal pins on $target_layers ($wrong_layer outside)"

proc side_rule {pattern side} {
  global sides
  set total 0
  set wrong {}
  dict for {name place} $sides {
    if {[string match $pattern $name]} {
      incr total
      if {[lindex $place 0] ne $side} {
        lappend wrong $name
      }
    }
  }
  rule [expr {$total > 0 && [llength $wrong] == 0}] \
    "$pattern on the $side edge ([llength $wrong] of $total elsewhere[expr {[llength $wrong] ? ": [lindex $wrong 0]" : ""}])"
}

foreach {pattern side} $pin_edges {
  side_rule $pattern $side
}

proc span {pattern} {
  global sides
  set values {}
  dict for {name place} $sides {
    if {[string match $pattern $name]} {
      lappend values [lindex $place 2]
    }
  }
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
if {[catch {
  lassign [span pcs_a_*] a_low a_high
  lassign [span pcs_b_*] b_low b_high
  lassign [span line_*] line_low line_high
  rule [expr {$b_high < $line_low && $line_high < $a_low}] \
    "west edge: PCS B below the line clock and reset, PCS A above them"
  set corner_x [lindex [dict get $sides core_clk] 1]
  rule [expr {$die_urx - $corner_x < 0.1 * $die_width}] \
    [format "core_clk %.1f um from the north-east corner" [expr {$die_urx - $corner_x}]]
}]} {
  fail "west and north pins cannot be compared"
}

# Supply pins are the TopMetal1 straps, and TopMetal2 is left to the chip
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        lappend supply_layers [[$shape getTechLayer] getName]
      }
    }
  }
}
rule [expr {[llength $supply_layers] > 0 && [lsort -unique $supply_layers] eq "TopMetal1"}] \
  "supply pins on TopMetal1 ([lsort -unique $supply_layers])"

set signal_wires_above 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {[[$shape getTechLayer] getName] ni $layer_names} {
      incr signal_wires_above
    }
  }
}
rule [expr {$signal_wires_above == 0}] "signal wiring on $target_layers ($signal_wires_above shapes above)"

# ------------------------------------------------------------------------------
#  Scan chains
# ------------------------------------------------------------------------------

set scan_masters [dict values $scan_twins]
set plain_flops 0
set scan_flops {}
# Spare flops stay out of the chains (Specification, section 13)
foreach inst [$block getInsts] {
  set kind [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    continue
  } elseif {[dict exists $scan_twins $kind]} {
    incr plain_flops
  } elseif {$kind in $scan_masters} {
    lappend scan_flops $inst
  }
}
rule [expr {$plain_flops == 0 && [llength $scan_flops] > 0}] \
  "every flop but the spares is a scan flop ([llength $scan_flops] scan, $plain_flops plain)"

# Loads reached from a net through buffers and inverters
proc reached {net} {
  set pins {}
  set ports {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_\d+$} $kind]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend nets [$out getNet]
          }
        }
      } else {
        lappend pins $iterm
      }
    }
  }
  list $pins $ports [dict keys $seen]
}

# scan_en reaches every scan enable through a buffer tree of fanout 8 at most
set scan_en_net [[$block findBTerm scan_en] getNet]
lassign [reached $scan_en_net] pins ports tree
set enables 0
foreach pin $pins {
  if {[[$pin getMTerm] getName] eq "SCE"} {
    incr enables
  }
}
set widest 0
foreach net $tree {
  set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
}
rule [expr {$enables >= [llength $scan_flops]}] \
  "scan_en reaches $enables scan enables for [llength $scan_flops] scan flops"
rule [expr {$widest <= 8}] "scan_en tree: [llength $tree] nets, widest fanout $widest"

# Walk each chain from scan_in to scan_out
set on_chain [dict create]
set chain_count 0
dict for {clock chains} $scan_chains {
  foreach chain $chains {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      fail "chain $chain: no scan_in\[$chain\]"
      continue
    }
    set net [$port getNet]
    set flops {}
    set ends {}
    set broken ""
    while {1} {
      lassign [reached $net] pins ports
      set next {}
      foreach pin $pins {
        if {[[$pin getMTerm] getName] eq "SCD"} {
          lappend next [$pin getInst]
        }
      }
      foreach name $ports {
        if {[string match scan_out* $name]} {
          lappend ends $name
        }
      }
      if {[llength $next] == 0} {
        break
      }
      if {[llength $next] > 1} {
        set broken "a scan output feeds [llength $next] scan inputs"
        break
      }
      set inst [lindex $next 0]
      if {[dict exists $on_chain $inst]} {
        set broken "[$inst getName] is met twice"
        break
      }
      dict set on_chain $inst $chain
      lappend flops $inst
      set net [[$inst findITerm Q] getNet]
    }
    if {$broken ne ""} {
      fail "chain $chain: $broken"
      continue
    }
    incr chain_count
    rule [expr {$ends eq [list "scan_out\[$chain\]"] && [llength $flops]
                && [lsearch -exact [lindex [reached [[[lindex $flops end] findITerm Q] getNet]] 1] [lindex $ends 0]] >= 0}] \
      "chain $chain ends at [expr {[llength $ends] ? [join $ends] : "no scan output"}]"
    set domains [lsort -unique [lmap inst $flops {flop_domain $inst}]]
    rule [expr {$domains eq [list $clock]}] \
      "chain $chain: [llength $flops] flops on [join $domains]"
    if {[llength $flops]} {
      set last [[lindex $flops end] getName]
      rule [expr {![regexp {(^|\.)stage1(\\?\[|\$|$)} $last]}] "chain $chain does not end on a synchronizer's first stage"
    }
  }
}
rule [expr {$chain_count == $target_chains}] "$chain_count chains of $target_chains"
set missing 0
foreach inst $scan_flops {
  if {![dict exists $on_chain $inst]} {
    incr missing
  }
}
rule [expr {$missing == 0}] "every scan flop on exactly one chain ($missing on none)"

# ------------------------------------------------------------------------------
#  Abstract and verdict
# ------------------------------------------------------------------------------

if {[info exists ::env(CHECK_LEF)]} {
  check_abstract $::env(CHECK_LEF)
}
verdict
