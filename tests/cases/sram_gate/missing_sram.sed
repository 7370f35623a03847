# u_gather reports nothing
/^sram_gate: .*u_gather_gate_check: /d
