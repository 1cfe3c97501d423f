#!/usr/bin/env python3
"""Write a top that puts an AXI master register on every AXI port of the block."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True, help="netlist of the block, for its ports")
parser.add_argument("--block", default="quetzal_dts")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ports from the declarations ahead of the first cell
ports = {}
declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
with open(args.netlist) as netlist:
    inside = False
    for line in netlist:
        if re.match(rf"^\s*module\s+{args.block}\b", line):
            inside = True
        elif inside:
            match = declaration.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                bits = [None] if msb is None else list(range(int(lsb), int(msb) + 1))
                ports[name] = (direction, msb, lsb, bits)
            elif re.match(r"^\s*(wire|endmodule|[A-Za-z]\w*\s+[\\\w])", line) and ports:
                break
axi = {name: port for name, port in ports.items() if name.startswith("axi_") or name == "irq"}
if not axi or any(name not in ports for name in ["core_clk", "cfg_clk_out", "test_mode", "scan_en", "scan_in"]):
    sys.exit(f"axi_top: {args.netlist} lacks the AXI ports or one of core_clk, cfg_clk_out and the scan controls")

scan_msb = ports["scan_in"][1]
lines = ["module axi_top (core_clk, test_mode, scan_en, scan_in);",
         "  input core_clk;", "  input test_mode;", "  input scan_en;", f"  input [{scan_msb}:0] scan_in;",
         "  wire cfg_clk_out;", "  wire master_clock;"]
for name, (direction, msb, lsb, bits) in sorted(axi.items()):
    lines.append(f"  wire {'' if msb is None else f'[{msb}:{lsb}] '}{name};")
connections = [f".{name}({name})" for name in ["core_clk", "test_mode", "scan_en", "scan_in", "cfg_clk_out", *sorted(axi)]]
lines.append(f"  {args.block} block ({', '.join(connections)});")

# The master's clock root is the only load on cfg_clk_out, as it would be at a top.
lines.append("  BUFx12f_ASAP7_75t_SL master_root (.A(cfg_clk_out), .Y(master_clock));")
count = 0
for name, (direction, msb, lsb, bits) in sorted(axi.items()):
    for bit in bits:
        net = name if bit is None else f"{name}[{bit}]"
        instance = name if bit is None else f"{name}_{bit}"
        if direction == "input":
            lines.append(f"  DFFHQNx1_ASAP7_75t_R launch_{instance} (.CLK(master_clock), .QN({net}));")
        else:
            lines.append(f"  DFFHQNx1_ASAP7_75t_R capture_{instance} (.CLK(master_clock), .D({net}));")
        count += 1
lines.append("endmodule")
with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"axi_top: {args.out}, {count} master registers")
