source flow/lib/util.tcl

set source $::env(HANDOFF_SOURCE)
read_db $source
set layout [ord::get_db_block]
if {[$layout getName] ne $design_top} {
  error "$source holds [$layout getName], not $design_top"
}

# Cells without a signal pin (taps, fill, decaps) stay out of both netlists.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

set netlist $::env(HANDOFF_NETLIST)
set supply_netlist $::env(HANDOFF_SUPPLY_NETLIST)
write_verilog -remove_cells $physical $netlist.tmp
write_verilog -include_pwr_gnd -remove_cells $physical $supply_netlist.tmp
foreach file [list $netlist $supply_netlist] {
  if {[file size $file.tmp] == 0} {
    error "the netlist $file is empty"
  }
  file rename -force $file.tmp $file
}
puts "netlist: $design_top from $source, [llength $physical] masters without signal pins left out"
