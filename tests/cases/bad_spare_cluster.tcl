# ------------------------------------------------------------------------------
#  bad_spare_cluster.tcl : cluster c00 deleted, nothing else
# ------------------------------------------------------------------------------
#
# Applied by scripts/spare_check.tcl (SPARE_EDIT) to the placed database in
# memory. The check must name the missing cluster, and nothing else may fail
# but the spare count and the distance that follow from it.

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

foreach inst [$block getInsts] {
  if {[string match spare_c00_* [$inst getName]]} {
    lappend doomed $inst
  }
}
foreach inst $doomed {
  release $inst
  odb::dbInst_destroy $inst
}
puts "bad_spare_cluster: [llength $doomed] cells of c00 deleted"
