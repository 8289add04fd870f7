#!/usr/bin/env python3
# =============================================================
# occ_probes.py  Probe wires of the timed controller bench
# =============================================================

import argparse
import os
import re
import sys

DOMAINS = {"clk_core": "core", "clk_smp": "sample", "clk_cfg": "cfg"}
ROOTS = {"core": "u_occ_core.u_mux.u_cell", "sample": "u_occ_smp.u_mux.u_cell",
         "cfg": "u_cfg_clk_mux.u_cell"}
SYNCHRONIZERS = {"core": "u_occ_core.u_sync.stage[0]", "sample": "u_occ_smp.u_sync.stage[0]"}

# Clock tree: capture  slow  clk_core  core  2886  3.068  3.400  0.327  ok (latest u_x.y/clk0)
ROW = re.compile(r"^Clock tree: capture\s+(\w+)\s+(\w+)\s+(\w+)\s+\d+\s+\S+\s+(\S+)\s+.*"
                 r"\(latest (\S+)/(\w+)\)$")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK"}
CLOCK_INPUTS = ("A", "CLK", "A0")


def read_report(path):
    sinks = {}
    with open(path) as lines:
        for line in lines:
            match = ROW.match(line.strip())
            if match and match.group(2) in DOMAINS:
                corner, clock, domain, latency, instance, pin = match.groups()
                sinks[clock] = (instance, pin, latency, corner)
    missing = [clock for clock in DOMAINS if clock not in sinks]
    if missing:
        sys.exit(f"{path}: no latest sink of {', '.join(missing)}")
    return sinks


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    cells = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {pin: net for pin, net in PIN.findall(body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = name
    return cells, driver


def clock_path(cells, driver, instance, pin, root):
    """Cells from the sink back to its controller mux, nearest first."""
    path = []
    net = cells[instance][1][pin]
    while net in driver:
        name = driver[net]
        if name == root:
            return path
        cell, pins = cells[name]
        path.append((name, cell))
        following = [pins[p] for p in CLOCK_INPUTS if p in pins]
        if not following or len(path) > 64:
            break
        net = following[0]
    sys.exit(f"{instance}/{pin}: no clock path back to {root}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="clock tree log of the capture mode at one corner")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    for path in (args.report, args.netlist):
        if not os.path.isfile(path):
            sys.exit(f"{path}: no such file")

    sinks = read_report(args.report)
    cells, driver = read_netlist(args.netlist)

    with open(args.output, "w") as include:
        include.write(f"// from {args.report} and {args.netlist}\n")
        for clock, domain in DOMAINS.items():
            instance, pin, latency, corner = sinks[clock]
            if instance not in cells:
                sys.exit(f"{instance} of {args.report} is not in {args.netlist}")
            path = clock_path(cells, driver, instance, pin, ROOTS[domain])
            include.write(f"wire   {domain}_sink = dut.\\{instance} .{pin};\n")
            include.write(f'string {domain}_sink_name = "{instance}/{pin}";\n')
            include.write(f"real   {domain}_sink_latency = {latency};\n")

            # A capture pattern loads the enable of every functional clock
            # gate that it needs. The bench loads no pattern, so it holds
            # the gates on the way to a sink open.
            gates = [name for name, cell in path if "lclkp" in cell]
            for gate in gates:
                include.write(f"initial force dut.\\{gate} .GATE = 1'b1;\n")
            print(f"{corner} {clock}: {instance}/{pin}, {latency} ns, {len(path)} cells from "
                  f"{ROOTS[domain]}" + (f", gate {', '.join(gates)} held open" if gates else ""))

        # first synchronizer flop of each controller, named by synthesis
        for domain, prefix in SYNCHRONIZERS.items():
            names = [name for name in cells if name.startswith(prefix)]
            if len(names) != 1:
                sys.exit(f"{args.netlist}: {len(names)} flops named {prefix}")
            include.write(f"wire   {domain}_sync_clock = dut.\\{names[0]} .CLK;\n")
            include.write(f"wire   {domain}_sync_release = dut.\\{names[0]} .RESET_B;\n")


if __name__ == "__main__":
    main()
