# ------------------------------------------------------------------------------
#  view_arcs.tcl : slow timing view's port arcs against flat timing
# ------------------------------------------------------------------------------
#
#  FLOW_DB=final.odb FLOW_SPEF=final.spef FLOW_GRADE=grade VIEW_SDC=view_fcrx_func.sdc \
#    VIEW_LIB=fcrx_slow.lib [VIEW_MODEL=fcrx_slow_model.lib] openroad -exit scripts/view_arcs.tcl
#
# Both sides are taken at zero slew on the clock and data ports, as the view
# is written without driving cells, and at the SDC's 10 fF on outputs.

source flow/settings.tcl

# Ports compared: input setup, or clock to output
set arcs {
  pcs_a_data[0]    setup  line_clk
  pcs_a_r_rdy      output line_clk
  host_rd_addr[0]  setup  core_clk
  host_dsc_valid   output core_clk
  apb_psel         setup  apb_clk
  apb_pready       output apb_clk
}
set load_pf 0.010

# ------------------------------------------------------------------------------
#  Liberty of the view
# ------------------------------------------------------------------------------

proc numbers {text} {
  regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $text
}

proc read_view {path} {
  global lines templates
  set channel [open $path r]
  set lines [split [read $channel] "\n"]
  close $channel

  # Index lists of each table template
  set templates [dict create]
  set template ""
  foreach line $lines {
    if {[regexp {lu_table_template\((\S+)\)} $line -> name]} {
      set template $name
    } elseif {$template ne "" && [regexp {^\s*index_(\d)\s*\("([^"]*)"\)} $line -> axis values]} {
      dict set templates $template $axis [split $values ","]
    } elseif {[regexp {^\s*\}} $line]} {
      set template ""
    }
  }
}

# Tables of one pin: {timing_type early table} -> {template rows}, and the
# pin's capacitance
proc pin_tables {pin} {
  global lines
  set start [lsearch -exact $lines "    pin(\"$pin\") \{"]
  if {$start < 0} {
    error "view_arcs: no pin $pin in the view"
  }
  set tables [dict create capacitance 0.0]
  set type ""
  set early 0
  set table ""
  for {set index [expr {$start + 1}]} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*pin\(} $line]} {
      break
    }
    if {[regexp {^\s*capacitance\s*:\s*([0-9.]+)} $line -> value]} {
      dict set tables capacitance $value
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set type ""
      set early 0
    } elseif {[regexp {timing_type\s*:\s*(\S+)\s*;} $line -> value]} {
      set type $value
    } elseif {[regexp {sdf_cond} $line]} {
      set early 1
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\S+)\)} $line -> name template]} {
      set table [list $name $template]
      set rows {}
    } elseif {$table ne "" && [regexp {values\(|^\s*"} $line]} {
      lappend rows [numbers [string map {values( ""} $line]]
      if {[string match {*);*} $line]} {
        dict set tables [list $type $early [lindex $table 0]] [list [lindex $table 1] $rows]
        set table ""
      }
    }
  }
  return $tables
}

# Linear in one variable, extrapolated beyond the first two points
proc lookup {axis values at} {
  set last [expr {[llength $axis] - 1}]
  for {set index 0} {$index < $last - 1 && $at > [lindex $axis $index+1]} {incr index} {}
  lassign [lrange $axis $index $index+1] x0 x1
  lassign [lrange $values $index $index+1] y0 y1
  expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}
}

proc view_value {pin kind} {
  global templates load_pf
  set tables [pin_tables $pin]
  set worst -1e9
  if {$kind eq "setup"} {
    set names {rise_constraint fall_constraint}
    set type setup_rising
  } else {
    set names {cell_rise cell_fall}
    set type rising_edge
  }
  foreach name $names {
    set key [list $type 0 $name]
    if {![dict exists $tables $key]} {
      error "view_arcs: no $type $name on $pin"
    }
    lassign [dict get $tables $key] template rows
    # Ideal clock and data ports: the first row and column, at zero slew. The
    # load axis counts the pin's own capacitance, where it starts.
    if {$kind eq "setup"} {
      set value [lindex $rows 0 0]
    } else {
      set load [expr {[dict get $tables capacitance] + $load_pf}]
      set value [lookup [dict get $templates $template 2] [lindex $rows 0] $load]
    }
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

# ------------------------------------------------------------------------------
#  Flat timing, slow corner
# ------------------------------------------------------------------------------

set grade $::env(FLOW_GRADE)
read_db $::env(FLOW_DB)
read_liberty $grade/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram [list $data_macro $context_macro $links_macro] {
  read_liberty $grade/${sram}_slow_1p08V_125C.lib
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_spef $::env(FLOW_SPEF)

# Budgets and uncertainty set to zero, so that the slack of an input gives its
# setup arc and the arrival at an output its clock-to-output arc
set_clock_uncertainty -setup 0 [all_clocks]
foreach {port kind clock} $arcs {
  if {$kind eq "setup"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}

proc flat_value {port kind clock} {
  if {$kind eq "setup"} {
    set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
    set period [sta::time_sta_ui [[lindex [get_clocks $clock] 0] period]]
    return [expr {$period - [sta::time_sta_ui [$path slack]]}]
  }
  set path [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
  return [sta::time_sta_ui [$path data_arrival_time]]
}

set derated {}
foreach {port kind clock} $arcs {
  lappend derated [flat_value $port $kind $clock]
}
unset_timing_derate
set plain {}
foreach {port kind clock} $arcs {
  lappend plain [flat_value $port $kind $clock]
}

# ------------------------------------------------------------------------------
#  Table
# ------------------------------------------------------------------------------

set views [dict create]
foreach {name variable} {view VIEW_LIB model VIEW_MODEL} {
  if {[info exists ::env($variable)]} {
    read_view $::env($variable)
    foreach {port kind clock} $arcs {
      dict set views $name $port [view_value $port $kind]
    }
  } else {
    foreach {port kind clock} $arcs {
      dict set views $name $port ""
    }
  }
}

puts [format "view_arcs: %-16s %-7s %-9s %8s %8s %8s %8s" port arc clock model view derated plain]
set index 0
foreach {port kind clock} $arcs {
  set model [dict get $views model $port]
  if {$model ne ""} {
    set model [format %.3f $model]
  }
  puts [format "view_arcs: %-16s %-7s %-9s %8s %8.3f %8.3f %8.3f" $port $kind $clock \
    $model [dict get $views view $port] \
    [lindex $derated $index] [lindex $plain $index]]
  incr index
}
