# ------------------------------------------------------------------------------
#  write_port_hold.tcl : data-store write port hold by pin
# ------------------------------------------------------------------------------
#
#  HOLD_DEF=layout.def HOLD_SPEF=fast.spef \
#    openroad -no_init -exit scripts/write_port_hold.tcl
#
# Hold slack at the fast corner, with that corner alone loaded, into the
# A_DIN and A_ADDR pins of the data-store macros, by name: the worst pin of
# each bus on each macro and the ten worst pins overall. Exits 2 when it
# cannot run, else 0; sign-off judges the slack.
#
# The views are those that sign-off reads, the platform's cell library and
# the kit's macro views. The grade copies of build/grade come from a later
# revision of the cell library and read this path about 0.03 ns shorter.

proc give_up {text} {
  puts "ERROR write_port_hold: $text"
  exit 2
}

foreach name {HOLD_DEF HOLD_SPEF} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
  if {![file readable $::env($name)]} {
    give_up "no file at $::env($name)"
  }
}

# ------------------------------------------------------------------------------
#  Layout, fast views and parasitics
# ------------------------------------------------------------------------------

if {[catch {
  source flow/settings.tcl
  set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set macros   [list $data_macro $context_macro $links_macro]

  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    if {[file exists $platform/lef/$macro.lef]} {
      read_lef $platform/lef/$macro.lef
    } else {
      read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
  }
  read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach macro $macros {
    if {[file exists $platform/lib/${macro}_fast_1p32V_m55C.lib]} {
      read_liberty $platform/lib/${macro}_fast_1p32V_m55C.lib
    } else {
      read_liberty $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
    }
  }
  read_def $::env(HOLD_DEF)
  read_spef $::env(HOLD_SPEF)

  set ::clock_tree_built 1
  read_sdc constraints/fcrx_func.sdc
} message]} {
  give_up "cannot read the layout, its views or its parasitics: $message"
}

# ------------------------------------------------------------------------------
#  Hold into the write port
# ------------------------------------------------------------------------------

set macros [get_cells -filter "ref_name == $data_macro"]
if {[llength $macros] != 8} {
  give_up "[llength $macros] data-store macros, not 8"
}

set slacks {}
foreach macro $macros {
  set name [get_full_name $macro]
  foreach bus {A_DIN A_ADDR} {
    set pins [get_pins -quiet $name/${bus}*]
    if {![llength $pins]} {
      give_up "$name has no $bus pins"
    }
    set worst ""
    foreach pin $pins {
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack eq "INF"} {
        give_up "[get_full_name $pin] has no hold check"
      }
      lappend slacks [list $slack [get_full_name $pin]]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name $pin]]
      }
    }
    puts [format "write_port_hold: %-7s worst %7.4f ns at %s" $bus {*}$worst]
  }
}

puts "write_port_hold: ten worst pins"
foreach item [lrange [lsort -real -index 0 $slacks] 0 9] {
  puts [format "write_port_hold: %7.4f ns  %s" {*}$item]
}
set path [lindex [lsort -real -index 0 $slacks] 0 1]
report_checks -path_delay min -to [get_pins $path] -format full_clock_expanded -digits 4
