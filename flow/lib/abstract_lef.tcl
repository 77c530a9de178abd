source flow/lib/util.tcl

read_lefs
read_db $::env(ABSTRACT_SOURCE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set lef_file $::env(ABSTRACT_LEF)

# SUPPLY PINS
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    error "no $net pin in [$block getName]"
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {[lsort -unique $layers] ne $supply_pin_layer} {
    error "$net pins are on [lsort -unique $layers], not on $supply_pin_layer"
  }
}

# RESERVED TRACKS
# The block keeps every reserved track under an obstruction as wide as a
# wire, so their centres are read back from those obstructions.
set die [$block getDieArea]
set layer [$tech findLayer $reserved_layer]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $layer} {
    continue
  }
  if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
    continue
  }
  lappend reserved [expr {([$box yMin] + [$box yMax]) / 2}]
}
set reserved [lsort -integer -unique $reserved]
if {[llength $reserved] < 2} {
  error "no reserved $reserved_layer tracks in [$block getName]"
}

# OBSTRUCTION BARS
# A bar covers the block's own tracks between two reserved ones, and stops a
# wire's half width and a spacing short of each reserved track.
set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
set bars {}
set bottom [$die yMin]
foreach centre $reserved {
  if {$centre - $clearance > $bottom} {
    lappend bars [list $bottom [expr {$centre - $clearance}]]
  }
  set bottom [expr {$centre + $clearance}]
}
if {$bottom < [$die yMax]} {
  lappend bars [list $bottom [$die yMax]]
}

# PIN LAYER OBSTRUCTIONS
# On the pin layer the cover leaves every pin free, so that the top reaches
# the signal pins from outside and lands its supply vias on the M5 straps.
# The die is cut into slabs at the pins' x edges, and each slab is covered
# wherever no pin spans it.
set pin_layer [$tech findLayer $supply_pin_layer]
set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $pin_layer} {
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set edges [list [$die xMin] [$die xMax]]
foreach box $pin_boxes {
  lappend edges [lindex $box 0] [lindex $box 2]
}
set edges [lsort -integer -unique $edges]
set pin_cover {}
for {set i 1} {$i < [llength $edges]} {incr i} {
  set left [lindex $edges [expr {$i - 1}]]
  set right [lindex $edges $i]
  set spans {}
  foreach box $pin_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x_min <= $left && $x_max >= $right} {
      lappend spans [list $y_min $y_max]
    }
  }
  set bottom [$die yMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span y_min y_max
    if {$y_min > $bottom} {
      lappend pin_cover [list $left $bottom $right $y_min]
    }
    set bottom [expr {max($bottom, $y_max)}]
  }
  if {$bottom < [$die yMax]} {
    lappend pin_cover [list $left $bottom $right [$die yMax]]
  }
}

# ABSTRACT
# Every occupied layer is covered whole, then the covers of the reserved
# layer and of the pin layer are replaced.
set whole_file $lef_file.whole
write_abstract_lef -bloat_occupied_layers $whole_file
set channel [open $whole_file]
set lines [split [read $channel] \n]
close $channel
file delete $whole_file

proc lef_rect {box} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $box {expr {double($value) / $units}}]]
}
set cover_lines [list "    LAYER $supply_pin_layer ;"]
foreach box $pin_cover {
  lappend cover_lines [lef_rect $box]
}
lappend cover_lines "    LAYER $reserved_layer ;"
foreach bar $bars {
  lassign $bar y_min y_max
  lappend cover_lines [lef_rect [list [$die xMin] $y_min [$die xMax] $y_max]]
}

# SUPPLY PIN SEGMENTS
# The top's drop analysis gives a block's current to the centre of each
# rectangle of its supply pins. One rectangle per strap put a bank's whole
# current at 33 points halfway up its straps, next to single vias, although
# the bank's rails draw it all along each strap. So each strap is written as
# segments of one strap pitch, with the same metal in all.
set segment_length [um $m5_strap_pitch]
proc supply_segments {line} {
  if {![regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x_min y_min x_max y_max]} {
    return [list $line]
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set bottom [expr {round($y_min * $units)}]
  set top [expr {round($y_max * $units)}]
  set count [expr {max(1, round(double($top - $bottom) / $::segment_length))}]
  set segments {}
  for {set i 0} {$i < $count} {incr i} {
    set low [expr {$bottom + ($top - $bottom) * $i / $count}]
    set high [expr {$bottom + ($top - $bottom) * ($i + 1) / $count}]
    lappend segments [format "%sRECT  %s %.3f %s %.3f ;" $indent $x_min \
      [expr {double($low) / $units}] $x_max [expr {double($high) / $units}]]
  }
  return $segments
}

set output {}
set in_obs 0
set skipping 0
set supply_pin ""
set segment_count 0
foreach line $lines {
  set word [lindex $line 0]
  if {$word eq "PIN" && [lindex $line 1] in {VDD VSS}} {
    set supply_pin [lindex $line 1]
  } elseif {$word eq "END" && [lindex $line 1] eq $supply_pin} {
    set supply_pin ""
  } elseif {$supply_pin ne "" && $word eq "RECT"} {
    set segments [supply_segments $line]
    lappend output {*}$segments
    incr segment_count [llength $segments]
    continue
  }
  if {$word eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && $word eq "END"} {
    lappend output {*}$cover_lines
    set in_obs 0
    set skipping 0
  } elseif {$in_obs && $word eq "LAYER"} {
    set skipping [expr {[lindex $line 1] in [list $reserved_layer $supply_pin_layer]}]
  }
  if {!$skipping} {
    lappend output $line
  }
}
set channel [open $lef_file.tmp w]
puts -nonewline $channel [join $output \n]
close $channel
file rename -force $lef_file.tmp $lef_file

puts "abstract: [llength $reserved] reserved $reserved_layer tracks, [llength $bars] bars,\
  [llength $pin_boxes] pins and [llength $pin_cover] covers on $supply_pin_layer"
if {$segment_count == 0} {
  error "no supply pin rectangles in the abstract"
}
puts "abstract: supply pins written as $segment_count segments"
