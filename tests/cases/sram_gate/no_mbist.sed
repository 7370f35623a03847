# u_wbank3 sees no MBIST cycle
/^sram_gate: .*u_wbank3_gate_check: /s/, [0-9]* in MBIST/, 0 in MBIST/
