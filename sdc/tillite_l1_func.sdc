if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]

# The divided clock is defined at the test clock mux output, because the tree
# builder crashes on a generated clock at the divider flop's own output.
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 [get_pins u_clock_mux.u_mux/Y]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# In functional mode the clock mux passes the divider and both resets come from their synchronizers.
set_case_analysis 0 [get_ports scan_mode]
# Scan flops capture their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The sampler RAM ships only a typical view, so it is derated by 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# REQUEST PORTS
set request_inputs [get_ports {req*_valid req*_addr[*] req*_id[*] req*_op[*]}]
set_input_delay {*}$core_outside -max 450 $request_inputs
set_input_delay {*}$core_outside -min 0 $request_inputs
set_output_delay {*}$core_outside -max 450 [get_ports req*_ready]
set_output_delay {*}$core_outside -min 0 [get_ports req*_ready]

# RESPONSE PORTS
set response_outputs [get_ports {rsp*_valid rsp*_data[*] rsp*_id[*] rsp*_status[*]}]
set_input_delay {*}$core_outside -max 500 [get_ports rsp*_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rsp*_ready]
set_output_delay {*}$core_outside -max 500 $response_outputs
set_output_delay {*}$core_outside -min 0 $response_outputs

# L2 MISS AND FILL PORTS
set l2_inputs [get_ports {miss_ready fill_valid fill_id[*] fill_data[*]}]
set l2_outputs [get_ports {miss_valid miss_line[*] miss_id[*] fill_ready}]
set_input_delay {*}$core_outside -max 550 $l2_inputs
set_input_delay {*}$core_outside -min 0 $l2_inputs
set_output_delay {*}$core_outside -max 550 $l2_outputs
set_output_delay {*}$core_outside -min 0 $l2_outputs

# AXI4-LITE PORTS
# The master runs on core_clk, so the ports count from the core_clk mean.
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$core_outside -max 800 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 800 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# The master changes and samples its signals only at edges that end a cycle
# with axi_aclken high, and those are exactly the axi_clk rising edges
# (formal/aclken_phase.sby proves it of the divider). Between the master and
# the register block's axi_clk flops, setup therefore gets the whole axi_clk
# cycle, and hold stays at the shared edge. The open flags on core_clk that
# gate the ready and valid outputs rise between axi_clk edges, so their paths
# keep the single core_clk cycle.
set_multicycle_path -setup -start 2 -from $axi_inputs -to [get_clocks axi_clk]
set_multicycle_path -hold -start 1 -from $axi_inputs -to [get_clocks axi_clk]
set_multicycle_path -setup -end 2 -from [get_clocks axi_clk] -to $axi_outputs
set_multicycle_path -hold -end 1 -from [get_clocks axi_clk] -to $axi_outputs

# The master samples the phase flag on every core_clk edge, and the flag leaves a
# core_clk flop, so it is timed against core_clk with the AXI budget.
set_output_delay {*}$core_outside -max 800 [get_ports axi_aclken]
set_output_delay {*}$core_outside -min 0 [get_ports axi_aclken]

# SCAN PORTS
# The scan flops' SI setup arc has no condition on SE, so the chain ends are timed
# here too. They carry no data in this mode and get a loose 500 ps.
set_input_delay {*}$core_outside -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# RESETS
# Both reset pins are asynchronous and feed only the first stage of a two-flop
# synchronizer on core_clk. The zero input delay gives the path a start clock, the
# maximum delay bounds the pin-to-stage wire, and hold is not checked because the
# synchronizer takes any arrival.
set reset_inputs [get_ports {rst_core_n rst_axi_n}]
set_input_delay {*}$core_outside 0 $reset_inputs
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
