set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  set mark [odb::dbBoolProperty_find $inst freed_kept_cell]
  if {$mark ne "NULL"} {
    odb::dbProperty_destroy $mark
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "Kept cells again: $kept"
