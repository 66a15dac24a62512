`verilator_config

// The bench's own variables stay out of the trace, because tracing them stops Verilator 5.046 with an internal fault.
tracing_off -file "tb/brx_tb.sv"
tracing_off -file "scripts/activity_top.sv"
