# Functional clocks, port budgets and resets, shared by func and the flow (ps, fF)

# core_clk
create_clock -name core_clk -period 1250 [get_ports clk]

# axi_clk
set divider_gate [get_cells -filter "ref_name =~ ICG*" u_clock_divider*]
set axi_clk_pin [get_pins -of_objects $divider_gate -filter "direction == output"]
# The divider's clock gate passes every second core_clk pulse, so axi_clk has twice the period
# and core_clk's high time (edges 1, 2 and 5 of the master).
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} $axi_clk_pin

# axi_clk_out
# The forwarded copy of axi_clk clocks the AXI master, so the s_axi_ budgets count from this port.
create_generated_clock -name axi_clk_out -source $axi_clk_pin -master_clock axi_clk -divide_by 1 [get_ports axi_clk_out]

# Uncertainty
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
# The macros have a typical view only, so their cells carry 10% in place of 5%.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set macro_cells [concat [get_lib_cells */fakeram*] [get_lib_cells */fakeregfile*]]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Drivers and loads
set north_inputs [get_ports {scan_en test_mode scan_in*}]
set north_outputs [get_ports scan_out*]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports -filter "direction == output" {trv_* sm_*}]
set_load 10 [get_ports -filter "direction == output" {s_axi_* scan_out* axi_clk_out}]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Traversal unit, west edge
set_input_delay {*}$core_outside -max 450 [get_ports -filter "direction == input" trv_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" trv_*]
set_output_delay {*}$core_outside -max 450 [get_ports -filter "direction == output" trv_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" trv_*]

# SM, east edge
set_input_delay {*}$core_outside -max 600 [get_ports -filter "direction == input" sm_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" sm_*]
set_output_delay {*}$core_outside -max 600 [get_ports -filter "direction == output" sm_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" sm_*]

# AXI4-Lite, north edge, against the forwarded clock
set_input_delay -clock axi_clk_out -max 1100 [get_ports -filter "direction == input" s_axi_*]
set_input_delay -clock axi_clk_out -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay -clock axi_clk_out -max 1100 [get_ports -filter "direction == output" s_axi_*]
set_output_delay -clock axi_clk_out -min 0 [get_ports -filter "direction == output" s_axi_*]

# Scan and test, north edge
set_input_delay {*}$core_outside -max 1100 $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set_output_delay {*}$core_outside -max 1100 $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# Forwarded clock
# The port carries axi_clk itself and starts no data path. The zero delay only marks it as
# constrained.
set_output_delay -clock axi_clk 0 [get_ports axi_clk_out]

# Resets
# The input delay is 0 because the bound below alone times these ports.
set reset_ports [get_ports {core_rst_n axi_rst_n}]
set_input_delay -clock core_clk 0 $reset_ports
# core_rst_n and axi_rst_n are asynchronous. Assertion must reach the synchronisers and the
# divider's toggle within one core_clk cycle, and release is retimed by the synchronisers, so
# the ports get a bound on delay in place of a setup check, and no hold check.
set_max_delay 1250 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
