# ------------------------------------------------------------------------------
#  floorplan.tcl : outline, macros, pins, scan swap and power grid
# ------------------------------------------------------------------------------

source flow/setup.tcl
source flow/scan.tcl

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set output $::env(FLOW_OUTPUT)

# ------------------------------------------------------------------------------
#  Outline from the netlist
# ------------------------------------------------------------------------------

# Cell area counts every flop as its scan twin, which the scan swap puts in
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set site NULL
foreach lib [$db getLibs] {
  set found [$lib findSite CoreSite]
  if {$found ne "NULL"} {
    set site $found
  }
}
set row_height  [expr {[$site getHeight] / double($dbu)}]
set site_width  [expr {[$site getWidth] / double($dbu)}]

# Core height from (aspect x (h + 2 margin) - 2 margin) x h = target area
set target [expr {($cell_area + $macro_area) / $utilization}]
set b [expr {2.0 * $core_margin * ($die_aspect - 1.0)}]
set height [expr {(-$b + sqrt($b * $b + 4.0 * $die_aspect * $target)) / (2.0 * $die_aspect)}]

# Whole rows, taking the count whose utilization lies nearest the target; the
# die is then exactly die_aspect wide and the right margin takes the part site
set best_rows 0
set best_error 1.0
foreach rows [list [expr {int($height / $row_height)}] [expr {int($height / $row_height) + 1}]] {
  set die_height [expr {$rows * $row_height + 2 * $core_margin}]
  set core_width [expr {$die_aspect * $die_height - 2 * $core_margin}]
  set error [expr {abs(($cell_area + $macro_area) / ($core_width * $rows * $row_height) - $utilization)}]
  if {$error < $best_error} {
    set best_rows $rows
    set best_error $error
  }
}

set computed_rows $best_rows
set best_rows [expr {round(($frozen_die_height - 2 * $core_margin) / $row_height)}]

set die_height_dbu [expr {round(($best_rows * $row_height + 2 * $core_margin) * $dbu)}]
set die_width_dbu  [expr {round($die_aspect * $die_height_dbu)}]
if {$die_width_dbu * 2 != $die_height_dbu * 3} {
  error "floorplan: die of $die_width_dbu x $die_height_dbu dbu is not exactly 1.5:1"
}
if {$die_width_dbu != round($frozen_die_width * $dbu) || $die_height_dbu != round($frozen_die_height * $dbu)} {
  error "floorplan: rows do not give the frozen die of $frozen_die_width x $frozen_die_height um"
}
set die_width  [expr {$die_width_dbu / double($dbu)}]
set die_height [expr {$die_height_dbu / double($dbu)}]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
               [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# The floorplan puts rows on a grid from the die's corner, where no 10 um
# margin falls. The rows are made again from the core's own corner, so the
# margin is exact on the west, south and north sides and the east side
# keeps the part site.
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set margin_dbu [expr {round($core_margin * $dbu)}]
set row_sites  [expr {int(($die_width - 2 * $core_margin) / $site_width + 1e-9)}]
for {set row 0} {$row < $best_rows} {incr row} {
  odb::dbRow_create $block ROW_$row $site $margin_dbu \
    [expr {$margin_dbu + $row * [$site getHeight]}] \
    [expr {$row % 2 ? "MX" : "R0"}] HORIZONTAL $row_sites [$site getWidth]
}
$block setCoreArea [odb::new_Rect $margin_dbu $margin_dbu \
  [expr {$margin_dbu + $row_sites * [$site getWidth]}] \
  [expr {$margin_dbu + $best_rows * [$site getHeight]}]]

set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set core_width  [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]

set report [open $output/floorplan.rpt w]
puts $report [format "cell area (scan)    %12.1f um2" $cell_area]
puts $report [format "macro area          %12.1f um2" $macro_area]
puts $report [format "die                 %8.3f x %8.3f um" $die_width $die_height]
puts $report [format "core                %8.3f x %8.3f um" $core_width $core_height]
puts $report [format "rows                %d (the netlist alone gives %d)" $best_rows $computed_rows]
puts $report [format "utilization         %.4f" \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report

# ------------------------------------------------------------------------------
#  Tracks and layers
# ------------------------------------------------------------------------------

# Tracks on the cells' own grid, so that pins line up with them
set track_x [expr {fmod($core_margin, 0.48)}]
set track_y [expr {fmod($core_margin, 0.42)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset $track_x -x_pitch 0.48 -y_offset $track_y -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

set_routing_layers -signal $signal_layers

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------

# Plan positions are scaled to this core; sizes and channels stay as planned
set scale_x [expr {$core_width / $plan_core_width}]
set scale_y [expr {$core_height / $plan_core_height}]

proc snap {value origin step rounding} {
  expr {$origin + $step * [::tcl::mathfunc::$rounding [expr {($value - $origin) / $step + 1e-9}]]}
}

proc place_at {inst x y orientation} {
  global core_llx core_lly site_width row_height
  set x [snap $x $core_llx $site_width floor]
  set y [snap $y $core_lly $row_height floor]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# Data store macros by bank and half from their instance names
set banks [dict create]
set context_inst NULL
set links_inst NULL
foreach inst [$block getInsts] {
  set kind [[$inst getMaster] getName]
  if {$kind eq $data_macro} {
    set indexes [lmap {whole number} [regexp -all -inline {\\?\[(\d+)\\?\]} [$inst getName]] {set number}]
    switch [llength $indexes] {
      2 { lassign $indexes bank half }
      1 { set bank [expr {[lindex $indexes 0] / 2}]; set half [expr {[lindex $indexes 0] % 2}] }
      default { error "floorplan: no bank and half in [$inst getName]" }
    }
    dict set banks $bank $half $inst
  } elseif {$kind eq $context_macro} {
    set context_inst $inst
  } elseif {$kind eq $links_macro} {
    set links_inst $inst
  }
}
if {[dict size $banks] != 4 || $context_inst eq "NULL" || $links_inst eq "NULL"} {
  error "floorplan: expected four banks, the context and the link macros"
}

set data_master    [$db findMaster $data_macro]
set context_master [$db findMaster $context_macro]
set data_width     [expr {[$data_master getWidth] / double($dbu)}]
set data_height    [expr {[$data_master getHeight] / double($dbu)}]
set context_width  [expr {[$context_master getWidth] / double($dbu)}]
set context_height [expr {[$context_master getHeight] / double($dbu)}]

# Room left beside the context and the two halves of a strip goes first to
# the east channel, then to the west of the context
set spare [expr {$core_width - $context_width - 2 * $data_width - 2 * $half_gap}]
if {$spare < 0} {
  error "floorplan: the core is too narrow for the context and a data strip side by side"
}
set east_width [expr {min($east_channel * $scale_x, 0.6 * $spare)}]
set context_x  [expr {$core_llx + min($context_west * $scale_x, $spare - $east_width)}]
set strip_east [expr {$core_urx - $east_width}]
set strip_west [expr {$strip_east - 2 * $data_width - $half_gap}]

# Data strips towards the east, west of the east channel. Each strip has two
# rows of one bank each that face their pins into an 80 um channel: north
# strip bank 0 at the edge (R0, pins down) over bank 1 (MX, pins up), south
# strip bank 2 (R0, pins down) over bank 3 at the edge (MX, pins up).
set rows [dict create \
  0 [list [expr {$core_ury - $data_height}] R0] \
  1 [list [expr {$core_ury - 2 * $data_height - $strip_channel}] MX] \
  2 [list [expr {$core_lly + $data_height + $strip_channel}] R0] \
  3 [list $core_lly MX]]

dict for {bank row} $rows {
  lassign $row y orientation
  place_at [dict get $banks $bank 0] $strip_west $y $orientation
  place_at [dict get $banks $bank 1] [expr {$strip_west + $data_width + $half_gap}] $y $orientation
}

# Exchange context at the north edge over the core logic (pins down), page
# links at the south edge facing the buffer manager (pins up)
place_at $context_inst $context_x [expr {$core_ury - $context_height}] R0
place_at $links_inst [expr {$core_llx + $links_west * $scale_x}] $core_lly MX

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ------------------------------------------------------------------------------
#  Rows and keep-outs
# ------------------------------------------------------------------------------

# The kit's cells carry their own well ties, so the tap step only cuts the
# rows around the macros, leaving a halo on every side
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------------------
#  Pins
# ------------------------------------------------------------------------------

set links_box [$links_inst getBBox]
set links_west_edge [expr {[$links_box xMin] / double($dbu) - $macro_halo}]
set links_east_edge [expr {[$links_box xMax] / double($dbu) + $macro_halo}]
set line_split [expr {$core_lly + $pcs_split * $scale_y}]

proc edge_range {low high} {
  format "%.2f-%.2f" $low $high
}

# West: PCS A above the line clock and reset, PCS B below
set_io_pin_constraint -pin_names {pcs_a_*} -region left:[edge_range \
  [expr {$line_split + 10}] [expr {$core_lly + $line_band_top * $scale_y}]]
set_io_pin_constraint -pin_names {line_clk line_rst_n} -region left:[edge_range \
  [expr {$line_split - 8}] [expr {$line_split + 8}]]
set_io_pin_constraint -pin_names {pcs_b_*} -region left:[edge_range \
  [expr {$core_lly + $pcs_bottom * $scale_y}] [expr {$line_split - 10}]]

# East: host stream, read port and page return
set_io_pin_constraint -pin_names {host_*} -region right:[edge_range \
  [expr {$core_lly + 20}] [expr {$core_ury - 20}]]

# South: APB west of the page links, scan east of them, under the core logic
set_io_pin_constraint -pin_names {apb_*} -region bottom:[edge_range \
  [expr {$core_llx + $core_logic_west * $scale_x}] [expr {$links_west_edge - 5}]]
set_io_pin_constraint -pin_names {scan_*} -region bottom:[edge_range \
  $links_east_edge [expr {$core_llx + $core_logic_east * $scale_x}]]

# North, over the east channel next to the corner where the clock generator
# is, clear of the north strip's halo so that the clock root fits below the pin
set_io_pin_constraint -pin_names {core_clk core_rst_n} -region top:[edge_range \
  [expr {$strip_east + $macro_halo + 15}] [expr {$core_urx - 10}]]

place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver \
  -corner_avoidance 10 -min_distance 2 -min_distance_in_tracks

# Clock pins move to the trunk layers where they stand, at double width, so
# that each trunk runs at its rule from the port. From a Metal3 pin the router
# climbed to Metal4 at single width along the edge.
dict for {name layer} $clock_pin_layers {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set size [expr {$layer eq "Metal5" ? {0.72 0.4} : {0.4 0.72}}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
    -force_to_die_boundary
}

# ------------------------------------------------------------------------------
#  Pins of the slot
# ------------------------------------------------------------------------------

# The block takes the slot of an earlier layout on the chip, so every signal
# pin then gets the layer, shape, place and status that that layout's DEF
# gives it, in place of the pin placer's choice. A FIXED pin of DEF is FIRM
# in the database. Supply pins come from the power grid below.
if {[info exists ::env(FLOW_PIN_DEF)]} {
  set channel [open $::env(FLOW_PIN_DEF)]
  set text [read $channel]
  close $channel
  if {![regexp {UNITS DISTANCE MICRONS ([0-9]+) ;} $text -> def_units] || $def_units != $dbu} {
    error "floorplan: $::env(FLOW_PIN_DEF) is not in units of $dbu per micron"
  }
  if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> pins_text]} {
    error "floorplan: no PINS section in $::env(FLOW_PIN_DEF)"
  }

  set entries {}
  foreach line [split $pins_text "\n"] {
    if {[string match "    - *" $line]} {
      lappend entries [string range $line 6 end]
    } elseif {[llength $entries]} {
      lset entries end "[lindex $entries end] [string trim $line]"
    }
  }

  set tech [$db getTech]
  set slot_pins [dict create]
  foreach entry $entries {
    if {![regexp {^(\S+) \+ NET} $entry -> name] || ![regexp {USE (\S+)} $entry -> use]} {
      continue
    }
    if {$use in {POWER GROUND}} {
      continue
    }
    if {![regexp {LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $entry -> layer x0 y0 x1 y1]
        || ![regexp {(FIXED|PLACED) \( (-?[0-9]+) (-?[0-9]+) \) N ;} $entry -> status x y]} {
      error "floorplan: pin $name of $::env(FLOW_PIN_DEF) has no single upright shape"
    }
    dict set slot_pins $name [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $status]
  }

  set moved 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $slot_pins $name]} {
      error "floorplan: pin $name is not in $::env(FLOW_PIN_DEF)"
    }
    lassign [dict get $slot_pins $name] layer x0 y0 x1 y1 status
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
    dict unset slot_pins $name
    incr moved
  }
  if {[dict size $slot_pins]} {
    error "floorplan: [dict size $slot_pins] pins of $::env(FLOW_PIN_DEF) are not in the block: [dict keys $slot_pins]"
  }
  puts "floorplan: $moved pins as in $::env(FLOW_PIN_DEF)"
}

# ------------------------------------------------------------------------------
#  Scan and power
# ------------------------------------------------------------------------------

scan_swap

source flow/pdn.tcl

write_db  $output/1_floorplan.odb
write_def $output/1_floorplan.def
