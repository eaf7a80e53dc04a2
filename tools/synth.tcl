# ------------------------------------------------------------------------------
#  synth.tcl : gatesyn synthesis of fcrx at the slow graded corner
# ------------------------------------------------------------------------------
#
#  gatesyn tools/synth.tcl OUTPUT_DIR GRADE_DIR RTL_FILES..
#
# The RTL files come in the order of design.json, the package first.

set output  [lindex $argv 0]
set grade   [lindex $argv 1]
set sources [lrange $argv 2 end]
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
}

set_thread_count 4

# ------------------------------------------------------------------------------
#  Libraries
# ------------------------------------------------------------------------------

# Cells first, since the first library sets the time unit
read_liberty $grade/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
  read_liberty $grade/${sram}_slow_1p08V_125C.lib
}

# Wires from the technology, not from the library's wire load model, with
# the LEFs that the layout uses
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef -tech $platform/sg13g2_tech.lef
read_lef -library $platform/sg13g2_stdcell.lef
foreach sram $srams {
  if {[file exists $platform/$sram.lef]} {
    read_lef -library $platform/$sram.lef
  } else {
    read_lef -library $kit/sg13g2_sram/lef/$sram.lef
  }
}

# Scan twins, latches, three-state drivers and delay cells are left to the
# flow or unused. The clock gate that the wrapper places (sg13g2_slgcp_1) is
# barred by the kit for inference only and stays where it is instantiated.
set_dont_use {
  sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_1
  sg13g2_dfrbp_2
  sg13g2_lgcp_1 sg13g2_sighold
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_dlygate4sd*
  sg13g2_antennanp
}

# ------------------------------------------------------------------------------
#  Design
# ------------------------------------------------------------------------------

# Registers keep their names and polarity, so that the sign-off RTL check and
# the equivalence check pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A metal-only change is mapped with the modules it touches kept apart, so
# that their ports show where the change leaves them
if {[info exists ::env(SYNTH_KEEP_MODULES)]} {
  set_keep_hierarchy -ports {*}$::env(SYNTH_KEEP_MODULES)
}

read_rtl -top fcrx {*}$sources
link_design fcrx

# Every clock gate of the wrappers stays, also one that the RTL holds open
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

read_sdc -read_dir /opt/signoff constraints/fcrx_func.sdc

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------

file mkdir $output
synthesize -stages $output/stages

report_results
report_cell_usage
write_netlist $output/fcrx.v
