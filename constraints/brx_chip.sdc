# CLOCKS
set core_period 7.2087
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name smp_clk -period 122.549 [get_ports smp_clk]
create_clock -name host_clk -period 20.0 [get_ports host_clk]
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

# SAMPLE INPUTS
set sample_inputs [get_ports {b0_i[*] b0_q[*] b1_i[*] b1_q[*]}]
set_input_delay -clock smp_clk -max 60.0 $sample_inputs
set_input_delay -clock smp_clk -min 5.0 $sample_inputs

# CORE RESET
set_input_delay -clock smp_clk -max 60.0 [get_ports core_rst_n]
set_input_delay -clock smp_clk -min 5.0 [get_ports core_rst_n]

# The reset synchronizers on core_clk and host_clk take core_rst_n as an asynchronous
# input. The bound includes the 60 ns input delay, so that one core_clk period is left
# for the wire.
set_max_delay [expr {60.0 + $core_period}] -from [get_ports core_rst_n] -to [get_clocks {core_clk host_clk}] -ignore_clock_latency
# Release is resynchronized in those domains, so its hold against their clocks is not a real check.
set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks {core_clk host_clk}]

# HOST LINK
set host_inputs [get_ports {hi_data[*] hi_valid ho_ready}]
set_input_delay -clock host_clk -max 9.0 $host_inputs
set_input_delay -clock host_clk -min 2.0 $host_inputs
set host_outputs [get_ports {hi_ready ho_data[*] ho_valid}]
set_output_delay -clock host_clk -max 8.0 $host_outputs
set_output_delay -clock host_clk -min 0.0 $host_outputs

# SCAN INPUTS IN FUNCTION
# The host data pads also carry the scan inputs, which reach the first flip-flop of each
# chain on its scan data pin, whatever clock that flip-flop runs on. With scan_en held at 0
# the cell's scan multiplexer selects D (the Liberty function of sg13g2_sdfrbpq_1), so the
# scan data pin cannot change Q in this mode. The path keeps a bound of one host_clk period
# from the pad's clock edge instead of a check against the chain head's clock.
set_max_delay 20.0 -from [get_ports {hi_data[*]}] -through [get_pins */SCD] -ignore_clock_latency

# HOST RESET
# host_rst_n is asynchronous to every clock and only enters reset synchronizers. The
# zero input delay only gives the port a reference edge, and the maximum delay below
# holds its wire to one core_clk period.
set_input_delay -clock host_clk 0.0 [get_ports host_rst_n]
set_max_delay $core_period -from [get_ports host_rst_n] -ignore_clock_latency
# Release passes through reset synchronizers, so no hold check applies.
set_false_path -hold -from [get_ports host_rst_n]

# CLOCK CROSSINGS
# Sample FIFO, smp_clk to core_clk. Gray pointer bits and held data are bounded to
# one core_clk period, so their skew stays below one period of either clock.
set_max_delay $core_period -from [get_clocks smp_clk] -to [get_clocks core_clk] -ignore_clock_latency
# Sample FIFO into core_clk synchronizers, where a hold check has no meaning.
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk]

# Sample FIFO read pointer and status back into smp_clk, bounded like the write side.
set_max_delay $core_period -from [get_clocks core_clk] -to [get_clocks smp_clk] -ignore_clock_latency
# Read pointer into smp_clk synchronizers, where a hold check has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk]

# Inbound byte FIFO and reset notices, host_clk to core_clk, bounded to one core_clk period.
set_max_delay $core_period -from [get_clocks host_clk] -to [get_clocks core_clk] -ignore_clock_latency
# Inbound byte FIFO into core_clk synchronizers, where a hold check has no meaning.
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]

# Report FIFO pointers and status, core_clk to host_clk, bounded to one core_clk period.
set_max_delay $core_period -from [get_clocks core_clk] -to [get_clocks host_clk] -ignore_clock_latency
# Report FIFO pointers into host_clk synchronizers, where a hold check has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
