# fhlt_core top level, scan shift mode

# Clocks
# Both clocks shift at 50 MHz with aligned edges, so paths between them are
# ordinary synchronous paths.
create_clock -name clk -period 20.0 [get_ports clk]
create_clock -name aclk -period 20.0 [get_ports s_axi_aclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Offset of the two clocks at the pins
# Chip integration may place the rising edges of clk and s_axi_aclk up to
# 0.2 ns apart either way, so the paths between the clocks take that much
# more uncertainty. The ECO round of the top reads these four lines too.
set_clock_uncertainty -setup 0.45 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 0.45 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.25 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 0.25 -from [get_clocks aclk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Mode
# Scan shift with the test bypasses on.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival aclk]

# CPRI ports, north and south edges
set_input_delay {*}$core -max 3.3 [get_ports p*_txi_*]
set_input_delay {*}$core -min 0.0 [get_ports p*_txi_*]
set_output_delay {*}$core -max 2.9 [get_ports p*_txo_*]
set_output_delay {*}$core -min 0.0 [get_ports p*_txo_*]
set_input_delay {*}$core -max 2.9 [get_ports p*_rxi_*]
set_input_delay {*}$core -min 0.0 [get_ports p*_rxi_*]

# Capture stream, west and east edges
set_input_delay {*}$core -max 4.4 [get_ports cap_in_*]
set_input_delay {*}$core -min 0.0 [get_ports cap_in_*]
set_output_delay {*}$core -max 4.4 [get_ports cap_out_*]
set_output_delay {*}$core -min 0.0 [get_ports cap_out_*]

# AXI4-Lite slave and interrupt, against aclk
set axi_inputs [get_ports {s_axi_aresetn s_axi_awaddr* s_axi_awprot* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arprot* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid irq}]
set_input_delay {*}$axi -max 7.3 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 7.3 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# Asynchronous inputs
# A zero delay on the ideal clk edge gives each pin a start for the bounds
# below. It leaves out the mean register arrival, so that a bound is the
# pin's wire and gates alone.
set_input_delay -clock clk 0.0 [get_ports {rst_n pps_in}]
# pps_in is asynchronous and reaches only the first stage of its synchronizer,
# so the bound keeps its wire short and hold means nothing.
set_max_delay -ignore_clock_latency 4.0 -from [get_ports pps_in]
# In test mode rst_n drives every reset of the core directly, the partitions'
# included, so its bound covers the whole reset tree.
set_max_delay -ignore_clock_latency 12.0 -from [get_ports rst_n]
# rst_n and pps_in are asynchronous (see the bound above).
set_false_path -hold -from [get_ports {rst_n pps_in}]

# Scan, south edge
# scan_en and test_mode hold still while a pattern runs, so they take 1 ns and
# leave the rest of the cycle to their distribution across the die.
set_input_delay {*}$core -max 1.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]
# Bit 9 is the aclk chain, every other bit shifts on clk.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core -max 4.0 $scan_core_inputs
set_input_delay {*}$core -min 0.0 $scan_core_inputs
set_output_delay {*}$core -max 4.0 $scan_core_outputs
set_output_delay {*}$core -min 0.0 $scan_core_outputs
set_input_delay {*}$axi -max 4.0 [get_ports {scan_in[9]}]
set_input_delay {*}$axi -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$axi -max 4.0 [get_ports {scan_out[9]}]
set_output_delay {*}$axi -min 0.0 [get_ports {scan_out[9]}]
