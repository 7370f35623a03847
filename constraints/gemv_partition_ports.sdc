# Partition port budgets

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every data port is registered at the partition edge, so the top-level wire and the edge register get half a period each.
set half_period [expr {floor($clock_period / 2)}]

# Broadcast, results and MBIST bus
set_input_delay {*}$outside -max $half_period [get_ports {bc_* result_pop bist_active bist_clear bist_valid bist_write bist_data bist_addr*}]
set_input_delay {*}$outside -min 0 [get_ports {bc_* result_pop bist_active bist_clear bist_valid bist_write bist_data bist_addr*}]
set_output_delay {*}$outside -max $half_period [get_ports {hold_free result_avail result_valid result_data* bist_fail*}]
set_output_delay {*}$outside -min 0 [get_ports {hold_free result_avail result_valid result_data* bist_fail*}]

# Fill path
set_input_delay {*}$outside -max $half_period [get_ports {fill_valid fill_column fill_bank fill_word* fill_data*}]
set_input_delay {*}$outside -min 0 [get_ports {fill_valid fill_column fill_bank fill_word* fill_data*}]
set_output_delay {*}$outside -max $half_period [get_ports fill_credit]
set_output_delay {*}$outside -min 0 [get_ports fill_credit]

# Scan, test controls and reset
set_input_delay {*}$outside -max $half_period [get_ports {scan_in* scan_en test_mode rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en test_mode rst_n}]
set_output_delay {*}$outside -max $half_period [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
