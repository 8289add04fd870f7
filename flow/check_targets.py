#!/usr/bin/env python3
# =============================================================
# check_targets.py  Placed design against floorplan and scan targets
# =============================================================

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_LEF = f"{FLOW_HOME}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"
SRAM_LEF = f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

FLOP = re.compile(r"sky130_fd_sc_hd__s?e?df")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__s(e?)df")
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(tapvpwrvgnd|decap|fill)")
STAGE = re.compile(r"^(.*)\.stage\[(\d+)\]")
LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]

# Targets that are not flow settings
STRIP_UM = (9.5, 16.0)
CAPTURE_REACH_UM = 100.0
UTILIZATION_BELOW = 0.01
UTILIZATION_ABOVE = 0.005
CLOCK_CORE_HEIGHT = 0.05
BANK_GAP_TOLERANCE_UM = 1.0
SCAN_ENABLE_FANOUT = 50
ROOT_REACH_UM = 60.0


class Check:
    def __init__(self):
        self.faults = []
        self.notes = []

    def fault(self, text):
        self.faults.append(text)

    def note(self, text):
        self.notes.append(text)


# ------------------------------------------------------------
# Readers
# ------------------------------------------------------------

def read_settings(path):
    settings = {}
    pattern = re.compile(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            value = match.group(2)
            if "[" in value or "$" in value:
                continue
            if value.startswith("{"):
                settings[match.group(1)] = value[1:-1].split()
            else:
                settings[match.group(1)] = value
    return settings


def number(settings, name):
    if name not in settings:
        raise KeyError(f"setting {name} missing from the flow settings")
    return float(settings[name])


def numbers(settings, name):
    if name not in settings:
        raise KeyError(f"setting {name} missing from the flow settings")
    return [float(value) for value in settings[name]]


def read_lef(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            cls = re.search(r"CLASS\s+([^;]+);", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "rect": [float(value) for value in rect.groups()] if rect else None,
                }
            masters[name] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": cls.group(1).strip() if cls else "",
                "pins": pins,
            }
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [], "routed_layers": Counter()}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise ValueError(f"{path}: no UNITS statement")
    dbu = float(units.group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise ValueError(f"{path}: no DIEAREA")
    design["die"] = [int(value) / dbu for value in die.groups()]
    design["dbu"] = dbu

    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x) / dbu, int(y) / dbu, (int(x) + int(count_x) * int(step_x)) / dbu))

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
        if not match:
            raise ValueError(f"{path}: no {name} section")
        return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]

    placement = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for statement in section("COMPONENTS"):
        words = statement.split()
        where = placement.search(statement)
        design["components"][unescape(words[1])] = {
            "master": words[2],
            "status": where.group(1) if where else "UNPLACED",
            "x": int(where.group(2)) / dbu if where else None,
            "y": int(where.group(3)) / dbu if where else None,
            "orient": where.group(4) if where else None,
        }

    for statement in section("PINS"):
        words = statement.split()
        name = unescape(words[1])
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        where = placement.search(statement)
        design["pins"][name] = {
            "direction": direction.group(1) if direction else "INPUT",
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": int(where.group(2)) / dbu if where else None,
            "y": int(where.group(3)) / dbu if where else None,
        }

    for statement in section("NETS"):
        head = statement.split("+", 1)
        name = unescape(head[0].split()[1])
        design["nets"][name] = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])]
        if len(head) > 1:
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", head[1]):
                design["routed_layers"][layer] += 1

    blockages = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END\s+BLOCKAGES", text, re.M | re.S)
    if blockages:
        for statement in blockages.group(1).split(";"):
            rect = re.search(r"PLACEMENT(.*?)RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if rect:
                design["blockages"].append({
                    "soft": "SOFT" in rect.group(1),
                    "box": [int(value) / dbu for value in rect.groups()[1:]],
                })
    return design


# ------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        for net, terms in design["nets"].items():
            for comp, pin in terms:
                self.net_of[(comp, pin)] = net
                if comp == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                elif self.direction(comp, pin) == "OUTPUT":
                    self.driver[net] = (comp, pin)
        self.port_net = {pin: net for net, terms in design["nets"].items() for comp, pin in terms if comp == "PIN"}

    def master(self, comp):
        return self.design["components"][comp]["master"]

    def direction(self, comp, pin):
        master = self.masters.get(self.master(comp))
        if master is None or pin not in master["pins"]:
            return "INPUT"
        return master["pins"][pin]["direction"]

    def driver_of(self, comp, pin):
        net = self.net_of.get((comp, pin))
        return self.driver.get(net) if net else None

    def clock_root(self, comp, pin="CLK"):
        for _ in range(16):
            source = self.driver_of(comp, pin)
            if source is None:
                return ""
            comp = source[0]
            if comp == "PIN":
                return source[1]
            for root in ("u_occ_core", "u_occ_smp", "u_cfg_clk_mux"):
                if root in comp and ("u_mux" in comp or root == "u_cfg_clk_mux"):
                    return root
            pins = self.masters.get(self.master(comp), {}).get("pins", {})
            pin = next((name for name in ("CLK", "A", "A0") if name in pins), None)
            if pin is None:
                return ""
        return ""

    def through_buffers(self, comp, pin):
        # Driver of a pin, looked through single-input cells
        return self.net_source(self.net_of.get((comp, pin)))

    def net_source(self, net):
        for _ in range(64):
            source = self.driver.get(net) if net else None
            if source is None or source[0] == "PIN":
                return source
            inputs = [name for name, info in self.masters[self.master(source[0])]["pins"].items()
                      if info["direction"] == "INPUT" and (source[0], name) in self.net_of]
            if len(inputs) != 1 or FLOP.match(self.master(source[0])):
                return source
            net = self.net_of[(source[0], inputs[0])]
        return None


CLOCK_OF_ROOT = {
    "u_occ_core": "clk_core", "clk_core": "clk_core",
    "u_occ_smp": "clk_smp", "clk_smp": "clk_smp",
    "u_cfg_clk_mux": "clk_cfg", "clk_cfg": "clk_cfg",
}


def in_unit(name, unit):
    return re.search(rf"(^|[./]){unit}[./]", name) is not None


# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------

def check_outline(check, floorplan, masters, settings):
    die_x0, die_y0, die_x1, die_y1 = floorplan["die"]
    width, height = die_x1 - die_x0, die_y1 - die_y0
    aspect = width / height
    if aspect < number(settings, "die_aspect_min"):
        check.fault(f"die aspect {aspect:.3f}:1 below {number(settings, 'die_aspect_min')}:1")
    rows = floorplan["rows"]
    row_height = number(settings, "row_height")
    core = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + row_height]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for comp in floorplan["components"].values():
        master = masters[comp["master"]]
        if not PHYSICAL.match(comp["master"]):
            used += master["width"] * master["height"]
    utilization = used / core_area
    target = number(settings, "core_utilization")
    if not target - UTILIZATION_BELOW <= utilization <= target + UTILIZATION_ABOVE:
        check.fault(f"utilization at the floorplan {100 * utilization:.2f}% against {100 * target:.0f}%")
    check.note(f"die {width:.2f} x {height:.2f} um ({aspect:.3f}:1), core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
               f"utilization at the floorplan {100 * utilization:.2f}%")
    return core


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def cell_box(comp, masters):
    master = masters[comp["master"]]
    width, height = master["width"], master["height"]
    if comp["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [comp["x"], comp["y"], comp["x"] + width, comp["y"] + height]


def check_macros(check, design, masters, settings, core):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    site_width = number(settings, "site_width")
    row_height = number(settings, "row_height")
    gcell = number(settings, "gcell_pitch")
    top_low, top_high = numbers(settings, "macro_top_offset")
    core_west, core_east = numbers(settings, "region_core")
    sample_x0 = number(settings, "region_sample")
    macros = {name: comp for name, comp in design["components"].items()
              if masters[comp["master"]]["class"].startswith("BLOCK")}
    expected = {**{f"u_res_bank{i}": ("N", "north") for i in range(4)},
                **{f"u_cp_bank{i}": ("FS", "south") for i in range(4)},
                "u_delay_ram": ("N", "north")}
    found = {}
    boxes = {}
    for name, comp in macros.items():
        key = next((k for k in expected if re.search(rf"{k}([./]|$)", name)), None)
        if key is None:
            check.fault(f"macro {name} is not one of the planned SRAMs")
            continue
        found[key] = name
        orient, edge = expected[key]
        box = cell_box(comp, masters)
        boxes[key] = box
        if comp["status"] != "FIXED":
            check.fault(f"macro {name} is {comp['status']}, not fixed")
        if comp["orient"] != orient:
            check.fault(f"macro {name} stands {comp['orient']}, not {orient}")
        strip = die_y1 - box[3] if edge == "north" else box[1] - die_y0
        if not STRIP_UM[0] <= strip <= STRIP_UM[1]:
            check.fault(f"macro {name} leaves a {edge} strip of {strip:.2f} um")
        if key == "u_delay_ram":
            east = die_x1 - box[2]
            if not STRIP_UM[0] <= east <= STRIP_UM[1]:
                check.fault(f"macro {name} leaves an east strip of {east:.2f} um")
            if box[0] - core[0] < sample_x0:
                check.fault(f"macro {name} lies west of the sample domain")
        elif box[0] - core[0] < core_west - 0.5 or box[2] - core[0] > core_east + 0.5:
            check.fault(f"macro {name} lies outside the core-domain region")
        off_x = (comp["x"] - core[0]) / site_width
        off_y = (comp["y"] - core[1]) / row_height
        if abs(off_x - round(off_x)) > 1e-3 or abs(off_y - round(off_y)) > 1e-3:
            check.fault(f"macro {name} is off the placement grid")
        top = math.fmod(box[3], gcell)
        if not top_low - 1e-3 <= top <= top_high + 1e-3:
            check.fault(f"macro {name} top edge {top:.2f} um above the {gcell} um cell grid")
        check.note(f"{name:36s} {comp['orient']:2s} ({box[0]:8.2f} {box[1]:7.2f}) to ({box[2]:8.2f} {box[3]:7.2f})")
    for key in expected:
        if key not in found:
            check.fault(f"macro {key} missing")
    gap = number(settings, "bank_gap")
    for row in ("res", "cp"):
        for i in range(1, 4):
            west, east = boxes.get(f"u_{row}_bank{i - 1}"), boxes.get(f"u_{row}_bank{i}")
            if west and east and abs(east[0] - west[2] - gap) > BANK_GAP_TOLERANCE_UM:
                check.fault(f"gap of {east[0] - west[2]:.2f} um between u_{row}_bank{i - 1} and u_{row}_bank{i}")
    for a in boxes:
        for b in boxes:
            if a < b and overlaps(boxes[a], boxes[b]):
                check.fault(f"macros {a} and {b} overlap")
    return boxes


def check_keepouts(check, design, masters, boxes):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    strips = []
    for key, box in boxes.items():
        if "res_bank" in key or key == "u_delay_ram":
            strips.append((key, [box[0], box[3], box[2], die_y1]))
        if "cp_bank" in key:
            strips.append((key, [box[0], die_y0, box[2], box[1]]))
        if key == "u_delay_ram":
            strips.append((key, [box[2], box[1], die_x1, box[3]]))
    cells = [(name, cell_box(comp, masters)) for name, comp in design["components"].items()
             if comp["x"] is not None and not masters[comp["master"]]["class"].startswith("BLOCK")]
    for key, strip in strips:
        inside = [name for name, box in cells if overlaps(box, strip)]
        if inside:
            check.fault(f"{len(inside)} cells in the routing strip of {key}, first {inside[0]}")

    soft = [b["box"] for b in design["blockages"] if b["soft"]]
    for row in ("res", "cp"):
        for i in range(1, 4):
            west, east = boxes.get(f"u_{row}_bank{i - 1}"), boxes.get(f"u_{row}_bank{i}")
            if not (west and east):
                continue
            gap = [west[2], max(west[1], east[1]), east[0], min(west[3], east[3])]
            covered = any(b[0] <= gap[0] + 0.01 and b[2] >= gap[2] - 0.01 and b[1] <= gap[1] + 0.01
                          and b[3] >= gap[3] - 0.01 for b in soft)
            if not covered:
                check.fault(f"no soft blockage over the gap between u_{row}_bank{i - 1} and u_{row}_bank{i}")
            inside = sum(1 for name, box in cells if overlaps(box, gap) and not PHYSICAL.match(design["components"][name]["master"]))
            check.note(f"gap u_{row}_bank{i - 1}-{i}: {inside} cells")


PIN_RULES = [
    (("rx_*", "cp_*", "smp_valid", "clk_smp"), "south", "sample"),
    (("res_*",), "north", "sample"),
    (("sts_*",), "north", "west"),
    (("clk_core", "clk_cfg", "rst_*", "cfg_*", "scan_*", "test_*"), "west", None),
]


def check_pins(check, design, settings, core):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    sample_x0 = core[0] + number(settings, "region_sample")
    west_x1 = core[0] + numbers(settings, "region_west")[1]
    top_layer = settings["signal_layers"].split("-")[1]
    sides = Counter()
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        rule = next((r for r in PIN_RULES if any(re.fullmatch(p.replace("*", ".*"), name) for p in r[0])), None)
        if rule is None:
            check.fault(f"pin {name} has no planned side")
            continue
        if pin["x"] is None:
            check.fault(f"pin {name} is not placed")
            continue
        x, y = pin["x"], pin["y"]
        side = ("west" if x - die_x0 < 1 else "east" if die_x1 - x < 1 else
                "south" if y - die_y0 < 1 else "north" if die_y1 - y < 1 else "inside")
        sides[side] += 1
        if side != rule[1]:
            check.fault(f"pin {name} on the {side} edge, planned {rule[1]}")
        if rule[2] == "sample" and x < sample_x0:
            check.fault(f"pin {name} at x {x:.2f}, west of the sample domain")
        if rule[2] == "west" and x > west_x1:
            check.fault(f"pin {name} at x {x:.2f}, east of the west column")
        if pin["layer"] not in LAYERS or LAYERS.index(pin["layer"]) > LAYERS.index(top_layer):
            check.fault(f"pin {name} on {pin['layer']}, above {top_layer}")
    clock = design["pins"].get("clk_core")
    if clock and clock["y"] is not None:
        middle = (die_y0 + die_y1) / 2
        if abs(clock["y"] - middle) > CLOCK_CORE_HEIGHT * (die_y1 - die_y0):
            check.fault(f"clk_core at y {clock['y']:.2f}, not at mid-height {middle:.2f}")
    check.note("pins by edge: " + ", ".join(f"{side} {count}" for side, count in sorted(sides.items())))


def check_layers(check, design, settings):
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        if LAYERS.index(low) < LAYERS.index("met1") or LAYERS.index(high) > LAYERS.index("met4"):
            check.fault(f"{key} {settings[key]} leave met1 to met4")
    for layer, count in design["routed_layers"].items():
        if layer == "met5":
            check.fault(f"{count} signal wires on met5")


def check_clock_roots(check, design, masters, settings):
    roots = settings.get("clock_roots", [])
    if not roots:
        check.fault("no clock_roots in the flow settings")
    for unit, port in zip(roots[0::2], roots[1::2]):
        pin = design["pins"].get(port)
        cells = [(name, comp) for name, comp in design["components"].items() if in_unit(name, unit)]
        if pin is None or pin["x"] is None or not cells:
            check.fault(f"clock root {unit} or its pin {port} missing")
            continue
        farthest = 0.0
        for name, comp in cells:
            box = cell_box(comp, masters)
            farthest = max(farthest, abs((box[0] + box[2]) / 2 - pin["x"]) + abs((box[1] + box[3]) / 2 - pin["y"]))
        if farthest > ROOT_REACH_UM:
            check.fault(f"{unit} reaches {farthest:.1f} um from its pin {port}")
        check.note(f"{unit}: {len(cells)} cells within {farthest:.1f} um of {port}")


def register_clocks(netlist, design):
    clocks = {}
    for name, comp in design["components"].items():
        if FLOP.match(comp["master"]):
            clocks[name] = CLOCK_OF_ROOT.get(netlist.clock_root(name), "")
    return clocks


def check_domains(check, design, masters, settings, core, clocks):
    west_x1 = core[0] + numbers(settings, "region_west")[1]
    core_x1 = core[0] + numbers(settings, "region_core")[1]
    fifo_x0, fifo_x1 = [core[0] + value for value in numbers(settings, "region_fifo")]
    sample_x0 = core[0] + number(settings, "region_sample")
    fifo_units = settings.get("fifo_units", [])
    misplaced = Counter()
    first = {}
    for name, clock in clocks.items():
        box = cell_box(design["components"][name], masters)
        in_fifo = any(in_unit(name, unit) for unit in fifo_units)
        if clock == "clk_smp":
            wrong = box[0] < (fifo_x0 if in_fifo else sample_x0)
        elif clock == "clk_core":
            wrong = box[2] > (fifo_x1 if in_fifo else core_x1)
        elif clock == "clk_cfg":
            wrong = box[2] > west_x1
        else:
            check.fault(f"register {name} has no known clock root")
            continue
        if wrong:
            misplaced[clock] += 1
            first.setdefault(clock, name)
    for clock, count in misplaced.items():
        check.fault(f"{count} {clock} registers outside their region, first {first[clock]}")
    check.note("registers by clock: " + ", ".join(f"{clock} {count}" for clock, count in sorted(Counter(clocks.values()).items())))


def check_chains(check, design, netlist, settings, clocks, chain_file):
    components = design["components"]
    scan_flops = {name for name, comp in components.items() if SCAN_FLOP.match(comp["master"])}
    excluded = settings.get("scan_excluded_units", [])
    for name, comp in components.items():
        if FLOP.match(comp["master"]) and name not in scan_flops and not any(in_unit(name, unit) for unit in excluded):
            # An unused spare flop stays off the chains, with D on its tie cell.
            if name.startswith("spare_"):
                source = netlist.through_buffers(name, "D")
                if source is None or source[0] == "PIN" or "conb" not in components[source[0]]["master"]:
                    check.fault(f"spare flop {name} is in use and is not a scan flop")
                continue
            check.fault(f"flop {name} is not a scan flop")
        if name in scan_flops and any(in_unit(name, unit) for unit in excluded):
            check.fault(f"clock controller flop {name} is a scan flop")

    stages = defaultdict(int)
    for name in components:
        stage = STAGE.match(name)
        if stage:
            stages[stage.group(1)] = max(stages[stage.group(1)], int(stage.group(2)))

    following = defaultdict(list)
    for flop in scan_flops:
        following[netlist.through_buffers(flop, "SCD")].append(flop)

    count = int(number(settings, "scan_chains"))
    enable = settings.get("scan_enable_port", "scan_en")
    chains = []
    stitched = Counter()
    for index in range(count):
        port_in, port_out = f"scan_in[{index}]", f"scan_out[{index}]"
        heads = following.get(("PIN", port_in), [])
        if len(heads) != 1:
            check.fault(f"{port_in} starts {len(heads)} chains")
            continue
        chain = [heads[0]]
        while len(chain) <= len(scan_flops):
            after = following.get((chain[-1], "Q"), [])
            if len(after) > 1:
                check.fault(f"chain {index} forks after {chain[-1]}")
            if len(after) != 1:
                break
            chain.append(after[0])
        end = netlist.net_source(netlist.port_net.get(port_out))
        if end != (chain[-1], "Q"):
            check.fault(f"chain from {port_in} does not end at {port_out}")
        for flop in chain:
            stitched[flop] += 1
        domains = {clocks.get(flop, "") for flop in chain}
        if len(domains) != 1:
            check.fault(f"chain {index} holds flops of {', '.join(sorted(domains))}")
        last = chain[-1]
        source = netlist.through_buffers(last, "D")
        stage = STAGE.match(last)
        if source is None or source[0] == "PIN" or "conb" in components[source[0]]["master"] \
                or (FLOP.match(components[source[0]]["master"]) and clocks.get(source[0]) != clocks.get(last)):
            check.fault(f"chain {index} ends on {last}, the first stage of a synchronizer")
        elif stage and int(stage.group(2)) < stages[stage.group(1)]:
            check.fault(f"chain {index} ends on {last}, an inner stage of a synchronizer")
        chains.append((index, sorted(domains)[0], chain))

    if len(chains) != count:
        check.fault(f"{len(chains)} chains traced, planned {count}")
    missing = scan_flops - set(stitched)
    if missing:
        check.fault(f"{len(missing)} scan flops on no chain, first {sorted(missing)[0]}")
    twice = [flop for flop, seen in stitched.items() if seen > 1]
    if twice:
        check.fault(f"{len(twice)} scan flops on two chains")

    lengths = defaultdict(list)
    for index, clock, chain in chains:
        lengths[clock].append(len(chain))
    for clock, values in lengths.items():
        spread = (max(values) - min(values)) / max(values)
        if spread > number(settings, "scan_balance"):
            check.fault(f"{clock} chains {values} differ by {100 * spread:.1f}%")
    check.note("chains: " + ", ".join(f"{index} {clock} {len(chain)}" for index, clock, chain in chains))

    enable_loads = len(design["nets"].get(netlist.port_net.get(enable), [])) - 1
    if enable_loads > SCAN_ENABLE_FANOUT:
        check.fault(f"{enable} drives {enable_loads} pins without a buffer tree")
    for flop in scan_flops:
        source = netlist.through_buffers(flop, "SCE")
        if source is None or source != ("PIN", enable):
            check.fault(f"scan enable of {flop} does not come from {enable}")
            break

    if chain_file:
        listed = []
        with open(chain_file) as handle:
            for line in handle:
                if line.startswith("chain"):
                    listed.append([])
                elif line.startswith("  ") and listed:
                    listed[-1].append(unescape(line.strip()))
        traced = [chain for index, clock, chain in chains]
        if listed != traced:
            check.fault(f"chain list {chain_file} differs from the chains in the layout")


def check_capture(check, design, masters, netlist):
    sram = masters.get("sky130_sram_1kbyte_1rw1r_32x256_8")
    worst = 0.0
    count = 0
    far = []
    for name, comp in design["components"].items():
        if comp["master"] != "sky130_sram_1kbyte_1rw1r_32x256_8":
            continue
        for pin, info in sram["pins"].items():
            if not pin.startswith("dout0") or (name, pin) not in netlist.net_of:
                continue
            rect = info["rect"]
            px, py = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
            if comp["orient"] == "FS":
                py = sram["height"] - py
            px, py = comp["x"] + px, comp["y"] + py
            loads = [c for c, p in design["nets"][netlist.net_of[(name, pin)]] if c not in (name, "PIN")]
            if not loads:
                continue
            for load in loads:
                box = cell_box(design["components"][load], masters)
                distance = abs((box[0] + box[2]) / 2 - px) + abs((box[1] + box[3]) / 2 - py)
                worst = max(worst, distance)
                count += 1
                if distance > CAPTURE_REACH_UM:
                    far.append(load)
    if far:
        check.fault(f"{len(far)} dout0 loads over {CAPTURE_REACH_UM:.0f} um from their pin, first {far[0]}")
    check.note(f"{count} dout0 loads, farthest {worst:.1f} um from its pin")


# ------------------------------------------------------------
# Main
# ------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds the placed design to the floorplan and scan targets.")
    parser.add_argument("--placed", default="build/place/tsunami_lct.def")
    parser.add_argument("--floorplan", default="build/floorplan/tsunami_lct.def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--chains", default="build/place/scan_chains.txt")
    args = parser.parse_args()

    check = Check()
    try:
        settings = read_settings(args.settings)
        masters = read_lef([CELL_LEF, SRAM_LEF])
        floorplan = read_def(args.floorplan)
        design = read_def(args.placed)
        netlist = Netlist(design, masters)
        core = check_outline(check, floorplan, masters, settings)
        boxes = check_macros(check, design, masters, settings, core)
        check_keepouts(check, design, masters, boxes)
        check_pins(check, design, settings, core)
        check_layers(check, design, settings)
        check_clock_roots(check, design, masters, settings)
        clocks = register_clocks(netlist, design)
        check_domains(check, design, masters, settings, core, clocks)
        check_chains(check, design, netlist, settings, clocks, args.chains)
        check_capture(check, design, masters, netlist)
    except (OSError, KeyError, ValueError, IndexError) as error:
        check.fault(f"check could not run: {error}")

    for note in check.notes:
        print(f"  {note}")
    for fault in check.faults:
        print(f"FAULT: {fault}")
    print(f"layout targets: {len(check.faults)} faults")
    return 1 if check.faults else 0


if __name__ == "__main__":
    sys.exit(main())
