# ------------------------------------------------------------------------------
#  bad_spares.tcl : cluster c03 deleted, one spare input on a live net
# ------------------------------------------------------------------------------
#
# Applied by scripts/spare_check.tcl (SPARE_EDIT) to the placed database in
# memory. The check must name both faults.

set block [ord::get_db_block]

# The database refuses to change a dont_touch cell or net, so the marks of
# the spares and their tie nets are cleared first
proc release {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
}

# Every cell of cluster c03
foreach inst [$block getInsts] {
  if {[string match spare_c03_* [$inst getName]]} {
    lappend doomed $inst
  }
}
foreach inst $doomed {
  release $inst
  odb::dbInst_destroy $inst
}

# D net of the first register by name
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match spare_* [$inst getName]]} {
    set pin [$inst findITerm D]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      lappend registers [list [$inst getName] [$pin getNet]]
    }
  }
}
set live [lindex [lsort -index 0 $registers] 0 1]

set spare [$block findInst spare_c05_nand2_0]
release $spare
set moved [$spare findITerm A]
$moved disconnect
$moved connect $live
puts "bad_spares: c03 deleted, spare_c05_nand2_0/A moved to [$live getName]"
