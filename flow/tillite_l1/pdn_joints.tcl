# BANK SUPPLY JOINTS
# A VSS and a VDD stripe lie on neighbouring reserved M6 tracks across each
# bank, one pair in every m6_stripe_period reserved tracks. Where a stripe
# crosses a bank M5 supply pin of its own net, a VIA56 lands on the pin and a
# VIA67 on the M7 strap above, both at the pin's centre. The strap is at most
# half an M7 track off that centre.
set top_block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set via_56 [$tech findVia VIA56]
set via_67 [$tech findVia VIA67]
set half_height [expr {[um $m6_stripe_width] / 2}]

set bars {}
foreach obstruction [[[ord::get_db] findMaster $bank_macro] getObstructions] {
  if {[$obstruction getTechLayer] eq $m6} {
    lappend bars [list [$obstruction yMin] [$obstruction yMax]]
  }
}
set bars [lsort -integer -index 0 $bars]
set reserved {}
for {set i 1} {$i < [llength $bars]} {incr i} {
  lappend reserved [expr {([lindex $bars [expr {$i - 1}] 1] + [lindex $bars $i 0]) / 2}]
}

foreach net_name {VSS VDD} first {1 2} {
  set net [$top_block findNet $net_name]
  set joints [odb::dbSWire_create $net ROUTED]
  foreach index {0 1 2 3} {
    set bank [bank_of $index]
    set box [$bank getBBox]
    # Each strap's segments in the abstract are joined into one span.
    set straps {}
    foreach shape [[$bank findITerm $net_name] getGeometries] {
      set pin [lindex $shape 1]
      set strap [list [$pin xMin] [$pin xMax]]
      set span [list [$pin yMin] [$pin yMax]]
      if {[dict exists $straps $strap]} {
        lassign [dict get $straps $strap] low high
        set span [list [expr {min($low, [$pin yMin])}] [expr {max($high, [$pin yMax])}]]
      }
      dict set straps $strap $span
    }
    set count 0
    for {set track $first} {$track < [llength $reserved]} {incr track $m6_stripe_period} {
      set y [expr {[$box yMin] + [lindex $reserved $track]}]
      set crossings {}
      dict for {strap span} $straps {
        lassign $strap x_min x_max
        lassign $span y_min y_max
        if {$y - $half_height >= $y_min && $y + $half_height <= $y_max} {
          lappend crossings [expr {($x_min + $x_max) / 2}]
        }
      }
      if {[llength $crossings] == 0} {
        continue
      }
      odb::dbSBox_create $joints $m6 [$box xMin] [expr {$y - $half_height}] \
        [$box xMax] [expr {$y + $half_height}] STRIPE
      foreach x $crossings {
        odb::dbSBox_create $joints $via_56 $x $y STRIPE
        odb::dbSBox_create $joints $via_67 $x $y STRIPE
        incr count
      }
    }
    if {$count == 0} {
      error "no supply joints for $net_name of [$bank getName]"
    }
    puts "pdn: $count $net_name joints on [$bank getName]"
  }
}
