#!/usr/bin/env python3
# =============================================================
# path_report.py  Failing setup endpoints grouped by unit and cause
# =============================================================

import argparse
import collections
import sys
from pathlib import Path

COLUMNS = ["endpoint", "unit", "slack", "startpoint", "start_kind", "end_kind", "cells", "cell_ns",
           "wire_ns", "max_fanout", "fanout_net", "clock"]

# A path is put down to the first cause that fits, in this order.
FANOUT_LOADS = 16
WIRE_SHARE = 0.25
DEEP_CELLS = 20


def cause_of(row):
    if row["start_kind"] == "sram":
        return "SRAM access"
    if row["end_kind"] == "clock_gate":
        return "clock gate enable"
    if row["start_kind"] == "port":
        return "port"
    if int(row["max_fanout"]) >= FANOUT_LOADS:
        return "fanout"
    delay = float(row["cell_ns"]) + float(row["wire_ns"])
    if delay > 0 and float(row["wire_ns"]) / delay >= WIRE_SHARE:
        return "wire"
    if int(row["cells"]) >= DEEP_CELLS:
        return "logic depth"
    return "cell delay"


def read_table(path):
    rows = []
    lines = Path(path).read_text().splitlines()
    header = [line for line in lines if not line.startswith("#")][0].split("\t")
    if header != COLUMNS:
        sys.exit(f"path_report: {path}: unread header {header}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or line.split("\t") == COLUMNS:
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            sys.exit(f"path_report: {path}:{number}: unread line")
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Summarise the setup endpoints of flow/path_report.tcl")
    parser.add_argument("--label", required=True)
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--worst", type=int, default=12)
    parser.add_argument("tables", nargs="+")
    arguments = parser.parse_args()

    out = []
    for table in arguments.tables:
        rows = read_table(table)
        mode = Path(table).stem
        failing = [row for row in rows if float(row["slack"]) < 0]
        out.append(f"{arguments.label} {mode}: {len(rows)} endpoints listed, {len(failing)} failing, "
                   f"total negative slack {sum(float(row['slack']) for row in failing):.3f} ns")

        units = collections.defaultdict(list)
        for row in rows:
            units[row["unit"]].append(row)
        out.append(f"  {'unit':<12} {'listed':>6} {'failing':>7} {'tns':>9} {'worst':>8}  causes of failing endpoints")
        for unit, members in sorted(units.items(), key=lambda item: min(float(row["slack"]) for row in item[1])):
            fails = [row for row in members if float(row["slack"]) < 0]
            causes = collections.Counter(cause_of(row) for row in fails)
            out.append(f"  {unit:<12} {len(members):>6} {len(fails):>7} {sum(float(r['slack']) for r in fails):>9.3f} "
                       f"{min(float(r['slack']) for r in members):>8.3f}  "
                       + ", ".join(f"{cause} {count}" for cause, count in causes.most_common()))

        out.append(f"  worst {arguments.worst} endpoints:")
        for row in sorted(rows, key=lambda row: float(row["slack"]))[:arguments.worst]:
            out.append(f"  {float(row['slack']):7.3f}  {cause_of(row):<17} {row['cells']:>3} cells "
                       f"{row['cell_ns']:>6} + {row['wire_ns']:>5} ns, fanout {row['max_fanout']:>3}  "
                       f"{row['startpoint']} -> {row['endpoint']}")
        out.append("")
    text = "\n".join(out)
    arguments.output.write_text(text + "\n")
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
