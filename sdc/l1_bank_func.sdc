if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan flops capture their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The data and tag RAMs ship only a typical view, so they are derated by 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

# PORT DRIVE AND LOAD
# The top's guarantee at each pin (sdc/l1_bank_budget.tcl). The clock driver
# is left out while the block's timing views are written, because
# write_timing_model would add its delay to every arc.
source [file join [file dirname [info script]] l1_bank_budget.tcl]
foreach row $bank_budget {
    lassign $row group time limit
    if {$group eq "inputs"} {
        lassign $limit cell transition
        set_driving_cell -lib_cell $cell -pin Y -input_transition_rise $transition \
            -input_transition_fall $transition [all_inputs -no_clocks]
        if {![info exists ::timing_model_view] || !$::timing_model_view} {
            set_driving_cell -lib_cell $cell -pin Y [get_ports core_clk]
        }
    } else {
        set_load $limit [all_outputs]
    }
}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# PARTITION PORTS
# Each input lands on a flop at its pin (bmiss_ready joins the miss handshake)
# and each output leaves one, so 600 ps of the cycle goes to the top's wires and
# 370 ps, after uncertainty, stays inside.
set_input_delay {*}$core_outside -max [lindex $bank_budget 0 1] [all_inputs -no_clocks]
set_input_delay {*}$core_outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core_outside -max [lindex $bank_budget 1 1] [all_outputs]
set_output_delay {*}$core_outside -min 0 [all_outputs]
