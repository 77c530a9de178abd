source flow/lib/util.tcl
set corner $::env(ECO_CORNER)
set part $::env(ECO_PART)
if {$part ni {skew slew path design hold route}} {
  error "eco: no part $part"
}
set source $::env(ECO_SOURCE)
set target $::env(ECO_TARGET)

# ECO ROUND
# Sessions on the routed top, one corner each, all on the SPEF that the
# threshold-voltage stage extracted from the first route (ECO_SPEF):
#   skew    (SS) the port registers' clocks balanced, and a register far from
#           its clock leaf hung on the nearest leaf at the mean arrival;
#   slew    (SS) repeaters on the routed path of each long net near the slew
#           limit that keeps off the banks, the driver of each wide net moved
#           to its loads' centre, and the SLVT flavour on paths from the banks
#           with little setup margin;
#   path    (SS) a repeater at half of the routed path of each long net still
#           near the slew limit;
#   design  (SS) slew and capacitance repair of the rest, on estimates;
#   hold    (FF) hold repair on the sign-off constraints of one mode
#           (ECO_SDC), and delay buffers on the AXI outputs that leave
#           core_clk flops;
#   route   (SS) the detailed route of every net that the sessions left
#           without wires.
# The edit sessions legalize their cells with every other cell locked, take
# the wires off the nets that they changed and bring the global route up to
# date for those nets, so that the route session has a guide for each. With
# two corners loaded the divided clock would take the other corner's latency
# up to its divider, hence one corner a session.

# SEQUENTIAL LIBRARIES
# The kit's clock-gate cells (ICG*) carry a 'when' condition on their clock
# arc. With it, the flow's timer and sign-off's disagree about which
# registers a clock reaches behind a gate, so they pick different registers
# as the port delays' reference pin: at FF in the shift mode the flow read
# +11.2 ps at u_axi.response_valid_q_reg/D where sign-off read -1.0 ps on the
# same layout and SPEF, and with the condition removed the flow read -1.0 ps
# too. These sessions read a copy of the sequential files without the
# condition, written here from the kit's files.
proc read_eco_libraries {corner} {
  suppress_message STA 1111
  suppress_message STA 1140
  define_corners $corner
  set tag [dict get {slow SS fast FF typical TT} $corner]
  file mkdir $::build_dir/liberty
  foreach file [cell_liberty $tag $::vt_tags] {
    if {[string match *_SEQ_* [file tail $file]]} {
      set channel [open $file]
      set text [read $channel]
      close $channel
      set count [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text {} text]
      if {$count == 0} {
        error "eco: no clock-gate condition found in $file"
      }
      set copy $::build_dir/liberty/[file tail $file]
      set channel [open $copy.tmp w]
      puts -nonewline $channel $text
      close $channel
      file rename -force $copy.tmp $copy
      puts "eco: $count clock-gate conditions removed from [file tail $file]"
      set file $copy
    }
    read_liberty -corner $corner $file
  }
  foreach macro $::macro_names {
    read_liberty -corner $corner [macro_liberty $macro]
  }
}

read_eco_libraries $corner
read_db $build_dir/$source.odb
set top_block [ord::get_db_block]
set ::clock_tree_built 1

# PARASITICS, THEN CONSTRAINTS
# The SPEF is read before the SDC, since the port delays' reference pin is
# the register nearest the mean clock arrival when the SDC is read; sign-off
# reads them in this order. Nets that a session makes have no SPEF entry and
# keep a placement estimate. The reader warns (STA-1651) about each SPEF pin
# that an edit put on another net, and (STA-1650, STA-1648) about each SPEF
# net and each cell pin that an edit removed.
suppress_message STA 1651
suppress_message STA 1650
suppress_message STA 1648
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
proc read_parasitics {} {
  estimate_parasitics -placement
  read_spef $::build_dir/$::env(ECO_SPEF).spef
}
read_parasitics
read_sdc $::env(ECO_SDC)
set_dont_use_cells
source flow/$block/route.tcl
report_wns
report_tns
report_worst_slack -min

proc eco_location {x y} {
  return [list [dbu_to_um $x] [dbu_to_um $y]]
}

# CELL MASTERS BEFORE THE EDITS, AND CELLS MOVED
set moved {}
set cell_before {}
foreach inst [$top_block getInsts] {
  dict set cell_before [$inst getName] [[$inst getMaster] getName]
}
if {$part ne "route"} {
  global_route -start_incremental
}

# EARLIER HOLD CELLS
# The delay cells of an earlier hold session are dont_touch here, so that no
# repair resizes or removes them; the hold repair and the slew part's
# repeaters, which may put a cell in front of one, run with the mark lifted
# (flow/lib/held_cells.tcl).
# DONT_TOUCH
# The resizer stops the session on any edit of a dont_touch net or cell:
# insert_buffer on such a net (RSZ-3003) or in front of a pin on one
# (RSZ-3017), and replace_cell on such a cell (ODB-0368). The held nets are
# those between a bank pin and its pin buffer; the held cells are the delay
# cells above, the tree's buffers up to the skew part, and the spare cells.
# Each edit below therefore leaves such a net or cell out and says so; the
# hold part's delay cells go in front of the held net's driver instead
# (flow/lib/hold_cells.tcl).
source flow/lib/held_cells.tcl
set held [lsearch -all -inline -glob [lmap inst [$top_block getInsts] {$inst getName}] eco_hold*]
if {[llength $held] > 0} {
  set_dont_touch [get_cells $held]
}

# CLOCK PINS BEFORE THE EDITS
set clock_net_before {}
foreach inst [$top_block getInsts] {
  set iterm [$inst findITerm CLK]
  if {$iterm ne "NULL"} {
    dict set clock_net_before [$inst getName] [$iterm getNet]
  }
}

# Nets that a part rewired without moving a cell, which lose their wires
# with the rest.
set rewired {}

# PORT REGISTER CLOCKS
# Late registers far from their clock leaf are rehung first, on the extracted
# arrivals. Balanced the other way round, the reset copy that serves the east
# column's sampler came 590.6 ps against a mean of 522.0 ps, its clock pin
# moved up the branch read 526.1 ps on estimates, and after the route it was
# late again: hold -61.4 ps at FF at its scan input (single round, first
# try). A rehung register's old clock net may be gone, so the register
# leaves the list of clock pins to compare.
if {$part eq "skew"} {
  source flow/$block/port_skew.tcl
  lassign [rehang_late_port_registers] rehung rewired
  foreach name $rehung {
    dict unset clock_net_before $name
  }
  balance_port_registers
}

# SLEW
# The limit is Liberty's 320 ps. Nets are taken from 85% of it, since the
# nets that this session makes are judged by placement estimates.
set slew_limit 320.0
set slew_share 0.85
# The late session (ECO_LATE) runs the slew part once more on the layout
# that the round's route gave, on its own extraction, for the nets over the
# limit itself.
set late [expr {[info exists ::env(ECO_LATE)] && $::env(ECO_LATE)}]
if {$late} {
  set slew_share 1.0
}
# The load count from which a net counts as wide, and the straight run of
# wire from which a net gets a repeater at the run's middle. Runs under
# 60 um lie in the south strip's crossbar, where a repeater takes tracks that
# the strip does not have (first try of this round, with runs from 40 um).
set group_size 12
set min_run_um 60.0
set repeater_cell BUFx12f_ASAP7_75t_R

# The straight pieces of a net's routed wire, each as {x0 y0 x1 y1} in DBU
# between two points of one path, in the wire's order. A via is a piece of
# no length.
proc wire_pieces {net} {
  set pieces {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $pieces
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set last {}
    }
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {[llength $last] == 2} {
        lappend pieces [concat $last $x $y]
      }
      set last [list $x $y]
    }
  }
  return $pieces
}

# The longest straight piece of a net's routed wire: {length x0 y0 x1 y1}.
proc longest_run {net} {
  set best {0 0 0 0 0}
  foreach piece [wire_pieces $net] {
    lassign $piece px py x y
    set length [expr {abs($x - $px) + abs($y - $py)}]
    if {$length > [lindex $best 0]} {
      set best [list $length $px $py $x $y]
    }
  }
  return $best
}

# Whether any straight piece of a net's routed wire enters a bank further
# than 1 um, past the pins on its edge.
proc wire_over_bank {net} {
  foreach piece [wire_pieces $net] {
    lassign $piece px py x y
    foreach box $::bank_boxes {
      lassign $box x0 y0 x1 y1
      if {min($x, $px) < $x1 - 1000 && max($x, $px) > $x0 + 1000
          && min($y, $py) < $y1 - 1000 && max($y, $py) > $y0 + 1000} {
        return 1
      }
    }
  }
  return 0
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc slew_violators {limit} {
  set file $::build_dir/reports/${::target}_slew.txt
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators -digits 1 > $file
  set pins {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      if {$name ni $pins} {
        lappend pins $name
      }
    }
  }
  close $channel
  return $pins
}

# The loads of a net as {x y sta_pin} and its driver as {x y sta_pin}, cell
# pins only.
proc net_pins {net} {
  set driver {}
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    lassign [pin_xy $iterm] x y
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y $pin]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list $x $y $pin]
    }
  }
  return [list $driver $loads]
}

# Banks as boxes in DBU, and the point beside a bank pin where the top's
# own pin buffers stand (flow/tillite_l1/bank_pin_cells.tcl).
set bank_boxes {}
foreach inst [$top_block getInsts] {
  if {[$inst getMaster] eq [[ord::get_db] findMaster $bank_macro]} {
    set box [$inst getBBox]
    lappend bank_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc bank_pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  lassign [pin_xy $iterm] x y
  set gap [expr {$::macro_halo + 1.5 * $::row_height}]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    return [list [dbu_to_um $x] [expr {[dbu_to_um [$box yMin]] - $gap}]]
  }
  return [list [dbu_to_um $x] [expr {[dbu_to_um [$box yMax]] + $gap}]]
}
proc on_bank {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  return [expr {$iterm ne "NULL" && [[[$iterm getInst] getMaster] getName] eq $::bank_macro}]
}

# The signal nets with a pin over the given slew, as a dictionary from the
# net's name to its database net. Sign-off holds a bank pin to no slew limit,
# since the partition's view states none, but the partition was closed on the
# input transition of its budget: here the design's limit covers bank pins
# too.
proc slew_nets {limit} {
  set pins [slew_violators $limit]
  set held_nets {}
  puts "eco: [llength $pins] pins over $limit ps"
  set nets {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    if {$db_net ne "NULL" && ![$db_net isSpecial] && [$db_net getSigType] ne "CLOCK"} {
      if {[$db_net isDoNotTouch]} {
        if {![dict exists $held_nets [get_full_name $net]]} {
          puts "eco: [get_full_name $net]: dont_touch, left alone"
        }
        dict set held_nets [get_full_name $net] 1
        continue
      }
      dict set nets [get_full_name $net] $db_net
    }
  }
  puts "eco: [dict size $nets] nets, [dict size $held_nets] dont_touch nets left alone"
  return $nets
}

# The pins still over the limit after a part's edits, the first 30 by name.
proc report_left_violators {} {
  read_parasitics
  set left [slew_violators $::slew_limit]
  puts "eco: [llength $left] pins over $::slew_limit ps after the edits (new nets estimated,\
    changed nets on their old SPEF):"
  foreach name [lrange $left 0 29] {
    puts "eco:   $name"
  }
}

if {$part eq "slew"} {
  set nets [slew_nets [expr {$slew_limit * $slew_share}]]
  set counts {pin 0 repeater 0 moved 0 over_bank 0 over_bank_driver 0 bank_link 0}
  dict for {name db_net} $nets {
    lassign [net_pins [get_nets $name]] driver loads
    if {[llength $driver] == 0 || [llength $loads] == 0} {
      puts "eco: $name has no driving cell or no load, left alone"
      continue
    }
    set run [longest_run $db_net]
    set notes {}

    # A net whose wire runs over a bank is left as it is. The global route
    # keeps every guide off the banks (top route 4 has none over a bank), so
    # such a net, once it loses its wires, comes back round the bank: on the
    # round's second try a buffer at the driver of a run over u_bank0 gave
    # its net 75 fF and setup -87 ps at SS (into u_bank2/breq_tag[23]), and
    # pin buffers on scan links from bank to bank read up to 975 ps at their
    # inputs.
    # Such a net whose routed slew is over the limit itself (not only over
    # the share) gets a BUFx12f in place of a smaller buffer that drives it,
    # and comes back round the bank: on the rebuild's routed layout three
    # such nets from BUFx2 drivers to bank pin buffers read 327 to 377 ps at
    # SS, and an SLVT driver alone brought 377 ps down only to 344 ps.
    # In the late session, a bank's output over the limit whose net runs
    # over a bank to cells of the top gets a repeater-sized pin buffer and
    # comes back round the bank too: bank_scan_out[17], u_bank2's scan
    # output to a fill register's scan input, read 323.7 ps at SS after the
    # second single-round try's route.
    if {$late && [wire_over_bank $db_net] && [on_bank [lindex $driver 2]]} {
      set bank_loads 0
      set worst 0.0
      foreach entry $loads {
        incr bank_loads [on_bank [lindex $entry 2]]
        set worst [expr {max($worst, [get_property [lindex $entry 2] slew_max])}]
      }
      if {$bank_loads == 0 && $worst > $slew_limit} {
        set bank_pin [sta::sta_to_db_pin [lindex $driver 2]]
        insert_buffer -buffer_cell $repeater_cell -net [get_nets $name] \
          -location [bank_pin_location $bank_pin] -buffer_name eco_bank_pin -net_name eco_bank_pin_net
        [$bank_pin getNet] setDoNotTouch 1
        puts [format "eco: %s: its wire runs over a bank from a bank pin, %.1f ps at a load; pin buffered" \
          $name $worst]
        dict incr counts pin
        continue
      }
    }
    if {[wire_over_bank $db_net]} {
      set inst [[sta::sta_to_db_pin [lindex $driver 2]] getInst]
      set master [[$inst getMaster] getName]
      set worst 0.0
      foreach entry $loads {
        set worst [expr {max($worst, [get_property [lindex $entry 2] slew_max])}]
      }
      if {$worst > $slew_limit && [regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} $master -> tag]
          && ![string match BUFx12f_* $master] && [$inst getPlacementStatus] eq "PLACED"
          && ![$inst isDoNotTouch]} {
        replace_cell [get_cells [$inst getName]] BUFx12f_ASAP7_75t_$tag
        dict set moved [$inst getName] 1
        puts [format "eco: %s: its wire runs over a bank, %.1f ps at a load; driver %s from %s to BUFx12f" \
          $name $worst [$inst getName] $master]
        dict incr counts over_bank_driver
        continue
      }
      puts "eco: $name: its wire runs over a bank, left alone"
      dict incr counts over_bank
      continue
    }

    # Bank pins first: a scan chain end of a bank gets a pin buffer beside
    # it, as the bank's other signal pins have since placement. A scan link
    # from one bank straight to another is left as it is: with a buffer at
    # each end, the second try of this round read up to 975 ps at the far
    # buffer's input on links that run round a bank, where the bank pins
    # alone are held to no limit.
    lassign $driver dx dy driver_pin
    set bank_loads 0
    foreach entry $loads {
      incr bank_loads [on_bank [lindex $entry 2]]
    }
    if {[on_bank $driver_pin] && $bank_loads > 0} {
      puts "eco: $name: scan link from bank to bank, left alone"
      dict incr counts bank_link
      continue
    }
    if {[on_bank $driver_pin]} {
      set buffer [insert_buffer -buffer_cell $bank_output_buffer -net [get_nets $name] \
        -location [bank_pin_location [sta::sta_to_db_pin $driver_pin]] \
        -buffer_name eco_bank_pin -net_name eco_bank_pin_net]
      [[sta::sta_to_db_pin $driver_pin] getNet] setDoNotTouch 1
      set driver_pin [get_pins [get_full_name $buffer]/Y]
      lassign [pin_xy [sta::sta_to_db_pin $driver_pin]] dx dy
      dict incr counts pin
      lappend notes "driving bank pin buffered"
    }
    foreach entry $loads {
      set pin [lindex $entry 2]
      if {[on_bank $pin]} {
        insert_buffer -buffer_cell $bank_input_buffer -load_pins $pin \
          -location [bank_pin_location [sta::sta_to_db_pin $pin]] \
          -buffer_name eco_bank_pin -net_name eco_bank_pin_net
        [[sta::sta_to_db_pin $pin] getNet] setDoNotTouch 1
        dict incr counts pin
        lappend notes "bank input pin buffered"
      }
    }
    set net [get_nets -of_objects $driver_pin]
    lassign [net_pins $net] driver loads

    if {[llength $loads] > $group_size} {
      # A wide net: the crossbar's select lines in the south strip, 57 to 98
      # loads in a box of about 22 x 9 um, routed on M2 and M3. The driver
      # stood at one end (net12492: BUFx10 at x = 228 um, loads from 206 to
      # 229 um; 82 ps at the driver, 386 ps at the far loads), so it moves
      # to the loads' centre, which about halves the longest path and the
      # load behind it; no net is added. A buffer for each group of at most
      # 12 loads, at the group's centre, left 553 router markers in the
      # crossbar's middle on the first try of this round, where the strip has
      # no tracks to spare.
      set inst [[sta::sta_to_db_pin $driver_pin] getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master] && [$inst getPlacementStatus] eq "PLACED"
          && ![$inst isDoNotTouch]} {
        set sx 0
        set sy 0
        foreach entry $loads {
          incr sx [lindex $entry 0]
          incr sy [lindex $entry 1]
        }
        set n [llength $loads]
        set box [$inst getBBox]
        set cx [expr {$sx / $n - ([$box xMax] - [$box xMin]) / 2}]
        set cy [expr {$sy / $n - ([$box yMax] - [$box yMin]) / 2}]
        lappend notes [format "%d loads, driver %s moved from (%.1f, %.1f) to (%.1f, %.1f)" $n $master \
          [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] [dbu_to_um $cx] [dbu_to_um $cy]]
        $inst setLocation $cx $cy
        dict set moved [$inst getName] 1
        dict incr counts moved
      } else {
        lappend notes "[llength $loads] loads, driver $master left in place"
      }
    } else {
      # A long net: a repeater at the middle of the longest straight run of
      # its routed wire, in front of the loads nearer that point than the
      # driver. A run in a channel or a strip has rows beside it, so the two
      # new nets follow the old wire's way.
      lassign $run length x0 y0 x1 y1
      set mx [expr {($x0 + $x1) / 2}]
      set my [expr {($y0 + $y1) / 2}]
      if {[dbu_to_um $length] < $min_run_um} {
        lappend notes "longest run [format %.1f [dbu_to_um $length]] um"
      } else {
        set far {}
        foreach entry $loads {
          lassign $entry x y pin
          if {abs($x - $mx) + abs($y - $my) < abs($x - $dx) + abs($y - $dy)} {
            lappend far $pin
          }
        }
        set beyond_middle [llength $far]
        set far [free_pins $far $held]
        if {[llength $far] > 0} {
          beside_held_cells $held {
            insert_buffer -buffer_cell $repeater_cell -load_pins $far -location [eco_location $mx $my] \
              -buffer_name eco_slew_repeater -net_name eco_slew_repeater_net
          }
          dict incr counts repeater
          lappend notes "repeater at ([format %.1f [dbu_to_um $mx]], [format %.1f [dbu_to_um $my]])\
            on a run of [format %.1f [dbu_to_um $length]] um, [llength $far] of [llength $loads] loads behind it"
        } elseif {$beyond_middle > 0} {
          lappend notes "no load beyond the middle of its longest run may take a repeater"
        } else {
          lappend notes "no load beyond the middle of its longest run"
        }
      }
    }
    puts "eco: $name: [join $notes {; }]"
  }
  puts "eco: buffers added: $counts"
  report_left_violators

  # PATHS FROM THE BANKS
  # Flat timing reads paths that leave a bank up to 9 ps worse than the top
  # does with the bank's timing view (route 4: -2.0 ps flat, +6.7 ps here,
  # from u_bank3/brsp_valid into a landing slot's clock gate). Each path from
  # a bank's output under crossing_margin gives its top cells the SLVT
  # flavour: same outline, same pins, so no wire changes.
  set crossing_margin 15.0
  set bank_outputs [get_pins -of_objects [get_cells -filter "ref_name == $bank_macro"] \
    -filter "direction == output"]
  set vt_swaps 0
  for {set round 0} {$round < 3} {incr round} {
    set paths [find_timing_paths -path_delay max -through $bank_outputs -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $crossing_margin]
    set swapped 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm eq "NULL"} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master] || [$inst isDoNotTouch]
            || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
          continue
        }
        replace_cell [get_cells [$inst getName]] ${stem}SL
        incr swapped
      }
    }
    puts "eco: round $round, [llength $paths] paths from the banks under $crossing_margin ps,\
      $swapped cells to SLVT"
    incr vt_swaps $swapped
    if {$swapped == 0} {
      break
    }
  }
  set paths [find_timing_paths -path_delay max -through $bank_outputs]
  puts [format "eco: %d cells to SLVT, worst path from a bank %.1f ps" $vt_swaps \
    [get_property $paths slack]]
}

# PATH REPEATERS
# The straight-run rule of the slew part misses a net that turns often:
# net27758 ran 137 um on M3 down the column channel between u_bank0 and
# u_bank1, in pieces of at most 51.8 um between jogs (529 ps at its three
# landing flops). This part reads the routed wire as a graph, follows it from
# the driver to the load at the end of the longest path, and puts a repeater
# at half that path's length, in front of the loads whose path passes that
# point. Nets over a bank, nets on a bank pin and wide nets are left alone.
set min_path_um 100.0

# The routed wire of a net as a graph: nodes are points {x y} (a via joins
# the layers at one point), edges the straight pieces between them. A piece
# that another piece meets in its middle (the router writes such a T as two
# paths) is split there.
proc wire_graph {net} {
  set pieces {}
  foreach piece [wire_pieces $net] {
    lassign $piece px py x y
    if {$px != $x || $py != $y} {
      lappend pieces [list [list $px $py] [list $x $y]]
    }
  }
  set points {}
  foreach piece $pieces {
    foreach point $piece {
      dict set points $point 1
    }
  }
  set edges {}
  foreach piece $pieces {
    lassign $piece a b
    lassign $a ax ay
    lassign $b bx by
    # The points on the piece, ordered from a to b.
    set on {}
    dict for {point unused} $points {
      lassign $point px py
      if {($ax == $bx && $px == $ax && $py > min($ay, $by) && $py < max($ay, $by))
          || ($ay == $by && $py == $ay && $px > min($ax, $bx) && $px < max($ax, $bx))} {
        lappend on [list [expr {abs($px - $ax) + abs($py - $ay)}] $point]
      }
    }
    set chain [list $a]
    foreach entry [lsort -integer -index 0 $on] {
      lappend chain [lindex $entry 1]
    }
    lappend chain $b
    for {set i 1} {$i < [llength $chain]} {incr i} {
      set p [lindex $chain [expr {$i - 1}]]
      set q [lindex $chain $i]
      set length [expr {abs([lindex $q 0] - [lindex $p 0]) + abs([lindex $q 1] - [lindex $p 1])}]
      dict lappend edges $p [list $q $length]
      dict lappend edges $q [list $p $length]
    }
  }
  return $edges
}

# The graph's node nearest a point, and its distance.
proc nearest_node {edges x y} {
  set best {}
  set best_distance -1
  foreach node [dict keys $edges] {
    set distance [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Shortest distances and predecessors from one node (Dijkstra).
proc wire_distances {edges start} {
  set distance [dict create $start 0]
  set previous [dict create]
  set open [list $start]
  set done [dict create]
  while {[llength $open] > 0} {
    set node {}
    foreach candidate $open {
      if {$node eq {} || [dict get $distance $candidate] < [dict get $distance $node]} {
        set node $candidate
      }
    }
    set open [lsearch -all -inline -not -exact $open $node]
    dict set done $node 1
    foreach edge [dict get $edges $node] {
      lassign $edge next length
      if {[dict exists $done $next]} {
        continue
      }
      set through [expr {[dict get $distance $node] + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        if {![dict exists $distance $next]} {
          lappend open $next
        }
        dict set distance $next $through
        dict set previous $next $node
      }
    }
  }
  return [list $distance $previous]
}

if {$part eq "path"} {
  set nets [slew_nets [expr {$slew_limit * $slew_share}]]
  set counts {repeater 0 over_bank 0 bank_pin 0 wide 0 short 0 unread 0 held 0}
  dict for {name db_net} $nets {
    lassign [net_pins [get_nets $name]] driver loads
    if {[llength $driver] == 0 || [llength $loads] == 0} {
      puts "eco: $name has no driving cell or no load, left alone"
      continue
    }
    if {[wire_over_bank $db_net]} {
      puts "eco: $name: its wire runs over a bank, left alone"
      dict incr counts over_bank
      continue
    }
    set bank_pins [on_bank [lindex $driver 2]]
    foreach entry $loads {
      incr bank_pins [on_bank [lindex $entry 2]]
    }
    if {$bank_pins > 0} {
      puts "eco: $name: on a bank pin, left alone"
      dict incr counts bank_pin
      continue
    }
    if {[llength $loads] > $group_size} {
      puts "eco: $name: [llength $loads] loads, left alone"
      dict incr counts wide
      continue
    }
    set edges [wire_graph $db_net]
    lassign $driver dx dy
    lassign [nearest_node $edges $dx $dy] root offset
    if {$root eq {} || $offset > [um 2.0]} {
      puts "eco: $name: no wire at its driver, left alone"
      dict incr counts unread
      continue
    }
    lassign [wire_distances $edges $root] distance previous
    # Each load's node on the wire and its path length from the driver.
    set far_node {}
    set far_length -1
    set load_nodes {}
    set unread 0
    foreach entry $loads {
      lassign $entry x y pin
      lassign [nearest_node $edges $x $y] node offset
      if {$offset > [um 2.0] || ![dict exists $distance $node]} {
        set unread 1
        break
      }
      lappend load_nodes [list $pin $node]
      if {[dict get $distance $node] > $far_length} {
        set far_length [dict get $distance $node]
        set far_node $node
      }
    }
    if {$unread} {
      puts "eco: $name: a load is not on its wire graph, left alone"
      dict incr counts unread
      continue
    }
    if {[dbu_to_um $far_length] < $min_path_um} {
      puts "eco: $name: longest path [format %.1f [dbu_to_um $far_length]] um, left alone"
      dict incr counts short
      continue
    }
    # The piece of the longest path that holds its middle, as the node
    # beyond the middle; the repeater stands at the middle itself.
    set half [expr {$far_length / 2.0}]
    set beyond $far_node
    while {[dict exists $previous $beyond]
           && [dict get $distance [dict get $previous $beyond]] >= $half} {
      set beyond [dict get $previous $beyond]
    }
    set before [dict get $previous $beyond]
    set share [expr {($half - [dict get $distance $before])
      / double([dict get $distance $beyond] - [dict get $distance $before])}]
    set mx [expr {round([lindex $before 0] + $share * ([lindex $beyond 0] - [lindex $before 0]))}]
    set my [expr {round([lindex $before 1] + $share * ([lindex $beyond 1] - [lindex $before 1]))}]
    # The loads whose path runs through the node beyond the middle.
    set behind {}
    foreach entry $load_nodes {
      lassign $entry pin node
      while {$node ne $beyond && [dict exists $previous $node]} {
        set node [dict get $previous $node]
      }
      if {$node eq $beyond} {
        lappend behind $pin
      }
    }
    set behind [free_pins $behind $held]
    if {[llength $behind] == 0} {
      puts "eco: $name: no load behind its middle may take a repeater, left alone"
      dict incr counts held
      continue
    }
    insert_buffer -buffer_cell $repeater_cell -load_pins $behind -location [eco_location $mx $my] \
      -buffer_name eco_path_repeater -net_name eco_path_repeater_net
    dict incr counts repeater
    puts [format "eco: %s: repeater at (%.1f, %.1f), half of a %.1f um path, %d of %d loads behind it" \
      $name [dbu_to_um $mx] [dbu_to_um $my] [dbu_to_um $far_length] [llength $behind] [llength $loads]]
  }
  puts "eco: path repeaters: $counts"
  report_left_violators
}

# SLEW AND CAPACITANCE ON ESTIMATES
# The nets that the earlier sessions made have no wires yet, and the
# repair judges them by placement estimates.
# Routed nets that run over a bank, and scan links from one bank straight to
# another, are kept from the repair for the reasons given in the slew part.
if {$part eq "design"} {
  set kept {}
  foreach db_net [$top_block getNets] {
    if {[$db_net isSpecial] || [$db_net getWire] eq "NULL" || [$db_net isDoNotTouch]} {
      continue
    }
    set bank_driver 0
    set bank_loads 0
    foreach iterm [$db_net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $bank_macro} {
        if {[$iterm isOutputSignal]} {
          set bank_driver 1
        } else {
          incr bank_loads
        }
      }
    }
    if {($bank_driver && $bank_loads > 0) || [wire_over_bank $db_net]} {
      $db_net setDoNotTouch 1
      lappend kept $db_net
    }
  }
  puts "eco: [llength $kept] routed nets over a bank or between banks kept from the repair"
  repair_design
  foreach db_net $kept {
    $db_net setDoNotTouch 0
  }
  report_left_violators
}

# HOLD
# Output ports are left out of the resizer's repair: the AXI outputs leave
# early-clocked core_clk flops, with a narrow window between hold at FF and
# setup at SS, and a hold buffer there broke setup by 50 ps. The resizer
# keeps its own estimate of each net that it tries, so the extracted figures
# are read again and each endpoint still under the margin gets a delay cell
# in front of its pin, as in the partition's ECO.
set hold_margin 12.0
if {$part eq "hold"} {
  set_false_path -hold -to [all_outputs]
  unset_dont_use [get_lib_cells $hold_buffer_cells]
  beside_held_cells $held {
    repair_timing -hold -hold_margin $hold_margin
  }
  estimate_parasitics -placement
  read_parasitics
  source flow/lib/hold_cells.tcl
  lassign [insert_hold_delay_cells $hold_margin] delay_cells kept_for_setup no_pin
  set_dont_use [get_lib_cells $hold_buffer_cells]
  puts "eco: $delay_cells delay cells for hold, $no_pin endpoints with no pin that may take one"

  # OUTPUT HOLD
  # The AXI outputs that leave core_clk flops (the gates of the register
  # block's ready and valid outputs) leave flops that the tree clocks ahead
  # of the mean, so hold at FF and setup at SS leave them a narrow window. A
  # slower flavour of a gate on such a path buys 1 ps of hold for 3 to 5 ps
  # of setup, and a buffer costs less: BUFx4 in SLVT takes 14 ps at FF and
  # 24 ps at SS. Each output under the target here gets buffers of the
  # slowest flavour in front of its output buffer until the target is met.
  # The routed layout's clock wires then move the window by up to 20 ps, and
  # the threshold-voltage stage after the route picks the flavours of the
  # path's cells on the measured slack at both corners.
  # The shift mode's outputs carry no AXI timing, so this is done in the
  # functional session only.
  # The unset also takes the functional SDC's hold multicycle from axi_clk
  # to the AXI outputs, because OpenSTA matches an exception by its -to
  # alone, so that line is set again here.
  unset_path_exceptions -hold -to [all_outputs]
  if {[info exists ::axi_outputs]} {
    set_multicycle_path -hold -end 1 -from [get_clocks axi_clk] -to $::axi_outputs
  }
  set output_target [expr {[string match *_func.sdc $::env(ECO_SDC)] ? 10.0 : -1.0e6}]
  set output_delay_cell BUFx4_ASAP7_75t_R
  set output_delay_cells 0
  # The ports are listed first, since an insertion rebuilds the timing graph
  # under any path found before it.
  set ports {}
  foreach path [find_timing_paths -path_delay min -to [all_outputs] -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $output_target] {
    lappend ports [get_full_name [get_property $path endpoint]]
  }
  foreach port $ports {
    set driver ""
    foreach iterm [[[$top_block findBTerm $port] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      puts "eco: $port: no buffer drives it, left alone"
      continue
    }
    set load_pin [free_pins [get_pins "[$driver getName]/A"] {}]
    if {[llength $load_pin] == 0} {
      puts "eco: $port: its buffer's input is on a dont_touch net or cell, left alone"
      continue
    }
    for {set count 0} {$count < 3} {incr count} {
      set slack [get_property [find_timing_paths -path_delay min -to [get_ports $port]] slack]
      if {$slack >= $output_target} {
        break
      }
      lassign [[sta::sta_to_db_pin $load_pin] getAvgXY] found x y
      set buffer [insert_buffer -buffer_cell $output_delay_cell -load_pins $load_pin \
        -location [list [dbu_to_um $x] [dbu_to_um $y]] -buffer_name eco_output_delay \
        -net_name eco_output_delay_net]
      set load_pin [get_pins [get_full_name $buffer]/A]
      incr output_delay_cells
      puts [format "eco: %s: hold slack %.1f ps, delay buffer %s" $port $slack [get_full_name $buffer]]
    }
    puts [format "eco: %s: hold slack %.1f ps" $port \
      [get_property [find_timing_paths -path_delay min -to [get_ports $port]] slack]]
  }
  puts "eco: $output_delay_cells delay buffers on output paths"
}

report_wns
report_tns
report_worst_slack -min

# LEGALIZE NEW AND MOVED CELLS
# Every other cell is locked while the placer runs.
if {$part ne "route"} {
  set changed {}
  set locked {}
  # A cell that only changed flavour keeps its outline and pins, and counts
  # as unchanged.
  proc outline_name {master_name} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} stem
    return $stem
  }
  foreach inst [$top_block getInsts] {
    set name [$inst getName]
    if {[dict exists $cell_before $name] && ![dict exists $moved $name]
        && [outline_name [dict get $cell_before $name]] eq [outline_name [[$inst getMaster] getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  puts "eco: [llength $changed] cells added or resized"
  if {[llength $changed] > 0} {
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect

  # Each net on a pin of a new or moved cell loses its wires, and so does
  # each net that a clock pin left or joined; the global route then gives
  # those nets new guides.
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $clock_net_before {
    set inst [$top_block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set now [[$inst findITerm CLK] getNet]
    if {$now ne $net} {
      foreach moved_net [list $net $now] {
        if {$moved_net ne "NULL"} {
          dict set nets [$moved_net getName] $moved_net
        }
      }
    }
  }
  set nets [dict merge $nets $rewired]
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $nets] nets on changed cells and moved clock pins lose their wires"
  global_route -end_incremental -allow_congestion
}

# DETAILED ROUTE
# Every signal net without wires, the edit sessions' nets, is routed with
# the rest of the layout in place. The router's later passes rip up nets
# beside its markers, and an untouched net can then stop it with DRT-1231
# (a pin without an access point). Retried in the same session from the
# stopped router's state, the route of the first single-round try ended at
# 797 markers on the gated clocks' M1 pins, so a stop ends the session: the
# net is written to the stage's unroute list, and the make rule starts a new
# session (of three) from the source database, which takes the listed nets'
# wires off first. The nets that stopped earlier runs of this layout
# (response_slot_q[49]_reg/SI in the third round and in the single round's
# first try) are routed fresh from the first pass: top.mk names them in
# ECO_FRESH_NETS for the round's route.
set fresh_nets [expr {[info exists ::env(ECO_FRESH_NETS)] ? $::env(ECO_FRESH_NETS) : {}}]
proc unwired_count {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      incr count
    }
  }
  return $count
}
proc read_net_list {file} {
  set names {}
  if {[file exists $file]} {
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
      set line [string trim $line]
      if {$line ne "" && ![string match "#*" $line]} {
        lappend names $line
      }
    }
    close $channel
  }
  return $names
}
if {$part eq "route"} {
  set unroute_list $build_dir/$target.unroute
  foreach name [concat $fresh_nets [read_net_list $unroute_list]] {
    set net [$top_block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name to unroute"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: $name loses its wires (unroute list)"
  }
  puts "eco: [unwired_count $top_block] signal nets without wires"
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  set drc_report $build_dir/reports/${target}_drc.rpt
  file delete -force $drc_report
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {$failed} {
    if {[regexp {Pin (\S+)/([^/\s]+) does not have access point} $route_log -> inst_name term_name]} {
      set iterm [[$top_block findInst $inst_name] findITerm $term_name]
      set channel [open $unroute_list a]
      puts $channel [[$iterm getNet] getName]
      close $channel
      puts "eco: $inst_name/$term_name has no access point; [[$iterm getNet] getName] goes on the unroute list"
    }
    error $message
  }
  if {![design_is_routed]} {
    error "some nets are not routed"
  }

  # The router ends at its iteration limit with markers left, without an
  # error, so the report is counted.
  set channel [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  puts "eco: $markers router markers left"
  if {$markers > 0} {
    error "eco: $markers router markers left in $drc_report"
  }
}

report_design_area
save_stage $target
