#!/usr/bin/env python3
# =============================================================
# mutant_proofs.py  Formal search of the surviving mutants
# =============================================================

import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]

# -------------------------------------------------------------
# Mutants
# -------------------------------------------------------------

# Each entry rewrites its unit's copy with pairs of old and new text, and
# every old text must occur exactly once in rtl/. The number is that of the
# sign-off's draw. The control is a mutant the testbench catches, so a
# search that misses it is broken. An entry with "paired" also gets a
# k-induction proof against the original with every register pair held
# equal, and "expect" gives the outcome that such a proof has to show.

# remainder.sv, busy taken out of the reset
REMAINDER_STATE = """  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (clear) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (busy) begin
      if (count == 1) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
      end
    end
  end
"""

REMAINDER_BUSY_UNRESET = """  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (clear) begin
      done <= 1'b0;
    end else if (busy) begin
      if (count == 1) begin
        done <= 1'b1;
      end
    end else begin
      done <= 1'b0;
    end
  end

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
"""

REMAINDER_BUSY_UNCLEARED = """  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (clear) begin
      done <= 1'b0;
    end else if (busy) begin
      if (count == 1) begin
        done <= 1'b1;
      end
    end else begin
      done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (busy) begin
      if (count == 1) begin
        busy <= 1'b0;
      end
    end else if (start) begin
      busy <= 1'b1;
    end
  end
"""

# corr_engine.sv, search_start taken out of the reset, and also out of the
# stop for 32s
SEARCH_STATE = """    if (!rst_n) begin
      search_started <= 1'b0;
      search_running <= 1'b0;
      search_start <= 1'b0;
    end else if (stop) begin
      search_started <= 1'b0;
      search_running <= 1'b0;
      search_start <= 1'b0;
    end else begin
      search_start <= ~search_started;
      if (!search_started) begin"""

SEARCH_STATE_WITHOUT_START = """    if (!rst_n) begin
      search_started <= 1'b0;
      search_running <= 1'b0;
    end else if (stop) begin
      search_started <= 1'b0;
      search_running <= 1'b0;
    end else begin
      if (!search_started) begin"""

SEARCH_START_UNRESET = """
  always_ff @(posedge clk) begin
    if (stop) begin
      search_start <= 1'b0;
    end else begin
      search_start <= ~search_started;
    end
  end

  logic origin_clk;
"""

SEARCH_START_UNCLEARED = """
  always_ff @(posedge clk) begin
    search_start <= ~search_started;
  end

  logic origin_clk;
"""

MUTANTS = [
    dict(number=5, unit="remainder", file="rtl/remainder.sv", miter="tdd_miter",
         change="busy is never reset",
         rewrites=[(REMAINDER_STATE, REMAINDER_BUSY_UNRESET)]),
    dict(number=23, unit="corr_engine", file="rtl/corr_engine.sv", miter="corr_miter",
         change="best_magnitude[0] stuck at 1 in the compare of best_take",
         rewrites=[("(magnitude > best_magnitude)", "(magnitude > {best_magnitude[12:1], 1'b1})")],
         paired=dict(lemmas=["corr_parity.sv"])),
    dict(number=27, unit="corr_engine", file="rtl/corr_engine.sv", miter="corr_miter",
         change="reference_read stuck at 1 as the condition of the reference read count",
         rewrites=[("""          if (reference_read) begin
            reference_read_word <= reference_read_word + 10'd4;
            reference_reads <= reference_reads + 4'd1;
          end""", """          if (reference_read) begin
            reference_read_word <= reference_read_word + 10'd4;
          end
          reference_reads <= reference_reads + 4'd1;""")]),
    dict(number=31, unit="corr_engine", file="rtl/corr_engine.sv", miter="corr_miter",
         change="slot_cycle[1] stuck at 1 in 'slot_cycle <= 4'd14' of reference_read",
         rewrites=[("(slot_cycle <= 4'd14)", "({slot_cycle[3:2], 1'b1, slot_cycle[0]} <= 4'd14)")],
         paired=dict()),
    dict(number=32, unit="corr_engine", file="rtl/corr_engine.sv", miter="corr_miter",
         change="search_start is never reset",
         rewrites=[(SEARCH_STATE, SEARCH_STATE_WITHOUT_START),
                   ("\n  logic origin_clk;\n", SEARCH_START_UNRESET)],
         paired=dict(free_start=["search_start"], held_in_reset=["search_start"],
                     harnesses=["stepped", "free_clock", "free_clock_func", "free_clock_use"],
                     harness_lemmas={"free_clock_func": ["corr_release.sv"],
                                     "free_clock_use": ["corr_use.sv"]})),
    dict(number=33, unit="corr_engine", file="rtl/corr_engine.sv", miter="corr_miter", control=True,
         change="bit 2 of 'reference_read_word + 10'd4' inverted",
         rewrites=[("reference_read_word <= reference_read_word + 10'd4;",
                    "reference_read_word <= (reference_read_word + 10'd4) ^ 10'd4;")],
         paired=dict(induction=28), expect={"stepped": "differs"}),

    # Variants outside the draw that check the harness itself. 23b sticks
    # bit 1, which the parity lemmas do not cover, 23n takes the one's
    # complement for absolute_q, which breaks the parity, 23u is mutant 23
    # without its lemmas, and 32s also keeps search_start out of the clear.
# 32c holds search_start high while the search runs, so its period register
# reloads in every cycle and has to differ where it is read.
    # 5s keeps busy out of the clear as well and must differ in the search,
    # which has no control of its own on the TDD miter.
    dict(number="5s", unit="remainder", file="rtl/remainder.sv", miter="tdd_miter", control=True,
         change="busy neither reset nor cleared",
         rewrites=[(REMAINDER_STATE, REMAINDER_BUSY_UNCLEARED)]),
    dict(number="23b", unit="corr_engine", file="rtl/corr_engine.sv", miter="corr_miter",
         change="best_magnitude[1] stuck at 1 in the compare of best_take",
         rewrites=[("(magnitude > best_magnitude)",
                    "(magnitude > {best_magnitude[12:2], 1'b1, best_magnitude[0]})")],
         paired=dict(lemmas=["corr_parity.sv"]), paired_only=True, expect={"stepped": "not proved"}),
    dict(number="23n", unit="corr_engine", file="rtl/corr_engine.sv", miter="corr_miter",
         change="absolute_q of a negative sum taken as the one's complement",
         rewrites=[("absolute_q <= accumulator_q[12] ? 12'(-accumulator_q) : accumulator_q[11:0];",
                    "absolute_q <= accumulator_q[12] ? 12'(~accumulator_q) : accumulator_q[11:0];")],
         paired=dict(lemmas=["corr_parity.sv"]), paired_only=True, expect={"stepped": "differs"}),
    dict(number="23u", unit="corr_engine", file="rtl/corr_engine.sv", miter="corr_miter",
         change="mutant 23 without the parity lemmas",
         rewrites=[("(magnitude > best_magnitude)", "(magnitude > {best_magnitude[12:1], 1'b1})")],
         paired=dict(), paired_only=True, expect={"stepped": "not proved"}),
    dict(number="32s", unit="corr_engine", file="rtl/corr_engine.sv", miter="corr_miter",
         change="search_start neither reset nor cleared by stop",
         rewrites=[(SEARCH_STATE, SEARCH_STATE_WITHOUT_START),
                   ("\n  logic origin_clk;\n", SEARCH_START_UNCLEARED)],
         paired=dict(free_start=["search_start"], held_in_reset=["search_start"]),
         paired_only=True, expect={"stepped": "differs"}),
    dict(number="32c", unit="corr_engine", file="rtl/corr_engine.sv", miter="corr_miter", control=True,
         change="search_start held high while the search runs",
         rewrites=[("      search_start <= ~search_started;", "      search_start <= 1'b1;")],
         paired=dict(free_start=["search_start"], held_in_reset=["search_start"],
                     harnesses=["free_clock_use"], harness_lemmas={"free_clock_use": ["corr_use.sv"]}),
         paired_only=True, expect={"free_clock_use": "differs"}),
]

# instance pairs of each miter whose registers a paired proof holds equal
PAIRED_INSTANCES = {
    "corr_miter": [("u_original", "u_mutated", "rtl/corr_engine.sv"),
                   ("u_original_origin", "u_mutated_origin", "rtl/remainder.sv")],
}

GATE_FILES = ["rtl/clock_gate.sv", "tests/formal/clock_gate_cell.sv"]

UNIT_FILES = {
    "corr_engine": ["rtl/reset_sync.sv", "rtl/sync_cell.sv", "rtl/pss_rom.sv", "rtl/remainder.sv",
                    "rtl/corr_engine.sv"] + GATE_FILES,
    "remainder":   ["rtl/reset_sync.sv", "rtl/sync_cell.sv", "rtl/remainder.sv"] + GATE_FILES,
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
    for old, new in mutant["rewrites"]:
        text = replace_once(text, old, new, what)
    text = replace_once(text, f"module {unit} ", f"module {unit}_mutant ", what)
    return write_once(folder / f"{unit}_mutant.sv", text)


# The search and the paired proofs can run at once on one folder, so a file
# is replaced whole and only when its text changes.
def write_once(path, text):
    if not (path.exists() and path.read_text() == text):
        partial = path.with_name(path.name + f".{os.getpid()}.{threading.get_ident()}")
        partial.write_text(text)
        os.replace(partial, path)
    return path


def check_rewrites():
    for mutant in MUTANTS:
        text = (ROOT / mutant["file"]).read_text()
        for old, new in mutant["rewrites"]:
            text = replace_once(text, old, new, f"mutant {mutant['number']}")

# -------------------------------------------------------------
# Jobs
# -------------------------------------------------------------

# The clock gates of release 1.3 need a clock that falls between edges, so
# every job runs with multiclock. The stepped clock is bound into the miter
# wherever the harness has no free clock.
def steps_bind(mutant, folder):
    return write_once(folder / "clock_steps_bind.sv", f"bind {mutant['miter']} clock_steps u_steps (.*);\n")


def read_lines(files, top, stepped, parameters=None):
    lines = []
    if stepped:
        lines.append(f"read_verilog -formal -sv {ROOT / 'tests/formal/clock_steps.v'}")
    settings = "".join(f" -G {name}={value}" for name, value in (parameters or {}).items())
    lines += [f"read_slang {' '.join(files)} --top {top}{settings}", f"prep -top {top}"]
    return lines


# inputs of the miter held low in every step (--hold-low)
def held_bind(mutant, folder, names):
    ports = ",\n".join(f"  input logic {name}" for name in names)
    checks = "\n".join(f"    assume (!{name});" for name in names)
    rule = "// " + "=" * 61
    text = (f"{rule}\n// miter_held.sv  Inputs of {mutant['miter']} held low\n{rule}\n\n"
            f"// Generated by tests/formal/mutant_proofs.py.\n\n"
            f"module miter_held (\n{ports}\n);\n\n  always_comb begin\n{checks}\n  end\n\nendmodule\n\n"
            f"bind {mutant['miter']} miter_held u_held (.*);\n")
    return write_once(folder / "miter_held.sv", text)


def job_text(mutant, copy, mode, depth, seconds, folder, held=()):
    files = [str(ROOT / name) for name in UNIT_FILES[mutant["unit"]]]
    files += [str(copy), str(ROOT / "tests/formal" / f"{mutant['miter']}.sv"), str(steps_bind(mutant, folder))]
    if held:
        files.append(str(held_bind(mutant, folder, held)))
    engine = "abc pdr" if mode == "prove" else "smtbmc yices"
    lines = ["[options]", f"mode {mode}", "multiclock on"]
    if mode == "bmc":
        lines.append(f"depth {depth}")
    lines += [f"timeout {seconds}", "", "[engines]", engine, "", "[script]"]
    lines += read_lines(files, mutant["miter"], True)
    # every register starts at zero and the reset synchronizer holds the
    # unit in reset until rst_core_n has been high for two edges
    lines += ["setundef -init -zero", ""]
    return "\n".join(lines)


def run_job(folder, name, text, seconds):
    job = folder / f"{name}.sby"
    job.write_text(text)
    start = time.time()
    # basecase and induction run side by side, so two solver processes
    result = subprocess.run(["sby", "-f", "-j", "2", "-d", str(folder / name), str(job)],
                            capture_output=True, text=True, timeout=seconds + 120)
    (folder / f"{name}.log").write_text(result.stdout + result.stderr)
    status = re.findall(r"DONE \((PASS|FAIL|TIMEOUT|UNKNOWN|ERROR)", result.stdout)
    return (status[-1] if status else "ERROR"), time.time() - start, result.stdout

# -------------------------------------------------------------
# Paired proofs
# -------------------------------------------------------------

REGISTER = re.compile(r"^\s*(?:[\w']+:\s*)?(\w+)(?:\s*\[[^\]]*\])*\s*<=")
GENERATE_LOOP = re.compile(r"^\s*for \(genvar (\w+) = 0; \1 < (\d+); \1\+\+\) begin : (\w+)")


def registers(path):
    # A register inside a generate loop is named once for each index.
    names = []
    loops = []
    depth = 0
    for line in (ROOT / path).read_text().splitlines():
        loop = GENERATE_LOOP.match(line)
        if loop:
            loops.append((loop.group(3), int(loop.group(2)), depth))
        match = REGISTER.match(line)
        if match:
            found = [match.group(1)]
            for label, count, _ in reversed(loops):
                found = [f"{label}[{index}].{name}" for index in range(count) for name in found]
            names += [name for name in found if name not in names]
        for word in re.findall(r"\b(begin|end)\b", line):
            depth += 1 if word == "begin" else -1
            if loops and word == "end" and depth == loops[-1][2]:
                loops.pop()
    return names


# Harness kinds of a paired proof. In "stepped" the clock alternates and a
# reset spans an edge. With a free clock, steps without an edge let a reset
# pulse go by unseen by the plain registers, as the occ can do in test mode.
# A register held in reset is judged there by its loads alone, as in the
# plain miter, so that a trace runs on to the first load that differs.
# Lengths are in steps, two to a cycle in "stepped".
HARNESSES = {
    "stepped":          dict(stepped=True,  functional=False, loads_only=False, length=6),
    "free_clock":       dict(stepped=False, functional=False, loads_only=True,  length=16),
    "free_clock_func":  dict(stepped=False, functional=True,  loads_only=False, length=4),
    "free_clock_use":   dict(stepped=False, functional=False, loads_only=True,  length=16,
                             parameters={"PERIOD_ON_USE": 1}),
}


def pairs_text(mutant, harness, path):
    paired = mutant["paired"]
    free = set(paired.get("free_start", []))
    held = set(paired.get("held_in_reset", []))
    name = f"{mutant['miter']}_pairs"
    ties = []
    checks = []
    for original, mutated, unit_file in PAIRED_INSTANCES[mutant["miter"]]:
        for register in registers(unit_file):
            same = f"{original}.{register} == {mutated}.{register}"
            if not (original == "u_original" and register in free):
                ties.append(f"      assume ({same});")
            if original == "u_original" and register in held:
                if not HARNESSES[harness]["loads_only"]:
                    checks.append(f"    if (rst_core_sn) assert ({same});")
            else:
                checks.append(f"    assert ({same});")
    lines = ["// " + "=" * 61,
             f"// {path.name}  Register pairs of {mutant['miter']}, mutant {mutant['number']}",
             "// " + "=" * 61, "",
             "// Generated by tests/formal/mutant_proofs.py.", "",
             f"module {name} (",
             "  input logic clk,",
             "  input logic test_mode,",
             "  input logic rst_core_n,",
             "  input logic rst_core_sn",
             ");", "",
             "  logic initial_step = 1'b1;", "",
             "  always_ff @(posedge clk) begin",
             "    initial_step <= 1'b0;",
             "  end", "",
             "  // power up in reset, both copies in one state",
             "  always_comb begin",
             "    if (initial_step) begin",
             "      assume (!rst_core_n);"]
    lines += ties
    lines += ["    end"]
    if HARNESSES[harness]["functional"]:
        lines += ["    assume (!test_mode);"]
    lines += ["  end", "",
              "  // every register pair equal",
              "  always_comb begin"]
    lines += checks
    lines += ["  end", "", "endmodule", "",
              f"bind {mutant['miter']} {name} u_pairs (.*);", ""]
    return "\n".join(lines)


def paired_job_text(mutant, harness, copy, pairs, depth, seconds, folder):
    stepped = HARNESSES[harness]["stepped"]
    files = [str(ROOT / name) for name in UNIT_FILES[mutant["unit"]]]
    files += [str(copy), str(ROOT / "tests/formal" / f"{mutant['miter']}.sv")]
    lemmas = mutant["paired"].get("lemmas", []) + mutant["paired"].get("harness_lemmas", {}).get(harness, [])
    files += [str(ROOT / "tests/formal" / name) for name in lemmas]
    files.append(str(pairs))
    if stepped:
        files.append(str(steps_bind(mutant, folder)))
    # No setundef here: every register starts free, and the pairs module
    # ties the two copies to one start. The PSS ROM is mapped to logic,
    # because the induction step takes a memory's contents as free state.
    lines = ["[options]", "mode prove", f"depth {depth}", f"timeout {seconds}", "multiclock on",
             "", "[engines]", "smtbmc yices", "", "[script]"]
    lines += read_lines(files, mutant["miter"], stepped, HARNESSES[harness].get("parameters"))
    lines += ["memory_map", "opt_clean", ""]
    return "\n".join(lines)


def process_seconds(text):
    found = re.search(r"Elapsed process time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)", text)
    return int(found.group(1)) if found else -1


def failed_assertions(text, model):
    found = []
    for path, line in re.findall(r"failed assertion \S+ at (\S+?):(\d+)\.\S+ step \d+", text):
        source = (model / path).resolve()
        if source.exists():
            found.append(source.read_text().splitlines()[int(line) - 1].strip())
    return found


def paired_proof(mutant, harness, folder, depth, seconds):
    copy = mutated_copy(mutant, folder)
    pairs = folder / f"{mutant['miter']}_pairs_{harness}.sv"
    pairs.write_text(pairs_text(mutant, harness, pairs))
    name = f"{harness}_k{depth}"
    verdict, wall, text = run_job(folder, name,
                                  paired_job_text(mutant, harness, copy, pairs, depth, seconds, folder),
                                  seconds)
    cpu = process_seconds(text)
    basecase = re.search(r"returned (\w+) for basecase", text)
    induction = re.search(r"returned (\w+) for induction", text)
    detail = (f"{harness}, induction length {depth}: basecase {basecase.group(1) if basecase else '-'}, "
              f"induction {induction.group(1) if induction else '-'}, "
              f"{wall:.0f} s wall, {cpu} s CPU")
    if verdict == "PASS":
        return "proved equal", detail, False
    if verdict == "FAIL":
        step = re.search(r"failed assertion .* step (\d+)", text)
        trace = re.search(r"counterexample trace \[basecase\]: (\S+)", text)
        detail += f", step {step.group(1) if step else '?'}"
        for assertion in failed_assertions(text, folder / name / "model"):
            detail += f", {assertion}"
        detail += f", trace {trace.group(1) if trace else 'missing'}"
        return "differs", detail, not trace
    return "undecided", detail, verdict == "ERROR"


def paired_run(mutant, harness, args):
    folder = pathlib.Path(args.out) / f"m{mutant['number']}"
    depth = mutant["paired"].get("induction", args.induction or HARNESSES[harness]["length"])
    result, detail, fault = paired_proof(mutant, harness, folder, depth, args.paired_seconds)
    lines = [f"mutant {str(mutant['number']):>3s} {mutant['unit']:12s} {result:14s} {detail}"]
    expect = mutant.get("expect", {}).get(harness)
    if expect and (result == "proved equal" or (expect == "differs" and result != "differs")):
        lines.insert(0, f"FAIL: mutant {mutant['number']} gave '{result}', not '{expect}'")
        fault += 1
    return (mutant["number"], mutant["unit"], mutant["change"], result, detail), fault, lines

# -------------------------------------------------------------
# Formal search
# -------------------------------------------------------------

def search_run(mutant, args):
    folder = pathlib.Path(args.out) / f"m{mutant['number']}"
    faults = 0
    lines = []
    copy = mutated_copy(mutant, folder)

    verdict, seconds, text = run_job(folder, "prove",
                                     job_text(mutant, copy, "prove", 0, args.prove_seconds, folder, args.hold_low),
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
        steps = 2 * args.depth
        bmc, seconds, text = run_job(folder, "bmc",
                                     job_text(mutant, copy, "bmc", steps, args.bmc_seconds, folder, args.hold_low),
                                     args.bmc_seconds)
        detail += f"; bounded check to {args.depth} cycles ({steps} steps) {bmc} in {seconds:.0f} s"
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
        else:
            reached = re.findall(r"Checking assertions in step (\d+)", text)
            if reached:
                detail += f", no difference through step {int(reached[-1]) - 1}"
    # The proof engine's counterexample can stop the trace converter, and
    # the bounded check then has to give the trace itself.
    converter_crash = verdict == "ERROR" and "aiw2yw" in text_first
    if verdict == "ERROR" and not (converter_crash and result == "differs"):
        faults += 1
    if mutant.get("control") and result != "differs":
        lines.append(f"FAIL: control mutant {mutant['number']} was not found to differ")
        faults += 1
    lines.insert(0, f"mutant {str(mutant['number']):>3s} {mutant['unit']:12s} {result:22s} {detail}")
    return (mutant["number"], mutant["unit"], mutant["change"], result, detail), faults, lines

# -------------------------------------------------------------
# Main
# -------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/formal")
    parser.add_argument("--prove-seconds", type=int, default=900)
    parser.add_argument("--depth", type=int, default=80, help="cycles of the bounded check")
    parser.add_argument("--bmc-seconds", type=int, default=1800)
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--paired", action="store_true")
    parser.add_argument("--induction", type=int)
    parser.add_argument("--harness", nargs="*", choices=sorted(HARNESSES))
    parser.add_argument("--paired-seconds", type=int, default=2400)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--hold-low", nargs="*", default=[], help="miter inputs held low in the search")
    args = parser.parse_args()

    # every rewrite has to match the present RTL before anything runs
    check_rewrites()

    args.out = str(ROOT / args.out)
    runs = []
    for mutant in MUTANTS:
        if args.only and str(mutant["number"]) not in args.only:
            continue
        if ("paired" not in mutant) if args.paired else mutant.get("paired_only"):
            continue
        (pathlib.Path(args.out) / f"m{mutant['number']}").mkdir(parents=True, exist_ok=True)
        if not args.paired:
            runs.append((search_run, (mutant, args)))
            continue
        for harness in mutant["paired"].get("harnesses", ["stepped"]):
            if not args.harness or harness in args.harness:
                runs.append((paired_run, (mutant, harness, args)))

    # Runs go side by side in threads, each with its own sby processes.
    faults = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run, *run_args) for run, run_args in runs]
        for future in concurrent.futures.as_completed(futures):
            _, fault, lines = future.result()
            print("\n".join(lines), flush=True)
            faults += fault
    rows = [future.result()[0] for future in futures]

    with open(pathlib.Path(args.out) / ("paired.txt" if args.paired else "summary.txt"), "w") as summary:
        for row in rows:
            summary.write("\t".join(str(item) for item in row) + "\n")
    if args.paired:
        print(f"paired proofs: {len(rows)} runs, {faults} faults")
    else:
        print(f"formal mutant search: {len(rows)} mutants, {faults} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
