#!/usr/bin/env python3
# =============================================================
# netlist_mutant.py  Faulty netlist copies for the netlist benches
# =============================================================

import argparse
import re
import sys


def instance_span(text, name):
    """Start and end of the instance NAME, from its cell to its closing ');'."""
    pattern = re.compile(r"(\w+)\s+\\" + re.escape(name) + r"\s+\(")
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit(f"instance {name}: found {len(found)} times")
    start = found[0].start()
    end = text.index(");", start)
    return start, end


def pin_net(block, pin):
    match = re.search(r"\." + pin + r"\(\s*([^()]*?)\s*\)", block)
    if match is None:
        sys.exit(f"no pin {pin} in {block[:80]}")
    return match


def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    block = text[start:end]
    match = pin_net(block, pin)
    # an escaped name ends at white space
    if net.startswith("\\"):
        net += " "
    block = block[:match.start(1)] + net + block[match.end(1):]
    return text[:start] + block + text[end:]


def chain_flops(path, index):
    flops = []
    current = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("chain "):
                current = int(line.split()[1])
            elif line.startswith("  ") and current == index:
                flops.append(line.strip())
    if len(flops) < 3:
        sys.exit(f"chain {index} has {len(flops)} flops in {path}")
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutation", choices=["occ-gate-open", "occ-latch-bypass", "chain-skip"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chains")
    parser.add_argument("--chain", type=int, default=3)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # The gate of u_occ_core passes clk_core in every mode.
    if args.mutation == "occ-gate-open":
        text = reconnect(text, "u_occ_core.u_gate.u_cell", "GATE", "1'b1")
        print("u_occ_core.u_gate.u_cell GATE tied to 1")

    # An AND of enable and clock takes the place of the gate of u_occ_core,
    # so the enable reaches the clock without its latch. The latch cell
    # stays with its output open, so that its delays still annotate.
    if args.mutation == "occ-latch-bypass":
        name = "u_occ_core.u_gate.u_cell"
        start, end = instance_span(text, name)
        block = text[start:end]
        enable, clock, output = (pin_net(block, pin).group(1) for pin in ("GATE", "CLK", "GCLK"))
        text = reconnect(text, name, "GCLK", "occ_core_latch_open")
        start, _ = instance_span(text, name)
        bypass = (f"wire occ_core_latch_open;\n"
                  f" sky130_fd_sc_hd__and2_4 occ_core_gate_bypass (.A({enable} ), .B({clock} ),"
                  f" .X({output} ));\n ")
        text = text[:start] + bypass + text[start:]
        print(f"{name} bypassed: {output} = {enable} and {clock}")

    # The middle flop of a chain takes the scan input of the flop ahead of
    # it, so the chain is one flop short.
    if args.mutation == "chain-skip":
        if not args.chains:
            sys.exit("chain-skip needs --chains")
        flops = chain_flops(args.chains, args.chain)
        middle = len(flops) // 2
        start, end = instance_span(text, flops[middle - 1])
        skipped_input = pin_net(text[start:end], "SCD").group(1)
        text = reconnect(text, flops[middle], "SCD", skipped_input)
        print(f"chain {args.chain} flop {middle + 1} of {len(flops)} ({flops[middle]}) "
              f"takes {skipped_input}")

    with open(args.output, "w") as result:
        result.write(text)


if __name__ == "__main__":
    main()
