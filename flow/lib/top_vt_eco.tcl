source flow/lib/util.tcl
set corner $::env(ECO_CORNER)
set source $::env(ECO_SOURCE)
set target $::env(ECO_TARGET)
set swap_list $build_dir/$target.swaps

# THRESHOLD-VOLTAGE ECO
# A routed layout's setup misses are mended by giving the cells on each
# failing path their SLVT flavour. The flavours of a cell share one outline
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
        if {$fast eq "" || $fast eq $master || [dict exists $swapped $name]} {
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
  # Hold: each path under zero at this corner gives back the swaps on it.
  set channel [open $build_dir/$source.swaps]
  set swapped [dict create]
  # Split by hand: a name's backslashes are part of it, not list escapes.
  foreach line [split [read -nonewline $channel] \n] {
    lassign [split $line " "] name master
    dict set swapped $name $master
  }
  close $channel
  puts "eco: hold before [format %.1f [worst_slack min]] ps, [dict size $swapped] swapped cells"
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
