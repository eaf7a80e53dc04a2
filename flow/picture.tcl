# ------------------------------------------------------------------------------
#  picture.tcl : cells by unit, spares and macros for the picture
# ------------------------------------------------------------------------------
#
#  PICTURE_DEF=final.def PICTURE_SHAPES=shapes.txt [PICTURE_ADDED=pattern] \
#    openroad -no_init -exit flow/picture.tcl
#  python3 flow/picture.py shapes.txt final.def layout.png

source flow/settings.tcl

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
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
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set units {u_port_a u_port_b u_xchg u_seq u_bufmgr u_store u_dstore u_host u_apb}

proc box_line {kind box} {
  global dbu
  format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {[$box yMax] / double($dbu)}]
}

set out [open $::env(PICTURE_SHAPES) w]
puts $out [box_line die [$block getDieArea]]

# Cells by the unit that their name starts with; the flattened names of
# buffers added by the flow keep the prefix with an underscore
set unit_of [dict create]
foreach inst [$block getInsts] {
  foreach unit $units {
    if {[regexp "^$unit\[._\]" [$inst getName]]} {
      dict set unit_of [$inst getName] $unit
    }
  }
}

# Synthesized gates lost their module's name, so each takes the unit of most
# of the named cells on its signal nets, over three passes. Nets of more than
# 16 pins, clock and supply nets, fill and tap cells take no part.
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $unit_of $name] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name ne $name && [dict exists $unit_of $other_name]} {
          dict incr votes [dict get $unit_of $other_name]
        }
      }
    }
    if {[dict size $votes] > 0} {
      dict set unit_of $name [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
    }
  }
}

set counts [dict create]
foreach inst [$block getInsts] {
  set kind other
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[string match spare_* [$inst getName]]} {
    set kind spare
  } elseif {[info exists ::env(PICTURE_ADDED)] && [string match $::env(PICTURE_ADDED) [$inst getName]]} {
    set kind added
  } elseif {[dict exists $unit_of [$inst getName]]} {
    set kind [dict get $unit_of [$inst getName]]
  }
  dict incr counts $kind
  puts $out [box_line $kind [$inst getBBox]]
}

close $out

dict for {kind count} $counts {
  puts "picture: $count $kind"
}
