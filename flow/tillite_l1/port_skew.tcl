# PORT REGISTER SKEW
# Sign-off holds every register on a port path within 5% of the period
# (50 ps) of the mean arrival at all registers of its clock, at each corner. The regional trees are balanced on
# placement estimates, and after the route the request ports' registers came
# 56 ps early and the landing slots, one reset copy and a few status flops up
# to 69 ps late. Here, on the extracted routed layout at SS, an early register
# gets trim buffers in front of its clock pin, and a late one is hung on a
# net higher up its own branch of the tree, or behind its clock gate the gate
# is. Both are measured after each move.
set skew_limit_ps 35.0
set skew_aim_ps 25.0
set skew_clock_net [[[ord::get_db_block] findBTerm $clock_port] getNet]
set skew_axi_root [[[[ord::get_db_block] findInst u_clock_mux.u_mux] findITerm Y] getNet]

# The tree's buffers are dont_touch from the clock tree session on, so that
# no repair changes their flavour or size (clock.tcl). The edits here move,
# add and remove tree buffers on the routed arrivals, so the mark is lifted
# from every buffer that drives a clock net. The divider's inverter and the
# clock mux, no buffers, keep theirs.
set lifted 0
foreach inst [[ord::get_db_block] getInsts] {
  set output [$inst findITerm Y]
  if {[string match BUF* [[$inst getMaster] getName]] && [$inst isDoNotTouch] && $output ne "NULL"
      && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    $inst setDoNotTouch 0
    incr lifted
  }
}
puts "skew: dont_touch lifted from $lifted tree buffers"

proc skew_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  sta::redirect_string_begin
  report_arrival -digits 3 $name
  set text [sta::redirect_string_end]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at $name"
  }
  return [expr {($early + $late) / 2}]
}

proc skew_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The nets from a clock pin up to the clock port, nearest first, and whether
# a clock gate or the clock mux lies on the way.
proc skew_branch {iterm} {
  set nets {}
  set gated 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lappend nets $net
    if {$net eq $::skew_clock_net} {
      break
    }
    set driver [skew_driver $net]
    if {$driver eq ""} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      set gated 1
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[string match BUF* [$master getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      set gated 1
      break
    }
  }
  return [list $nets $gated]
}

# Registers on core_clk that a port reaches, or that reach a port, through
# logic alone.
proc port_register_clock_pins {} {
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ne $::clock_port && $name ni $::case_free_ports} {
      lappend inputs $port
    }
  }
  set insts {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      dict set insts [[[sta::sta_to_db_pin $pin] getInst] getName] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 100000] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      dict set insts [[[sta::sta_to_db_pin $pin] getInst] getName] 1
    }
  }
  set iterms {}
  foreach name [dict keys $insts] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    lassign [skew_branch $iterm] nets gated
    if {$::skew_axi_root in $nets} {
      continue
    }
    lappend iterms $iterm
  }
  return $iterms
}

proc core_register_clock_pins {} {
  set iterms {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
      lassign [skew_branch $iterm] nets gated
      if {$::skew_axi_root ni $nets} {
        lappend iterms $iterm
      }
    }
  }
  return $iterms
}

proc skew_mean {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [skew_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc skew_refresh {} {
  estimate_parasitics -placement
  read_parasitics
}

# A trim stage in front of a set of clock pins on one net, at their centre.
proc skew_trim {iterms index} {
  set pins {}
  set x 0
  set y 0
  foreach iterm $iterms {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set count [llength $iterms]
  set location [list [dbu_to_um [expr {$x / $count}]] [dbu_to_um [expr {$y / $count}]]]
  insert_buffer -buffer_cell $::trim_master -load_pins $pins -location $location \
    -buffer_name clkbuf_skew_$index -net_name clknet_skew_$index
}

proc balance_port_registers {} {
  set iterms [port_register_clock_pins]
  set registers [core_register_clock_pins]
  set mean [skew_mean $registers]
  set early {}
  set late {}
  foreach iterm $iterms {
    set offset [expr {[skew_arrival $iterm] - $mean}]
    if {$offset < -$::skew_limit_ps} {
      dict lappend early [[$iterm getNet] getName] $iterm
    } elseif {$offset > $::skew_limit_ps} {
      lappend late $iterm
    }
  }
  puts [format "skew: %d port registers of %d, mean %.1f ps, %d nets with early ones, %d late" \
    [llength $iterms] [llength $registers] $mean [dict size $early] [llength $late]]

  # EARLY REGISTERS
  # One trim stage at a time on each net's early pins, until they come
  # within the aim or three stages stand.
  set index 0
  for {set stage 0} {$stage < 3 && [dict size $early] > 0} {incr stage} {
    set trimmed {}
    dict for {net_name group} $early {
      skew_trim $group $index
      dict set trimmed $index $group
      incr index
    }
    skew_refresh
    set early {}
    dict for {net_name group} $trimmed {
      set still {}
      foreach iterm $group {
        if {[skew_arrival $iterm] - $mean < -$::skew_aim_ps} {
          lappend still $iterm
        }
      }
      if {[llength $still] == [llength $group]} {
        dict set early $net_name $still
      }
    }
  }
  puts "skew: $index trim buffers"

  # LATE REGISTERS
  # A late register moves to the net one buffer higher up its branch. Where a
  # clock gate lies on the branch, the gate's own clock pin moves instead, so
  # that the registers behind it stay gated.
  set moved {}
  foreach iterm $late {
    lassign [skew_branch $iterm] nets gated
    if {$gated} {
      set pin ""
      foreach net $nets {
        set driver [skew_driver $net]
        if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
          set pin [[$driver getInst] findITerm CLK]
          break
        }
      }
      if {$pin eq "" || [dict exists $moved [[$pin getInst] getName]]} {
        continue
      }
      lassign [skew_branch $pin] nets gated_above
    } else {
      set pin $iterm
    }
    if {[llength $nets] < 2} {
      continue
    }
    set before [skew_arrival $iterm]
    set from [$pin getNet]
    set to [lindex $nets 1]
    $pin disconnect
    $pin connect $to
    dict set moved [[$pin getInst] getName] [list $pin $from $iterm $before]
  }
  skew_refresh

  # A move that went past the aim on the early side goes back.
  set undone 0
  dict for {name move} $moved {
    lassign $move pin from iterm before
    set after [skew_arrival $iterm]
    if {$after - $mean < -$::skew_aim_ps - 10.0} {
      $pin disconnect
      $pin connect $from
      incr undone
    } else {
      puts [format "skew: %s from %.1f to %.1f ps" [[$pin getInst] getName] $before $after]
    }
  }
  skew_refresh
  puts "skew: [dict size $moved] clock pins moved up, $undone moved back"

  set mean [skew_mean $registers]
  set worst 0.0
  foreach iterm $iterms {
    set worst [expr {max($worst, abs([skew_arrival $iterm] - $mean))}]
  }
  puts [format "skew: mean %.1f ps, worst port register offset %.1f ps at SS" $mean $worst]
}

# FAR REGISTERS
# A port register that lies far from its clock leaf comes late at any level
# of the tree that it hangs from: after the first route, the reset copy that
# serves the east column's sampler, u_reset.g_unit_copy[12], stood at
# (450, 68) um on a leaf driven from (262, 52) um through two repair buffers,
# and came 68.6 ps after the mean at SS. Moved beside the driver of a net
# nearer the mean, it stood 190 um from its four loads, whose net read 644 ps
# of slew at SS after the route, and the clock net that it joined read
# 86.6 ps at a clock pin at TT (single round, rebuild from a clean checkout).
# Such a register now stays where it is and joins the nearest leaf of the
# ungated register tree whose registers arrive within the aim of the mean.
# The buffers that fed only it are removed, so that no driver is left
# without a load. The result is the registers rehung and the nets that need
# new wires.
set rehang_max_um 80.0

# Leaf nets of the ungated register tree, as a dictionary from the net's
# name to its registers' clock pins, driven by a buffer.
proc register_leaves {registers} {
  set leaves {}
  foreach iterm $registers {
    set net [$iterm getNet]
    set driver [skew_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict lappend leaves [$net getName] $iterm
  }
  set ungated {}
  dict for {name iterms} $leaves {
    lassign [skew_branch [lindex $iterms 0]] nets gated
    if {!$gated} {
      dict set ungated $name $iterms
    }
  }
  return $ungated
}

proc pin_distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The buffers up a branch whose output drives nothing any more go, each
# with its output net; the first net that still has a load is returned,
# since it lost a pin.
proc remove_unloaded_branch {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL" && $net ne $::skew_clock_net} {
    set driver [skew_driver $net]
    if {$driver eq "" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      return $net
    }
    set input [[$inst findITerm A] getNet]
    puts "skew: [$inst getName] drives nothing now and goes, with [$net getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
  return $net
}

proc rehang_late_port_registers {} {
  set registers [core_register_clock_pins]
  set mean [skew_mean $registers]
  set leaves [register_leaves $registers]
  # Each leaf's arrival is that of its first register.
  set leaf_arrival {}
  dict for {name iterms} $leaves {
    dict set leaf_arrival $name [skew_arrival [lindex $iterms 0]]
  }
  set rehung {}
  set nets {}
  foreach iterm [port_register_clock_pins] {
    set arrival [skew_arrival $iterm]
    if {$arrival - $mean <= $::skew_limit_ps} {
      continue
    }
    set inst [$iterm getInst]
    lassign [skew_branch $iterm] branch gated
    if {$gated} {
      puts [format "skew: %s at %.1f ps is behind a clock gate and stays" [$inst getName] $arrival]
      continue
    }
    set old [$iterm getNet]
    set best ""
    set best_distance 0
    dict for {name iterms} $leaves {
      if {$name eq [$old getName] || abs([dict get $leaf_arrival $name] - $mean) > $::skew_aim_ps} {
        continue
      }
      foreach pin $iterms {
        set distance [pin_distance $iterm $pin]
        if {$best eq "" || $distance < $best_distance} {
          set best $name
          set best_distance $distance
        }
      }
    }
    if {$best eq "" || [dbu_to_um $best_distance] > $::rehang_max_um} {
      puts [format "skew: %s at %.1f ps has no leaf near the mean within %.0f um and stays" \
        [$inst getName] $arrival $::rehang_max_um]
      continue
    }
    set leaf [[ord::get_db_block] findNet $best]
    $iterm disconnect
    $iterm connect $leaf
    dict set nets $best $leaf
    set left [remove_unloaded_branch $old]
    if {$left ne "NULL"} {
      dict set nets [$left getName] $left
    }
    lappend rehung [$inst getName]
    puts [format "skew: %s from %.1f ps onto %s (%.1f ps, nearest register %.1f um away), mean %.1f ps" \
      [$inst getName] $arrival $best [dict get $leaf_arrival $best] [dbu_to_um $best_distance] $mean]
  }
  skew_refresh
  foreach name $rehung {
    set inst [[ord::get_db_block] findInst $name]
    puts [format "skew: %s at %.1f ps after the move, mean %.1f ps" $name \
      [skew_arrival [$inst findITerm CLK]] [skew_mean $registers]]
  }
  return [list $rehung $nets]
}
