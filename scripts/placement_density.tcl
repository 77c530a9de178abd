# Cell density and pin count in square bins of a placed database, densest
# bins first, with the share of the cell area in hold buffers (the
# resizer's hold* cells). Taps and hard blocks are left out. A report for finding crowded
# windows, not a check.
#
#   FLOW_BLOCK=tillite_l1 FLOW_BUILD=build/tillite_l1 FLOW_THREADS=2 \
#   FLOW_SDC=flow/tillite_l1/flow.sdc DENSITY_STAGE=5_1_grt \
#   openroad -no_init -exit scripts/placement_density.tcl
#
# DENSITY_BIN sets the bin's side in um (10 if unset). Bins of 2 um find a
# stack of pin-dense cells that a 10 um bin averages away.
source flow/lib/util.tcl
read_lefs
read_db $build_dir/$::env(DENSITY_STAGE).odb
set top_block [ord::get_db_block]
set bin [expr {[info exists ::env(DENSITY_BIN)] ? double($::env(DENSITY_BIN)) : 10.0}]
set area [dict create]
set pins [dict create]
set hold [dict create]
foreach inst [$top_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAP* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set key [list [expr {int([dbu_to_um [$box xMin]] / $bin)}] [expr {int([dbu_to_um [$box yMin]] / $bin)}]]
  dict incr pins $key [llength [$inst getITerms]]
  set cell_area [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  if {![dict exists $area $key]} {
    dict set area $key 0.0
    dict set hold $key 0.0
  }
  dict set area $key [expr {[dict get $area $key] + $cell_area}]
  if {[string match hold* [$inst getName]]} {
    dict set hold $key [expr {[dict get $hold $key] + $cell_area}]
  }
}
set rows {}
dict for {key value} $area {
  lappend rows [list {*}$key [expr {$value / ($bin * $bin)}] [dict get $pins $key] \
    [expr {[dict get $hold $key] / $value}]]
}
puts "densest bins of $bin um by cell area"
puts [format "%8s %8s %8s %6s %10s %10s" x_um y_um density pins pins_um2 hold_share]
foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 19] {
  lassign $row x y density count hold_share
  puts [format "%8.1f %8.1f %8.2f %6d %10.1f %10.2f" [expr {$x * $bin}] [expr {$y * $bin}] $density $count \
    [expr {$count / ($bin * $bin)}] $hold_share]
}
puts "densest bins of $bin um by pins"
puts [format "%8s %8s %8s %6s %10s %10s" x_um y_um density pins pins_um2 hold_share]
foreach row [lrange [lsort -integer -decreasing -index 3 $rows] 0 9] {
  lassign $row x y density count hold_share
  puts [format "%8.1f %8.1f %8.2f %6d %10.1f %10.2f" [expr {$x * $bin}] [expr {$y * $bin}] $density $count \
    [expr {$count / ($bin * $bin)}] $hold_share]
}

# HOLD BUFFERS BY PATH
# Each chain of hold buffers is followed from its first buffer, whose input is
# driven by something else, to the first other cell that it feeds. Chains are
# counted by what drives them (a hard block, a top cell or a port) and by the
# pin that they end on (D, SI or another), with the buffers they hold.
proc other_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        return block
      }
      return top_cell
    }
  }
  return port
}
proc chain {inst} {
  set length 1
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm Y] getNet]
    set next ""
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set next $iterm
          break
        }
      }
    }
    if {$next eq ""} {
      return [list none $length]
    }
    set next_inst [$next getInst]
    if {![string match hold* [$next_inst getName]]} {
      set pin [[$next getMTerm] getName]
      if {[[$next_inst getMaster] isBlock]} {
        set pin block
      } elseif {$pin ni {D SI}} {
        set pin other
      }
      return [list $pin $length]
    }
    set inst $next_inst
    incr length
  }
  return [list too_deep $length]
}
set chains [dict create]
set buffers [dict create]
foreach inst [$top_block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  if {$input_net eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match hold* [$driver getName]]} {
    continue
  }
  lassign [chain $inst] end length
  set key "[other_driver $input_net] -> $end"
  dict incr chains $key
  dict incr buffers $key $length
}
puts [format "%-24s %8s %8s" chain_from_to chains buffers]
dict for {key count} $chains {
  puts [format "%-24s %8d %8d" $key $count [dict get $buffers $key]]
}

# SCAN INPUT CHAINS AND CLOCK LEAVES
# For each chain that ends on a scan input and starts at a flop, whether the
# two flops hang on the same clock net.
set same_leaf 0
set other_leaf 0
foreach inst [$top_block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  if {$input_net eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [string match hold* [$driver getName]] || [$driver findITerm CLK] eq "NULL"} {
    continue
  }
  set current $inst
  set end ""
  for {set depth 0} {$depth < 64 && $end eq ""} {incr depth} {
    set next ""
    foreach iterm [[[$current findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set next $iterm
        break
      }
    }
    if {$next eq ""} {
      break
    }
    if {[string match hold* [[$next getInst] getName]]} {
      set current [$next getInst]
    } else {
      set end $next
    }
  }
  if {$end eq "" || [[$end getMTerm] getName] ne "SI"} {
    continue
  }
  if {[[$driver findITerm CLK] getNet] eq [[[$end getInst] findITerm CLK] getNet]} {
    incr same_leaf
  } else {
    incr other_leaf
  }
}
puts "scan input chains from a flop: $same_leaf on the same clock net, $other_leaf on another"

# Every scan link from a flop, hold cells or not: whether the flop on the
# scan input and the flop that drives it hang on the same clock net.
set same_leaf 0
set other_leaf 0
foreach inst [$top_block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
    continue
  }
  set net [$scan_input getNet]
  set driver ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match hold* [$driver getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$driver eq "" || [$driver findITerm CLK] eq "NULL"} {
    continue
  }
  if {[[$driver findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
    incr same_leaf
  } else {
    incr other_leaf
  }
}
puts "scan links from a flop: $same_leaf on the same clock net, $other_leaf on another"
