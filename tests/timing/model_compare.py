#!/usr/bin/env python3
# =============================================================
# model_compare.py  Timing model arcs against flat timing
# =============================================================

import argparse
import os
import sys
from collections import defaultdict

KINDS = ["setup", "hold", "output_max", "output_min"]


def read_arcs(path):
    if not os.path.exists(path) or os.path.getsize(path) == 0:
        raise FileNotFoundError(f"no arcs in {path}")
    arcs = {}
    with open(path) as lines:
        for line in lines:
            if line.startswith("#") or not line.strip():
                continue
            port, clock, kind, edge, value, kind_of_end = line.rstrip("\n").split("\t")
            arcs[(port, clock, kind, edge)] = (float(value), kind_of_end)
    if not arcs:
        raise ValueError(f"no arcs in {path}")
    return arcs


def optimism(kind, model, flat):
    """How much the model hides, in ns: positive where it is optimistic."""
    if kind == "output_min":
        return model - flat
    return flat - model


def bus(port):
    return port.split("[")[0]


def main():
    parser = argparse.ArgumentParser(description="Compare timing model arcs with flat timing.")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, default=0.010)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    rows = []
    faults = []
    for mode in args.modes:
        for corner in args.corners:
            stem = os.path.join(args.folder, f"{mode}_{corner}")
            flat = read_arcs(f"{stem}_flat.tsv")
            model = read_arcs(f"{stem}_model.tsv")

            missing = sorted(key for key in flat if key not in model)
            extra = defaultdict(set)
            for key in model:
                if key not in flat:
                    extra[key[2]].add(bus(key[0]))
            for key in missing:
                faults.append(f"{mode} {corner}: the model has no {key[2]} arc of {key[0]} "
                              f"({key[3]}) against {key[1]}, which flat timing checks")

            for kind in KINDS:
                pairs = [(key, model[key][0], flat[key][0], flat[key][1])
                         for key in flat if key in model and key[2] == kind]
                if not pairs and not extra[kind]:
                    continue
                worst = max(pairs, key=lambda pair: optimism(kind, pair[1], pair[2]), default=None)
                best = min(pairs, key=lambda pair: optimism(kind, pair[1], pair[2]), default=None)
                row = {"mode": mode, "corner": corner, "kind": kind, "count": len(pairs),
                       "missing": sum(1 for key in missing if key[2] == kind),
                       "extra": ", ".join(sorted(extra[kind])) or "-"}
                if worst:
                    row["optimistic"] = optimism(kind, worst[1], worst[2])
                    row["optimistic_arc"] = f"{worst[0][0]} {worst[0][3]} ({worst[0][1]})"
                    row["pessimistic"] = -optimism(kind, best[1], best[2])
                    row["pessimistic_arc"] = f"{best[0][0]} {best[0][3]} ({best[0][1]})"
                    if row["optimistic"] > args.tolerance:
                        faults.append(f"{mode} {corner}: the model is optimistic by "
                                      f"{row['optimistic']:.3f} ns on the {kind} arc of {row['optimistic_arc']}")
                rows.append(row)

    header = ["mode", "corner", "arc", "arcs", "optimistic ns", "at", "pessimistic ns", "at", "missing", "only in model"]
    table = [header]
    for row in rows:
        table.append([row["mode"], row["corner"], row["kind"], str(row["count"]),
                      f"{row['optimistic']:+.4f}" if "optimistic" in row else "-",
                      row.get("optimistic_arc", "-"),
                      f"{row['pessimistic']:+.4f}" if "pessimistic" in row else "-",
                      row.get("pessimistic_arc", "-"), str(row["missing"]), row["extra"]])
    widths = [max(len(line[i]) for line in table) for i in range(len(header))]

    with open(args.output, "w") as out:
        out.write("# Model arcs against flat timing, written by tests/timing/model_compare.py\n")
        out.write(f"# optimistic: largest amount by which a model arc hides a miss, tolerance {args.tolerance} ns\n")
        for line in table:
            out.write("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() + "\n")
        for fault in faults:
            out.write(f"FAULT {fault}\n")
        verdict = "PASS" if not faults else f"FAIL, {len(faults)} faults"
        out.write(f"model compare {verdict}\n")
    with open(args.output) as result:
        print(result.read(), end="")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
