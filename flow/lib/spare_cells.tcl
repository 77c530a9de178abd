# SPARE CELLS
# The share is taken of the placed logic cells, before the tree and repairs
# add about a quarter more, so that 1.3% there comes to about 1% routed.
# Groups of gates with their inputs on a tie cell, spread over the rows that
# are free of macros and placement blockages, so that a metal-only
# change can reach one within a few tens of um. They are dont_touch, so no
# repair resizes or removes them. No flop is taken: the tree builder stops
# on a dont_touch flop, and a free one would be swept by the repairs.
set spare_masters {INVx2 BUFx4 NAND2x1 NOR2x1 AOI22x1 OAI22x1 XOR2xp5 AND2x2}
set spare_tie TIELOx1
set spare_vt L

# global_connect passes over a dont_touch instance, so its supplies are
# joined here, before it is marked.
proc connect_supply {inst power ground} {
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER {
        $iterm connect $power
      }
      GROUND {
        $iterm connect $ground
      }
    }
  }
}

proc place_spare_cells {share_pct} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set logic_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAP* [$master getName]]} {
      incr logic_cells
    }
  }
  set per_group [expr {[llength $::spare_masters] + 1}]
  set groups [expr {int(ceil($logic_cells * $share_pct / 100.0 / $per_group))}]

  # Sites: the points of a 2 um grid over the core clear of every macro, its
  # halo and every blockage. The rows stop at the halos.
  set keep_out {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set halo [um 4.0]
      lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  # The legalizer keeps every cell that is no member out of a region.
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set core [$block getCoreArea]
  set step [um 2.0]
  set candidates {}
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
      set clear 1
      foreach box $keep_out {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        continue
      }
      lappend candidates [list $x $y]
    }
  }
  if {[llength $candidates] < $groups} {
    error "spare cells: $groups groups but only [llength $candidates] free sites"
  }

  # Every k-th free site, so that the groups spread evenly over the rows.
  set stride [expr {double([llength $candidates]) / $groups}]
  set tie_master [$db findMaster ${::spare_tie}_ASAP7_75t_$::spare_vt]
  set power [$block findNet VDD]
  set ground [$block findNet VSS]
  for {set group 0} {$group < $groups} {incr group} {
    lassign [lindex $candidates [expr {int(($group + 0.5) * $stride)}]] x y
    set prefix spare_$group
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block ${prefix}_lo]
    [$tie findITerm L] connect $tie_net
    connect_supply $tie $power $ground
    $tie setDoNotTouch 1
    set offset [um 1.0]
    set index 0
    foreach name $::spare_masters {
      set master [$db findMaster ${name}_ASAP7_75t_$::spare_vt]
      if {$master eq "NULL"} {
        error "spare cells: no master $name"
      }
      set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $name]]
      set row_offset [expr {($index % 2) * [um 0.270]}]
      $inst setLocation [expr {$x + $offset * ($index / 2 + 1)}] [expr {$y + $row_offset}]
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      connect_supply $inst $power $ground
      $inst setDoNotTouch 1
      incr index
    }
    $tie_net setDoNotTouch 1
  }
  puts [format "spare cells: %d groups of %d cells for %d logic cells" $groups $per_group $logic_cells]
}
