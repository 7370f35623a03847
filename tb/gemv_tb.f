model/gemv_model_pkg.sv
tb/sram_fault_pkg.sv
tb/act_source.sv
tb/result_sink.sv
tb/dma_model.sv
tb/stream_rules.sv
tb/reset_monitor.sv
tb/request_timer.sv
tb/gemv_tb.sv
