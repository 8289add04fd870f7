#!/usr/bin/env python3
# =============================================================
# handoff_compare.py  Project against hand-off constraint timing
# =============================================================

import argparse
import math
import re
import sys
from pathlib import Path

SETS = ("project", "handoff")
OUTSIDE = re.compile(r"^\s*source\s.*|at_mean_arrival|mean_clock_arrival|info\s+script", re.M)
REFERENCE = re.compile(r"-clock\s+(\S+)\s+-reference_pin\s+(\[get_pins \{[^}]*\}\])")


class TableError(Exception):
    pass


def read_timing(path):
    if not path.is_file():
        raise TableError(f"no table {path}")
    timing = {"ends": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "sdc" and len(fields) == 2:
            timing["sdc"] = fields[1]
        elif fields[0] == "corner" and len(fields) == 2:
            timing["corner"] = fields[1]
        elif fields[0] == "worst" and len(fields) == 3:
            timing["setup"], timing["hold"] = fields[1], fields[2]
        elif fields[0] == "end" and len(fields) == 4:
            timing["ends"][fields[1]] = (fields[2], fields[3])
        else:
            raise TableError(f"{path}:{number}: unread line: {line}")
    for key in ("sdc", "corner", "setup", "hold"):
        if key not in timing:
            raise TableError(f"{path}: no {key} line")
    if not timing["ends"]:
        raise TableError(f"{path}: no endpoints")
    timing["setup_ends"] = sum(1 for setup, _ in timing["ends"].values() if setup != "-")
    timing["hold_ends"] = sum(1 for _, hold in timing["ends"].values() if hold != "-")
    return timing


def strip_comments(text):
    return "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))


# The timer keeps times in seconds in single precision, a step of about
# 1e-6 ns at 14 ns and 4e-6 ns at 44 ns, and the order in which the two
# files set their constraints can move a slack by a few of those steps. A
# fixed 1e-5 ns was three steps at the 44 ns slacks of shift mode, where
# one endpoint moved by nine, so the tolerance counts steps.
TOLERANCE_NS = 1e-5
TOLERANCE_STEPS = 16


def single_step_ns(value_ns):
    seconds = abs(value_ns) * 1e-9
    if seconds == 0.0:
        return 0.0
    return math.ldexp(1.0, math.frexp(seconds)[1] - 24) * 1e9


def same_slack(mine, other):
    try:
        mine_ns, other_ns = float(mine), float(other)
    except ValueError:
        return mine == other
    step = single_step_ns(max(abs(mine_ns), abs(other_ns)))
    return abs(mine_ns - other_ns) <= max(TOLERANCE_NS, TOLERANCE_STEPS * step)


def differences(project, handoff):
    found = []
    for pin in sorted(set(project["ends"]) | set(handoff["ends"])):
        ours = project["ends"].get(pin, ("none", "none"))
        theirs = handoff["ends"].get(pin, ("none", "none"))
        for kind, mine, other in zip(("setup", "hold"), ours, theirs):
            if not same_slack(mine, other):
                found.append(f"{pin} {kind} {mine} against {other}")
    return found


def compare(arguments):
    rows, faults, agreed, pairs = [], [], 0, 0
    for mode in arguments.modes:
        for corner in arguments.corners:
            pairs += 1
            try:
                timing = {name: read_timing(arguments.folder / f"{mode}_{corner}_{name}.tsv") for name in SETS}
            except TableError as error:
                faults.append(f"FAULT {mode} {corner}: {error}")
                continue
            project, handoff = timing["project"], timing["handoff"]
            changed = differences(project, handoff)
            try:
                outside = OUTSIDE.search(strip_comments(Path(handoff["sdc"]).read_text()))
            except OSError as error:
                faults.append(f"FAULT {mode} {corner}: {error}")
                continue
            if outside:
                changed.insert(0, f"the hand-off file still has '{outside.group(0).strip()}'")
            for key in ("setup", "hold", "setup_ends", "hold_ends"):
                if not same_slack(project[key], handoff[key]):
                    changed.insert(0, f"{key.replace('_', ' ')} {project[key]} against {handoff[key]}")
            verdict = "same" if not changed else "DIFFERENT"
            for name in SETS:
                item = timing[name]
                rows.append((mode, item["corner"], name, item["setup"], item["hold"],
                             str(item["setup_ends"]), str(item["hold_ends"]), verdict if name == "handoff" else ""))
            if changed:
                faults.append(f"FAULT {mode} {project['corner']}: {len(changed)} differences, "
                              f"first {'; '.join(changed[:3])} ({Path(handoff['sdc']).name})")
            else:
                agreed += 1

    header = ("mode", "corner", "sdc", "setup ns", "hold ns", "setup ends", "hold ends", "verdict")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    lines += faults
    lines.append(f"handoff compare: {agreed} of {pairs} mode and corner pairs agree")
    text = "\n".join(lines) + "\n"
    arguments.output.write_text(text)
    print(text, end="")
    return 0 if agreed == pairs and not faults else 1


def fault(arguments):
    text = arguments.sdc.read_text()
    match = REFERENCE.search(text)
    if not match:
        print(f"handoff fault: no reference pin in {arguments.sdc}", file=sys.stderr)
        return 1
    clock, good = match.group(1), match.group(2)
    latest = None
    for line in arguments.table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "latest" and fields[1] == clock:
            latest, arrival = fields[2], fields[3]
    if latest is None or latest == good:
        print(f"handoff fault: no other register of {clock} in {arguments.table}", file=sys.stderr)
        return 1
    bad = text.replace(f"-clock {clock} -reference_pin {good}", f"-clock {clock} -reference_pin {latest}")
    arguments.output.write_text(bad)
    print(f"handoff fault: {clock} reference {good} replaced by the latest register {latest} ({arrival} ns)")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare endpoint slacks under the project's and the hand-off SDC")
    commands = parser.add_subparsers(dest="command", required=True)
    both = commands.add_parser("compare")
    both.add_argument("--folder", type=Path, required=True)
    both.add_argument("--modes", nargs="+", required=True)
    both.add_argument("--corners", nargs="+", required=True)
    both.add_argument("--output", type=Path, required=True)
    faulty = commands.add_parser("fault", help="copy an SDC with one clock's reference pin moved to its latest register")
    faulty.add_argument("--sdc", type=Path, required=True)
    faulty.add_argument("--table", type=Path, required=True)
    faulty.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()
    return compare(arguments) if arguments.command == "compare" else fault(arguments)


if __name__ == "__main__":
    sys.exit(main())
