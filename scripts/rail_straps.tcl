# Rails that the M5 straps leave long stretches of, and the cells on them.
# For each M2 supply rail, the widest stretch between the M5 straps of its
# net that cross it (ends of the rail included); a rail with a stretch over
# RAIL_GAP um (12 if unset) is listed with the cells whose supply pin of that
# net lies on it. Such a rail is fed only along itself. A report for reading
# the power grid, not a check.
#
#   FLOW_BLOCK=tillite_l1 FLOW_BUILD=build/tillite_l1 FLOW_THREADS=2 \
#   FLOW_SDC=flow/tillite_l1/flow.sdc RAIL_STAGE=3_place \
#   openroad -no_init -exit scripts/rail_straps.tcl
source flow/lib/util.tcl
read_lefs
read_db $build_dir/$::env(RAIL_STAGE).odb
set top_block [ord::get_db_block]
set limit [um [expr {[info exists ::env(RAIL_GAP)] ? double($::env(RAIL_GAP)) : 12.0}]]

set listed 0
set cells_on_listed 0
foreach net_name {VDD VSS} {
  set net [$top_block findNet $net_name]
  set straps {}
  set rails {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      switch [[$box getTechLayer] getName] {
        M5 { lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] }
        M2 { lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]] }
      }
    }
  }
  foreach rail $rails {
    lassign $rail x_min x_max y
    set crossings {}
    foreach strap $straps {
      lassign $strap s_x_min s_x_max s_y_min s_y_max
      if {$y >= $s_y_min && $y <= $s_y_max && $s_x_max > $x_min && $s_x_min < $x_max} {
        lappend crossings [expr {($s_x_min + $s_x_max) / 2}]
      }
    }
    set previous $x_min
    set widest 0
    foreach x [concat [lsort -integer $crossings] $x_max] {
      set widest [expr {max($widest, $x - $previous)}]
      set previous $x
    }
    if {$widest <= $limit} {
      continue
    }
    # Cells with a pin of this net on the rail's line.
    set cells 0
    foreach inst [$top_block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [string match FILLER* [$inst getName]] || [string match TAP* [$master getName]]} {
        continue
      }
      set box [$inst getBBox]
      if {([$box yMin] == $y || [$box yMax] == $y) && [$box xMax] > $x_min && [$box xMin] < $x_max} {
        set iterm [$inst findITerm $net_name]
        if {$iterm ne "NULL"} {
          incr cells
        }
      }
    }
    incr listed
    incr cells_on_listed $cells
    puts [format "rail %s y = %.3f um, x = %.3f to %.3f um: %d M5 straps, widest stretch %.1f um, %d cells" \
      $net_name [dbu_to_um $y] [dbu_to_um $x_min] [dbu_to_um $x_max] [llength $crossings] \
      [dbu_to_um $widest] $cells]
  }
}
puts "rails with a stretch over [dbu_to_um $limit] um: $listed, cells on them: $cells_on_listed"
