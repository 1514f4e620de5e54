# the flow gives every tie-high load a cell of its own; flops without a reset need
# one only for RESET_B, so those loads share a tie cell eight at a time
set block [ord::get_db_block]
set group_size 8
set loads {}
set spare_ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_tiehi"} {
    continue
  }
  set net [[$inst findITerm L_HI] getNet]
  if {$net == "NULL"} {
    continue
  }
  set sinks [$net getITerms]
  if {[llength $sinks] != 2 || [llength [$net getBTerms]] != 0} {
    continue
  }
  foreach iterm $sinks {
    if {[$iterm getInst] ne $inst && [[$iterm getMTerm] getName] eq "RESET_B"} {
      lappend loads $iterm
      lappend spare_ties $inst $net
    }
  }
}

set kept_net "NULL"
set count 0
set removed 0
foreach iterm $loads {tie net} $spare_ties {
  if {$count % $group_size == 0} {
    set kept_net $net
  } else {
    $iterm disconnect
    $iterm connect $kept_net
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
  incr count
}
utl::info FLW 920 "tie cells shared by reset pins: $count loads, $removed tie cells removed"
