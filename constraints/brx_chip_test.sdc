# CLOCKS
# Scan test runs every domain from core_clk at 20 MHz.
create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# CLOCK-PATH TRANSITION
# 0.23 ns at slow stands for the 150 ps bar on clock pins at typical (Timing budgets).
set_max_transition -clock_path 0.23 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The reserved analog pads have a typical view only, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_cells u_pad_reserved_*]
set_timing_derate -late -cell_delay 1.10 [get_cells u_pad_reserved_*]

# BOARD
set_input_transition 0.5 [all_inputs]
set_load 5.0 [all_outputs]
set_max_fanout 8 [current_design]

# TEST MODE
# Scan test: the test clock muxes give every domain core_clk and the reset synchronizers pass their input through.
set_case_analysis 1 [get_ports test_mode]

# TESTER PORTS
set tester_inputs [get_ports {b0_i[*] b0_q[*] b1_i[*] b1_q[*] hi_data[*] hi_valid ho_ready core_rst_n host_rst_n}]
set_input_delay -clock core_clk -max 20.0 $tester_inputs
set_input_delay -clock core_clk -min 2.0 $tester_inputs
set tester_outputs [get_ports {hi_ready ho_data[*] ho_valid}]
set_output_delay -clock core_clk -max 20.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0 $tester_outputs
