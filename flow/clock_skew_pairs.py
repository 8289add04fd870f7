#!/usr/bin/env python3
# =============================================================
# clock_skew_pairs.py  Worst sink-pair skew with OCV per domain
# =============================================================

# For a launching sink A and a capturing sink B, a path sees the late
# arrival at A less the early arrival at B, less the late-early difference
# at the last tree cell that they share. The worst ordered pair is found
# at each tree cell over its branches. SRAM clock pins count at their
# falling edge, less half a period.

import collections
import os
import sys
from pathlib import Path

# clk_core's period is that of the grade (constraints/grade.sdc), which
# the flow and the checks give in CLK_CORE_PERIOD.
if "CLK_CORE_PERIOD" not in os.environ:
    sys.exit(f"{Path(__file__).name}: CLK_CORE_PERIOD gives no clk_core period")
PERIODS = {"clk_core": float(os.environ["CLK_CORE_PERIOD"]), "clk_smp": 16.276, "clk_cfg": 100.0, "scan_clk": 50.0}
ROOTS = (("u_occ_core.u_mux", "core"), ("u_occ_smp.u_mux", "sample"), ("u_cfg_clk_mux", "cfg"))
PORT_DOMAINS = {"PORT:clk_core": "core", "PORT:clk_smp": "sample", "PORT:clk_cfg": "cfg"}


def read_table(path):
    sinks = collections.defaultdict(list)
    parent = {}
    credit = {}
    for line in open(path):
        kind, clock, name, master, upper, late_rise, late_fall, early_rise, early_fall = \
            line.rstrip("\n").split("\t")
        if kind == "sink":
            falling = master.startswith("sky130_sram")
            offset = PERIODS[clock] / 2 if falling else 0.0
            late = float(late_fall if falling else late_rise) - offset
            early = float(early_fall if falling else early_rise) - offset
            sinks[clock].append((name, upper, late, early))
        else:
            parent[(clock, name)] = upper
            credit[(clock, name)] = min(float(late_rise) - float(early_rise),
                                        float(late_fall) - float(early_fall))
    return sinks, parent, credit


def domain_of(clock, node, parent):
    while node and not node.startswith("PORT:"):
        for root, domain in ROOTS:
            if node.startswith(root):
                return domain
        node = parent.get((clock, node), "")
    return PORT_DOMAINS.get(node, node)


def worst_pair(clock, sinks, parent, credit):
    branches = collections.defaultdict(dict)
    for name, upper, late, early in sinks:
        child = ("sink", name)
        node = upper
        while node:
            latest, earliest = branches[node].get(child, (-1e9, 1e9))
            branches[node][child] = (max(latest, late), min(earliest, early))
            if node.startswith("PORT:"):
                break
            child = node
            node = parent.get((clock, node), "")
    worst = (0.0, "")
    for node, children in branches.items():
        items = list(children.values())
        if len(items) < 2:
            continue
        shared = 0.0 if node.startswith("PORT:") else credit.get((clock, node), 0.0)
        for index, (latest, _) in enumerate(items):
            earliest = min(early for other, (_, early) in enumerate(items) if other != index)
            if latest - earliest - shared > worst[0]:
                worst = (latest - earliest - shared, node)
    return worst


def main():
    sinks, parent, credit = read_table(sys.argv[1])
    label = sys.argv[2] if len(sys.argv) > 2 else ""
    for clock in sorted(sinks):
        groups = collections.defaultdict(list)
        for sink in sinks[clock]:
            groups[domain_of(clock, sink[1], parent)].append(sink)
        if len(groups) > 1:
            groups["all trees"] = sinks[clock]
        for domain, members in sorted(groups.items()):
            skew, node = worst_pair(clock, members, parent, credit)
            lates = [member[2] for member in members]
            print(f"{label:14s} {clock:9s} {domain:9s} {len(members):6d} "
                  f"{min(lates):7.3f} {max(lates):7.3f} {skew:7.3f}  {node}")


if __name__ == "__main__":
    main()
