# TOP SCAN STITCH
# The top's own flops are ordered as in a block: one vertical stripe per
# chain, north through the west half and back south through the east half.
# Segment c of every hardened block then joins chain c where it adds the
# least wire, between two units of the top's order, so a synchronizer pair
# is never split and no chain ends on a first stage.
proc stitch_top_chains {blocks} {
  set stripes [scan_stripes]
  set lengths {}
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set order [lindex $stripes $chain]
    foreach inst $blocks {
      set order [insert_block_segment $order $inst $chain]
    }
    lappend lengths [connect_top_chain $chain $order]
  }
  puts "scan: top cells on each chain $lengths, [llength $blocks] block segments on each"
  return $lengths
}

proc port_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {inst pin} {
  lassign [[$inst findITerm $pin] getAvgXY] found x y
  return [list $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A unit is {x y members}. A block segment enters the order as a unit whose
# member is {BLOCK inst}, placed at its scan input pin. Both ends of the chain
# are the scan ports.
proc insert_block_segment {order inst chain} {
  set entry [pin_centre $inst "$::scan_in_port\[$chain\]"]
  set exit [pin_centre $inst "$::scan_out_port\[$chain\]"]
  set points [list [port_centre "$::scan_in_port\[$chain\]"]]
  foreach unit $order {
    lappend points [lrange $unit 0 1]
  }
  lappend points [port_centre "$::scan_out_port\[$chain\]"]
  set best_index 0
  set best_cost ""
  for {set i 0} {$i < [llength $points] - 1} {incr i} {
    set before [lindex $points $i]
    set after [lindex $points [expr {$i + 1}]]
    set cost [expr {[distance $before $entry] + [distance $exit $after] - [distance $before $after]}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best_cost $cost
      set best_index $i
    }
  }
  return [linsert $order $best_index [list {*}$exit [list [list BLOCK $inst]]]]
}

proc connect_top_chain {chain order} {
  set block [ord::get_db_block]
  set previous_net [scan_input_net $chain]
  # Once the ports are buffered, the chain starts behind the input's buffer.
  set port_buffer [port_buffer_on $previous_net]
  if {$port_buffer ne ""} {
    set previous_net [[$port_buffer findITerm Y] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "[$port_buffer getName]_scan"]
      [$port_buffer findITerm Y] connect $previous_net
    }
  }

  set members 0
  foreach unit $order {
    foreach member [lindex $unit 2] {
      if {[lindex $member 0] eq "BLOCK"} {
        set previous_net [pass_block_segment [lindex $member 1] $chain $previous_net]
        continue
      }
      [$member findITerm SI] connect $previous_net
      set previous_net [scan_output_net $member]
      incr members
    }
  }

  # Once the ports are buffered, the chain ends on the output's buffer,
  # whose input the new stitch has left open.
  set old_net [[$block findBTerm "$::scan_out_port\[$chain\]"] getNet]
  if {$old_net ne "NULL"} {
    set driver [output_port_buffer $old_net]
    if {$driver ne ""} {
      [$driver findITerm A] connect $previous_net
      return $members
    }
  }
  connect_scan_output $chain $previous_net
  return $members
}

# The buffer that a port's net feeds, when that is its only load.
proc port_buffer_on {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set inst [[lindex $loads 0] getInst]
  if {[regexp {^BUF} [[$inst getMaster] getName]] && [[[lindex $loads 0] getMTerm] getName] eq "A"} {
    return $inst
  }
  return ""
}

# The buffer that drives an output port's net and nothing else, with its
# input open, as the new stitch leaves it.
proc output_port_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]] && [[$inst findITerm A] getNet] eq "NULL"
          && [llength [$net getITerms]] == 1} {
        return $inst
      }
    }
  }
  return ""
}

# The net that carries a flop's scan output. Once the tree is built, a flop
# whose output is a clock (the divider) has its data loads behind a buffer of
# their own, and the chain goes on from that buffer.
proc scan_output_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    [$inst findITerm QN] connect $net
    return $net
  }
  if {![$net isDoNotTouch]} {
    return $net
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$load getMaster] getName]]} {
      set copy [[$load findITerm Y] getNet]
      if {$copy ne "NULL" && ![$copy isDoNotTouch]} {
        return $copy
      }
    }
  }
  error "no data buffer on the clock net [$net getName] of [$inst getName] for its scan output"
}

# The RTL ties a block's scan inputs low and leaves its scan outputs open.
proc pass_block_segment {inst chain previous_net} {
  set block [ord::get_db_block]
  set input [$inst findITerm "$::scan_in_port\[$chain\]"]
  set output [$inst findITerm "$::scan_out_port\[$chain\]"]
  set tie_net [$input getNet]
  if {$tie_net ne "NULL"} {
    $input disconnect
    remove_constant_driver $tie_net
  }
  $input connect $previous_net
  set next_net [$output getNet]
  if {$next_net eq "NULL"} {
    set next_net [odb::dbNet_create $block "[plain_name $inst]_scan_out_$chain"]
    $output connect $next_net
  }
  return $next_net
}
