source flow/lib/util.tcl
source flow/lib/report_util.tcl
set stage 3_place
if {[info exists ::env(REPORT_STAGE)]} {
  set stage $::env(REPORT_STAGE)
}
set reports $build_dir/reports

# DATABASE AND PARASITICS
# Placement is timed at SS alone. From the tree on, the clock is propagated
# and every corner is read. A routed stage is extracted with the platform's
# rules, and the SPEF is read for each corner, since one read leaves the fast
# corner's hold a few picoseconds off.
if {$stage eq "3_place"} {
  set corners {}
  load_stage $stage
  read_constraints
  estimate_parasitics -placement
} else {
  set corners {slow fast typical}
  load_corner_stage $stage $corners
  set ::clock_tree_built 1
  read_constraints
  if {$stage eq "4_cts"} {
    estimate_parasitics -placement
  } elseif {$stage eq "5_1_grt"} {
    estimate_parasitics -global_routing
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/$stage.spef
    foreach corner $corners {
      read_spef -corner $corner $build_dir/$stage.spef
    }
  }
}

# AREA AND CELLS
# Utilization counts standard cells, taps and macros over the core, as the
# sign-off figure does. Fill cells count in none of these.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[dbu_to_um [$core dx]] * [dbu_to_um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set taps 0
set macros 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr taps
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set slvt_pct [expr {100.0 * $slvt / $cells}]

set figures [dict create \
  core_area_um2 [format %.1f $core_area] \
  macro_area_um2 [format %.1f $macro_area] \
  cell_area_um2 [format %.1f $cell_area] \
  utilization_pct [format %.1f $utilization] \
  cells $cells taps $taps macros $macros \
  slvt_pct [format %.1f $slvt_pct]]

# TIMING
set worst_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total_negative [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
dict set figures setup_wns_ps [format %.1f [expr {min(0.0, $worst_slack)}]]
dict set figures setup_worst_slack_ps [format %.1f $worst_slack]
dict set figures setup_tns_ps [format %.1f $total_negative]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach {kind min_max} {setup max hold min} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
    dict set figures ${kind}_worst_slack_${corner}_ps [format %.1f $slack]
    dict set figures ${kind}_tns_${corner}_ps [format %.1f $total]
  }
}
report_worst_paths $reports/$stage
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
report_tns > $reports/${stage}_tns.txt
report_wns > $reports/${stage}_wns.txt

# CLOCK
# Arrivals at the clock pins of the free registers, of those behind the
# protection clock gates, of the gates themselves and of the macros, with the
# largest slew at any of them, for each corner.
proc clock_group {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macros
  }
  if {[string match ICG* [$master getName]]} {
    return gates
  }
  if {![string match SDFH* [$master getName]]} {
    return ""
  }
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return free_registers
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return gated_registers
    }
    set net [[$driver findITerm A] getNet]
  }
  return free_registers
}

proc clock_pin {inst} {
  if {[[$inst getMaster] isBlock]} {
    return [get_pins [$inst getName]/clk]
  }
  return [get_pins [$inst getName]/CLK]
}

if {$corners ne ""} {
  set groups {}
  foreach inst [$block getInsts] {
    set group [clock_group $inst]
    if {$group ne ""} {
      dict lappend groups $group [clock_pin $inst]
    }
  }
  set channel [open $reports/${stage}_clock.txt w]
  puts $channel [format "%-8s %-16s %6s %8s %8s %8s %8s" corner group pins min_ps mean_ps max_ps slew_ps]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set all_arrivals {}
    set corner_slew 0.0
    dict for {group pins} $groups {
      set arrivals {}
      set group_slew 0.0
      foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        sta::redirect_string_begin
        report_arrival -scene $corner -digits 3 [get_full_name $pin]
        set text [sta::redirect_string_end]
        regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival
        lappend arrivals $arrival
        set slew [$vertex slew_scenes_string rise [list $scene] max 0 3]
        set group_slew [expr {max($group_slew, $slew)}]
      }
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts $channel [format "%-8s %-16s %6d %8.1f %8.1f %8.1f %8.1f" $corner $group [llength $pins] \
        [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] $group_slew]
      if {$group ne "gates"} {
        lappend all_arrivals {*}$arrivals
      }
      set corner_slew [expr {max($corner_slew, $group_slew)}]
    }
    dict set figures clock_latency_max_${corner}_ps \
      [format %.1f [tcl::mathfunc::max {*}$all_arrivals]]
    dict set figures clock_spread_${corner}_ps \
      [format %.1f [expr {[tcl::mathfunc::max {*}$all_arrivals] - [tcl::mathfunc::min {*}$all_arrivals]}]]
    dict set figures clock_pin_slew_${corner}_ps [format %.1f $corner_slew]
  }
  close $channel
  foreach corner $corners {
    report_clock_skew -setup -scenes $corner >> $reports/${stage}_clock.txt
    report_clock_skew -hold -scenes $corner >> $reports/${stage}_clock.txt
  }
}

# ROUTING
if {$stage eq "5_1_grt"} {
  dict set figures overflow_markers [count_markers $reports/5_1_grt_congestion.rpt]
} elseif {$stage eq "5_route"} {
  dict set figures drc_markers [count_markers $reports/5_route_drc.rpt]
} elseif {$stage eq "final"} {
  set last_route [expr {[file exists $build_dir/5_2_eco.odb] ? "5_2_eco" : "5_route"}]
  dict set figures drc_markers [count_markers $reports/${last_route}_drc.rpt]
}

# PICTURE
# Supply nets are hidden so that the cells and signal wires show.
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/$stage.png

write_figures $reports/$stage.tmp $figures
file rename -force $reports/$stage.tmp $reports/$stage.txt
puts [read [open $reports/$stage.txt]]

# PATH GROUPS
path_groups max $reports/${stage}_path_groups.txt
