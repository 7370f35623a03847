# u_wbank2 reports a failure
s/^sram_gate: PASS \(.*u_wbank2_gate_check: .*\), 0 errors$/sram_gate: FAIL \1, 3 errors/
