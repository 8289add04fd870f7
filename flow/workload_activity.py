#!/usr/bin/env python3
# =============================================================
# workload_activity.py  Pin activity of a netlist run from SAIF
# =============================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from chain_map import LEF_FILES, Netlist, read_directions  # noqa: E402

TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
TCL_SPECIAL = re.compile(r'([\\\[\]$"{}])')
SUPPLY_PINS = {"VPWR", "VGND", "VPB", "VNB", "vccd1", "vssd1"}


def fail(message):
    print(f"workload activity: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------
# SAIF
# ------------------------------------------------------------

def saif_tokens(text):
    """Parentheses and words, with a backslash keeping the next character."""
    word = []
    index = 0
    length = len(text)
    while index < length:
        char = text[index]
        if char == "\\" and index + 1 < length:
            word.append(text[index + 1])
            index += 2
            continue
        if char in "()" or char.isspace():
            if word:
                yield "".join(word)
                word = []
            if char in "()":
                yield char
        else:
            word.append(char)
        index += 1
    if word:
        yield "".join(word)


def read_saif(path, scope):
    """Duration in seconds and the counts of every net directly in SCOPE."""
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    with open(path) as source:
        tokens = list(saif_tokens(source.read()))

    target = scope.split(".")
    nets = {}
    duration = None
    timescale = None
    instances = []
    stack = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            keyword = tokens[index + 1]
            stack.append(keyword)
            if keyword == "INSTANCE":
                instances.append(tokens[index + 2])
                index += 3
                continue
            if keyword == "DURATION":
                duration = float(tokens[index + 2])
            elif keyword == "TIMESCALE":
                magnitude, unit = tokens[index + 2], tokens[index + 3]
                if unit not in TIME_UNITS:
                    match = re.match(r"(\d+)(\w+)$", magnitude)
                    if not match or match.group(2) not in TIME_UNITS:
                        fail(f"unparsed TIMESCALE in {path}")
                    magnitude, unit = match.group(1), match.group(2)
                timescale = float(magnitude) * TIME_UNITS[unit]
            elif len(stack) >= 2 and stack[-2] == "NET" and instances == target:
                # (NAME (T0 n) (T1 n) (TX n) (TC n) ...)
                name = keyword
                counts = {}
                position = index + 2
                while tokens[position] == "(":
                    counts[tokens[position + 1]] = float(tokens[position + 2])
                    if tokens[position + 3] != ")":
                        fail(f"unparsed counts of net {name} in {path}")
                    position += 4
                if tokens[position] != ")" or not {"T0", "T1", "TC"} <= counts.keys():
                    fail(f"unparsed counts of net {name} in {path}")
                if name in nets:
                    fail(f"net {name} twice in {scope} of {path}")
                nets[name] = counts
                stack.pop()
                index = position + 1
                continue
            index += 2
            continue
        if token == ")":
            if not stack:
                fail(f"unbalanced parentheses in {path}")
            if stack.pop() == "INSTANCE":
                instances.pop()
        index += 1

    if stack:
        fail(f"{path} ends inside {stack[-1]}")
    if duration is None or timescale is None or duration <= 0:
        fail(f"no DURATION or TIMESCALE in {path}")
    if not nets:
        fail(f"no nets in scope {scope} of {path}")
    return duration * timescale, duration, nets


# ------------------------------------------------------------
# Activity lines
# ------------------------------------------------------------

def tcl_quoted(name):
    return TCL_SPECIAL.sub(r"\\\1", name)


def activity_of(counts, seconds):
    """Transitions per second and the share of known time spent high."""
    known = counts["T0"] + counts["T1"]
    duty = counts["T1"] / known if known > 0 else 0.5
    return counts["TC"] / seconds, duty


def constant_activity(net):
    value = net.split("'")[-1].strip().lower()
    if value.startswith(("b", "h", "d")):
        value = value[1:]
    if value not in ("0", "1"):
        fail(f"constant {net} is neither 0 nor 1")
    return 0.0, float(value)


# ------------------------------------------------------------
# Netlist copy for the run
# ------------------------------------------------------------

INSTANCE = re.compile(r"^(\s*(sky130_\S+)\s+(\\\S+|\w+)\s*\()(.*?)(\)\s*;)", re.S | re.M)


def open_pins(master, connected, directions):
    """Pins of MASTER that the netlist leaves out, buses whole."""
    buses = {}
    for pin in directions[master]:
        base = pin.split("[", 1)[0]
        if pin in SUPPLY_PINS or base in connected:
            continue
        buses.setdefault(base, []).append(pin)
    return buses


def write_probed(args):
    """Copy of the netlist in which every open pin drives or reads a net
    of its own, so that the run records it."""
    directions = read_lef_directions()
    if not os.path.isfile(args.netlist):
        fail(f"missing input {args.netlist}")
    with open(args.netlist) as source:
        text = source.read()
    start = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\b", text)
    if start is None:
        fail(f"no module {args.top} in {args.netlist}")
    end = text.index("endmodule", start.end())

    wires = []

    def add_pins(match):
        master, instance = match.group(2), match.group(3).lstrip("\\")
        if master not in directions:
            fail(f"{instance}: master {master} is in no LEF")
        connected = set(re.findall(r"\.(\w+)\s*\(", match.group(4)))
        added = []
        for base, pins in sorted(open_pins(master, connected, directions).items()):
            if len(pins) == 1 and pins[0] == base:
                net = f"\\open.{instance}.{base} "
                wires.append(net)
                added.append(f".{base}({net})")
                continue
            bits = sorted(pins, key=lambda pin: -int(pin[len(base) + 1:-1]))
            nets = [f"\\open.{instance}.{pin} " for pin in bits]
            wires.extend(nets)
            added.append(f".{base}({{{', '.join(nets)}}})")
        if not added:
            return match.group(0)
        connections = [match.group(4).rstrip()] if match.group(4).strip() else []
        return match.group(1) + ",\n    ".join(connections + added) + match.group(5)

    body = INSTANCE.sub(add_pins, text[start.end():end])
    first = INSTANCE.search(body)
    if first is None:
        fail(f"no instances in {args.top} of {args.netlist}")
    declarations = "".join(f" wire {net};\n" for net in wires)
    with open(args.output, "w") as copy:
        copy.write(text[:start.end()] + body[:first.start()] + declarations + body[first.start():] + text[end:])
    print(f"Netlist copy: {len(wires)} open pins given nets of their own, written to {args.output}")


# ------------------------------------------------------------
# Conversion
# ------------------------------------------------------------

def read_lef_directions():
    lef_files = [path for path in LEF_FILES if os.path.isfile(path)]
    if len(lef_files) != len(LEF_FILES):
        fail(f"missing LEF among {' '.join(LEF_FILES)}")
    return read_directions(lef_files)


def convert(args):
    seconds, duration, nets = read_saif(args.saif, args.scope)
    directions = read_lef_directions()
    if not os.path.isfile(args.netlist):
        fail(f"missing input {args.netlist}")
    try:
        netlist = Netlist(args.netlist, args.top, directions)
    except ValueError as error:
        fail(str(error))

    # Pins and ports
    rows = []
    missing = []
    unconnected = []
    constant_pins = 0
    for instance in sorted(netlist.masters):
        master = netlist.masters[instance]
        pins = netlist.pins[instance]
        connected = {pin.split("[", 1)[0] for pin in pins}
        for base in open_pins(master, connected, directions):
            unconnected.append(f"{instance}.{base}")
        for pin, net in sorted(pins.items()):
            key = f"{instance}.{pin}"
            if net.startswith("constant:"):
                density, duty = constant_activity(net[len("constant:"):])
                constant_pins += 1
            elif net in nets:
                density, duty = activity_of(nets[net], seconds)
            else:
                missing.append(f"{key} on {net}")
                continue
            rows.append((key, density, duty))
    pin_rows = len(rows)
    for port in sorted(netlist.inputs | netlist.outputs):
        if port not in nets:
            missing.append(f"port {port}")
            continue
        density, duty = activity_of(nets[port], seconds)
        rows.append((port, density, duty))

    if missing:
        fail(f"{len(missing)} pins or ports have no net in the SAIF, first {missing[:5]}")
    if unconnected:
        fail(f"{len(unconnected)} pins have no net in the netlist, first {unconnected[:5]}")

    with open(args.output, "w") as table:
        for key, density, duty in rows:
            table.write(f'set "::so::activity({tcl_quoted(key)})" {{{density:.6g} {duty:.6g}}}\n')

    # Summary
    unknown = sum(counts.get("TX", 0.0) for counts in nets.values())
    never_known = sum(1 for counts in nets.values() if counts["T0"] + counts["T1"] == 0)
    probes = sum(1 for name in nets if name.startswith("open."))
    lines = [
        f"SAIF: {args.saif}, scope {args.scope}, {len(nets)} nets ({probes} on open pins), {seconds * 1e3:.6f} ms",
        f"Netlist: {args.netlist}, {len(netlist.masters)} instances",
        f"Activity: {pin_rows} pins ({constant_pins} tied to constants), {len(rows) - pin_rows} ports,"
        f" written to {args.output}",
        f"Unknown value: {unknown / (duration * len(nets)) * 100:.3f}% of net time,"
        f" {never_known} nets unknown throughout (duty 0.5)",
    ]
    with open(args.summary, "w") as text:
        text.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)

    probe = steps.add_parser("probe", help="netlist copy with a net on every open pin")
    probe.add_argument("--netlist", required=True)
    probe.add_argument("--top", default="tsunami_lct")
    probe.add_argument("--output", required=True)

    table = steps.add_parser("convert", help="activity lines from the SAIF of a run of that copy")
    table.add_argument("--saif", required=True)
    table.add_argument("--scope", required=True, help="instance of the design in the SAIF, dotted")
    table.add_argument("--netlist", required=True, help="the copy that the run simulated")
    table.add_argument("--top", default="tsunami_lct")
    table.add_argument("--output", required=True)
    table.add_argument("--summary", required=True)
    args = parser.parse_args()

    if args.step == "probe":
        write_probed(args)
    else:
        convert(args)


if __name__ == "__main__":
    main()
