#!/usr/bin/env python3
"""Standard cells of a layout DEF by origin: synthesis, hold repair, clock tree, port
buffers, other repair and scan. Taps, fill and decaps are left out."""
import re
import sys

USAGE = "usage: cell_parts.py SYNTH_NETLIST LAYOUT_DEF"

ADDED = [
    ("hold buffers", re.compile(r"^hold\d+$|^(scan_in|vin_data)_delay\d*$")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|fabric_latency_buffer)|^(core|fabric|scan)_clk\d?_buffer\d*$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|fanout|load_slew|remap|split|wire|max_length)\d+$")),
    ("scan output gates", re.compile(r"^scan_out_gate_\d+$")),
]
LEFT_OUT = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def plain(name):
    return name.replace("\\", "").strip()


def synthesized(path):
    names = set()
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    text = open(path).read()
    for master, name in pattern.findall(text):
        if master not in ("module", "input", "output", "wire", "assign"):
            names.add(plain(name))
    return names


def main():
    if len(sys.argv) != 3:
        sys.exit(USAGE)
    names = synthesized(sys.argv[1])
    text = open(sys.argv[2]).read()
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    counts = {}
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M):
        if LEFT_OUT.match(master) or master.startswith("fakeram"):
            continue
        name = plain(name)
        part = next((label for label, rule in ADDED if rule.search(name)), None)
        if part is None:
            part = "synthesized" if name in names else "other"
        counts[part] = counts.get(part, 0) + 1
    if not counts.get("synthesized"):
        sys.exit("cell_parts: no instance of the synthesized netlist found in the DEF")
    for part in ["synthesized"] + [label for label, rule in ADDED] + ["other"]:
        print(f"{part:24s} {counts.get(part, 0):7d}")
    print(f"{'placed standard cells':24s} {sum(counts.values()):7d}")


if __name__ == "__main__":
    main()
