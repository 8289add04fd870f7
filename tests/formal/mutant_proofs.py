#!/usr/bin/env python3
# =============================================================
# mutant_proofs.py  Formal search of the surviving mutants
# =============================================================

import argparse
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]

# -------------------------------------------------------------
# Mutants
# -------------------------------------------------------------

# Each entry rewrites one spot of a copy of its unit. The number is the
# sign-off draw's own; the control is a mutant the testbench catches, so a
# search that misses it is broken.
MUTANTS = [
    dict(number=23, unit="corr_engine", file="rtl/corr_engine.sv", miter="corr_miter",
         change="best_magnitude[0] stuck at 1 in the compare of best_take",
         old="(magnitude > best_magnitude)",
         new="(magnitude > {best_magnitude[12:1], 1'b1})"),
    dict(number=24, unit="remainder", file="rtl/remainder.sv", miter="tdd_miter",
         change="busy is never reset",
         old="""      busy <= 1'b0;
      done <= 1'b0;
      count <= '0;""",
         new="""      done <= 1'b0;
      count <= '0;""",
         extra="""
  always_ff @(posedge clk) begin
    if (clear) begin
      busy <= 1'b0;
    end else if (busy) begin
      if (count == 1) begin
        busy <= 1'b0;
      end
    end else if (start) begin
      busy <= 1'b1;
    end
  end
""",
         strip_in_block=("    end else if (clear) begin\n      busy <= 1'b0;\n", "    end else if (clear) begin\n"),
         strip_more=[("        busy <= 1'b0;\n        done <= 1'b1;", "        done <= 1'b1;"),
                     ("        busy <= 1'b1;\n        shifter <= dividend;", "        shifter <= dividend;")]),
    dict(number=28, unit="corr_engine", file="rtl/corr_engine.sv", miter="corr_miter",
         change="reference_read stuck at 1 as the condition of the reference read count",
         old="""          if (reference_read) begin
            reference_read_word <= reference_read_word + 10'd4;
            reference_reads <= reference_reads + 4'd1;
          end""",
         new="""          if (reference_read) begin
            reference_read_word <= reference_read_word + 10'd4;
          end
          reference_reads <= reference_reads + 4'd1;"""),
    dict(number=31, unit="corr_engine", file="rtl/corr_engine.sv", miter="corr_miter",
         change="slot_cycle[1] stuck at 1 in 'slot_cycle <= 4'd14' of reference_read",
         old="(slot_cycle <= 4'd14)",
         new="({slot_cycle[3:2], 1'b1, slot_cycle[0]} <= 4'd14)"),
    dict(number=32, unit="corr_engine", file="rtl/corr_engine.sv", miter="corr_miter",
         change="search_start is never reset",
         old="""      search_running <= 1'b0;
      search_start <= 1'b0;
      search_origin <= 48'd0;""",
         new="""      search_running <= 1'b0;
      search_origin <= 48'd0;""",
         extra="""
  always_ff @(posedge clk) begin
    if (stop) begin
      search_start <= 1'b0;
    end else begin
      search_start <= ~search_started;
    end
  end
""",
         strip_in_block=("""      search_running <= 1'b0;
      search_start <= 1'b0;
    end else begin
      search_start <= ~search_started;""", """      search_running <= 1'b0;
    end else begin""")),
    dict(number=33, unit="corr_engine", file="rtl/corr_engine.sv", miter="corr_miter", control=True,
         change="bit 2 of 'reference_read_word + 10'd4' inverted",
         old="reference_read_word <= reference_read_word + 10'd4;",
         new="reference_read_word <= (reference_read_word + 10'd4) ^ 10'd4;"),
]

UNIT_FILES = {
    "corr_engine": ["rtl/reset_sync.sv", "rtl/sync_cell.sv", "rtl/pss_rom.sv", "rtl/remainder.sv",
                    "rtl/corr_engine.sv"],
    "remainder":   ["rtl/reset_sync.sv", "rtl/sync_cell.sv", "rtl/remainder.sv"],
}

# -------------------------------------------------------------
# Mutated copy
# -------------------------------------------------------------

def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        raise SystemExit(f"FAIL: {what}: the text to change occurs {count} times, not once")
    return text.replace(old, new)


def mutated_copy(mutant, folder):
    text = (ROOT / mutant["file"]).read_text()
    unit = mutant["unit"]
    what = f"mutant {mutant['number']}"
    if "strip_in_block" in mutant:
        text = replace_once(text, *mutant["strip_in_block"], what)
    for old, new in mutant.get("strip_more", []):
        text = replace_once(text, old, new, what)
    text = replace_once(text, mutant["old"], mutant["new"], what)
    if "extra" in mutant:
        text = replace_once(text, "\nendmodule", mutant["extra"] + "\nendmodule", what)
    text = replace_once(text, f"module {unit} ", f"module {unit}_mutant ", what)
    path = folder / f"{unit}_mutant.sv"
    path.write_text(text)
    return path

# -------------------------------------------------------------
# Jobs
# -------------------------------------------------------------

def job_text(mutant, copy, mode, depth, seconds):
    files = [str(ROOT / name) for name in UNIT_FILES[mutant["unit"]]]
    files += [str(copy), str(ROOT / "tests/formal" / f"{mutant['miter']}.sv")]
    engine = "abc pdr" if mode == "prove" else "smtbmc yices"
    lines = ["[options]", f"mode {mode}"]
    if mode == "bmc":
        lines.append(f"depth {depth}")
    lines += [f"timeout {seconds}", "", "[engines]", engine, "", "[script]",
              f"read_slang {' '.join(files)} --top {mutant['miter']}",
              f"prep -top {mutant['miter']}",
              # every register starts at zero and the reset synchronizer
              # holds the unit in reset until rst_core_n has been high
              # for two edges
              "setundef -init -zero", ""]
    return "\n".join(lines)


def run_job(folder, name, text, seconds):
    job = folder / f"{name}.sby"
    job.write_text(text)
    start = time.time()
    result = subprocess.run(["sby", "-f", "-d", str(folder / name), str(job)],
                            capture_output=True, text=True, timeout=seconds + 300)
    (folder / f"{name}.log").write_text(result.stdout + result.stderr)
    status = re.findall(r"DONE \((PASS|FAIL|TIMEOUT|UNKNOWN|ERROR)", result.stdout)
    return (status[-1] if status else "ERROR"), time.time() - start, result.stdout

# -------------------------------------------------------------
# Main
# -------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/formal")
    parser.add_argument("--prove-seconds", type=int, default=900)
    parser.add_argument("--depth", type=int, default=160)
    parser.add_argument("--bmc-seconds", type=int, default=1800)
    parser.add_argument("--only", type=int, nargs="*")
    args = parser.parse_args()

    out = (ROOT / args.out)
    out.mkdir(parents=True, exist_ok=True)
    rows = []
    faults = 0
    for mutant in MUTANTS:
        if args.only and mutant["number"] not in args.only:
            continue
        folder = out / f"m{mutant['number']}"
        folder.mkdir(parents=True, exist_ok=True)
        copy = mutated_copy(mutant, folder)

        verdict, seconds, text = run_job(folder, "prove",
                                         job_text(mutant, copy, "prove", 0, args.prove_seconds),
                                         args.prove_seconds)
        text_first = text
        detail = f"unbounded proof {verdict} in {seconds:.0f} s"
        result = {"PASS": "proved equal", "FAIL": "differs"}.get(verdict, "undecided")
        if verdict == "FAIL":
            trace = re.search(r"trace: (\S+\.vcd)", text)
            detail += f", trace {trace.group(1) if trace else 'missing'}"
            if not trace:
                faults += 1
        elif verdict not in ("PASS",):
            bmc, seconds, text = run_job(folder, "bmc",
                                         job_text(mutant, copy, "bmc", args.depth, args.bmc_seconds),
                                         args.bmc_seconds)
            detail += f"; bounded check to {args.depth} cycles {bmc} in {seconds:.0f} s"
            if bmc == "FAIL":
                result = "differs"
                trace = re.search(r"trace: (\S+\.vcd)", text)
                step = re.search(r"failed assertion .* step (\d+)", text)
                detail += f", first difference at step {step.group(1) if step else '?'}"
                detail += f", trace {trace.group(1) if trace else 'missing'}"
                if not trace:
                    faults += 1
            elif bmc == "ERROR":
                faults += 1
            elif bmc == "PASS":
                result = f"equal to {args.depth} cycles"
        # The proof engine's counterexample can stop the trace converter;
        # the bounded check then has to give the trace itself.
        converter_crash = verdict == "ERROR" and "aiw2yw" in text_first
        if verdict == "ERROR" and not (converter_crash and result == "differs"):
            faults += 1
        if mutant.get("control") and result != "differs":
            print(f"FAIL: control mutant {mutant['number']} was not found to differ")
            faults += 1
        rows.append((mutant["number"], mutant["unit"], mutant["change"], result, detail))
        print(f"mutant {mutant['number']:3d} {mutant['unit']:12s} {result:22s} {detail}", flush=True)

    with open(out / "summary.txt", "w") as summary:
        for row in rows:
            summary.write("\t".join(str(item) for item in row) + "\n")
    print(f"formal mutant search: {len(rows)} mutants, {faults} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
