# the tree's nets come with a double-spacing rule; with the vertical layers overflowing, global
# routing kept dropping it three nets at a time and starting its extra iterations again
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] != "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 960 "non-default rules taken off $cleared nets"
