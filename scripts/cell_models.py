#!/usr/bin/env python3
"""Writes simulation models for the cells of a gate-level netlist."""

import argparse
import re
import subprocess
import sys
import tempfile

# read_liberty builds no model for an integrated clock gate, so these two are written out;
# the enable latch is open while CLK is low, as in the kit's cells
CLOCK_GATES = """
module sg13g2_slgcp_1(GATE, SCE, CLK, GCLK);
  input GATE;
  input SCE;
  input CLK;
  output GCLK;
  reg enable;
  always @*
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1(GATE, CLK, GCLK);
  input GATE;
  input CLK;
  output GCLK;
  reg enable;
  always @*
    if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
"""


def defined_modules(text):
    return set(re.findall(r"^\s*module\s+(\w+)", text, re.M))


def used_masters(netlist):
    masters = set()
    for line in open(netlist):
        match = re.match(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            masters.add(match.group(1))
    return masters


def read_lef_pins(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
                macros[macro][pin] = "input"
            elif words[0] == "DIRECTION" and macro and pin:
                macros[macro][pin] = {"OUTPUT": "output", "INOUT": "inout"}.get(words[1], "input")
            elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                del macros[macro][pin]
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def stub(name, pins):
    # bus bits become one vector port each
    ports = {}
    for pin, direction in pins.items():
        match = re.match(r"^(\w+)\[(\d+)\]$", pin)
        if match:
            base, bit = match.group(1), int(match.group(2))
            width = ports.get(base, (direction, -1))[1]
            ports[base] = (direction, max(width, bit))
        else:
            ports[pin] = (direction, None)
    lines = [f"module {name}({', '.join(ports)});"]
    for port, (direction, high) in ports.items():
        vector = f" [{high}:0]" if high is not None else ""
        lines.append(f"  {direction}{vector} {port};")
        # a memory or pad without a model reads as zero, never as a floating value
        if direction == "output":
            lines.append(f"  assign {port} = '0;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--liberty", nargs="*", default=[], help="cell libraries whose functions become models")
    parser.add_argument("--verilog", nargs="*", default=[], help="model files that are read as they are")
    parser.add_argument("--lef", nargs="*", default=[], help="views from which cells without a model get a stub")
    args = parser.parse_args()

    text = ""
    if args.liberty:
        with tempfile.NamedTemporaryFile(suffix=".v") as handle:
            commands = "; ".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {lib}" for lib in args.liberty)
            subprocess.run(["yosys", "-q", "-p", f"{commands}; write_verilog -noattr {handle.name}"], check=True)
            text = open(handle.name).read()
        text += CLOCK_GATES
    defined = defined_modules(text)
    for path in args.verilog:
        defined |= defined_modules(open(path, errors="replace").read())

    pins = read_lef_pins(args.lef)
    missing = sorted(used_masters(args.netlist) - defined)
    unknown = [name for name in missing if name not in pins]
    if unknown:
        sys.exit(f"cell models: no model or view for {', '.join(unknown)}")
    text += "".join(stub(name, pins[name]) for name in missing)
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"cell models: {len(defined)} modules, {len(missing)} stubs ({' '.join(missing)})")


if __name__ == "__main__":
    main()
