#!/usr/bin/env python3
# =============================================================
# workload_power.py  Block power and supply current of a split
# =============================================================

import argparse
import collections
import csv
import json
import os
import re
import sys
import tomllib

# The split reads the tt corner, tt_025C_1v80.
SUPPLY_V = 1.80
GROUPS = (("clock network", "Clock", "clock_power_mw"),
          ("registers", "Sequential", "sequential_power_mw"),
          ("combinational", "Combinational", "combinational_power_mw"))
GROUP_LINE = re.compile(r"^(Sequential|Combinational|Clock)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")
LOGIC_LINE = re.compile(r"^Logic total (\S+) mW")


def fail(message):
    print(f"workload power: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    with open(path) as source:
        return source.read()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--split", required=True, help="folder of make power_split")
    parser.add_argument("--limits", required=True, help="limits of the grade, for the SRAM allowance")
    parser.add_argument("--report", required=True, help="report.json of the grade's sign-off run")
    parser.add_argument("--record", required=True, help="record of the workload run")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Groups of the timer's report, in W
    groups = {}
    for line in read_text(os.path.join(args.split, "power_split.log")).splitlines():
        match = GROUP_LINE.match(line)
        if match:
            try:
                groups[match.group(1)] = float(match.group(5)) * 1e3
            except ValueError:
                fail(f"unparsed power group line: {line}")
    for _, name, _ in GROUPS:
        if name not in groups:
            fail(f"no {name} group in {args.split}/power_split.log")

    agreement = read_text(os.path.join(args.split, "summary.txt")).strip().split("\n")[-1]
    match = LOGIC_LINE.match(agreement)
    if match is None:
        fail(f"no logic total in {args.split}/summary.txt")
    logic = float(match.group(1))

    # SRAMs, each at its Liberty figure and the allowance
    path = os.path.join(args.split, "tables", "instances.tsv")
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    with open(path, newline="") as source:
        memories = [row for row in csv.DictReader(source, delimiter="\t") if row["kind"] == "macro"]
    macros = collections.Counter(row["cell"] for row in memories)
    liberty = sum(float(row[key]) for row in memories for key in ("internal_w", "switching_w", "leakage_w")) * 1e3
    limits = tomllib.loads(read_text(args.limits))
    allowance_of = limits.get("power", {}).get("macro_mw", {})
    allowance = 0.0
    for cell, count in macros.items():
        if cell not in allowance_of:
            fail(f"no macro_mw for {cell} in {args.limits}")
        allowance += count * float(allowance_of[cell])
    sram_count = sum(macros.values())

    # Sign-off figures, where the run has them
    figures = json.loads(read_text(args.report)).get("figures", {})
    record = read_text(args.record)
    end = re.search(r"^end line: (.*)$", record, re.M)
    if end is None:
        fail(f"no end line in {args.record}")

    rows = [(label, groups[name], figures.get(key)) for label, name, key in GROUPS]
    group_logic = sum(value for _, value, _ in rows)
    signoff_logic = None
    if all(value is not None for _, _, value in rows):
        signoff_logic = sum(value for _, _, value in rows)
    rows.append(("logic", logic, signoff_logic))
    rows.append((f"SRAMs, Liberty, {sram_count}", liberty, None))
    rows.append((f"SRAMs, allowance, {sram_count}", allowance, None))
    rows.append(("SRAMs", liberty + allowance, figures.get("macro_power_mw")))
    total = logic + liberty + allowance
    rows.append(("block", total, figures.get("power_mw")))

    lines = [f"Power at the workload, tt, {SUPPLY_V:.2f} V, from {args.split}",
             f"Workload run: {end.group(1)}",
             "",
             f"{'figure':<26}{'mW':>10}{'mA':>10}{'sign-off mW':>14}{'difference':>12}"]
    for label, value, signoff in rows:
        reference = f"{signoff:>14.3f}" if signoff is not None else f"{'-':>14}"
        difference = f"{(value - signoff) / signoff * 100:>+11.2f}%" if signoff else f"{'-':>12}"
        lines.append(f"{label:<26}{value:>10.3f}{value / SUPPLY_V:>10.2f}{reference}{difference}")
    lines.append("")
    lines.append(f"The groups add to {group_logic:.3f} mW, and the logic row is the split's sum over the"
                 f" instances.")
    lines.append(agreement)
    text = "\n".join(lines) + "\n"
    with open(args.output, "w") as table:
        table.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
