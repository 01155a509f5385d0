"""Copies a netlist with some output ports of its top module turned into plain wires."""

import argparse
import re
import sys
from pathlib import Path


def remove_ports(text, top, names):
    header = re.search(rf"^\s*module\s+\\?{re.escape(top)}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"no module {top}")
    ports = [port.strip() for port in header[1].split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"module {top} has no port {', '.join(missing)}")
    kept = ", ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for name in names:
        text, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", rf"\1wire\2{name};", text, count=1, flags=re.M)
        if not count:
            sys.exit(f"port {name} of {top} is no output")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("copy", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    words = parser.parse_args()
    words.copy.write_text(remove_ports(words.netlist.read_text(), words.top, words.port))


if __name__ == "__main__":
    main()
