# Engine interface budgets

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# A flat timing session across the levels names the register of the top nearest the mean of the top's own
# registers, because the mean over every sink there is that of the partitions' registers, not the clock
# reference that the neighbours are given.
if {[info exists ::port_reference_pin]} {
  set outside [list -clock clk -reference_pin [get_pins $::port_reference_pin]]
}

# Vector unit, north edge
set_input_delay {*}$outside -max 300 [get_ports {act_tdata* act_tuser* act_tlast act_tvalid res_tready}]
set_input_delay {*}$outside -min 0 [get_ports {act_tdata* act_tuser* act_tlast act_tvalid res_tready}]
set_output_delay {*}$outside -max 330 [get_ports {res_tdata* res_tuser* res_tlast res_tvalid act_tready}]
set_output_delay {*}$outside -min 0 [get_ports {res_tdata* res_tuser* res_tlast res_tvalid act_tready}]

# DMA, south edge
set_input_delay {*}$outside -max 450 [get_ports {fill_tdata* fill_tuser* fill_tlast fill_tvalid req_ready}]
set_input_delay {*}$outside -min 0 [get_ports {fill_tdata* fill_tuser* fill_tlast fill_tvalid req_ready}]
set_output_delay {*}$outside -max 420 [get_ports {fill_tready fill_bank_free* req_channel* req_valid}]
set_output_delay {*}$outside -min 0 [get_ports {fill_tready fill_bank_free* req_channel* req_valid}]

# Reset, asynchronous at the port
# rst_n has no budget against the clock arrival, so its delay counts from the clock's edge, not from the mean
# arrival: referred to that, the bound below lost the whole clock insertion (flat, 370 ps of its 400).
set_input_delay -clock clk 0 [get_ports rst_n]
# rst_n enters the two-flop synchronizer beside its pin, so its path is bounded instead of timed to the clock.
set_max_delay 400 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous input has no hold relation to the clock, and the synchronizer resolves it.
set_false_path -hold -from [get_ports rst_n]
