#!/usr/bin/env python3
# =============================================================
# power_split.py  Power by unit, clock domain and register group
# =============================================================

import argparse
import collections
import csv
import json
import os
import re
import sys

PHYSICAL = re.compile(r"sky130_fd_sc_hd__(fill|tapvpwrvgnd|diode|decap)")
SYNTH_SUFFIX = re.compile(r"\$.*$")
BIT_INDEX = re.compile(r"\[\d+\]$")
NETLIST_CELL = re.compile(r"^\s*(sky130_\w+)\s+\\?(\S+)\s*\(")
GATE_PASS = {"mux2": ("A0", "A1"), "dlclkp": ("CLK",), "sdlclkp": ("CLK",)}
AGREEMENT = 0.02


def fail(message):
    print(f"power split: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    with open(path, newline="") as source:
        return list(csv.DictReader(source, delimiter="\t"))


def unit_of(name):
    return name.split(".", 1)[0]


def short_cell(cell):
    return cell.replace("sky130_fd_sc_hd__", "")


def cell_family(cell):
    return re.sub(r"_\d+$", "", short_cell(cell))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True, help="folder written by power_split.tcl")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--output", required=True)
    parser.add_argument("--source", default="", help="note on the inputs for the header lines")
    parser.add_argument("--calibration", default="",
                        help="split of the same layout at another grade, whose agreement stands in"
                             " where the report has no power")
    args = parser.parse_args()

    # ---------------------------------------------------------
    # Inputs
    # ---------------------------------------------------------

    instances = read_table(os.path.join(args.tables, "instances.tsv"))
    clock_only = read_table(os.path.join(args.tables, "clock_only.tsv"))
    register_pins = read_table(os.path.join(args.tables, "register_pins.tsv"))
    clocks = read_table(os.path.join(args.tables, "clocks.tsv"))
    nets = read_table(os.path.join(args.tables, "nets.tsv"))
    ports_path = os.path.join(args.tables, "clock_ports.txt")
    if not os.path.isfile(ports_path):
        fail(f"missing input {ports_path}")
    with open(ports_path) as source:
        clock_ports = source.read().split()
    if not os.path.isfile(args.report):
        fail(f"missing input {args.report}")
    with open(args.report) as source:
        figures = json.load(source)["figures"]
    power_keys = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw")
    absent = [key for key in power_keys if key not in figures]
    if absent and not args.calibration:
        fail(f"report has no figure {absent[0]}")
    signoff_logic = None if absent else sum(figures[key] for key in power_keys)

    cell_of = {}
    kind_of = {}
    clocks_of = {}
    power = {}
    for row in instances:
        name = row["instance"]
        try:
            power[name] = tuple(float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))
        except ValueError:
            fail(f"unparsed power of {name}")
        cell_of[name] = row["cell"]
        kind_of[name] = row["kind"]
        clocks_of[name] = [] if row["clocks"] == "-" else row["clocks"].split(",")
    if not power:
        fail("no instances in the power table")

    # Netlist against layout
    netlist_cells = {}
    if not os.path.isfile(args.netlist):
        fail(f"missing input {args.netlist}")
    with open(args.netlist) as source:
        for line in source:
            match = NETLIST_CELL.match(line)
            if match:
                netlist_cells[match.group(2)] = match.group(1)
    missing = [name for name in netlist_cells if cell_of.get(name) != netlist_cells[name]]
    if not netlist_cells or missing:
        fail(f"{len(missing)} of {len(netlist_cells)} netlist instances differ from the layout, first {missing[:3]}")
    print(f"Netlist: {len(netlist_cells)} instances, each in the layout with the same cell")

    period_of = {}
    for row in clocks:
        period_of[row["clock"]] = float(row["period_ns"]) * 1e-9

    # ---------------------------------------------------------
    # Connectivity
    # ---------------------------------------------------------

    def split_pin(pin):
        if "/" not in pin:
            return None, pin
        return pin.rsplit("/", 1)

    loads_of_net = {}
    nets_driven_by = collections.defaultdict(list)
    net_of_load = {}
    for row in nets:
        loads = row["loads"].split()
        loads_of_net[row["net"]] = loads
        for pin in loads:
            net_of_load[pin] = row["net"]
        for pin in row["drivers"].split():
            instance, _ = split_pin(pin)
            nets_driven_by[instance if instance else pin].append(row["net"])

    def is_spare(name):
        return name.startswith("spare_")

    def is_physical(name):
        return bool(PHYSICAL.match(cell_of[name]))

    # ---------------------------------------------------------
    # Clock tree
    # ---------------------------------------------------------

    # Forward from every clock port, through any cell but a register, an
    # SRAM or a spare cell. A mux or clock gate is passed from its clock
    # inputs alone, so the select and enable logic stays out of the tree.
    tree_ports = collections.defaultdict(set)
    for port in clock_ports:
        if port not in nets_driven_by:
            fail(f"clock port {port} drives no net")
        pending = [(port, net) for net in nets_driven_by[port]]
        while pending:
            port_name, net = pending.pop()
            for pin in loads_of_net.get(net, []):
                instance, pin_name = split_pin(pin)
                if instance is None or kind_of[instance] != "cell" or is_spare(instance) or is_physical(instance):
                    continue
                passing = GATE_PASS.get(cell_family(cell_of[instance]))
                if passing and pin_name not in passing:
                    continue
                if port_name in tree_ports[instance]:
                    continue
                tree_ports[instance].add(port_name)
                pending.extend((port_name, out) for out in nets_driven_by.get(instance, []))

    def tree_domain(name):
        if clocks_of[name]:
            return ",".join(clocks_of[name])
        return ",".join(sorted(tree_ports[name]))

    # ---------------------------------------------------------
    # Endpoints
    # ---------------------------------------------------------

    def register_domain(name):
        return ",".join(clocks_of[name]) if clocks_of[name] else "none"

    def endpoint_label(pin):
        instance, pin_name = split_pin(pin)
        if instance is None:
            return ("ports", port_domain.get(pin_name, "none"))
        kind = kind_of[instance]
        if is_spare(instance):
            return ("spare cells", register_domain(instance))
        if kind in ("register", "macro"):
            return (unit_of(instance), register_domain(instance))
        if instance in tree_ports:
            return (unit_of(instance) if "." in instance else "clock tree", tree_domain(instance))
        return None

    input_pins = collections.defaultdict(list)
    for row in nets:
        for pin in row["loads"].split():
            instance, _ = split_pin(pin)
            if instance:
                input_pins[instance].append(pin)
    drivers_of_net = {row["net"]: row["drivers"].split() for row in nets}

    # Output ports take the domain of the registers that launch them.
    port_domain = {}
    for row in nets:
        for port in row["loads"].split():
            if "/" in port:
                continue
            seen = set()
            found = collections.Counter()
            pending = [row["net"]]
            while pending:
                net = pending.pop()
                if net in seen:
                    continue
                seen.add(net)
                for driver in drivers_of_net.get(net, []):
                    instance, _ = split_pin(driver)
                    if instance is None:
                        continue
                    if kind_of[instance] in ("register", "macro"):
                        found[register_domain(instance)] += 1
                    elif instance not in tree_ports:
                        pending.extend(net_of_load[pin] for pin in input_pins[instance])
            port_domain[port] = max(sorted(found), key=lambda d: found[d]) if found else "none"

    # ---------------------------------------------------------
    # Combinational cells
    # ---------------------------------------------------------

    # A cell takes the unit and domain of the registers, SRAMs and ports its output reaches first going
    # forward through combinational logic, the majority by count if several. A hierarchical name keeps its unit.
    reached = {}
    depth = {}
    in_progress = set()

    def fanout(name):
        for net in nets_driven_by.get(name, []):
            for pin in loads_of_net.get(net, []):
                yield pin

    def resolve(start):
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in reached:
                continue
            if not expanded:
                stack.append((name, True))
                for pin in fanout(name):
                    instance, _ = split_pin(pin)
                    if instance and instance not in reached and endpoint_label(pin) is None \
                            and not is_physical(instance):
                        if instance in in_progress:
                            fail(f"combinational loop through {instance}")
                        stack.append((instance, False))
                in_progress.add(name)
                continue
            direct = collections.Counter()
            best = None
            later = collections.Counter()
            for pin in fanout(name):
                instance, _ = split_pin(pin)
                label = endpoint_label(pin)
                if label is not None:
                    direct[label] += 1
                elif instance and not is_physical(instance) and reached.get(instance):
                    if best is None or depth[instance] < best:
                        best = depth[instance]
                        later = collections.Counter(reached[instance])
                    elif depth[instance] == best:
                        later.update(reached[instance])
            if direct:
                reached[name], depth[name] = direct, 1
            elif later:
                reached[name], depth[name] = later, best + 1
            else:
                reached[name], depth[name] = collections.Counter(), 0
            in_progress.discard(name)

    # ---------------------------------------------------------
    # Rows
    # ---------------------------------------------------------

    row_of = {}
    for name, kind in kind_of.items():
        if kind == "macro":
            row_of[name] = ("memories", register_domain(name))
        elif is_physical(name):
            row_of[name] = ("fill, tap, diode, decap", "none")
        elif is_spare(name):
            row_of[name] = ("spare cells", register_domain(name) if kind == "register" else "none")
        elif kind == "register":
            row_of[name] = (unit_of(name), register_domain(name))
        elif name in tree_ports:
            row_of[name] = ("clock tree", tree_domain(name))
        else:
            resolve(name)
            counts = reached[name]
            if counts:
                unit, domain = max(sorted(counts), key=lambda label: counts[label])
            else:
                unit, domain = "unreached", "none"
            if "." in name:
                unit = unit_of(name)
            row_of[name] = (unit, domain)

    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (unit, domain) in row_of.items():
        entry = totals[(unit, domain)]
        entry[0] += 1
        for index in range(3):
            entry[index + 1] += power[name][index] * 1e3

    def row_order(label):
        unit = label[0]
        rank = {"clock tree": 1, "spare cells": 2, "fill, tap, diode, decap": 3, "memories": 4}
        return (rank.get(unit, 0), unit, label[1])

    logic_total = sum(sum(entry[1:]) for label, entry in totals.items() if label[0] != "memories")
    domains = sorted({label[1] for label in totals})

    # ---------------------------------------------------------
    # Register groups
    # ---------------------------------------------------------

    clock_internal = {}
    for row in clock_only:
        clock_internal[row["instance"]] = float(row["internal_w"])
    pins_of = collections.defaultdict(dict)
    for row in register_pins:
        if row["density_per_s"] == "-":
            fail(f"no activity for {row['instance']}/{row['pin']}")
        pins_of[row["instance"]][row["pin"]] = (float(row["density_per_s"]), float(row["duty"]))

    groups = collections.OrderedDict()
    for name in sorted(kind_of):
        if kind_of[name] != "register" or is_spare(name):
            continue
        if name not in clock_internal:
            fail(f"no clock-only power for {name}")
        base = BIT_INDEX.sub("", SYNTH_SUFFIX.sub("", name))
        group = groups.setdefault(base, {"domains": collections.Counter(), "cells": collections.Counter(),
                                         "total": 0.0, "clock": 0.0, "loads": [], "enables": []})
        domain = register_domain(name)
        group["domains"][domain] += 1
        group["cells"][short_cell(cell_of[name])] += 1
        group["total"] += sum(power[name]) * 1e3
        group["clock"] += clock_internal[name] * 1e3
        pins = pins_of[name]
        if "Q" not in pins or domain not in period_of:
            fail(f"no Q activity or clock period for {name}")
        group["loads"].append(pins["Q"][0] * period_of[domain])
        if "DE" in pins:
            group["enables"].append(pins["DE"][1])

    # ---------------------------------------------------------
    # Tables
    # ---------------------------------------------------------

    os.makedirs(args.output, exist_ok=True)
    header = f"# Generated by flow/power_split.py (make power_split){args.source}"

    with open(os.path.join(args.output, "units.tsv"), "w") as table:
        table.write(header + "\n")
        table.write("row\tdomain\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for label in sorted(totals, key=row_order):
            count, internal, switching, leakage = totals[label]
            total = internal + switching + leakage
            table.write(f"{label[0]}\t{label[1]}\t{count}\t{internal:.4f}\t{switching:.4f}\t"
                        f"{leakage:.6f}\t{total:.4f}\n")

    group_rows = sorted(groups.items(), key=lambda item: (-item[1]["clock"], item[0]))
    with open(os.path.join(args.output, "groups.tsv"), "w") as table:
        table.write(header + "\n")
        table.write("group\tdomain\tbits\tcells\ttotal_mw\tclock_only_mw\tload_mean\tload_max\t"
                    "enable_duty_mean\tenable_duty_max\n")
        for base, group in group_rows:
            loads = group["loads"]
            enables = group["enables"]
            enable_mean = f"{sum(enables) / len(enables):.4f}" if enables else "-"
            enable_max = f"{max(enables):.4f}" if enables else "-"
            cells = " ".join(f"{cell}x{count}" for cell, count in sorted(group["cells"].items()))
            table.write(f"{base}\t{','.join(sorted(group['domains']))}\t{len(loads)}\t{cells}\t"
                        f"{group['total']:.4f}\t{group['clock']:.4f}\t{sum(loads) / len(loads):.4f}\t"
                        f"{max(loads):.4f}\t{enable_mean}\t{enable_max}\n")

    # Summary
    lines = []
    width = max(len(label[0]) for label in totals) + 2
    lines.append("Power by unit and clock domain at the workload, tt, mW")
    lines.append("")
    lines.append(f"{'row':<{width}}" + "".join(f"{domain:>11}" for domain in domains)
                 + f"{'internal':>11}{'switching':>11}{'leakage':>11}{'total':>11}")
    for unit in sorted({label[0] for label in totals}, key=lambda unit: row_order((unit, ""))):
        cells = [totals.get((unit, domain)) for domain in domains]
        by_domain = "".join(f"{sum(entry[1:]):>11.3f}" if entry else f"{'':>11}" for entry in cells)
        parts = [sum(entry[index] for entry in cells if entry) for index in (1, 2, 3)]
        lines.append(f"{unit:<{width}}{by_domain}{parts[0]:>11.3f}{parts[1]:>11.3f}{parts[2]:>11.5f}"
                     f"{sum(parts):>11.3f}")
    logic_by_domain = [sum(sum(entry[1:]) for label, entry in totals.items()
                           if label[1] == domain and label[0] != "memories") for domain in domains]
    lines.append(f"{'logic':<{width}}" + "".join(f"{value:>11.3f}" for value in logic_by_domain)
                 + f"{'':>33}{logic_total:>11.3f}")
    lines.append("")
    lines.append("Register groups by clock-only power, top 25")
    lines.append("")
    lines.append(f"{'group':<44}{'domain':>9}{'bits':>6}{'total':>9}{'clock':>9}{'load':>8}{'max':>8}"
                 f"{'enable':>8}  cells")
    for base, group in group_rows[:25]:
        loads = group["loads"]
        enables = group["enables"]
        enable = f"{sum(enables) / len(enables):.3f}" if enables else "-"
        cells = " ".join(f"{cell}x{count}" for cell, count in sorted(group["cells"].items()))
        lines.append(f"{base:<44}{','.join(sorted(group['domains'])):>9}{len(loads):>6}{group['total']:>9.3f}"
                     f"{group['clock']:>9.3f}{sum(loads) / len(loads):>8.3f}{max(loads):>8.3f}{enable:>8}  {cells}")
    lines.append("")
    if signoff_logic is None:
        agreement, agreed = calibration_line(args.calibration, cell_of)
        lines.append(f"Logic total {logic_total:.3f} mW. {args.report} holds no power of the sign-off, so the"
                     f" agreement is that of the calibration {args.calibration}: {agreement}")
    else:
        difference = (logic_total - signoff_logic) / signoff_logic
        agreed = abs(difference) <= AGREEMENT
        lines.append(f"Logic total {logic_total:.3f} mW against the sign-off's clock, sequential and combinational "
                     f"{signoff_logic:.3f} mW: {difference * 100:+.2f}%, {'within' if agreed else 'outside'} "
                     f"{AGREEMENT * 100:.0f}%")
    summary = "\n".join(lines) + "\n"
    with open(os.path.join(args.output, "summary.txt"), "w") as text:
        text.write(summary)
    print(summary, end="")
    if not agreed:
        sys.exit(1)


def calibration_line(folder, cell_of):
    """Agreement line of a split at another grade, which must hold the
    same instances and cells as this one."""
    rows = read_table(os.path.join(folder, "tables", "instances.tsv"))
    if {row["instance"]: row["cell"] for row in rows} != cell_of:
        fail(f"the calibration {folder} splits another layout")
    path = os.path.join(folder, "summary.txt")
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    with open(path) as source:
        found = [line.strip() for line in source if line.startswith("Logic total")]
    if not found or " against the sign-off's " not in found[-1]:
        fail(f"no agreement with the sign-off in {path}")
    return found[-1], found[-1].endswith(f", within {AGREEMENT * 100:.0f}%")


if __name__ == "__main__":
    main()
