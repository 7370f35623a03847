"""Write the slow clock gate enable case of the SRAM slack check.

An SRAM is clocked through its own clock gate, as in release 1.3. Its chip enable, address and data come
straight from a register, and its read data goes straight to one, so those paths keep their slack. The
gate's enable comes from the same register through a chain of inverters that leaves it short of the
specification's 40 ps while it still meets the clock, so only a check that judges the gate's enable
rejects the netlist.

Usage: slow_gate_enable.py INVERTERS OUTPUT.v
"""

import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    inverters = int(sys.argv[1])
    if inverters < 2 or inverters % 2:
        sys.exit("slow_gate_enable.py: the chain needs an even number of inverters, at least 2")
    lines = [
        "// Slow SRAM clock gate enable, written by slow_gate_enable.py",
        "",
        "module slow_gate_enable (clk, d, q);",
        " input clk;",
        " input d;",
        " output q;",
        "",
        " wire launch;",
        " wire sram_clk;",
        " wire [63:0] data;",
    ]
    lines += [f" wire enable_{index};" for index in range(inverters)]
    lines += [
        "",
        " DFFHQNx1_ASAP7_75t_R u_launch (.D(d), .CLK(clk), .QN(launch));",
    ]
    source = "launch"
    for index in range(inverters):
        lines.append(f" INVx1_ASAP7_75t_R u_inverter{index} (.A({source}), .Y(enable_{index}));")
        source = f"enable_{index}"
    lines += [
        f" ICGx8DC_ASAP7_75t_SL u_clock_gate (.CLK(clk), .ENA({source}), .SE(1'b0), .GCLK(sram_clk));",
        " fakeram_256x64 u_macro (.clk(sram_clk), .ce_in(launch), .we_in(launch), .addr_in({7'b0, launch}),"
        " .wd_in(64'b0), .rd_out(data));",
        " DFFHQNx1_ASAP7_75t_R u_capture (.D(data[0]), .CLK(clk), .QN(q));",
        "endmodule",
        "",
    ]
    with open(sys.argv[2], "w") as output:
        output.write("\n".join(lines))


if __name__ == "__main__":
    main()
