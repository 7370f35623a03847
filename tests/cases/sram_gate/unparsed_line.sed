# u_wbank0 reports in a format without the reset count
/^sram_gate: .*u_wbank0_gate_check: /s/, [0-9]* in reset//
