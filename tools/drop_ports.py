#!/usr/bin/env python3
# =============================================================
# drop_ports.py  Netlist copy without the named top outputs
# =============================================================

import argparse
import re
import sys


def drop_ports(text, top, names):
    header = re.compile(r"(module\s+\\?" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"drop_ports: no module {top}")
    ports = [port.strip() for port in match.group(2).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"drop_ports: {top} has no port {', '.join(missing)}")
    kept = [port for port in ports if port not in names]
    text = text[:match.start(2)] + ", ".join(kept) + text[match.end(2):]

    # The port becomes an inner wire, so the cells that drive it stay connected.
    body_start = match.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;)", re.M)
        body, count = declaration.subn(r"\1wire\2", body, count=1)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {name}")
        body = re.sub(r"\bwire\s+wire\b", "wire", body)
    return text[:body_start] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()
    with open(arguments.netlist) as handle:
        text = handle.read()
    text = drop_ports(text, arguments.top, arguments.port)
    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
