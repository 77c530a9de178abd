set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORTS)

# LIBRARIES
foreach file $::env(FLAT_LIBERTY) {
  read_liberty $file
}

# NETLISTS
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design tillite_l1

# PARASITICS
# The sign-off extraction writes DIVIDER | where a flat name holds a slash, and
# the reader must then use the same divider.
proc read_parasitics {file args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

# The top's file is read first. Read after the copies, it leaves every net that
# crosses into a copy partly annotated.
set copies [get_cells -filter "ref_name == l1_bank" *]
if {[llength $copies] == 0} {
  error "the top netlist holds no l1_bank"
}
read_parasitics $::env(FLAT_TOP_SPEF)
foreach copy $copies {
  read_parasitics $::env(FLAT_BANK_SPEF) -path [get_full_name $copy]
}
puts "COPIES [llength $copies]"

# CONSTRAINTS
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE func SIGNOFF_CORNER $corner SIGNOFF_ROLE $::env(FLAT_ROLE)] {
  set ::$name $value
  set ::env($name) $value
}
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# SCAN
# The functional mode holds the scan enable at 0 and the banks' scan inputs
# with it, as the top's sign-off holds them. The links between the chains are
# timed in the shift mode.
set scan_enable [get_ports -quiet scan_en]
set scan_loads {}
foreach net [get_nets -quiet u_bank*/scan_in*] {
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {![get_property $pin is_hierarchical]} {
      lappend scan_loads $pin
    }
  }
}
if {[llength $scan_enable] == 0 && [llength $scan_loads] == 0} {
  puts "SCAN no scan enable and no bank scan inputs"
} elseif {[llength $scan_enable] == 0 || [llength $scan_loads] == 0} {
  error "a scan enable without bank scan inputs, or the reverse"
} else {
  set_case_analysis 0 $scan_enable
  set_case_analysis 0 $scan_loads
  puts "SCAN scan_en and [llength $scan_loads] bank scan input loads held at 0"
}

# PORT BUDGETS
# The budgets count from the mean clock arrival at the top's own registers,
# as at the top's sign-off. Read flat, the SDC takes the mean over the banks'
# registers too, which stand 150 ps later, so each port delay that counts
# from a reference pin is set again against a top register clocked at the
# top's mean.
proc clock_arrival {pin} {
  with_output_to_variable report [list report_arrival -digits 4 [get_full_name $pin]]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    error "no clock arrival at [get_full_name $pin]: $report"
  }
  return [expr {($early + $late) / 2}]
}
proc top_reference_pin {clock_name} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock_name]] {
    if {![string match u_bank* [get_full_name $pin]]} {
      lappend arrivals [list [get_full_name $pin] [clock_arrival $pin]]
    }
  }
  if {[llength $arrivals] == 0} {
    error "no top registers on $clock_name"
  }
  set sum 0.0
  foreach item $arrivals {
    set sum [expr {$sum + [lindex $item 1]}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  set best [lindex $arrivals 0]
  foreach item $arrivals {
    if {abs([lindex $item 1] - $mean) < abs([lindex $best 1] - $mean)} {
      set best $item
    }
  }
  puts [format "REFERENCE %s %s %.1f for a mean of %.1f over %d registers" $clock_name \
    [lindex $best 0] [lindex $best 1] $mean [llength $arrivals]]
  return [lindex $best 0]
}

write_sdc -no_timestamp $report_dir/$corner.read.sdc
set channel [open $report_dir/$corner.read.sdc]
set sdc_lines [split [read $channel] \n]
close $channel
set references {}
set port_delays 0
foreach line $sdc_lines {
  if {![regexp {^set_(input|output)_delay } $line]} {
    continue
  }
  if {![regexp -- {-reference_pin \[get_pins \{[^\}]*\}\]} $line]} {
    continue
  }
  if {![regexp -- {-clock \[get_clocks \{([^\}]*)\}\]} $line -> clock_name]} {
    error "a port delay without a clock: $line"
  }
  if {![dict exists $references $clock_name]} {
    dict set references $clock_name [top_reference_pin $clock_name]
  }
  set reference [dict get $references $clock_name]
  regsub -- {-reference_pin \[get_pins \{[^\}]*\}\]} $line \
    "-reference_pin \[get_pins {$reference}\]" line
  eval $line
  incr port_delays
}
puts "PORT DELAYS $port_delays set again"

# The bank's RAMs ship only a typical view. Their derate sits in the bank's own
# SDC, which a flat run does not read, so it is repeated here.
set typical_only [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_64x28}]
if {[llength $typical_only] > 0} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}

# RESULTS
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set channel [open $report_dir/$corner.annotation.txt w]
puts $channel $annotation
close $channel

# A driver whose net reaches no other pin (an unread input, a spare gate, a
# dummy clock load, an unused RAM bit) has no delay to annotate, so it is
# counted apart from the drivers that the timing needs.
set section ""
set loaded {}
set unloaded 0
set partial 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section whole
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {$name eq "" || [string match -* $name]} {
    continue
  } elseif {$section eq "partial"} {
    incr partial
  } elseif {$section eq "whole"} {
    if {[llength [get_ports -quiet $name]] > 0} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    }
    set others 0
    if {[llength $net] > 0} {
      set others [expr {[llength [get_pins -quiet -of_objects $net]] \
        + [llength [get_ports -quiet -of_objects $net]] - 1}]
    }
    if {$others > 0} {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }
}
if {$section ne "partial"} {
  error "no parasitic annotation report"
}
puts "PARASITICS unannotated [llength $loaded] unloaded $unloaded partial $partial"
foreach name [lrange $loaded 0 19] {
  puts "  $name"
}

report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/$corner.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/$corner.hold.rpt

puts "SLACK setup [sta::time_sta_ui [sta::worst_slack_cmd max]]"
puts "SLACK hold [sta::time_sta_ui [sta::worst_slack_cmd min]]"
puts "UNIT [sta::unit_scale_abbreviation time][sta::unit_suffix time]"
