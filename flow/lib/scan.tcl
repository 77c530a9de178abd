# SCAN SWAP
# Every DFFHQN becomes the SDFH of the same drive and flavour. SDFH has D, SE,
# SI and QN, so the functional connections carry over by pin name. SE goes to
# the scan enable port's net at once and SI stays open until the stitch.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_port [$block findBTerm $::scan_enable_port]
  set enable_net [$enable_port getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $::scan_enable_port]
    $enable_port connect $enable_net
  }
  set count 0
  foreach inst [instances_by_master {^DFFHQNx}] {
    regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flop vt
    set scan_master [$db findMaster "[dict get $::scan_flop_map $flop]_ASAP7_75t_$vt"]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr count
  }
  set remaining [llength [instances_by_master {^(DFF|DHL|DLL)}]]
  if {$remaining > 0} {
    error "$remaining flops or latches have no scan twin"
  }
  puts "scan: $count flops swapped to SDFH"
  return $count
}

proc instances_by_master {pattern} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [[$inst getMaster] getName]]} {
      lappend result $inst
    }
  }
  return $result
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SCAN STITCH
# After global placement the scan flops are cut into one vertical stripe per
# chain, with equal counts. Each chain runs north through the west half of its
# stripe and back south through the east half, so it starts and ends at the
# south edge, where the scan ports are. The two stages of a synchronizer stay together,
# first stage first, so that no chain ends on a first stage.
proc stitch_scan_chains {} {
  set stripes [scan_stripes]
  set lengths {}
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set order {}
    foreach unit [lindex $stripes $chain] {
      lappend order {*}[lindex $unit 2]
    }
    connect_chain $chain $order
    lappend lengths [llength $order]
  }
  puts "scan: chain lengths $lengths"
  return $lengths
}

# The units of each chain in stitch order. A unit is {x y members}, and a
# synchronizer pair is one unit.
proc scan_stripes {} {
  set units {}
  set grouped {}
  foreach pair [synchronizer_pairs] {
    lassign $pair first second
    lassign [inst_centre $first] x y
    lappend units [list $x $y [list $first $second]]
    lappend grouped $first $second
  }
  foreach inst [instances_by_master {^SDFH}] {
    if {$inst in $grouped} {
      continue
    }
    lassign [inst_centre $inst] x y
    lappend units [list $x $y [list $inst]]
  }

  set units [lsort -integer -index 0 $units]
  set total [llength $units]
  set stripes {}
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set first [expr {$chain * $total / $::scan_chain_count}]
    set last [expr {($chain + 1) * $total / $::scan_chain_count - 1}]
    set stripe [lrange $units $first $last]
    set middle [expr {[llength $stripe] / 2}]
    set north [lsort -integer -index 1 [lrange $stripe 0 [expr {$middle - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $stripe $middle end]]
    lappend stripes [concat $north $south]
  }
  return $stripes
}

proc connect_chain {chain order} {
  set previous_net [scan_input_net $chain]
  foreach inst $order {
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous_net
    }
  }
  connect_scan_output $chain $previous_net
}

# The net on a chain's scan input port, made where the port has none.
proc scan_input_net {chain} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "$::scan_in_port\[$chain\]"]
  set scan_out [$block findBTerm "$::scan_out_port\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan ports of chain $chain are missing"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$::scan_in_port\[$chain\]"]
    $scan_in connect $net
  }
  return $net
}

# The RTL ties the scan outputs low, and synthesis puts a tie cell and a
# buffer on each. Both must go, because the old net keeps the port's name and
# a netlist written from the database would show two drivers on it.
proc connect_scan_output {chain net} {
  set scan_out [[ord::get_db_block] findBTerm "$::scan_out_port\[$chain\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    remove_constant_driver $old_net
  }
  $scan_out connect $net
}

# Removes a net that nothing reads, with its tie cell and any buffers between
# the two. A net that still has a load or a port is kept.
proc remove_constant_driver {net} {
  if {[$net getBTermCount] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set inst [$iterm getInst]
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      return
    }
    lappend drivers $inst
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set input [$inst findITerm A]
    set input_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    if {$input_net ne "NULL"} {
      remove_constant_driver $input_net
    }
  }
}

# First and second stages of each synchronizer. The first stages are found by
# name, the second as the flop whose D the first stage drives, through
# inverters and buffers, because the second stage takes the name of whatever
# wire its output joins after flattening.
proc synchronizer_pairs {} {
  set pairs {}
  foreach inst [instances_by_master {^SDFH}] {
    set matched 0
    foreach pattern $::synchronizer_first_stages {
      if {[string match $pattern [plain_name $inst]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set seconds [flops_fed_by [[$inst findITerm QN] getNet] 0]
    if {[llength $seconds] != 1} {
      error "synchronizer flop [plain_name $inst] feeds [llength $seconds] flops"
    }
    lappend pairs [list $inst [lindex $seconds 0]]
  }
  return $pairs
}

proc flops_fed_by {net depth} {
  set flops {}
  if {$net eq "NULL" || $depth > 4} {
    return $flops
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master_name] && $pin eq "D"} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV)} $master_name] && $pin eq "A"} {
      lappend flops {*}[flops_fed_by [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    }
  }
  return $flops
}

# Chains in the database, traced from each scan input port. Buffers that
# repair put on a chain are followed.
proc trace_scan_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set scan_in [$block findBTerm "$::scan_in_port\[$chain\]"]
    set scan_out [$block findBTerm "$::scan_out_port\[$chain\]"]
    set net [$scan_in getNet]
    set members {}
    set ends_at_port 0
    while {$net ne "NULL"} {
      set next [scan_successor $net 0]
      if {$next eq ""} {
        set ends_at_port [reaches_port $net $scan_out 0]
        break
      }
      if {$next in $members} {
        break
      }
      lappend members $next
      set net [[$next findITerm QN] getNet]
    }
    lappend chains [list $members $ends_at_port]
  }
  return $chains
}

proc scan_successor {net depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  if {$depth > 8} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set found [scan_successor [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc reaches_port {net bterm depth} {
  if {[$bterm getNet] eq $net} {
    return 1
  }
  if {$depth > 8} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      if {[reaches_port [[$inst findITerm Y] getNet] $bterm [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}
