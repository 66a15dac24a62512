source constraints/brx_chip.sdc

# MODE
# Place and route time the functional clocks with scan_en left free, so that shift paths
# between flip-flops of one clock tree get hold repair as well. Sign-off holds scan_en in
# every mode.
set_case_analysis 0 [get_ports test_mode]

# PORT-B CLOCK SWITCH
set port_b_switch u_core.u_report_fifo.u_port_b_clock.g_switch.u_join
# In function port B of u_rfifo runs on host_clk, so the core_clk leg of the switch is off.
set_case_analysis 0 [get_pins $port_b_switch/B]

# SCAN ENABLE
# The tester changes scan_en with the shift clock. One core_clk period from its pad to every
# scan and clock-gate enable is far tighter than the 50 ns shift cycle needs.
set_input_delay -clock core_clk 0.0 [get_ports scan_en]
# scan_en settles while the clocks are slow or stopped between shift and capture, so its hold
# against a functional edge is no real check and would only load its tree with delay cells.
set_false_path -hold -from [get_ports scan_en]

# SCAN INPUTS
# The host data pads carry the scan inputs only in shift, which sign-off times in its own
# mode at 20 MHz. Here they would time each chain head against host_clk.
set_false_path -from [get_ports {hi_data[*]}] -through [get_pins */SCD]

