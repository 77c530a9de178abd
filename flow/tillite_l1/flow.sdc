source flow/tillite_l1/reference_parasitics.tcl
source sdc/tillite_l1_func.sdc

# SCAN ENABLE
# The flow lifts the case analysis on scan_en, so that its tree is built and
# the shift paths are repaired. Its paths then need a start, so the pin is
# driven on core_clk with the shift mode's outside delay.
set_input_delay {*}[at_mean_arrival core_clk] -max 2000 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]

# The flow's ten-cycle setup for paths from scan_en counts cycles of the
# capture clock, which is twice as long for the register block. Its flops get
# five of their own cycles, and hold is moved back to the launch edge.
set_multicycle_path -setup -end 5 -from [get_ports scan_en] -to [get_clocks axi_clk]
set_multicycle_path -hold -end 4 -from [get_ports scan_en] -to [get_clocks axi_clk]
