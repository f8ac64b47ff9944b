# fhlt_port partition, for the implementation flow
#
# As the functional mode, but with scan_en and test_mode left free, so that the
# flow also repairs the shift paths. The sign-off modes set them by case analysis.

# Clock
create_clock -name clk -period 8.138 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# TX and RX ports, north edge
set_input_delay {*}$outside -max 3.7 [get_ports txi_*]
set_input_delay {*}$outside -min 0.0 [get_ports txi_*]
set_output_delay {*}$outside -max 3.3 [get_ports txo_*]
set_output_delay {*}$outside -min 0.0 [get_ports txo_*]
set_input_delay {*}$outside -max 3.3 [get_ports rxi_*]
set_input_delay {*}$outside -min 0.0 [get_ports rxi_*]

# Capture stream, west and east edges
set_input_delay {*}$outside -max 4.8 [get_ports cap_in_*]
set_input_delay {*}$outside -min 0.0 [get_ports cap_in_*]
set_output_delay {*}$outside -max 4.8 [get_ports cap_out_*]
set_output_delay {*}$outside -min 0.0 [get_ports cap_out_*]

# Inner edge: reset, port number, time bus and register bus
set inner_inputs [get_ports {rst_n port_id* tod_ns* tod_epoch* rb_req rb_write rb_addr* rb_wdata*}]
set_input_delay {*}$outside -max 3.0 $inner_inputs
set_input_delay {*}$outside -min 0.0 $inner_inputs
set inner_outputs [get_ports {rb_resp rb_rdata* rb_err irq_port}]
set_output_delay {*}$outside -max 3.0 $inner_outputs
set_output_delay {*}$outside -min 0.0 $inner_outputs

# Scan, inner edge
set_input_delay {*}$outside -max 3.0 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max 3.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
