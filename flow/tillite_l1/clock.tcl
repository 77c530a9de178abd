# HELPERS
# Arrivals are read at the one corner loaded, SS, midway between the early
# and the late figure, as the port budgets count them.
set top_block [ord::get_db_block]
set clock_net [[$top_block findBTerm $clock_port] getNet]

proc clock_arrival {pin_name} {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin_name
  set text [sta::redirect_string_end]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at $pin_name"
  }
  return [expr {($early + $late) / 2}]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock pins of the top's own flops on core_clk and on axi_clk, and the mean
# arrival of a set of them.
proc flop_clock_pins {} {
  set core {}
  set axi {}
  set axi_root [[[[ord::get_db_block] findInst u_clock_mux.u_mux] findITerm Y] getNet]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {[behind_net $iterm $axi_root]} {
      lappend axi $iterm
    } else {
      lappend core $iterm
    }
  }
  return [list $core $axi]
}

proc behind_net {iterm root} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {$net eq $root} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [clock_arrival [iterm_name $iterm]]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Clock pins of the flops in a net's fan-in, through a few gates.
proc driving_flops {net depth} {
  if {$net eq "NULL" || $depth > 6} {
    return {}
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    return {}
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock]} {
    return {}
  }
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    return [list [$inst findITerm CLK]]
  }
  set flops {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend flops {*}[driving_flops [$iterm getNet] [expr {$depth + 1}]]
    }
  }
  return $flops
}

proc refresh_clock_timing {} {
  detailed_placement
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# A net of the free core_clk tree: buffers only, up to the clock port.
proc on_free_tree {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq $::clock_net} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Every net of the free tree that is no tap of its own, with the arrival at
# its driver's output and the driver's place.
proc tree_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match clknet_tap_* [$net getName]]
        || [string match clknet_trim_* [$net getName]] || [string match clknet_branch* [$net getName]]
        || ![on_free_tree $net]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    lappend nets [list $net [clock_arrival [iterm_name $driver]] [lrange [$driver getAvgXY] 1 2]]
  }
  return $nets
}

# The sink's own tap, fed from the net whose estimate comes closest to the
# target. Returns the estimate of the sink's arrival.
proc hang_on_tree {iterm target nets correction} {
  set block [ord::get_db_block]
  lassign [$iterm getAvgXY] found sink_x sink_y
  set best ""
  set best_error ""
  foreach candidate $nets {
    lassign $candidate net arrival location
    lassign $location x y
    set distance [dbu_to_um [expr {abs($x - $sink_x) + abs($y - $sink_y)}]]
    if {$distance > $::tap_radius_um} {
      continue
    }
    set estimate [expr {$arrival + $::tap_stage_ps + $::tap_wire_ps_per_um * $distance}]
    set error [expr {abs($estimate + $correction - $target)}]
    if {$best_error eq "" || $error < $best_error} {
      set best_error $error
      set best [list $net $estimate]
    }
  }
  if {$best eq ""} {
    error "no tree net within $::tap_radius_um um of [iterm_name $iterm]"
  }
  set name [string map {/ _ . _ \[ _ \] _} [iterm_name $iterm]]
  set tap [$block findInst "clkbuf_tap_$name"]
  if {$tap eq "NULL"} {
    set master [[ord::get_db] findMaster $::tap_master]
    set tap [odb::dbInst_create $block $master "clkbuf_tap_$name"]
    set tap_net [odb::dbNet_create $block "clknet_tap_$name"]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    $iterm disconnect
    $iterm connect $tap_net
    $tap setLocation $sink_x [expr {$sink_y - [$master getHeight] / 2}]
    $tap setPlacementStatus PLACED
  }
  [$tap findITerm A] disconnect
  [$tap findITerm A] connect [lindex $best 0]
  return [lindex $best 1]
}

# Taps for a set of sinks, each with its target, chosen twice: the second
# choice corrects the estimate by the error measured after the first.
proc hang_sinks {sinks} {
  set nets [tree_nets]
  set estimates {}
  foreach {iterm target} $sinks {
    lappend estimates [hang_on_tree $iterm $target $nets 0.0]
  }
  refresh_clock_timing
  set nets [tree_nets]
  foreach {iterm target} $sinks estimate $estimates {
    set error [expr {[clock_arrival [iterm_name $iterm]] - $estimate}]
    hang_on_tree $iterm $target $nets $error
  }
  refresh_clock_timing
  foreach {iterm target} $sinks {
    set tap [[net_driver [$iterm getNet]] getInst]
    puts [format "clock: %s from %s, target %.1f ps, %.1f ps" [iterm_name $iterm] \
      [[[$tap findITerm A] getNet] getName] $target [clock_arrival [iterm_name $iterm]]]
  }
}

# A branch of its own from the clock port to a sink that must see the clock
# well ahead of the registers. It runs along the south strip and, for a sink
# above the lower bank row, up the vertical channel and along the horizontal
# one, with a buffer at every branch step and one beside the sink.
proc branch_points {sink_x sink_y} {
  set block [ord::get_db_block]
  set port_box [[$block findBTerm $::clock_port] getBBox]
  set core [$block getCoreArea]
  set lower [[bank_of 0] getBBox]
  set strip_y [expr {[$core yMin] + [um $::branch_strip_offset_um]}]
  set start [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] $strip_y]
  set upper [[bank_of 2] getBBox]
  if {$sink_y < [$lower yMax]} {
    set corners [list $start [list $sink_x $strip_y] \
      [list $sink_x [expr {min($sink_y, [$lower yMin] - [um $::macro_halo])}]]]
  } elseif {$sink_y > [$upper yMax]} {
    set channel_x [expr {([$lower xMax] + [[[bank_of 1] getBBox] xMin]) / 2}]
    set north_y [expr {([$upper yMax] + [$core yMax]) / 2}]
    set corners [list $start [list $channel_x $strip_y] [list $channel_x $north_y] \
      [list $sink_x $north_y]]
  } else {
    set channel_x [expr {([$lower xMax] + [[[bank_of 1] getBBox] xMin]) / 2}]
    set channel_y [expr {([$lower yMax] + [[[bank_of 2] getBBox] yMin]) / 2}]
    set corners [list $start [list $channel_x $strip_y] [list $channel_x $channel_y] \
      [list $sink_x $channel_y]]
  }
  set step [um $::branch_step_um]
  set points [list $start]
  set carried 0
  for {set i 1} {$i < [llength $corners]} {incr i} {
    lassign [lindex $corners [expr {$i - 1}]] x0 y0
    lassign [lindex $corners $i] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set at [expr {$step - $carried}]} {$at < $length} {incr at $step} {
      set fraction [expr {double($at) / $length}]
      lappend points [list [expr {round($x0 + $fraction * ($x1 - $x0))}] \
        [expr {round($y0 + $fraction * ($y1 - $y0))}]]
    }
    set carried [expr {($carried + $length) % $step}]
  }
  lappend points [lindex $corners end]
  return $points
}

# One buffer at the port drives every branch, so that the register tree's
# root sees a single load more.
proc branch_root {} {
  set block [ord::get_db_block]
  set root [$block findInst clkbuf_branch_root]
  if {$root ne "NULL"} {
    return [[$root findITerm Y] getNet]
  }
  set master [[ord::get_db] findMaster $::branch_master]
  set root [odb::dbInst_create $block $master clkbuf_branch_root]
  set net [odb::dbNet_create $block clknet_branch_root]
  $net setSigType CLOCK
  [$root findITerm A] connect $::clock_net
  [$root findITerm Y] connect $net
  set port_box [[$block findBTerm $::clock_port] getBBox]
  $root setLocation [$port_box xMin] [expr {[[$block getCoreArea] yMin] + [um $::branch_strip_offset_um]}]
  $root setPlacementStatus PLACED
  return $net
}

proc build_branch {iterm} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::branch_master]
  set name [string map {/ _ . _ \[ _ \] _} [iterm_name $iterm]]
  lassign [$iterm getAvgXY] found sink_x sink_y
  set upstream [branch_root]
  set index 0
  foreach point [branch_points $sink_x $sink_y] {
    lassign $point x y
    set buffer [odb::dbInst_create $block $master "clkbuf_branch_${name}_$index"]
    set net [odb::dbNet_create $block "clknet_branch_${name}_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set upstream $net
    incr index
  }
  $iterm disconnect
  $iterm connect $upstream
  return $index
}

# Delay buffers right in front of a sink that the tree reaches early. The
# chain is built once from the estimate, measured, and built again with the
# measured delay of a stage.
proc build_trim {iterm stages} {
  set block [ord::get_db_block]
  set name [string map {/ _ . _ \[ _ \] _} [iterm_name $iterm]]
  for {set stage 0} {1} {incr stage} {
    set buffer [$block findInst "clkbuf_trim_${name}_$stage"]
    if {$buffer eq "NULL"} {
      break
    }
    set upstream [[$buffer findITerm A] getNet]
    set downstream [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    foreach load [$downstream getITerms] {
      $load disconnect
      $load connect $upstream
    }
    odb::dbNet_destroy $downstream
  }
  set master [[ord::get_db] findMaster $::trim_master]
  lassign [$iterm getAvgXY] found x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $master "clkbuf_trim_${name}_$stage"]
    set net [odb::dbNet_create $block "clknet_trim_${name}_$stage"]
    $net setSigType CLOCK
    set upstream [$iterm getNet]
    $iterm disconnect
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x [expr {$y - [$master getHeight] * (1 + $stage)}]
    $buffer setPlacementStatus PLACED
  }
}

proc trim_sinks {sinks} {
  set before {}
  set counts {}
  foreach {iterm target} $sinks {
    set arrival [clock_arrival [iterm_name $iterm]]
    set stages [expr {max(0, int(round(($target - $arrival) / $::trim_stage_ps)))}]
    lappend before $arrival
    lappend counts $stages
    build_trim $iterm $stages
  }
  refresh_clock_timing
  foreach {iterm target} $sinks arrival $before stages $counts {
    if {$stages == 0} {
      continue
    }
    set stage_ps [expr {([clock_arrival [iterm_name $iterm]] - $arrival) / $stages}]
    build_trim $iterm [expr {max(0, int(round(($target - $arrival) / $stage_ps)))}]
  }
  refresh_clock_timing
  foreach {iterm target} $sinks arrival $before {
    puts [format "clock: %s trimmed from %.1f to %.1f ps, target %.1f ps" [iterm_name $iterm] \
      $arrival [clock_arrival [iterm_name $iterm]] $target]
  }
}

# REGIONAL ROOTS
# The north strip, the east column and the bank channels lie away from the
# south strip. On one tree with it, the builder's upper levels stood in the
# bank channels, and their nets routed round the pins under the banks with up
# to 600 ps of wire delay. Each of the three regions gets a root buffer and a
# tree of its own, built in a session of its own with the south strip's sinks off
# the net. The trunk that the builder lays to the roots is then removed,
# and the roots are fed by branches from the clock port after the south
# strip's tree is built. The builder fails (CTS-0065) when it runs twice in
# one session.
set pin_rows_height_um 8.0
set north_limit [[[bank_of 2] getBBox] yMax]
set east_limit [[[bank_of 1] getBBox] xMax]
set south_limit [[[bank_of 1] getBBox] yMin]
# The divider and the clock mux join the south strip's tree wherever they
# stand: the builder follows a region's tree through the mux into the
# register block's clock, which must be built once, in the tree session.
# The banks and sampler macros are hung on the tree by their own taps, so
# they join no region's tree either: on one with the upper banks, the
# channel's 139 registers were clocked at 2.8 ns (a trial of this floorplan).
proc region_of {inst} {
  if {[[$inst getMaster] isBlock] || [regexp {^(divided_clk_reg|u_clock_mux\.)} [plain_name $inst]]} {
    return south
  }
  lassign [$inst getLocation] x y
  if {$y > $::north_limit} {
    return north
  }
  if {$y > $::south_limit} {
    return [expr {$x > $::east_limit ? "east" : "channel"}]
  }
  return south
}
set regions {north east channel}

set south_sink_file $build_dir/reports/clock_south_sinks.txt
if {$clock_part eq "regions"} {
  set region_roots {}
  foreach iterm [$clock_net getITerms] {
    dict lappend region_sinks [region_of [$iterm getInst]] $iterm
  }
  foreach region $regions {
    set sinks [dict get $region_sinks $region]
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set root [odb::dbInst_create $top_block [[ord::get_db] findMaster $clock_root_buffer] \
      clkbuf_${region}_root]
    set net [odb::dbNet_create $top_block clknet_${region}_root]
    $net setSigType CLOCK
    [$root findITerm Y] connect $net
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    [$root findITerm A] connect $clock_net
    $root setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $root setPlacementStatus PLACED
    lappend region_roots $root
    puts "clock: $region region, [llength $sinks] sinks on clkbuf_${region}_root"
  }
  set channel [open $south_sink_file w]
  foreach iterm [dict get $region_sinks south] {
    puts $channel [iterm_name $iterm]
    $iterm disconnect
  }
  close $channel
  detailed_placement

  # The register block's generated clock is left out, so that its tree is
  # built once, with the south strip's.
  delete_generated_clock [get_clocks axi_clk]
  configure_cts_characterization -max_slew $clock_max_slew
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_max_diameter $cluster_diameter \
    -sink_clustering_size $cluster_size -no_obstruction_aware -repair_clock_nets

  proc clear_trunk {net} {
    set removed 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {$inst in $::region_roots} {
        $iterm disconnect
        continue
      }
      # A dummy load drives nothing.
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        incr removed [clear_trunk $output]
        odb::dbNet_destroy $output
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    return $removed
  }
  puts "clock: [clear_trunk $clock_net] trunk buffers removed"

  # The builder names its buffers, loads and nets afresh in every session, so
  # what it left in the regions' trees is renamed, and the second build
  # crashes on no name of its own.
  proc rename_tree {net} {
    set renamed 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(clkbuf|delaybuf|load_slew|clkload|wire)} [$inst getName]]} {
        continue
      }
      $inst rename "region_[$inst getName]"
      incr renamed
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        incr renamed [rename_tree [$output getNet]]
        [$output getNet] rename "region_[[$output getNet] getName]"
      }
    }
    return $renamed
  }
  proc gated_nets {net} {
    set nets {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets {*}[gated_nets [[$inst findITerm Y] getNet]]
      }
    }
    return $nets
  }
  set renamed 0
  foreach root $region_roots {
    set net [[$root findITerm Y] getNet]
    foreach tree_net [concat [list $net] [gated_nets $net]] {
      incr renamed [rename_tree $tree_net]
    }
  }
  foreach inst [$top_block getInsts] {
    if {[string match clkload* [$inst getName]]} {
      $inst rename "region_[$inst getName]"
      incr renamed
    }
  }
  puts "clock: $renamed cells and nets of the regions' trees renamed"
  return
}

# SOUTH SINKS
set channel [open $south_sink_file]
foreach pin_name [split [string trim [read $channel]] \n] {
  regexp {^(.*)/([^/]+)$} $pin_name -> inst_name mterm_name
  [[$top_block findInst $inst_name] findITerm $mterm_name] connect $clock_net
}
close $channel
set region_roots [lmap region $regions {$top_block findInst clkbuf_${region}_root}]

# MACRO CLOCK PINS
# The builder would put the sampler macros and the banks on a tree of their
# own and delay the whole register tree behind them by the banks' insertion.
# Their clock pins leave the net for the build and are hung on the register
# tree afterwards, each at its own target.
set sampler_clock_pins {}
foreach index {0 1} {
  set iterm [[sampler_macro_of $index] findITerm clk]
  lappend sampler_clock_pins $iterm
  $iterm disconnect
}
set bank_clock_pins {}
foreach index {0 1 2 3} {
  set iterm [[bank_of $index] findITerm $clock_port]
  lappend bank_clock_pins $iterm
  $iterm disconnect
}

# DIVIDER
# The divided clock passes the divider's output inverter and the test clock
# mux before its own tree. Both are kit logic cells, sized for data. They are
# made strong and put beside the divider so that the hop adds little.
set divider [$top_block findInst divided_clk_reg]
set clock_mux [$top_block findInst u_clock_mux.u_mux]
set divider_inverter [[net_driver [[$clock_mux findITerm A1] getNet]] getInst]
$divider_inverter swapMaster [[ord::get_db] findMaster INVx4_ASAP7_75t_L]
$clock_mux swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_L]
lassign [$divider getLocation] divider_x divider_y
$divider_inverter setLocation [expr {$divider_x + [[$divider getMaster] getWidth]}] $divider_y
$clock_mux setLocation [expr {$divider_x + [[$divider getMaster] getWidth] \
  + [[$divider_inverter getMaster] getWidth]}] $divider_y
detailed_placement

# TREE
configure_cts_characterization -max_slew $clock_max_slew
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_max_diameter $cluster_diameter \
  -sink_clustering_size $cluster_size -no_obstruction_aware -repair_clock_nets

# The rows under the lower banks carry the escapes of the banks' pins. A trunk
# buffer that the builder leaves there routed its 2 um output net round the
# crowd with 400 ps of wire delay, so every buffer that drives no register
# is moved down out of those rows.
set pin_rows_bottom [expr {$south_limit - [um $pin_rows_height_um]}]
set moved 0
foreach inst [$top_block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y > $pin_rows_bottom && $y < $south_limit} {
    $inst setLocation $x [expr {$pin_rows_bottom - [[$inst getMaster] getHeight]}]
    incr moved
  }
}
puts "clock: $moved trunk buffers moved out of the rows under the banks"
refresh_clock_timing

# TARGETS
# Every target is the mean arrival at the top's core_clk flops at SS. A bank
# pin is due earlier by the bank's insertion delay, taken as the middle of the
# view's clock tree path range.
lassign [flop_clock_pins] core_flops axi_flops
set south_flops {}
foreach iterm $core_flops {
  if {[region_of [$iterm getInst]] eq "south"} {
    lappend south_flops $iterm
  }
}
set flop_mean [mean_arrival $south_flops]
proc view_insertion {corner} {
  set channel [open [macro_liberty l1_bank $corner]]
  set text [read $channel]
  close $channel
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" \
        $text -> value]} {
      error "no $kind in the $corner bank view"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}
set bank_insertion [view_insertion SS]
puts [format "clock: flop mean %.1f ps, bank insertion %.1f ps at SS" $flop_mean $bank_insertion]

# EARLY PORT FLOPS
# The core_clk flops that drive an AXI output have what the register block's
# budget leaves of the core cycle, and the far east end of the strip is
# reached late by the tree. They are clocked a little ahead of the mean.
set port_flops {}
foreach bterm [$top_block getBTerms] {
  if {![string match axi_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  foreach iterm [driving_flops [$bterm getNet] 0] {
    if {$iterm ni $port_flops && $iterm ni $axi_flops} {
      lappend port_flops $iterm
    }
  }
}

# They stand together at the east edge, so one buffer at their centroid
# drives them all and is fed by a branch of its own.
set port_group [odb::dbInst_create $top_block [[ord::get_db] findMaster $tap_master] clkbuf_port_flops]
set port_net [odb::dbNet_create $top_block clknet_port_flops]
$port_net setSigType CLOCK
[$port_group findITerm Y] connect $port_net
set sum_x 0
set sum_y 0
foreach iterm $port_flops {
  lassign [$iterm getAvgXY] found x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  $iterm disconnect
  $iterm connect $port_net
}
$port_group setLocation [expr {$sum_x / [llength $port_flops]}] [expr {$sum_y / [llength $port_flops]}]
$port_group setPlacementStatus PLACED
set port_group_input [$port_group findITerm A]

# BRANCHES
# The banks are due a bank insertion ahead of the registers, the divider the
# divided clock's own latency ahead, and the port flops a little. Each is fed
# by a branch from the port, which loads the register tree with nothing, and
# the branch is then trimmed to its target.
set divider_clock [$divider findITerm CLK]
set axi_lag [expr {[mean_arrival $axi_flops] - [clock_arrival [iterm_name $divider_clock]]}]
set region_inputs [lmap root $region_roots {$root findITerm A}]
foreach iterm [concat $bank_clock_pins [list $divider_clock $port_group_input] $region_inputs] {
  puts "clock: [iterm_name $iterm] on a branch of [build_branch $iterm] buffers"
}
refresh_clock_timing

# ROOT DELAY
# The branches up the bank channel reach the upper banks and the regions
# later than the south strip's tree reaches its flops, and a trim only adds
# delay. The south tree's root gets a chain of delay buffers that makes up
# the largest of those leads, and the trims then settle the rest.
set region_flops {}
foreach region $regions {
  dict set region_flops $region {}
}
foreach iterm $core_flops {
  set region [region_of [$iterm getInst]]
  if {$region ne "south"} {
    dict lappend region_flops $region $iterm
  }
}
# The upper banks' requests cross the bank channel from the south strip, so
# the upper banks are clocked that much later than the lower ones. Their
# responses have the slack to spare.
set upper_bank_lag_ps 50.0
set bank_lags [list 0.0 0.0 $upper_bank_lag_ps $upper_bank_lag_ps]
set south_mean [mean_arrival $south_flops]
set lateness 0.0
foreach iterm $bank_clock_pins lag $bank_lags {
  set lateness [expr {max($lateness, [clock_arrival [iterm_name $iterm]] + $bank_insertion - $lag \
    - $south_mean)}]
}
foreach region $regions {
  set region_mean [mean_arrival [dict get $region_flops $region]]
  puts [format "clock: %s region, %d flops at %.1f ps, south flops at %.1f ps" $region \
    [llength [dict get $region_flops $region]] $region_mean $south_mean]
  set lateness [expr {max($lateness, $region_mean - $south_mean)}]
}
set root_stage_ps 26.0
set root_stages [expr {int(ceil($lateness / $root_stage_ps))}]
set upstream $clock_net
set root_loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clkbuf_branch_root"} {
    lappend root_loads $iterm
  }
}
set port_box [[$top_block findBTerm $clock_port] getBBox]
set master [[ord::get_db] findMaster $trim_master]
for {set stage 0} {$stage < $root_stages} {incr stage} {
  set buffer [odb::dbInst_create $top_block $master clkbuf_root_delay_$stage]
  set net [odb::dbNet_create $top_block clknet_root_delay_$stage]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
  $buffer setLocation [$port_box xMax] [expr {[[$top_block getCoreArea] yMin] \
    + [um $branch_strip_offset_um] + ($stage + 1) * [$master getHeight]}]
  $buffer setPlacementStatus PLACED
  set upstream $net
}
foreach iterm $root_loads {
  $iterm disconnect
  $iterm connect $upstream
}
refresh_clock_timing
puts [format "clock: south tree %.1f ps behind the latest branch, %d root delay stages, south flops %.1f ps" \
  $lateness $root_stages [mean_arrival $south_flops]]

# TRIM
set flop_mean [mean_arrival $core_flops]
set sinks [list $divider_clock [expr {$flop_mean - $axi_lag}]]
foreach iterm $bank_clock_pins lag $bank_lags {
  lappend sinks $iterm [expr {$flop_mean - $bank_insertion + $lag}]
}
set group_stage [expr {[mean_arrival $port_flops] - [clock_arrival [iterm_name $port_group_input]]}]
lappend sinks $port_group_input [expr {$flop_mean - $port_flop_lead_ps - $group_stage}]
foreach region $regions input $region_inputs {
  set region_lag [expr {[mean_arrival [dict get $region_flops $region]] - [clock_arrival [iterm_name $input]]}]
  lappend sinks $input [expr {$flop_mean - $region_lag}]
}
trim_sinks $sinks

# DIVIDER CLOCK PATH
# The divider's output and its inverter carry the divided clock to the mux,
# and also feed the next scan flop and logic. Hold repair would buffer those
# nets and delay the divided clock with them, all the more because the
# divider is clocked early. The other loads move behind cells of their own,
# and the clock path is marked so that repair leaves it alone.
proc split_loads {net keep name} {
  set block [ord::get_db_block]
  set moved {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $keep} {
      lappend moved $iterm
    }
  }
  if {[llength $moved] == 0} {
    return
  }
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $block ${name}_out]
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output
  }
  set driver [[net_driver $net] getInst]
  $cell setLocation {*}[$driver getLocation]
  $cell setPlacementStatus PLACED
}
set divider_output [[$divider findITerm QN] getNet]
set inverter_output [[$divider_inverter findITerm Y] getNet]
split_loads $inverter_output [list $clock_mux] divider_clock_copy
split_loads $divider_output [list $divider_inverter] divider_data_copy
foreach object [list $divider_output $inverter_output $divider_inverter $clock_mux] {
  $object setDoNotTouch 1
}
refresh_clock_timing

# REFINE
# The divider's loads moved after the trim, and a trim stage is coarse, so
# the register block and the port flops are measured again and their chains
# lengthened or shortened by the stages they still miss. The register block
# is clocked a little after the core flops, because its AXI outputs start
# from core_clk flops and the register block's paths into core_clk have
# hundreds of picoseconds to spare.
proc trim_length {iterm} {
  set name [string map {/ _ . _ \[ _ \] _} [iterm_name $iterm]]
  set stages 0
  while {[[ord::get_db_block] findInst "clkbuf_trim_${name}_$stages"] ne "NULL"} {
    incr stages
  }
  return $stages
}

proc refine_trim {iterm measured target stage_ps} {
  set stages [trim_length $iterm]
  set extra [expr {int(round(($target - $measured) / $stage_ps))}]
  set stages [expr {max(0, $stages + $extra)}]
  build_trim $iterm $stages
  return $stages
}

set axi_offset_ps 10.0
set divider_stage_ps 23.0
set port_stage_ps 26.0
set flop_mean [mean_arrival $core_flops]
set stages [refine_trim $divider_clock [mean_arrival $axi_flops] [expr {$flop_mean + $axi_offset_ps}] \
  $divider_stage_ps]
puts "clock: divider trim of $stages stages"
set stages [refine_trim $port_group_input [mean_arrival $port_flops] \
  [expr {$flop_mean - $port_flop_lead_ps}] $port_stage_ps]
puts "clock: port flop trim of $stages stages"
refresh_clock_timing

# LOCAL TAPS
# The sampler macros join the register tree at its mean, each from a tree
# net close by, once every trim is in. Hung before the trim, sampler 1 took
# a leaf of the east region's tree, whose input the trim then delayed: it
# was clocked at 663.4 ps at SS against its estimate of 565.7, 103 ps after
# its registers at FF, and missed the macro's 50 ps hold by 50 ps there
# (top route 2).
set flop_mean [mean_arrival $core_flops]
set sinks {}
foreach iterm $sampler_clock_pins {
  lappend sinks $iterm $flop_mean
}
hang_sinks $sinks

# SCAN-MODE CLOCK
# In scan mode the register block takes core_clk through the clock mux's B1
# input. The builder balanced that input with a chain of delay buffers, and
# the root delay and trims that the flow adds afterwards came on top: in top
# route 2 the register block was clocked at 0.99 ns at SS in the shift mode
# against a core mean of 0.58 ns, and every AXI input missed hold by up to
# 363 ps. The input is hung again from the tree at the arrival that puts the
# register block at the core mean, and the chain, left without loads, goes.
set mux_b1 [$clock_mux findITerm B1]
set mux_y [iterm_name [$clock_mux findITerm Y]]
set mux_stage [expr {[clock_arrival $mux_y] - [clock_arrival [iterm_name [$clock_mux findITerm A1]]]}]
set axi_tree [expr {[mean_arrival $axi_flops] - [clock_arrival $mux_y]}]
set old_b1_net [$mux_b1 getNet]
$clock_mux setDoNotTouch 0
hang_sinks [list $mux_b1 [expr {[mean_arrival $core_flops] - $axi_tree - $mux_stage}]]
$clock_mux setDoNotTouch 1
set removed 0
set net $old_b1_net
while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
  set driver [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^(delaybuf|clkbuf)} [$driver getName]] || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    break
  }
  set upstream [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  set net $upstream
}
refresh_clock_timing
puts [format "clock: mux input B1 hung again, %d idle buffers removed, B1 at %.1f ps at SS" $removed \
  [clock_arrival [iterm_name $mux_b1]]]

# RESULT
set flop_mean [mean_arrival $core_flops]
puts [format "clock: core flops %.1f ps, register block flops %.1f ps at SS" $flop_mean \
  [mean_arrival $axi_flops]]
foreach iterm [concat $sampler_clock_pins $bank_clock_pins] {
  puts [format "clock: %s %.1f ps at SS" [iterm_name $iterm] [clock_arrival [iterm_name $iterm]]]
}
puts [format "clock: %d port flops %.1f ps at SS" [llength $port_flops] [mean_arrival $port_flops]]

# SCAN CHAINS ALONG THE LEAVES
# The chains are stitched again once the tree's buffers are legal.
detailed_placement
global_connect
source flow/lib/scan.tcl
source flow/lib/top_scan.tcl
source flow/lib/top_restitch.tcl
restitch_top_chains_by_leaf [lmap index {0 1 2 3} {bank_of $index}]

# TREE HELD
# The setup repair that follows in this session may give any cell its SLVT
# flavour, and it took the tree's buffers too: without this mark it gave
# fifteen of them, the south strip's root delay chain and the first levels of
# its tree among them, their SLVT flavour, and the core_clk mean fell 29.6 ps
# at SS after every target above was set. The port flops then came after the
# mean instead of ahead of it and the register block 45 ps after it (run 28).
# Every buffer that drives the tree is therefore dont_touch from here until
# the routed layout's port skew edits, which lift the mark (port_skew.tcl).
# No repair buffers a clock net, so no repair needs to move such a
# buffer's pins.
proc tree_buffers {} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      lappend buffers $inst
    }
  }
  return $buffers
}
set held 0
foreach inst [tree_buffers] {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "clock: $held tree buffers held dont_touch through the repairs"
