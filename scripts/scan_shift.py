#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import os
import re
import sys

# Bits compared at each chain's output once the chain is full
COMPARED_BITS = 200

THRESHOLD_SUFFIXES = ("L", "SL")


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "chain":
                chains.append({"index": int(words[1]), "flops": int(words[3]),
                               "inverted": int(words[5]), "where": words[7], "end": words[9]})
    return chains


def write_cells(kit_dir, output):
    # Join the kit's RVT models, with each primitive once, and add the other thresholds by name.
    # The kit's files each carry their own copy of the same primitives.
    primitives = set()
    modules = []
    for path in sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*_RVT_*.v"))):
        text = open(path).read()
        for match in re.finditer(r"^(primitive|module)\s+(\w+).*?^end\1\b", text, re.S | re.M):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                if name not in primitives:
                    primitives.add(name)
                    modules.append(match.group(0))
            else:
                modules.append(match.group(0))
    cells = [block for block in modules if block.startswith("module")]
    with open(output, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for block in modules:
            handle.write(block + "\n\n")
        for suffix in THRESHOLD_SUFFIXES:
            for block in cells:
                handle.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + suffix, block) + "\n\n")
    print(f"scan-shift: {len(cells)} cell models of each threshold, {len(primitives)} primitives, in {output}")


def read_ports(netlist, top):
    # Take the port widths from the declarations of the top module
    text = open(netlist).read()
    start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        sys.exit(f"scan-shift: FAIL no module {top} in {netlist}")
    end = text.index("endmodule", start.start())
    ports = []
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                             text[start.start():end], re.M):
        direction, high, low, name = match.groups()
        width = int(high) - int(low) + 1 if high else 1
        ports.append((direction, name, width))
    return ports


def write_bench(chains, ports, top, output):
    inputs = [port for port in ports if port[0] == "input"]
    outputs = [port for port in ports if port[0] == "output"]
    widths = dict((name, width) for _, name, width in ports)
    scan_width = widths["scan_in"]
    longest = max(chain["flops"] for chain in chains)
    cycles = longest + COMPARED_BITS
    lines = ["// Scan shift bench, written for one netlist", "",
             "`timescale 1ns/1ps", "", "module scan_shift_bench;", ""]
    for _, name, width in inputs:
        lines.append(f"  logic [{width - 1}:0] {name} = '0;")
    for _, name, width in outputs:
        lines.append(f"  wire [{width - 1}:0] {name};")
    lines += ["", f"  {top} u_dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for _, name, _ in ports))
    lines += ["  );", ""]
    lines += [f"  localparam int CYCLES = {cycles};",
              f"  logic [{scan_width - 1}:0] sent [CYCLES + 1];",
              f"  int flops [{len(chains)}] = '{{{', '.join(str(chain['flops']) for chain in chains)}}};",
              f"  int index [{len(chains)}] = '{{{', '.join(str(chain['index']) for chain in chains)}}};",
              f"  bit inverted [{len(chains)}] = '{{{', '.join(str(chain['inverted']) for chain in chains)}}};",
              f"  int compared [{len(chains)}];",
              f"  int wrong [{len(chains)}];",
              f"  int unknown [{len(chains)}];",
              "",
              "  // Clock of 10 ns",
              "  always #5 clk = !clk;",
              "",
              "  initial begin",
              "    int failed;",
              "    logic expected;",
              "    logic seen;",
              *[f"    {name} = 1'b1;" for name in ("test_mode", "scan_en", "rst_n") if name in widths],
              f"    $display(\"scan-shift: shifting %0d cycles through %0d chains\", CYCLES, {len(chains)});",
              "",
              "    // Shift random bits in and compare each chain's output with the bit sent its length earlier",
              "    for (int cycle = 1; cycle <= CYCLES; cycle++) begin",
              "      @(negedge clk);",
              "      for (int bit_index = 0; bit_index < $bits(scan_in); bit_index++) begin",
              "        scan_in[bit_index] = $urandom_range(1);",
              "      end",
              "      sent[cycle] = scan_in;",
              "      @(posedge clk);",
              "      #1;",
              f"      for (int chain = 0; chain < {len(chains)}; chain++) begin",
              "        if (cycle >= flops[chain]) begin",
              "          expected = sent[cycle - flops[chain] + 1][index[chain]] ^ inverted[chain];",
              "          seen = scan_out[index[chain]];",
              "          compared[chain]++;",
              "          if ($isunknown(seen)) begin",
              "            unknown[chain]++;",
              "          end else if (seen !== expected) begin",
              "            wrong[chain]++;",
              "          end",
              "        end",
              "      end",
              "      if (cycle % 200 == 0) begin",
              "        $display(\"scan-shift: cycle %0d of %0d\", cycle, CYCLES);",
              "      end",
              "    end",
              "",
              "    // Report each chain",
              "    failed = 0;",
              f"    for (int chain = 0; chain < {len(chains)}; chain++) begin",
              "      $display(\"scan-shift: chain %0d  %0d flops  %0d bits compared, %0d wrong, %0d unknown\",",
              "               index[chain], flops[chain], compared[chain], wrong[chain], unknown[chain]);",
              "      if (wrong[chain] != 0 || unknown[chain] != 0 || compared[chain] == 0) begin",
              "        failed++;",
              "      end",
              "    end",
              "    if (failed != 0) begin",
              f"      $display(\"scan-shift: FAIL simulation, %0d of {len(chains)} chains failed\", failed);",
              "      $error(\"scan chains failed\");",
              "    end else begin",
              f"      $display(\"scan-shift: PASS simulation, {len(chains)} chains\");",
              "    end",
              "    $finish;",
              "  end",
              "",
              "endmodule"]
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"scan-shift: bench for {len(chains)} chains of {top}, {cycles} cycles, in {output}")


def judge(chains, log_path, level):
    log = open(log_path).read() if os.path.exists(log_path) else ""
    results = {}
    for match in re.finditer(r"^scan-shift: chain (\d+)\s+(\d+) flops\s+(\d+) bits compared, (\d+) wrong, (\d+) unknown",
                             log, re.M):
        index, flops, compared, wrong, unknown = (int(value) for value in match.groups())
        results[index] = (flops, compared, wrong, unknown)
    failures = []
    if not re.search(r"^scan-shift: (PASS|FAIL) simulation", log, re.M):
        failures.append(f"the simulation of {level} did not finish (see {log_path})")
    for chain in chains:
        result = results.get(chain["index"])
        if result is None:
            failures.append(f"chain {chain['index']} has no result")
            continue
        flops, compared, wrong, unknown = result
        if compared < COMPARED_BITS or wrong or unknown:
            failures.append(f"chain {chain['index']}: {compared} bits compared, {wrong} wrong, {unknown} unknown")
    compared_total = sum(result[1] for result in results.values())
    print(f"scan-shift: {level}: {len(results)} of {len(chains)} chains simulated, {compared_total} bits compared")
    for failure in failures:
        print(f"scan-shift: FAIL {level} {failure}")
    if failures:
        return False
    print(f"scan-shift: PASS {level}, every chain shifts its pattern through")
    return True


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a netlist")
    parser.add_argument("step", choices=["cells", "bench", "judge"])
    parser.add_argument("--kit-models", help="folder of the kit's Verilog cell models")
    parser.add_argument("--chains", help="chain table of the level")
    parser.add_argument("--netlist", help="netlist of the level")
    parser.add_argument("--top", help="module of the level")
    parser.add_argument("--log", help="log of the simulation")
    parser.add_argument("--output", help="file to write")
    args = parser.parse_args()

    if args.step == "cells":
        write_cells(args.kit_models, args.output)
        return 0
    chains = read_chains(args.chains)
    if not chains:
        print(f"scan-shift: FAIL no chains in {args.chains}")
        return 1
    if args.step == "bench":
        write_bench(chains, read_ports(args.netlist, args.top), args.top, args.output)
        return 0
    return 0 if judge(chains, args.log, args.top) else 1


if __name__ == "__main__":
    sys.exit(main())
