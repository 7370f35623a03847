# Weak clock case constraints

create_clock -name clk -period 833 [get_ports clk]
set_max_transition -clock_path 80 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_input_delay -clock clk 0 [get_ports d]
set_output_delay -clock clk 0 [get_ports {q_first q_second}]

# Load the clock net as a long wire would
set_load 60 [get_nets clock_weak]
