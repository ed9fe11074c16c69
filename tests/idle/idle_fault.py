#!/usr/bin/env python3
# usage: tests/idle/idle_fault.py FAULT SOURCE COPY
# writes a copy of the top level whose idle term carries FAULT
import sys

IDLE = "  assign idle = tracker_idle & ~link_busy & (&splitter_idle) & (&ppb_idle) & write_idle;\n"

FAULTS = {
    # idle while bursts and write responses are outstanding
    "without_writes": "  assign idle = tracker_idle & ~link_busy & (&splitter_idle) & (&ppb_idle);\n",
    # idle only after 20 idle cycles in a row, so it is set late
    "late": """  logic [19:0] idle_history;

  always_ff @(posedge clk_group[3])
    idle_history <= {idle_history[18:0], tracker_idle & ~link_busy & (&splitter_idle) & (&ppb_idle) & write_idle};

  assign idle = &idle_history;
""",
}

fault, source, copy = sys.argv[1:]
if fault not in FAULTS:
    sys.exit(f"idle_fault: no fault {fault}; known: {' '.join(FAULTS)}")

text = open(source).read()
if text.count(IDLE) != 1:
    sys.exit(f"idle_fault: {source} holds '{IDLE.strip()}' {text.count(IDLE)} times, not once")
text = text.replace(IDLE, FAULTS[fault])

try:
    unchanged = open(copy).read() == text
except FileNotFoundError:
    unchanged = False
if not unchanged:
    with open(copy, "w") as out:
        out.write(text)
