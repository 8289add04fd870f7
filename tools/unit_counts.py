#!/usr/bin/env python3
# =============================================================
# unit_counts.py  Cell counts per unit of a flat netlist
# =============================================================

import argparse
import collections
import re

# Buffers and ties are left out of the logic count, as sign-off counts them.
SUPPORT = re.compile(r"__(buf|clkbuf|conb|dlygate|dlymetal)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def count(path, macro):
    totals = collections.Counter()
    logic = collections.Counter()
    with open(path) as handle:
        text = handle.read()
    body = text[text.find(");") + 2:]
    for cell, name in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        unit = re.split(r"[./]", name)[0] if re.search(r"[./]", name) else "(top)"
        totals[unit] += 1
        if cell != macro and not SUPPORT.search(cell):
            logic[unit] += 1
    return totals, logic


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", default="sky130_sram_1kbyte_1rw1r_32x256_8")
    parser.add_argument("--units", default="", help="units in table order, parted by commas")
    parser.add_argument("netlist")
    arguments = parser.parse_args()
    totals, logic = count(arguments.netlist, arguments.macro)
    named = [unit for unit in arguments.units.split(",") if unit in totals]
    rest = sorted(unit for unit in totals if unit not in named)
    for unit in named + ["(rest)"]:
        if unit == "(rest)":
            cells = sum(totals[name] for name in rest)
            logic_cells = sum(logic[name] for name in rest)
        else:
            cells = totals[unit]
            logic_cells = logic[unit]
        print(f"{unit:<14} {cells:>7} {logic_cells:>7}")
    print(f"{'total':<14} {sum(totals.values()):>7} {sum(logic.values()):>7}")


if __name__ == "__main__":
    main()
