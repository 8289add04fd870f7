#!/usr/bin/env python3
# =============================================================
# chain_map.py  Scan chain map of a stitched netlist
# =============================================================

import argparse
import os
import re
import sys
from collections import defaultdict

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
LEF_FILES = [
    f"{FLOW_HOME}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef",
    f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef",
]

# Cells that pass a scan or clock bit unchanged from A to X
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf_|clkbuf|bufbuf|dlygate|dlymetal|clkdlybuf)")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|bufinv)")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp")

CLOCK_ROOTS = {
    "u_occ_core": "clk_core",
    "u_occ_smp": "clk_smp",
    "u_cfg_clk_mux": "clk_cfg",
}

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
NET = re.compile(r"\s*(" + IDENTIFIER + r")\s*(\[\s*\d+\s*\])?\s*$")
CONSTANT = re.compile(r"^\s*\d*'[bhd][0-9a-fA-FxXzZ_]+\s*$")


# ------------------------------------------------------------
# Readers
# ------------------------------------------------------------

def read_directions(paths):
    directions = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif len(words) >= 2 and words[0] == "PIN" and master:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                    pin = None
    return directions


def net_name(text):
    """Plain name of a net expression, or None for a constant."""
    if CONSTANT.match(text):
        return None
    match = NET.match(text)
    if match is None:
        raise ValueError(f"net expression not understood: {text.strip()}")
    name = match.group(1).lstrip("\\")
    if match.group(2):
        name += match.group(2).replace(" ", "")
    return name


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [part for part in text[1:-1].split(",")]
    return [text]


class Netlist:
    def __init__(self, path, top, directions):
        self.masters = {}
        self.pins = defaultdict(dict)
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        self.port_bits = {}
        self.alias = {}
        self.read(path, top, directions)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def read(self, path, top, directions):
        with open(path) as source:
            text = re.sub(r"//[^\n]*", "", source.read())
            text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
        if start is None:
            raise ValueError(f"no module {top} in {path}")
        body = text[start.end():text.index("endmodule", start.end())]
        statements = body.split(";")[1:]

        instances = []
        for statement in statements:
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output"):
                match = re.match(r"\s*(input|output)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(" + IDENTIFIER + r")",
                                 statement)
                name = match.group(5).lstrip("\\")
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                self.port_bits[name] = bits
                (self.inputs if words[0] == "input" else self.outputs).update(bits)
            elif words[0] in ("wire", "inout", "supply0", "supply1"):
                continue
            elif words[0] == "assign":
                left, right = statement.split("assign", 1)[1].split("=", 1)
                left_net, right_net = net_name(left), net_name(right)
                if left_net is None:
                    raise ValueError(f"assign to a constant: {statement.strip()}")
                if right_net is not None and self.find(left_net) != self.find(right_net):
                    self.alias[self.find(left_net)] = self.find(right_net)
                elif right_net is None:
                    self.alias[self.find(left_net)] = "constant:" + right.strip()
            else:
                match = re.match(r"\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$",
                                 statement, re.S)
                if match is None:
                    raise ValueError(f"statement not understood: {statement.strip()[:80]}")
                instances.append((match.group(1), match.group(2).lstrip("\\"), match.group(3)))

        for master, name, connections in instances:
            if master not in directions:
                raise ValueError(f"{name}: master {master} is in no LEF")
            self.masters[name] = master
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", connections):
                bits = split_bits(expression)
                if len(bits) == 1:
                    names = [pin]
                else:
                    names = [f"{pin}[{len(bits) - 1 - i}]" for i in range(len(bits))]
                for pin_bit, bit in zip(names, bits):
                    net = net_name(bit)
                    net = self.find(net) if net is not None else "constant:" + bit.strip()
                    self.pins[name][pin_bit] = net
                    direction = directions[master].get(pin_bit, directions[master].get(pin, "INPUT"))
                    if direction == "OUTPUT":
                        self.drivers[net].append((name, pin_bit))
                    else:
                        self.loads[net].append((name, pin_bit))

        for port in self.inputs:
            self.drivers[self.find(port)].append(("PORT", port))
        for port in self.outputs:
            self.loads[self.find(port)].append(("PORT", port))

    def net(self, name, pin):
        return self.pins[name].get(pin)

    def source(self, net, passing):
        """Driver of NET, behind any cells that PASSING matches, which pass
        A to their output, or CLK for a clock gate."""
        if net is None:
            return ("NONE", "(no net)")
        seen = set()
        while not net.startswith("constant:") and net not in seen:
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return ("NONE", net) if not drivers else ("MANY", net)
            name, pin = drivers[0]
            if name == "PORT" or not passing.match(self.masters[name]):
                return drivers[0]
            net = self.net(name, "CLK" if CLOCK_GATE.match(self.masters[name]) else "A")
            if net is None:
                return ("NONE", f"(no net at {name})")
        return ("CONSTANT", net)

    def enable_source(self, net):
        """Driver of NET behind buffers and inverters, with the number of
        inverters on the way."""
        inversions = 0
        seen = set()
        while net is not None and not net.startswith("constant:") and net not in seen:
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return (("NONE", net) if not drivers else ("MANY", net)), inversions
            name, pin = drivers[0]
            if name == "PORT":
                return drivers[0], inversions
            if INVERTER.match(self.masters[name]):
                inversions += 1
            elif not BUFFER.match(self.masters[name]):
                return drivers[0], inversions
            net = self.net(name, "A")
        return ("CONSTANT", net), inversions

    def buffers_before(self, net):
        count = 0
        while len(self.drivers.get(net, [])) == 1:
            name, pin = self.drivers[net][0]
            if name == "PORT" or not (BUFFER.match(self.masters[name]) or INVERTER.match(self.masters[name])):
                break
            count += 1
            net = self.net(name, "A")
        return count

    def sinks(self, net):
        """Scan inputs and output ports that NET reaches through buffers and
        inverters, each with the number of inverters on the way."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if name == "PORT":
                    found.append((name, pin, inversions))
                elif pin == "SCD":
                    found.append((name, pin, inversions))
                elif pin == "A" and BUFFER.match(self.masters[name]):
                    pending.append((self.net(name, "X"), inversions))
                elif pin == "A" and INVERTER.match(self.masters[name]):
                    pending.append((self.net(name, "Y"), inversions + 1))
        return found


# ------------------------------------------------------------
# Chains
# ------------------------------------------------------------

def is_scan_cell(netlist, name):
    pins = netlist.pins[name]
    return "SCD" in pins and "SCE" in pins


def clock_of(netlist, name):
    clock_path = re.compile("|".join(pattern.pattern for pattern in (BUFFER, INVERTER, CLOCK_GATE)))
    source = netlist.source(netlist.net(name, "CLK"), clock_path)
    if source[0] in ("NONE", "MANY", "CONSTANT"):
        return None
    if source[0] == "PORT":
        return source[1]
    for root, clock in CLOCK_ROOTS.items():
        if source[0] == root or source[0].startswith(root + "."):
            return clock
    return None


def trace(netlist, scan_in, scan_out, faults):
    cells = sorted(name for name in netlist.masters if is_scan_cell(netlist, name))
    chain_of = {}
    chains = []
    buffer_count = 0
    for index, port in enumerate(netlist.port_bits.get(scan_in, [])):
        expected_end = f"{scan_out}[{index}]"
        chain = []
        net = netlist.find(port)
        previous = port
        while True:
            found = netlist.sinks(net)
            following = [name for name, pin, _ in found if pin == "SCD"]
            ends = [pin for name, pin, _ in found if name == "PORT" and pin.startswith(scan_out + "[")]
            inverted = [name if pin == "SCD" else pin for name, pin, inversions in found
                        if inversions % 2 and (pin == "SCD" or pin.startswith(scan_out + "["))]
            if inverted:
                faults.append(f"chain {index} inverts between {previous} and {inverted[0]}")
            if len(following) > 1:
                faults.append(f"chain {index} forks after {previous} into {len(following)} scan inputs, "
                              f"{', '.join(sorted(following)[:3])}")
                break
            if following and ends:
                faults.append(f"chain {index} goes on past {ends[0]} after {previous}")
                break
            if ends:
                buffer_count += netlist.buffers_before(netlist.find(expected_end))
                if ends != [expected_end]:
                    faults.append(f"chain {index} from {port} ends at {', '.join(ends)}, not {expected_end}")
                break
            if not following:
                faults.append(f"chain {index} stops at {previous}: it reaches no scan input and not {expected_end}")
                break
            cell = following[0]
            if cell in chain:
                faults.append(f"chain {index} loops back to {cell} after {len(chain)} cells")
                break
            if cell in chain_of:
                faults.append(f"chain {index} joins chain {chain_of[cell]} at {cell}")
                break
            chain.append(cell)
            chain_of[cell] = index
            buffer_count += netlist.buffers_before(netlist.net(cell, "SCD"))
            net = netlist.net(cell, "Q")
            previous = cell
            if net is None:
                faults.append(f"chain {index} stops at {cell}, whose Q is not connected")
                break
        chains.append((index, port, expected_end, chain))

    # Cells that no chain reaches are classed by what drives their scan
    # input, those behind no scan cell first, since they show the break.
    unchained = [name for name in cells if name not in chain_of]
    sources = {name: netlist.source(netlist.net(name, "SCD"), BUFFER) for name in unchained}
    unchained.sort(key=lambda name: (sources[name][0] in netlist.masters
                                     and is_scan_cell(netlist, sources[name][0])
                                     and sources[name][1] == "Q", name))
    for name in unchained[:5]:
        source = sources[name]
        if source[0] == "CONSTANT":
            what = f"a constant ({source[1].split(':', 1)[-1]})"
        elif source[0] in ("NONE", "MANY"):
            what = f"{source[0].lower()} driver of net {source[1]}"
        elif source[0] == "PORT":
            what = f"port {source[1]}"
        else:
            what = f"{source[0]}/{source[1]} ({netlist.masters[source[0]]})"
        faults.append(f"scan cell {name} is on no chain, its SCD is driven by {what}")
    if len(unchained) > 5:
        faults.append(f"{len(unchained)} scan cells are on no chain in all")

    # A loop among the cells that no chain reaches
    successor = {}
    for name in unchained:
        found = netlist.sinks(netlist.net(name, "Q"))
        following = [cell for cell, pin, _ in found if pin == "SCD"]
        if len(following) == 1:
            successor[name] = following[0]
    reported = set()
    for start in unchained:
        walk = []
        cell = start
        while cell in successor and cell not in walk and cell not in reported:
            walk.append(cell)
            cell = successor[cell]
        if cell in walk:
            loop = walk[walk.index(cell):]
            faults.append(f"{len(loop)} scan cells form a loop through {cell}")
        reported.update(walk)
    return chains, buffer_count


def check_cells(netlist, chains, scan_enable, faults):
    clocks = {}
    enable_source = ("PORT", scan_enable)
    for index, port, end, chain in chains:
        domains = defaultdict(list)
        for name in chain:
            domains[clock_of(netlist, name)].append(name)
            source, inversions = netlist.enable_source(netlist.net(name, "SCE"))
            if source != enable_source:
                faults.append(f"chain {index}: SCE of {name} does not come from {scan_enable}")
            elif inversions % 2:
                faults.append(f"chain {index}: SCE of {name} takes {scan_enable} inverted")
        if None in domains:
            faults.append(f"chain {index}: {domains[None][0]} has no known clock root")
        if len(domains) > 1:
            faults.append(f"chain {index} holds cells of {', '.join(sorted(str(key) for key in domains))}")
        clocks[index] = next(iter(domains)) if len(domains) == 1 else None
    return clocks


# ------------------------------------------------------------
# Main
# ------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace and write the scan chains of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="tsunami_lct")
    parser.add_argument("--output", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    args = parser.parse_args()

    if os.path.exists(args.output):
        os.remove(args.output)
    netlist = Netlist(args.netlist, args.top, read_directions(LEF_FILES))
    faults = []
    if args.scan_in not in netlist.port_bits or args.scan_out not in netlist.port_bits:
        faults.append(f"no {args.scan_in} or {args.scan_out} port")
    chains, buffers = trace(netlist, args.scan_in, args.scan_out, faults)
    clocks = check_cells(netlist, chains, args.scan_enable, faults)
    for index, port, end, chain in chains:
        if not chain:
            faults.append(f"chain {index} holds no scan cell")
    if len(chains) != len(netlist.port_bits.get(args.scan_out, [])):
        faults.append(f"{len(chains)} scan inputs against {len(netlist.port_bits.get(args.scan_out, []))} "
                      f"scan outputs")

    for index, port, end, chain in chains:
        print(f"chain {index} {clocks[index]} {len(chain)} {port} {end}")
    if faults:
        for fault in faults:
            print(f"FAULT {fault}")
        print(f"chain map FAIL, {len(faults)} faults in {args.netlist}")
        sys.exit(1)

    cells = sum(len(chain) for _, _, _, chain in chains)
    with open(args.output, "w") as out:
        out.write(f"# Scan chain map of {args.netlist}\n")
        out.write("# Generated by flow/chain_map.py, traced from the netlist\n")
        out.write(f"# {len(chains)} chains, {cells} scan cells, {buffers} buffers between them\n")
        out.write("# chain INDEX CLOCK LENGTH SCAN_IN SCAN_OUT, then its cells from scan_in to scan_out\n")
        for index, port, end, chain in chains:
            out.write(f"chain {index} {clocks[index]} {len(chain)} {port} {end}\n")
            for name in chain:
                out.write(f"  {name}\n")
    print(f"chain map PASS, {len(chains)} chains, {cells} scan cells, written to {args.output}")


if __name__ == "__main__":
    main()
