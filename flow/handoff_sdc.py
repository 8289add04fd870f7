#!/usr/bin/env python3
# =============================================================
# handoff_sdc.py  Stand-alone hand-off SDC of one mode
# =============================================================

import argparse
import hashlib
import re
import sys
from pathlib import Path

RULE = "# " + "=" * 61
TITLE_RULE = "# " + "-" * 61
HELPER_CALL = re.compile(r"\[\s*(at_mean_arrival|mean_clock_arrival)\s+([^\[\]]*?)\s*\]")
SCRIPT_FOLDER = re.compile(r"^\s*set\s+(\w+)\s+\[file\s+dirname\s+\[info\s+script\]\]\s*$")
SOURCE = re.compile(r"^\s*source\s+(.+?)\s*$")
HELPER_SET = re.compile(r"^\s*set\s+(\w+)\s+" + HELPER_CALL.pattern + r"\s*$")
LEFTOVERS = re.compile(r"at_mean_arrival|mean_clock_arrival|info\s+script|^\s*source\s|::env", re.M)

MODE_NAMES = {"func": "Functional mode", "shift": "Scan shift mode", "capture": "Scan capture mode"}


class HandoffError(Exception):
    pass


def read_table(path):
    table = {"calls": {}, "helpers": set(), "latest": {}}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "corner" and len(fields) == 3:
            table["corner"], table["corner_name"] = fields[1], fields[2]
        elif kind == "helper" and len(fields) == 2:
            table["helpers"].add(fields[1])
        elif kind == "call" and len(fields) == 3:
            call = " ".join(fields[1].split())
            if table["calls"].get(call, fields[2]) != fields[2]:
                raise HandoffError(f"{path}: {call} gave two results")
            table["calls"][call] = fields[2]
        elif kind == "latest" and len(fields) == 4:
            table["latest"][fields[1]] = fields[2]
        else:
            raise HandoffError(f"{path}:{number}: unread line: {line}")
    if "corner" not in table:
        raise HandoffError(f"{path}: no corner line")
    return table


def strip_banner(lines):
    # The banner of an inlined file gives way to a section title.
    if len(lines) >= 3 and lines[0] == lines[2] and lines[0].startswith("# ==="):
        match = re.match(r"#\s+\S+\s+(.*)$", lines[1])
        rest = lines[3:]
        while rest and not rest[0].strip():
            rest = rest[1:]
        return (match.group(1) if match else ""), rest
    return "", lines


def under_title(out):
    filled = [line for line in out if line.strip()]
    return bool(filled) and filled[-1] == TITLE_RULE


def drop_comment_above(out):
    # The label right above a dropped helper source goes with it.
    while out and out[-1].lstrip().startswith("#") and out[-1] not in (RULE, TITLE_RULE):
        out.pop()


GRADE_CHOICE = re.compile(r"(?:^#[^\n]*\n)*^if \{!\[info exists CLK_CORE_PERIOD\]\} \{\n.*?^\}\n", re.M | re.S)


def grade_text(path, period):
    # A hand-off file serves one grade, so the period is written out in
    # place of the choice from the environment.
    text = path.read_text()
    if path.name != "grade.sdc":
        return text
    text, count = GRADE_CHOICE.subn(f"# clk_core grade of this file\nset CLK_CORE_PERIOD {period}\n", text)
    if count != 1:
        raise HandoffError(f"{path.name}: no choice of CLK_CORE_PERIOD to write out")
    return text


def expand(path, table, used, folder_vars=None, sourced=None, period=None):
    folder_vars = dict(folder_vars or {})
    sourced = sourced if sourced is not None else []
    sourced.append(path.name)
    words_of = {}
    out = []
    for line in grade_text(path, period).splitlines():
        match = SCRIPT_FOLDER.match(line)
        if match:
            folder_vars[match.group(1)] = path.parent
            continue

        match = SOURCE.match(line)
        if match:
            target = match.group(1)
            joined = re.fullmatch(r"\[file\s+join\s+\$(\w+)\s+(\S+)\]", target)
            if joined and joined.group(1) in folder_vars:
                inner = folder_vars[joined.group(1)] / joined.group(2)
                title, body = strip_banner(expand(inner, table, used, folder_vars, sourced, period))
                if not under_title(out):
                    out += [TITLE_RULE, f"# {title} ({inner.name})" if title else f"# {inner.name}", TITLE_RULE, ""]
                out += body
                continue
            if str(Path(target).resolve()) in table["helpers"] or target in table["helpers"]:
                drop_comment_above(out)
                continue
            raise HandoffError(f"{path.name}: can't inline '{line.strip()}'")

        match = HELPER_SET.match(line)
        if match:
            variable, words = match.group(1), resolve(match.group(2), match.group(3), table, used, path)
            words_of[variable] = words
            out.append(f"# {describe(match.group(2), match.group(3))}")
            continue

        for variable, words in words_of.items():
            line = re.sub(r"\{\*\}\$\{?" + variable + r"\b\}?", lambda _: words, line)
            line = re.sub(r"\$\{?" + variable + r"\b\}?", lambda _: words, line)
        line = re.sub(r"\{\*\}" + HELPER_CALL.pattern,
                      lambda call: resolve(call.group(1), call.group(2), table, used, path), line)
        line = HELPER_CALL.sub(lambda call: resolve(call.group(1), call.group(2), table, used, path), line)
        out.append(line)
    return out


def resolve(name, arguments, table, used, path):
    call = " ".join([name] + arguments.split())
    if call not in table["calls"]:
        raise HandoffError(f"{path.name}: the session recorded no result of '{call}'")
    used.add(call)
    return table["calls"][call]


def describe(name, arguments):
    clock = arguments.split()[0]
    if name == "at_mean_arrival":
        return f"{clock} counts from the register clock pin nearest its mean arrival"
    return f"Mean {clock} arrival"


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


def header(name, mode, corners, layout, spefs, inlined, period):
    corner_words = " and ".join(table["corner_name"] for table in corners)
    if len(corners) == 1:
        description = f"{MODE_NAMES.get(mode, mode)} hand-off constraints at {corners[0]['corner_name'].split('_')[0]}"
    else:
        description = f"{MODE_NAMES.get(mode, mode)} hand-off constraints"
    lines = [RULE, f"# {name}  {description}", RULE, ""]
    sources = ", ".join(inlined[:-1]) + (" and " if len(inlined) > 1 else "") + inlined[-1]
    text = (f"Generated by flow/handoff_sdc.py and flow/handoff_arrivals.tcl "
            f"(make handoff_sdc) from constraints/{sources}, for the grade of clk_core at {period} ns. ")
    if any(table["calls"] for table in corners):
        text += (f"Each mean clock arrival is the sign-off helper's result at {corner_words}, "
                 f"evaluated on the layout {layout.name} (sha256 {file_digest(layout)}) "
                 f"with {', '.join(f'{spef.name} (sha256 {file_digest(spef)})' for spef in spefs)}. ")
    else:
        text += (f"The mode calls no helper, so the file is the same at {corner_words}. "
                 f"It was read on the layout {layout.name} (sha256 {file_digest(layout)}). ")
    text += "Regenerate it instead of editing."
    lines += wrap(text)
    return lines + [""]


def wrap(text, width=72):
    lines, line = [], "#"
    for word in text.split():
        if len(line) + 1 + len(word) > width and line != "#":
            lines.append(line)
            line = "#"
        line += " " + word
    return lines + [line]


def squeeze(lines):
    out = []
    for line in lines:
        if not line.strip() and (not out or not out[-1].strip()):
            continue
        out.append(line)
    while out and not out[-1].strip():
        out.pop()
    return out


def main():
    parser = argparse.ArgumentParser(description="Write a mode's hand-off SDC with the helper's results")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--period", required=True, help="clk_core period of the grade, ns")
    parser.add_argument("--constraints", type=Path, required=True)
    parser.add_argument("--layout", type=Path, required=True)
    parser.add_argument("--spef", type=Path, nargs="+", required=True, help="one per table, same order")
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("tables", nargs="+")
    arguments = parser.parse_args()

    try:
        tables = [read_table(path) for path in arguments.tables]
        if len(arguments.spef) != len(tables):
            raise HandoffError("give one SPEF per table")
        bodies = []
        for table in tables:
            used, sourced = set(), []
            top = arguments.constraints / f"{arguments.mode}.sdc"
            body = squeeze(strip_banner(expand(top, table, used, sourced=sourced, period=arguments.period))[1])
            unused = set(table["calls"]) - used
            if unused:
                raise HandoffError(f"{table['corner']}: calls that the text does not show: {', '.join(sorted(unused))}")
            leftover = LEFTOVERS.search("\n".join(line for line in body if not line.lstrip().startswith("#")))
            if leftover:
                raise HandoffError(f"{table['corner']}: '{leftover.group(0)}' is left in the hand-off text")
            bodies.append(body)

        arguments.output.mkdir(parents=True, exist_ok=True)
        if all(body == bodies[0] for body in bodies):
            groups = [(f"{arguments.mode}.sdc", tables, arguments.spef, bodies[0])]
        else:
            groups = [(f"{arguments.mode}_{table['corner']}.sdc", [table], [spef], body)
                      for table, spef, body in zip(tables, arguments.spef, bodies)]
        for name, corners, spefs, body in groups:
            lines = header(name, arguments.mode, corners, arguments.layout, spefs, sourced, arguments.period)
            (arguments.output / name).write_text("\n".join(lines + body) + "\n")
            print(f"handoff_sdc: wrote {arguments.output / name}")
    except (HandoffError, OSError) as error:
        print(f"handoff_sdc: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
