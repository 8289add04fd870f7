#!/usr/bin/env python3
# =============================================================
# bench_mutant.py  Faulty RTL copies for the testbench's own checks
# =============================================================

import argparse
import pathlib
import shutil
import sys

# kind: (file, text, replacement, count), or a list of them
FAULTS = {
    # the sweep waits for h + 440 written samples instead of h + 184
    "late-sweep": ("corr_engine.sv", "- sweep_origin - 16'd184;", "- sweep_origin - 16'd440;", 1),
    # the sweep waits for h + 192, 8 samples late
    "slow-sweep": ("corr_engine.sv", "- sweep_origin - 16'd184;", "- sweep_origin - 16'd192;", 1),
    # the sweep start of release 1.3, whose lags wait for the writer at 100 MHz
    "early-sweep": ("corr_engine.sv", "- sweep_origin - 16'd184;", "- sweep_origin - 16'd166;", 1),
    # the sweep never gives lag 127 and stays open
    "stuck-sweep": ("corr_engine.sv", "& ~lag[7] & start_reached", "& (lag < 8'd127) & start_reached", 1),
    # sts_loop_valid never rises
    "no-loop-valid": ("timing_est.sv", "sts_loop_valid <= 1'b1;", "sts_loop_valid <= 1'b0;", 1),
    # sts_loop_valid and sts_loop_delay one cycle late
    "late-loop-valid": [
        ("timing_est.sv", "  // SSB and loop status\n",
         "  logic loop_done_late;\n  always_ff @(posedge clk) loop_done_late <= loop_done;\n\n  // SSB and loop status\n", 1),
        ("timing_est.sv", "loop_done & (state == STATE_LOCKED)", "loop_done_late & (state == STATE_LOCKED)", 1),
    ],
    # pss_nid2 taken at the end of cycle 4 or of cycle 2 of the slot instead of cycle 3
    "late-nid2": [
        ("corr_engine.sv", "        window_nid2 <= pss_nid2;\n      end\n",
         "      end\n      if (slot_cycle == 4'd4)\n        window_nid2 <= pss_nid2;\n", 1),
    ],
    "early-nid2": [
        ("corr_engine.sv", "        window_nid2 <= pss_nid2;\n      end\n",
         "      end\n      if (slot_cycle == 4'd2)\n        window_nid2 <= pss_nid2;\n", 1),
    ],
    # span and window hits 96 above pss_threshold, over every decimation phase's peak
    "high-threshold": ("timing_est.sv", ">= pss_threshold);", ">= pss_threshold + 13'd96);", 2),
    # span and window hits 16 below pss_threshold
    "low-threshold": ("timing_est.sv", ">= pss_threshold);", ">= pss_threshold - 13'd16);", 2),
}


def main():
    parser = argparse.ArgumentParser(description="Write a faulty copy of the RTL")
    parser.add_argument("kind", choices=sorted(FAULTS))
    parser.add_argument("--rtl", default="rtl/files.f", help="file list of the RTL")
    parser.add_argument("--output", required=True, help="folder of the copy")
    args = parser.parse_args()

    edits = FAULTS[args.kind]
    if isinstance(edits, tuple):
        edits = [edits]
    listing = pathlib.Path(args.rtl)
    sources = [line.split("//")[0].strip() for line in listing.read_text().splitlines()]
    sources = [source for source in sources if source]
    output = pathlib.Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    for source in sources:
        shutil.copy(source, output / pathlib.Path(source).name)

    for name, text, replacement, count in edits:
        target = output / name
        body = target.read_text()
        found = body.count(text)
        if found != count:
            sys.exit(f"bench mutant {args.kind}: '{text}' found {found} times in {name}, expected {count}")
        target.write_text(body.replace(text, replacement))
    (output / "files.f").write_text("".join(f"{output / pathlib.Path(s).name}\n" for s in sources))
    for name, text, replacement, count in edits:
        print(f"bench mutant {args.kind}: {name} with '{replacement}' in {output}")


if __name__ == "__main__":
    main()
