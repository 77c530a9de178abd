source flow/lib/util.tcl
set corner $::env(ECO_CORNER)
set source $::env(ECO_SOURCE)
set target $::env(ECO_TARGET)
set swap_list $build_dir/$target.swaps

# THRESHOLD-VOLTAGE ECO
# A routed layout's setup misses are mended by giving the cells on each
# failing path their SLVT flavour. A dont_touch cell (a held delay cell of
# the ECO round, a tree buffer) keeps its flavour, since replace_cell stops
# the session on one (ODB-0368). The flavours of a cell share one outline
# and one set of pin shapes, so no cell moves and no wire changes: the SPEF
# of the routed stage stays valid, and only the GDS is written again. The slow
# session swaps; the fast one, in a session of its own for the divided
# clock's sake, checks hold and takes back the swaps on any path that misses
# it.
read_corner_libraries [list $corner]
read_db $build_dir/$source.odb

# NAMES
# The tree's taps for the sampler macros were named from the macros' pin
# names with the hierarchy's escapes kept (clknet_tap_g_sampler\_0\__...),
# and the timer cannot read those back from a SPEF (STA-1670). Such nets and
# cells lose their backslashes here, the first session after the route. Other
# names keep theirs: there a backslash escapes a bracket of the hierarchy.
proc plain_tap_names {block} {
  foreach object [concat [$block getNets] [$block getInsts]] {
    set name [$object getName]
    if {[regexp {^clk(net|buf)_tap_} $name] && [string first "\\" $name] >= 0} {
      set plain [string map {"\\" ""} $name]
      puts "eco: rename $name to $plain"
      $object rename $plain
    }
  }
}
plain_tap_names [ord::get_db_block]
set ::clock_tree_built 1
read_constraints

# PARASITICS
# The slow session extracts the routed layout with the platform's rules, as
# the reports and sign-off do, and the fast session reads the same SPEF.
# The extraction rewrites the routed wires in memory (a net of 613 wire
# codes kept 122), and a database saved after it had 23,921 rule markers in
# a 10 um window that held 5 before. The slow session therefore saves
# nothing that it extracted: its swaps go onto a fresh copy of the routed
# database (below).
if {$corner eq "slow"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$target.spef.tmp
  file rename -force $build_dir/$target.spef.tmp $build_dir/$target.spef
  read_spef $build_dir/$target.spef
} else {
  read_spef $build_dir/$source.spef
}
set top_block [ord::get_db_block]
set setup_margin 5.0

proc flavour {master_name tag} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem]} {
    return ""
  }
  return $stem$tag
}

# Instances of a path's data arcs, launch flop included, clock tree left out.
proc path_instances {path} {
  set names {}
  foreach point [get_property $path points] {
    set db_pin [sta::sta_to_db_pin [get_property $point pin]]
    if {$db_pin eq "NULL"} {
      continue
    }
    set inst [$db_pin getInst]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [$inst getName] ni $names} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc worst_slack {min_max} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}

# AXI OUTPUTS FROM CORE_CLK FLOPS
# The gates of the register block's ready and valid outputs, and the
# axi_aclken flop, leave core_clk flops that the tree clocks ahead of the
# mean, and have a single core_clk cycle less the 800 ps outside. Hold at FF
# and setup at SS leave such an output a narrow window, which the routed
# clock wires move. Here the flavours of each such path's cells are chosen on
# the routed layout's slack at both corners, one corner a session: the slow
# session writes the setup slack of each output and the change that each
# other flavour of each cell on its path makes to it, the fast session adds
# the change to hold, and takes the choice whose smaller slack is largest,
# the changes summed.
proc core_clock_axi_outputs {} {
  set ports {}
  foreach path [find_timing_paths -path_delay max -from [get_clocks core_clk] \
      -to [get_ports -filter "direction == output" axi_*] -group_path_count 10000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port]} {
      lappend ports [get_full_name $endpoint]
    }
  }
  return [lsort -unique $ports]
}

proc port_slack {port min_max} {
  return [get_property [find_timing_paths -path_delay $min_max -to [get_ports $port]] slack]
}

proc output_path_cells {port} {
  set names {}
  foreach name [path_instances [find_timing_paths -path_delay max -to [get_ports $port]]] {
    set inst [[ord::get_db_block] findInst $name]
    if {[flavour [[$inst getMaster] getName] SL] ne "" && ![$inst isDoNotTouch]} {
      lappend names $name
    }
  }
  return $names
}

# Each other flavour of each cell on the path, with the change in slack that
# it makes at this corner: {cell master change}.
proc flavour_changes {port cells min_max} {
  set base [port_slack $port $min_max]
  set changes {}
  foreach name $cells {
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    foreach tag {SL L R} {
      set other [flavour $master $tag]
      if {$other eq $master || [[ord::get_db] findMaster $other] eq "NULL"} {
        continue
      }
      replace_cell [get_cells $name] $other
      lappend changes [list $name $other [expr {[port_slack $port $min_max] - $base}]]
      replace_cell [get_cells $name] $master
    }
  }
  return [list $base $changes]
}

if {$corner eq "slow"} {
  puts "eco: setup before [format %.1f [worst_slack max]] ps"
  set swapped [dict create]
  for {set round 0} {$round < 4} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $setup_margin]
    if {[llength $paths] == 0} {
      break
    }
    set changed 0
    foreach path $paths {
      foreach name [path_instances $path] {
        set inst [$top_block findInst $name]
        set master [[$inst getMaster] getName]
        set fast [flavour $master SL]
        if {$fast eq "" || $fast eq $master || [dict exists $swapped $name] || [$inst isDoNotTouch]} {
          continue
        }
        replace_cell [get_cells $name] $fast
        dict set swapped $name $master
        incr changed
      }
    }
    puts "eco: round $round, [llength $paths] paths under the margin, $changed cells swapped"
    if {$changed == 0} {
      break
    }
  }
  # The slew swaps and the AXI outputs' choice serve the repaired layout
  # (VT_OUTPUTS, from top.mk), not the first route's.
  set outputs [expr {[info exists ::env(VT_OUTPUTS)] && $::env(VT_OUTPUTS)}]

  # SLEW
  # A pin over the 320 ps limit gets its net's driver in SLVT, whose stronger
  # drive steepens the edge (at SS on the rebuild's routed layout: 347.8 to
  # 316.9 ps and 327.1 to 299.4 ps at two bank pin buffers fed over a bank).
  # The pins that stay over the limit are listed.
  set_max_transition 320 [current_design]
  set slew_swaps 0
  foreach check [expr {$outputs ? {0 1} : {}}] {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 1
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]
          && $name ni $pins} {
        lappend pins $name
      }
    }
    if {$check == 1} {
      puts "eco: [llength $pins] pins over the slew limit after the swaps: $pins"
      break
    }
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set cell [get_full_name [get_cells -of_objects $driver]]
        set inst [$top_block findInst $cell]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [dict exists $swapped $cell]
            || [$inst isDoNotTouch]} {
          continue
        }
        set master [[$inst getMaster] getName]
        set fast [flavour $master SL]
        if {$fast eq "" || $fast eq $master} {
          continue
        }
        replace_cell [get_cells $cell] $fast
        dict set swapped $cell $master
        incr slew_swaps
      }
    }
  }
  puts "eco: $slew_swaps drivers swapped to SLVT for slew"

  # AXI OUTPUTS: SETUP SIDE
  set channel [open $build_dir/$target.outputs w]
  foreach port [expr {$outputs ? [core_clock_axi_outputs] : {}}] {
    set cells [output_path_cells $port]
    lassign [flavour_changes $port $cells max] base changes
    puts $channel [list $port $base $changes]
    puts [format "eco: %s: setup %.1f ps, %d cells on its path" $port $base [llength $cells]]
  }
  close $channel

  set channel [open $swap_list w]
  dict for {name master} $swapped {
    puts $channel "$name $master"
  }
  close $channel
  puts "eco: [dict size $swapped] cells swapped to SLVT, setup after [format %.1f [worst_slack max]] ps"

  # The same renames and swaps on a fresh copy of the routed database, which
  # is what this session saves.
  set fresh [odb::dbDatabase_create]
  odb::read_db $fresh $build_dir/$source.odb
  set fresh_block [[$fresh getChip] getBlock]
  plain_tap_names $fresh_block
  dict for {name master} $swapped {
    set inst [$fresh_block findInst $name]
    set fast [$fresh findMaster [[[$top_block findInst $name] getMaster] getName]]
    if {$inst eq "NULL" || $fast eq "NULL" || ![$inst swapMaster $fast]} {
      error "eco: cannot swap $name in the fresh copy"
    }
  }
  report_design_area
  odb::write_db $fresh $build_dir/$target.tmp.odb
  file rename -force $build_dir/$target.tmp.odb $build_dir/$target.odb
  exit
} else {
  set channel [open $build_dir/$source.swaps]
  set swapped [dict create]
  # Split by hand: a name's backslashes are part of it, not list escapes.
  foreach line [split [read -nonewline $channel] \n] {
    lassign [split $line " "] name master
    dict set swapped $name $master
  }
  close $channel
  puts "eco: hold before [format %.1f [worst_slack min]] ps, [dict size $swapped] swapped cells"

  # AXI OUTPUTS: HOLD SIDE AND CHOICE
  # This comes before the hold check below, on the flavours that the slow
  # session measured: taken after it, the choice read setup +11.3 ps on
  # axi_bvalid where the check had given back two of the slow session's
  # swaps on that path, and the layout read -21.6 ps (second single-round
  # try). The path's cells then leave the swap list, so that the check
  # leaves their flavours as chosen.
  # Each cell keeps its flavour or takes one of the others; the choice
  # maximises the smaller of hold here and setup at SS as predicted, each
  # less its margin, over every combination of the path's cells. This
  # session reads the flow's constraints, and sign-off read hold 1.4 ps
  # worse on the same layout (axi_bvalid, -7.9 here and -9.3 ps there, on
  # the rebuild's layout), hence the larger margin on hold.
  set output_hold_margin 3.0
  set output_setup_margin 2.0
  set table {}
  if {[info exists ::env(VT_OUTPUTS)] && $::env(VT_OUTPUTS)} {
    set channel [open $build_dir/$source.outputs]
    set table [split [read -nonewline $channel] \n]
    close $channel
  }
  set output_swaps {}
  foreach entry $table {
    lassign $entry port setup_base setup_changes
    set cells [lsort -unique [lmap change $setup_changes {lindex $change 0}]]
    foreach name $cells {
      dict unset swapped $name
    }
    lassign [flavour_changes $port $cells min] hold_base hold_changes
    set options {}
    foreach name $cells {
      set list [list [list $name "" 0.0 0.0]]
      foreach change $setup_changes {
        lassign $change cell master setup_change
        if {$cell ne $name} {
          continue
        }
        foreach other $hold_changes {
          if {[lindex $other 0] eq $cell && [lindex $other 1] eq $master} {
            lappend list [list $cell $master [lindex $other 2] $setup_change]
          }
        }
      }
      lappend options $list
    }
    set best {}
    set best_value 0.0
    set choices [list {{} 0.0 0.0}]
    foreach list $options {
      set next {}
      foreach choice $choices {
        lassign $choice picked hold setup
        foreach option $list {
          lassign $option cell master hold_change setup_change
          set picked_next $picked
          if {$master ne ""} {
            lappend picked_next [list $cell $master]
          }
          lappend next [list $picked_next [expr {$hold + $hold_change}] [expr {$setup + $setup_change}]]
        }
      }
      set choices $next
    }
    foreach choice $choices {
      lassign $choice picked hold setup
      set value [expr {min($hold_base + $hold - $output_hold_margin,
                           $setup_base + $setup - $output_setup_margin)}]
      if {$best eq "" || $value > $best_value} {
        set best_value $value
        set best $choice
      }
    }
    lassign $best picked hold setup
    foreach pair $picked {
      lassign $pair cell master
      replace_cell [get_cells $cell] $master
      lappend output_swaps "$cell $master"
    }
    puts [format "eco: %s: hold %.1f, setup %.1f ps before; %d swaps, hold %.1f ps (predicted %.1f), setup at SS predicted %.1f ps" \
      $port $hold_base $setup_base [llength $picked] [port_slack $port min] [expr {$hold_base + $hold}] \
      [expr {$setup_base + $setup}]]
  }
  set channel [open $build_dir/$target.outputs w]
  puts -nonewline $channel [join $output_swaps \n]
  close $channel
  puts "eco: [llength $output_swaps] cells on AXI output paths swapped, hold after [format %.1f [worst_slack min]] ps"

  # HOLD CHECK
  # Each path under zero at this corner gives back the swaps on it.
  set reverted 0
  foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max 0] {
    foreach name [path_instances $path] {
      if {[dict exists $swapped $name]} {
        replace_cell [get_cells $name] [dict get $swapped $name]
        dict unset swapped $name
        incr reverted
      }
    }
  }
  set channel [open $swap_list w]
  dict for {name master} $swapped {
    puts $channel "$name $master"
  }
  close $channel
  puts "eco: $reverted swaps taken back, hold after [format %.1f [worst_slack min]] ps"
}

report_design_area
save_stage $target
