#!/usr/bin/env python3
# =============================================================
# netlist_mutant.py  Faulty netlist copies for the netlist benches
# =============================================================

import argparse
import re
import sys


def instance_span(text, name):
    """Start and end of the instance NAME, from its cell to its closing ');'."""
    pattern = re.compile(r"(\w+)\s+\\?" + re.escape(name) + r"\s+\(")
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
    parser.add_argument("mutation", choices=["occ-gate-open", "occ-latch-bypass", "chain-skip", "chain-cut",
                                             "chain-loop", "chain-invert", "chain-enable", "map-swap"])
    parser.add_argument("netlist", help="netlist, or the chain map for map-swap")
    parser.add_argument("output")
    parser.add_argument("--chains")
    parser.add_argument("--chain", type=int, default=3)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # The chain map, not the netlist, lists the middle flop of a chain after
    # the one behind it.
    if args.mutation == "map-swap":
        flops = chain_flops(args.netlist, args.chain)
        middle = len(flops) // 2
        lines = text.split("\n")
        start = lines.index(next(line for line in lines if line.startswith(f"chain {args.chain} ")))
        first = lines.index(f"  {flops[middle]}", start)
        lines[first], lines[first + 1] = lines[first + 1], lines[first]
        text = "\n".join(lines)
        print(f"chain {args.chain} flops {middle + 1} and {middle + 2} of {len(flops)} swapped in the map")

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

    if args.mutation.startswith("chain-"):
        if not args.chains:
            sys.exit(f"{args.mutation} needs --chains")
        flops = chain_flops(args.chains, args.chain)

    # The middle flop of a chain takes the scan input of the flop ahead of
    # it, so the chain is one flop short.
    if args.mutation == "chain-skip":
        middle = len(flops) // 2
        start, end = instance_span(text, flops[middle - 1])
        skipped_input = pin_net(text[start:end], "SCD").group(1)
        text = reconnect(text, flops[middle], "SCD", skipped_input)
        print(f"chain {args.chain} flop {middle + 1} of {len(flops)} ({flops[middle]}) "
              f"takes {skipped_input}")

    # The scan input of the middle flop is tied low, so the chain stops
    # ahead of it.
    if args.mutation == "chain-cut":
        middle = len(flops) // 2
        text = reconnect(text, flops[middle], "SCD", "1'b0")
        print(f"chain {args.chain} flop {middle + 1} of {len(flops)} ({flops[middle]}) SCD tied to 0")

    # The flops from a third to two thirds of the chain close on themselves,
    # and the chain takes the flop after them from the flop ahead of them.
    if args.mutation == "chain-loop":
        first = len(flops) // 3
        last = 2 * len(flops) // 3
        start, end = instance_span(text, flops[first])
        entry = pin_net(text[start:end], "SCD").group(1)
        start, end = instance_span(text, flops[last])
        loop_back = pin_net(text[start:end], "Q").group(1)
        text = reconnect(text, flops[first], "SCD", loop_back)
        text = reconnect(text, flops[last + 1], "SCD", entry)
        print(f"chain {args.chain} flops {first + 1} to {last + 1} of {len(flops)} form a loop, "
              f"flop {last + 2} takes {entry}")

    # An inverter ahead of the scan input of the middle flop, so that the
    # chain shifts the complement from there on.
    if args.mutation == "chain-invert":
        middle = len(flops) // 2
        start, end = instance_span(text, flops[middle])
        scan_input = pin_net(text[start:end], "SCD").group(1)
        text = reconnect(text, flops[middle], "SCD", "chain_invert_out")
        start, _ = instance_span(text, flops[middle])
        inverter = (f"wire chain_invert_out;\n sky130_fd_sc_hd__inv_1 chain_invert (.A({scan_input}"
                    f"{' ' if scan_input.startswith(chr(92)) else ''}), .Y(chain_invert_out));\n ")
        text = text[:start] + inverter + text[start:]
        print(f"chain {args.chain} flop {middle + 1} of {len(flops)} ({flops[middle]}) takes "
              f"{scan_input} through an inverter")

    # An inverter ahead of the scan enable of the middle flop, so that it
    # captures while the others shift.
    if args.mutation == "chain-enable":
        middle = len(flops) // 2
        start, end = instance_span(text, flops[middle])
        enable = pin_net(text[start:end], "SCE").group(1)
        text = reconnect(text, flops[middle], "SCE", "chain_enable_out")
        start, _ = instance_span(text, flops[middle])
        inverter = (f"wire chain_enable_out;\n sky130_fd_sc_hd__inv_1 chain_enable (.A({enable}"
                    f"{' ' if enable.startswith(chr(92)) else ''}), .Y(chain_enable_out));\n ")
        text = text[:start] + inverter + text[start:]
        print(f"chain {args.chain} flop {middle + 1} of {len(flops)} ({flops[middle]}) takes "
              f"{enable} through an inverter at SCE")

    with open(args.output, "w") as result:
        result.write(text)


if __name__ == "__main__":
    main()
