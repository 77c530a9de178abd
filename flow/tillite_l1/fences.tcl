# PLACEMENT REGIONS
# The landing buffers and the port buffers are held by regions in the south
# strip. Every other cell stays free, and global placement keeps it out of
# the regions, so the regions are kept to a few rows each.
set top_block [ord::get_db_block]
set core [$top_block getCoreArea]
set strip_bottom [dbu_to_um [$core yMin]]
set strip_top [expr {[dbu_to_um [[[bank_of 0] getBBox] yMin]] - $macro_halo}]
set strip_top [expr {$strip_bottom + floor(($strip_top - $strip_bottom) / $row_height) * $row_height}]

proc add_region {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x_min y_min x_max y_max
  odb::dbBox_create $region [um $x_min] [um $y_min] [um $x_max] [um $y_max]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set inst_name [plain_name $inst]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "region $name has no members"
  }

  # The gates that feed only members join them, a few levels deep, so that
  # a register and its input logic are not split by the region's edge.
  set added [llength [$group getInsts]]
  for {set level 0} {$level < $::region_cone_levels && $added > 0} {incr level} {
    set added 0
    foreach inst [$group getInsts] {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set driver ""
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isOutputSignal]} {
            set driver [$load getInst]
          }
        }
        if {$driver eq "" || [$driver getGroup] ne "NULL" || [[$driver getMaster] isBlock]
            || [regexp {^(SDFH|TAP|ICG)} [[$driver getMaster] getName]]} {
          continue
        }
        set exclusive 1
        foreach output [$driver getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && [[$load getInst] getGroup] ne $group} {
              set exclusive 0
            }
          }
        }
        if {$exclusive} {
          $group addInst $driver
          incr added
          incr members
        }
      }
    }
  }
  puts [format "place: region %s, %d cells, %.1f to %.1f by %.1f to %.1f um" $name $members \
    $x_min $x_max $y_min $y_max]
}

# LANDING BUFFERS
# Under the bank's column, with the lower row's banks against their halo and
# the upper row's banks below them.
set lower_band [list [expr {$strip_top - $landing_region_height}] $strip_top]
set upper_band [list [expr {$strip_top - 2 * $landing_region_height}] \
  [expr {$strip_top - $landing_region_height}]]
foreach index {0 1 2 3} {
  set box [[bank_of $index] getBBox]
  set x_min [expr {[dbu_to_um [$box xMin]] + $macro_halo}]
  set x_max [expr {[dbu_to_um [$box xMax]] - $macro_halo}]
  set band $upper_band
  if {$index < 2} {
    set band $lower_band
  }
  add_region landing_$index [list $x_min [lindex $band 0] $x_max [lindex $band 1]] \
    [list "g_landing\\\[$index\\\].*"]
}

# PORT BUFFERS
# Port p's request buffer and output buffer sit at the south edge under its
# pins, in quarter p of the span of the two bank columns.
set span_west [dbu_to_um [[[bank_of 0] getBBox] xMin]]
set span_east [dbu_to_um [[[bank_of 1] getBBox] xMax]]
set quarter [expr {($span_east - $span_west) / 4}]
set port_top [expr {$strip_bottom + $port_region_height}]
foreach port {0 1 2 3} {
  set x_min [expr {$span_west + $port * $quarter}]
  set x_max [expr {$x_min + $quarter}]
  add_region port_$port [list $x_min $strip_bottom $x_max $port_top] [list \
    "g_request_port\\\[$port\\\].*" "u_response_crossbar.g_port\\\[$port\\\].u_output.*" \
    "req${port}_*_reg" "rsp${port}_*_reg"]
}

# EAST COLUMN
# The sampler units, histogram, search and register block stand between the
# sampler macros' pins and the AXI pins, above the south strip, so that none
# of them sits in the crossbar's span.
set sampler_east [expr {[dbu_to_um [[[sampler_macro_of 0] getBBox] xMax]] + $macro_halo}]
set column_bottom [expr {[dbu_to_um [[[bank_of 1] getBBox] yMin]]}]
set column_top [expr {[dbu_to_um [[[bank_of 3] getBBox] yMax]]}]
add_region east_column [list [expr {$sampler_east + $sampler_pin_clearance / 2}] $column_bottom \
  [expr {[dbu_to_um [$core xMax]] - $axi_cell_column}] $column_top] \
  [list "g_sampler*" "u_histogram.*" "u_search.*" "u_axi.*" "u_status.*" "snapshot_*" \
    "axi_*" "register_read_*" "cfg_*" "ctrl_*" "searched_distance*" "inject_request*"]

# NORTH STRIP
# The miss interface stands in a few rows under its pins. Placed by
# wirelength alone, its slots went into the channel between the bank rows,
# midway between its four banks, and that channel's clock tree then reached
# them at 2.8 ns (a trial of this floorplan).
set miss_west ""
set miss_east ""
foreach bterm [$top_block getBTerms] {
  if {![string match miss_* [$bterm getName]]} {
    continue
  }
  set x [dbu_to_um [[$bterm getBBox] xMin]]
  if {$miss_west eq "" || $x < $miss_west} {
    set miss_west $x
  }
  if {$miss_east eq "" || $x > $miss_east} {
    set miss_east $x
  }
}
set north_top [dbu_to_um [$core yMax]]
add_region north_miss [list [expr {$miss_west - 10.0}] [expr {$north_top - $miss_region_height}] \
  [expr {$miss_east + 10.0}] $north_top] [list "u_miss.*"]
