source flow/lib/util.tcl
source flow/lib/report_util.tcl
source flow/lib/scan.tcl
set stage $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)
set reports $build_dir/reports
set prefix $reports/${stage}_$corner
set top_block ""

# DATABASE AND PARASITICS
# One corner a session, because with two corners loaded the divided clock
# takes the other corner's latency up to its divider. Placement is timed with
# ideal clocks. A routed stage is extracted with the platform's rules once,
# in the slow corner's session, and the other corners read the same SPEF.
if {$stage eq "3_place"} {
  load_stage $stage
  read_constraints
  estimate_parasitics -placement
} else {
  read_corner_libraries [list $corner]
  read_db $build_dir/$stage.odb
  set ::clock_tree_built 1
  read_constraints
  if {[regexp {^(5_route|5_2_eco|final)$} $stage]} {
    set spef $build_dir/$stage.spef
    if {$corner eq "slow"} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
      write_spef $spef.tmp
      file rename -force $spef.tmp $spef
    }
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
}
set top_block [ord::get_db_block]
set figures [dict create]

# TIMING
foreach {kind min_max} {setup max hold min} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]
  dict set figures ${kind}_worst_slack_${corner}_ps [format %.1f $slack]
  dict set figures ${kind}_tns_${corner}_ps [format %.1f $total]
}
report_worst_paths $prefix

# PATH GROUPS
path_groups max ${prefix}_setup_groups.txt
path_groups min ${prefix}_hold_groups.txt

# CLOCK
# Arrivals midway between early and late, as the port budgets count them:
# the top's core_clk flops, the register block's flops, each bank's clock pin
# against the flops' mean less the bank's own insertion from its view, and
# the sampler macros. The slew is the largest at any of these pins.
if {$stage ne "3_place"} {
  proc arrival {pin} {
    sta::redirect_string_begin
    report_arrival -digits 3 $pin
    set text [sta::redirect_string_end]
    regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    return [expr {($early + $late) / 2}]
  }
  proc slew {pin} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    return [$vertex slew_scenes_string rise [list [sta::find_scene $::corner]] max 0 3]
  }
  proc view_insertion {corner} {
    set channel [open [macro_liberty l1_bank [dict get {slow SS fast FF typical TT} $corner]]]
    set text [read $channel]
    close $channel
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" \
        $text -> value
      lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
  }

  set axi_root [[[$top_block findInst u_clock_mux.u_mux] findITerm Y] getNet]
  set groups [dict create core_flops {} axi_flops {}]
  foreach inst [$top_block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set group core_flops
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      if {$net eq $axi_root} {
        set group axi_flops
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [[$driver getMaster] isBlock]} {
        break
      }
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        set input [$driver findITerm CLK]
      }
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    dict lappend groups $group "[$inst getName]/CLK"
  }

  set insertion [view_insertion $corner]
  set channel [open ${prefix}_clock.txt w]
  puts $channel [format "%-36s %6s %8s %8s %8s %8s" sinks pins min_ps mean_ps max_ps slew_ps]
  set worst_slew 0.0
  dict for {group pins} $groups {
    set arrivals [lmap pin $pins {arrival $pin}]
    set slews [lmap pin $pins {slew $pin}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set group_slew [tcl::mathfunc::max {*}$slews]
    set worst_slew [expr {max($worst_slew, $group_slew)}]
    puts $channel [format "%-36s %6d %8.1f %8.1f %8.1f %8.1f" $group [llength $pins] \
      [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] $group_slew]
    dict set figures ${group}_mean_${corner}_ps [format %.1f $mean]
    dict set figures ${group}_spread_${corner}_ps \
      [format %.1f [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
    if {$group eq "core_flops"} {
      set flop_mean $mean
    }
  }
  set macro_pins {}
  foreach index {0 1 2 3} {
    lappend macro_pins u_bank$index/$clock_port
  }
  foreach inst [instances_of $sampler_macro] {
    lappend macro_pins "[$inst getName]/clk"
  }
  foreach pin $macro_pins {
    set time [arrival $pin]
    set pin_slew [slew $pin]
    set worst_slew [expr {max($worst_slew, $pin_slew)}]
    set name [string map {\\ ""} $pin]
    if {[string match u_bank* $name]} {
      set offset [expr {$time + $insertion - $flop_mean}]
      puts $channel [format "%-36s %6d %8.1f %8.1f %8.1f %8.1f  bank flops %.1f, %+.1f from the top's" \
        $name 1 $time $time $time $pin_slew [expr {$time + $insertion}] $offset]
      dict set figures [lindex [split $name /] 0]_pin_${corner}_ps [format %.1f $time]
      dict set figures [lindex [split $name /] 0]_offset_${corner}_ps [format %.1f $offset]
    } else {
      puts $channel [format "%-36s %6d %8.1f %8.1f %8.1f %8.1f  %+.1f from the flops' mean" \
        $name 1 $time $time $time $pin_slew [expr {$time - $flop_mean}]]
    }
  }
  puts $channel [format "bank insertion from the view %.1f ps" $insertion]
  close $channel
  dict set figures clock_pin_slew_${corner}_ps [format %.1f $worst_slew]
  report_clock_skew -setup >> ${prefix}_clock.txt
  report_clock_skew -hold >> ${prefix}_clock.txt
}

# LAYOUT FIGURES
# Only in the slow corner's session, as they do not depend on the corner.
if {$corner ne "slow"} {
  write_figures ${prefix}.tmp $figures
  file rename -force ${prefix}.tmp ${prefix}.txt
  exit
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt

# AREA AND CELLS
# Utilization counts standard cells, taps and macros over the core, as the
# sign-off figure does. Fill cells count in none of these.
set core [$top_block getCoreArea]
set core_area [expr {[dbu_to_um [$core dx]] * [dbu_to_um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$top_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
}
dict set figures cells $cells
dict set figures cell_area_um2 [format %.1f $cell_area]
dict set figures utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
dict set figures slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]

# REGIONS
# Row area, standard cell area and macro area inside a box, in um2. A cell
# counts where its centre lies.
proc region_usage {x_min y_min x_max y_max} {
  set row_area 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set dx [expr {min($x_max, [$box xMax]) - max($x_min, [$box xMin])}]
    set dy [expr {min($y_max, [$box yMax]) - max($y_min, [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set row_area [expr {$row_area + double($dx) * $dy}]
    }
  }
  set cell_area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    lassign [inst_centre $inst] x y
    if {$x < $x_min || $x >= $x_max || $y < $y_min || $y >= $y_max} {
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
  return [list [expr {$row_area / $units}] [expr {$cell_area / $units}]]
}

set banks {}
foreach index {0 1 2 3} {
  lappend banks [[bank_of $index] getBBox]
}
lassign $banks bank0 bank1 bank2 bank3
set regions [dict create \
  south_strip [list [$core xMin] [$core yMin] [$core xMax] [$bank0 yMin]] \
  north_strip [list [$core xMin] [$bank2 yMax] [$core xMax] [$core yMax]] \
  horizontal_channel [list [$bank0 xMin] [$bank0 yMax] [$bank1 xMax] [$bank2 yMin]] \
  vertical_channel_lower [list [$bank0 xMax] [$bank0 yMin] [$bank1 xMin] [$bank0 yMax]] \
  vertical_channel_upper [list [$bank2 xMax] [$bank2 yMin] [$bank3 xMin] [$bank2 yMax]] \
  west_column [list [$core xMin] [$bank0 yMin] [$bank0 xMin] [$bank2 yMax]] \
  east_column [list [$bank1 xMax] [$bank0 yMin] [$core xMax] [$bank2 yMax]]]
foreach region [$top_block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  dict set regions region_[$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set channel [open $reports/${stage}_regions.txt w]
puts $channel [format "%-26s %10s %10s %8s" region rows_um2 cells_um2 util_pct]
dict for {name box} $regions {
  lassign [region_usage {*}$box] rows cells_um2
  set usage [expr {$rows > 0 ? 100.0 * $cells_um2 / $rows : 0.0}]
  puts $channel [format "%-26s %10.1f %10.1f %8.1f" $name $rows $cells_um2 $usage]
  if {![string match region_* $name]} {
    dict set figures ${name}_util_pct [format %.1f $usage]
  }
}
close $channel

# REGION MEMBERS
# Every member of a placement region lies inside its box.
set outside 0
foreach region [$top_block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      lassign [inst_centre $inst] x y
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
        incr outside
      }
    }
  }
}
dict set figures region_members_outside $outside

# CROSSING PATHS
# Cycle 1 runs from a request port buffer through the crossbar to a bank's
# input pins, cycle 5 from a landing buffer through the response crossbar to
# a port's output buffer. Length is the sum of the Manhattan steps between
# the pins of the worst path.
proc pin_location {pin} {
  set object [sta::sta_to_db_pin $pin]
  if {[catch {$object getAvgXY} location]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [lrange $location 1 2]
}

proc path_length {path_end} {
  set length 0
  set previous ""
  foreach point [get_property $path_end points] {
    set location [pin_location [get_property $point pin]]
    if {$previous ne ""} {
      set length [expr {$length + abs([lindex $location 0] - [lindex $previous 0]) \
        + abs([lindex $location 1] - [lindex $previous 1])}]
    }
    set previous $location
  }
  return [dbu_to_um $length]
}

proc crossing {from to} {
  set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no path from [get_full_name [lindex $from 0]] to [get_full_name [lindex $to 0]]"
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [path_length $path] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set channel [open $reports/${stage}_crossings.txt w]
puts $channel [format "%-8s %-6s %-6s %9s %9s  %s" cycle port bank slack_ps length_um "start -> end"]
set worst_request ""
set worst_response ""
foreach port {0 1 2 3} {
  foreach bank {0 1 2 3} {
    set row [crossing [get_cells "g_request_port\[$port\]*"] [get_pins u_bank$bank/breq_*]]
    puts $channel [format "%-8s %-6s %-6s %9.1f %9.1f  %s -> %s" 1 $port $bank {*}$row]
    if {$worst_request eq "" || [lindex $row 0] < [lindex $worst_request 0]} {
      set worst_request $row
    }
  }
}
foreach bank {0 1 2 3} {
  foreach port {0 1 2 3} {
    set row [crossing [get_cells "g_landing\[$bank\]*"] \
      [get_cells "u_response_crossbar.g_port\[$port\].u_output*"]]
    puts $channel [format "%-8s %-6s %-6s %9.1f %9.1f  %s -> %s" 5 $port $bank {*}$row]
    if {$worst_response eq "" || [lindex $row 0] < [lindex $worst_response 0]} {
      set worst_response $row
    }
  }
}
close $channel
dict set figures cycle1_worst_slack_ps [format %.1f [lindex $worst_request 0]]
dict set figures cycle1_worst_length_um [format %.1f [lindex $worst_request 1]]
dict set figures cycle5_worst_slack_ps [format %.1f [lindex $worst_response 0]]
dict set figures cycle5_worst_length_um [format %.1f [lindex $worst_response 1]]

# SCAN CHAINS
# Each chain traced from its scan input through the top's flops and the bank
# segments, across any buffers that repair put on it. The link behind the
# clock divider, which is clocked early, carries a dozen hold buffers.
proc chain_successor {net chain depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      return [list flop [[$inst findITerm QN] getNet]]
    }
    if {[[$inst getMaster] isBlock] && $pin eq "$::scan_in_port\[$chain\]"} {
      return [list segment [[$inst findITerm "$::scan_out_port\[$chain\]"] getNet]]
    }
  }
  if {$depth > 24} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set found [chain_successor [[$inst findITerm Y] getNet] $chain [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return {}
}

proc reaches_port_net {net target depth} {
  if {$net eq $target} {
    return 1
  }
  if {$depth > 24} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      if {[reaches_port_net [[$inst findITerm Y] getNet] $target [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set lengths {}
set open_chains 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[$top_block findBTerm "$scan_in_port\[$chain\]"] getNet]
  set counts [dict create flop 0 segment 0]
  for {set step 0} {$step < 20000} {incr step} {
    set found [chain_successor $net $chain 0]
    if {$found eq ""} {
      break
    }
    dict incr counts [lindex $found 0]
    set net [lindex $found 1]
  }
  set scan_out_net [[$top_block findBTerm "$scan_out_port\[$chain\]"] getNet]
  set closed [reaches_port_net $net $scan_out_net 0]
  if {!$closed} {
    incr open_chains
  }
  lappend lengths "[dict get $counts flop]+[dict get $counts segment]"
}
dict set figures scan_chain_top_flops_and_segments [join $lengths ,]
dict set figures scan_chains_open $open_chains

# ROUTING MARKERS
if {$stage eq "5_1_grt"} {
  dict set figures overflow_markers [count_markers $reports/5_1_grt_congestion.rpt]
} elseif {$stage in {5_route final}} {
  dict set figures drc_markers [count_markers $reports/5_route_drc.rpt]
}

# FEED POINTS
# Each bump of the parent grid stands on an M9 strap of its net, VDD bumps a
# bump pitch apart on both axes and VSS bumps offset by half of it. Its pad
# feeds the strap at points a feed step apart over the pad's length.
if {$stage eq "3_place"} {
  set m9 [[ord::get_db_tech] findLayer M9]
  set strap_centres {}
  set strap_spans {}
  foreach net_name {VDD VSS} {
    set centres {}
    foreach swire [[$top_block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m9} {
          set centre [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
          lappend centres $centre
          dict lappend strap_spans $net_name $centre [list [dbu_to_um [$box yMin]] [dbu_to_um [$box yMax]]]
        }
      }
    }
    dict set strap_centres $net_name [lsort -real -unique $centres]
  }
  set die_width [dbu_to_um [[$top_block getDieArea] dx]]
  set die_height [dbu_to_um [[$top_block getDieArea] dy]]
  set first_vdd [lindex [dict get $strap_centres VDD] 0]
  set half_pad [expr {$bump_pad_size / 2}]
  set feed_lines {}
  set bump_count 0
  foreach net_name {VDD VSS} shift {0 0.5} {
    set points {}
    set x_target [expr {$first_vdd + $shift * $bump_pitch}]
    while {$x_target < $die_width} {
      set nearest ""
      foreach centre [dict get $strap_centres $net_name] {
        if {$nearest eq "" || abs($centre - $x_target) < abs($nearest - $x_target)} {
          set nearest $centre
        }
      }
      for {set y [expr {$bump_pitch / 2 + $shift * $bump_pitch}]} {$y + $half_pad < $die_height} \
          {set y [expr {$y + $bump_pitch}]} {
        incr bump_count
        # A point past the end of the strap feeds nothing: the pad's points
        # are kept where the strap under it runs.
        for {set offset -$half_pad} {$offset <= $half_pad} {set offset [expr {$offset + $feed_point_step}]} {
          set point_y [expr {$y + $offset}]
          set on_strap 0
          foreach {centre span} [dict get $strap_spans $net_name] {
            if {$centre == $nearest && $point_y >= [lindex $span 0] && $point_y <= [lindex $span 1]} {
              set on_strap 1
            }
          }
          if {$on_strap} {
            lappend points [format {["M9", %.3f, %.3f]} $nearest $point_y]
          }
        }
      }
      set x_target [expr {$x_target + $bump_pitch}]
    }
    lappend feed_lines "sources.$net_name = \[[join $points {, }]\]"
  }
  set channel [open $reports/feed_points.toml w]
  puts $channel [join $feed_lines \n]
  close $channel
  dict set figures feed_bumps $bump_count
}

# PICTURE
# At a small width the viewer leaves out the standard cells, so the layout is
# drawn at 0.25 um a pixel and scaled down.
set full_picture $build_dir/${stage}_full.png
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $full_picture
exec convert $full_picture -resize 900x900 $build_dir/${stage}_small.png
file delete $full_picture

# CONGESTION MAP
# The viewer's congestion heat map is empty in a batch session, so the
# global router's overflow report is drawn instead, at 2 pixels a micron:
# the banks and sampler macros in grey, each overflowing gcell in red.
if {$stage eq "5_1_grt"} {
  set scale 2.0
  set die [$top_block getDieArea]
  set width [expr {round([dbu_to_um [$die dx]] * $scale)}]
  set height [expr {round([dbu_to_um [$die dy]] * $scale)}]
  proc map_box {x_min y_min x_max y_max} {
    upvar scale scale height height
    return [format "rectangle %d,%d %d,%d" [expr {round($x_min * $scale)}] \
      [expr {round($height - $y_max * $scale)}] [expr {round($x_max * $scale)}] \
      [expr {round($height - $y_min * $scale)}]]
  }
  set commands [list "fill #c8c8c8"]
  foreach inst [$top_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend commands [map_box [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] \
        [dbu_to_um [$box xMax]] [dbu_to_um [$box yMax]]]
    }
  }
  # The global router writes its congestion report only when it ends with
  # overflow, so a clean route leaves no file and no red boxes.
  lappend commands "fill red"
  if {[file exists $reports/5_1_grt_congestion.rpt]} {
    set channel [open $reports/5_1_grt_congestion.rpt]
    foreach {match x_min y_min x_max y_max} [regexp -all -inline \
        {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} [read $channel]] {
      lappend commands [map_box $x_min $y_min [expr {$x_max + 1}] [expr {$y_max + 1}]]
    }
    close $channel
  } else {
    puts "report: no congestion report from the global route, so no overflow is drawn"
  }
  exec convert -size ${width}x$height xc:white -draw [join $commands " "] \
    $build_dir/5_1_grt_congestion.png
}

write_figures ${prefix}.tmp $figures
file rename -force ${prefix}.tmp ${prefix}.txt
