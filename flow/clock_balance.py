#!/usr/bin/env python3
# =============================================================
# clock_balance.py  Clock tree edits for the sink-pair skew
# =============================================================

# Reads the arrival tables of flow/clock_skew_pairs.tcl on the routed tree,
# one a mode, and writes the ECO's clock edits as calls of clock_delay in
# flow/eco.tcl. A leaf whose earliest sink forms a pair above the target with
# the latest sink of another branch, in any mode, gets one delay buffer
# between the leaf buffer and its sinks. scan_clk pairs count within one
# tree, below its mux, as the domains' own trees.

import argparse
import collections
import os
import sys
from pathlib import Path

# clk_core's period is that of the grade (constraints/grade.sdc), which
# the flow and the checks give in CLK_CORE_PERIOD.
if "CLK_CORE_PERIOD" not in os.environ:
    sys.exit(f"{Path(__file__).name}: CLK_CORE_PERIOD gives no clk_core period")
PERIODS = {"clk_core": float(os.environ["CLK_CORE_PERIOD"]), "clk_smp": 16.276, "clk_cfg": 100.0, "scan_clk": 50.0}
TREE_ROOTS = ("u_occ_core.u_mux.u_cell/X", "u_occ_smp.u_mux.u_cell/X", "u_cfg_clk_mux.u_cell/X")
DELAY_LATE = 0.25
DERATE_EARLY = 0.95 / 1.05


def read_table(path):
    sinks = collections.defaultdict(list)
    nodes = {}
    for line in open(path):
        kind, clock, name, master, upper, *times = line.rstrip("\n").split("\t")
        late_rise, late_fall, early_rise, early_fall = map(float, times)
        if kind == "sink":
            falling = master.startswith("sky130_sram")
            offset = PERIODS[clock] / 2 if falling else 0.0
            sinks[clock].append({
                "name": name, "upper": upper,
                "late": (late_fall if falling else late_rise) - offset,
                "early": (early_fall if falling else early_rise) - offset})
        else:
            nodes[(clock, name)] = {
                "upper": upper,
                "credit": min(late_rise - early_rise, late_fall - early_fall)}
    return sinks, nodes


def ancestors(clock, node, nodes):
    chain = []
    while node and not node.startswith("PORT:"):
        chain.append(node)
        if clock == "scan_clk" and node in TREE_ROOTS:
            return chain
        node = nodes[(clock, node)]["upper"] if (clock, node) in nodes else ""
    if node:
        chain.append(node)
    return chain


def leaf_needs(clock, sinks, nodes, target):
    paths = {}
    latest_below = collections.defaultdict(lambda: collections.defaultdict(lambda: -1e9))
    for index, sink in enumerate(sinks):
        chain = ancestors(clock, sink["upper"], nodes)
        paths[index] = chain
        child = ("sink", index)
        for node in chain:
            below = latest_below[node]
            below[child] = max(below[child], sink["late"])
            child = node

    by_leaf = collections.defaultdict(list)
    for index, sink in enumerate(sinks):
        by_leaf[sink["upper"]].append(index)
    inner = {node["upper"] for (owner, _), node in nodes.items() if owner == clock}

    tree_latest = collections.defaultdict(lambda: -1e9)
    for index, sink in enumerate(sinks):
        root = paths[index][-1] if paths[index] else ""
        tree_latest[root] = max(tree_latest[root], sink["late"])
    for leaf, members in sorted(by_leaf.items()):
        if leaf in inner or leaf.startswith("PORT:"):
            continue
        earliest = min(sinks[index]["early"] for index in members)
        # A leaf that a delay buffer would make the latest of its tree, such
        # as an SRAM on its falling edge in func mode, is held in every mode,
        # since it would only move the worst pair onto itself.
        root = paths[members[0]][-1] if paths[members[0]] else ""
        if max(sinks[index]["late"] for index in members) + DELAY_LATE > tree_latest[root]:
            yield leaf, len(members), earliest, None, ""
            continue
        chain = paths[members[0]]
        need = -1e9
        worst_node = ""
        for position in range(1, len(chain)):
            node = chain[position]
            credit = 0.0 if node.startswith("PORT:") else nodes[(clock, node)]["credit"]
            others = [late for branch, late in latest_below[node].items() if branch != chain[position - 1]]
            if others and max(others) - credit - target > need:
                need, worst_node = max(others) - credit - target, node
        if need > earliest:
            yield leaf, len(members), earliest, need, worst_node


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edits")
    parser.add_argument("tables", nargs="+")
    parser.add_argument("--target", type=float, default=0.55)
    arguments = parser.parse_args()

    found = []
    held = set()
    for path in arguments.tables:
        sinks, nodes = read_table(path)
        for clock in sorted(sinks):
            for leaf, count, earliest, need, worst_node in leaf_needs(clock, sinks[clock], nodes, arguments.target):
                if need is None:
                    held.add(leaf)
                else:
                    found.append((clock, leaf, count, earliest, need, worst_node))

    leaves = {}
    for clock, leaf, count, earliest, need, worst_node in found:
        if leaf in held:
            print(f"{clock:9s} {leaf} ({count} sinks) earliest {earliest:.3f} ns, needs "
                  f"{need:.3f} ns, held: a delay would make it the latest of its tree")
            continue
        added = DELAY_LATE * DERATE_EARLY
        state = "" if earliest + added >= need else f", still {need - earliest - added:.3f} ns short"
        print(f"{clock:9s} {leaf} ({count} sinks) earliest {earliest:.3f} ns, needs "
              f"{need:.3f} ns against the branches below {worst_node}{state}")
        leaves[leaf.rsplit("/", 1)[0]] = True

    with open(arguments.edits, "w") as output:
        output.write("# Clock edits of the ECO, written by flow/clock_balance.py\n")
        for leaf in sorted(leaves):
            output.write(f"clock_delay {{{leaf}}}\n")
    print(f"Clock balance: {len(leaves)} delay buffers, target {arguments.target:.3f} ns")


if __name__ == "__main__":
    main()
