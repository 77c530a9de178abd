source flow/lib/util.tcl
set source $::env(EXTRACT_SOURCE)
set target $::env(EXTRACT_TARGET)

# EXTRACTION FOR THE FOURTH ECO ROUND
# The third round's routed layout is extracted with the platform's rules, as
# sign-off does, and the SPEF is what the fourth round's sessions read.
# Nothing is saved to the database.
#
# The cut layers' resistance (V1 to V8) comes with the database: the
# floorplan stage's set_layer_rc -via (the platform's setRC.tcl, in
# kilohms) stores it in the technology, and sign-off sets the same values
# before it extracts. This session checks that each cut layer holds the
# platform's value and stops otherwise. On the third round's layout the
# SPEF written here gave the path session the same 94 pins over 272 ps and
# the same 15 repeaters as sign-off's own SPEF of that layout.
read_db $build_dir/$source.odb
set channel [open $platform_dir/setRC.tcl]
set text [read $channel]
close $channel
set cuts 0
foreach {line layer kilohms} [regexp -all -inline -line \
    {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if {$tech_layer eq "NULL"} {
    error "extract: no layer $layer in the technology"
  }
  set ohms [expr {$kilohms * 1000.0}]
  if {abs([$tech_layer getResistance] - $ohms) > 1e-6} {
    error "extract: $layer holds [$tech_layer getResistance] ohm a cut, the platform states $ohms"
  }
  puts [format "extract: %s %.1f ohm a cut" $layer $ohms]
  incr cuts
}
# V9 joins M8 and M9, which carry the power grid only (signals end on M7).
if {$cuts < 8} {
  error "extract: $cuts cut resistances read from setRC.tcl, 8 expected (V1 to V8)"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$target.spef.tmp
file rename -force $build_dir/$target.spef.tmp $build_dir/$target.spef
