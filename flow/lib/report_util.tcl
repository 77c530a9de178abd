# Worst slack and endpoint count for each pair of start and end registers,
# with bit indices folded, so that the failing units show at a glance.
proc path_groups {min_max file} {
  set groups {}
  foreach path [find_timing_paths -path_delay $min_max -group_path_count 5000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -slack_max 0] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    regsub -all {\[[0-9]+\]} "$start -> $end" {[*]} key
    set slack [get_property $path slack]
    if {[dict exists $groups $key]} {
      lassign [dict get $groups $key] worst count
      dict set groups $key [list [expr {min($worst, $slack)}] [incr count]]
    } else {
      dict set groups $key [list $slack 1]
    }
  }
  set rows {}
  dict for {key value} $groups {
    lappend rows [list {*}$value $key]
  }
  set channel [open $file w]
  puts $channel [format "%9s %6s  %s" slack_ps paths "start -> end"]
  foreach row [lsort -real -index 0 $rows] {
    puts $channel [format "%9.1f %6d  %s" {*}$row]
  }
  close $channel
}

# The worst setup and hold paths, with the pins' slew, load and fanout.
proc report_worst_paths {prefix} {
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 1 > ${prefix}_setup_paths.txt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 1 > ${prefix}_hold_paths.txt
}

# Overflow and violations are counted in the routers' own marker files.
proc count_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}
