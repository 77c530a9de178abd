# LEAF-ORDERED SCAN CHAINS
# The chains are stitched by location after global placement, before the
# clock tree. Built on that order, the tree put three scan links in four
# between flops on different leaves, and 3,196 of them needed a hold cell at
# FF. Once the tree is built the top's chains are stitched again in the same
# stripes, with the flops of one clock net kept together: a stripe's leaves
# west of its middle in order northward, the rest southward, each leaf's
# flops by height. Synchronizer pairs stay one unit, and the banks' segments
# join where they add the least wire, as in the first stitch.
proc restitch_top_chains_by_leaf {blocks} {
  set top_block [ord::get_db_block]

  # TAKE THE OLD CHAINS APART
  # The scan inputs of the top's flops and the banks, and the scan output
  # ports, leave their nets. A buffer that repair had put on a scan link is
  # left without loads and goes, with its net. The ports' own buffers stay:
  # an output port keeps its buffer, whose input leaves the chain instead.
  # The spare buffers drive nothing by design and stay too.
  foreach inst [instances_by_master {^SDFH}] {
    [$inst findITerm SI] disconnect
  }
  set port_buffers {}
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    foreach inst $blocks {
      [$inst findITerm "$::scan_in_port\[$chain\]"] disconnect
    }
    set scan_out [$top_block findBTerm "$::scan_out_port\[$chain\]"]
    set out_net [$scan_out getNet]
    set driver ""
    if {$out_net ne "NULL"} {
      foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]
            && [llength [$out_net getITerms]] == 1} {
          set driver [$iterm getInst]
        }
      }
    }
    if {$driver ne ""} {
      [$driver findITerm A] disconnect
      lappend port_buffers $driver
    } else {
      $scan_out disconnect
    }
    set in_net [[$top_block findBTerm "$::scan_in_port\[$chain\]"] getNet]
    if {$in_net ne "NULL"} {
      set buffer [port_buffer_on $in_net]
      if {$buffer ne ""} {
        lappend port_buffers $buffer
      }
    }
  }
  set removed 0
  for {set pass 0} {$pass < 16} {incr pass} {
    set idle {}
    foreach inst [$top_block getInsts] {
      if {![regexp {^BUF} [[$inst getMaster] getName]] || $inst in $port_buffers || [$inst isDoNotTouch]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
        lappend idle $inst
      }
    }
    if {[llength $idle] == 0} {
      break
    }
    foreach inst $idle {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
    }
  }

  # UNITS
  # {x y members leaf}, the leaf being the clock net of the unit's first flop.
  set units {}
  set grouped {}
  foreach pair [synchronizer_pairs] {
    lassign $pair first second
    lassign [inst_centre $first] x y
    lappend units [list $x $y [list $first $second] [[[$first findITerm CLK] getNet] getName]]
    lappend grouped $first $second
  }
  foreach inst [instances_by_master {^SDFH}] {
    if {$inst in $grouped} {
      continue
    }
    lassign [inst_centre $inst] x y
    lappend units [list $x $y [list $inst] [[[$inst findITerm CLK] getNet] getName]]
  }

  set units [lsort -integer -index 0 $units]
  set total [llength $units]
  set lengths {}
  set leaf_changes 0
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set first [expr {$chain * $total / $::scan_chain_count}]
    set last [expr {($chain + 1) * $total / $::scan_chain_count - 1}]
    set stripe [lrange $units $first $last]

    # Leaves of the stripe, by the centre of their units in it.
    set leaves [dict create]
    foreach unit $stripe {
      dict lappend leaves [lindex $unit 3] $unit
    }
    set groups {}
    dict for {leaf members} $leaves {
      set sum_x 0
      set sum_y 0
      foreach unit $members {
        incr sum_x [lindex $unit 0]
        incr sum_y [lindex $unit 1]
      }
      set count [llength $members]
      lappend groups [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $members]
    }
    set groups [lsort -integer -index 0 $groups]
    set middle [expr {[llength $groups] / 2}]
    set order {}
    foreach group [lsort -integer -index 1 [lrange $groups 0 [expr {$middle - 1}]]] {
      lappend order {*}[lsort -integer -index 1 [lindex $group 2]]
    }
    foreach group [lsort -integer -decreasing -index 1 [lrange $groups $middle end]] {
      lappend order {*}[lsort -integer -decreasing -index 1 [lindex $group 2]]
    }
    incr leaf_changes [expr {[llength $groups] - 1}]
    foreach inst $blocks {
      set order [insert_block_segment $order $inst $chain]
    }
    lappend lengths [connect_top_chain $chain $order]
  }
  puts "scan: chains stitched again along the clock leaves, top cells on each $lengths,\
    $leaf_changes leaf changes, $removed scan buffers removed"
  return $lengths
}
