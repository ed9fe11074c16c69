#!/usr/bin/env python3
# usage: tests/gate_fault.py FAULT SOURCE COPY
# writes a copy of the BIST collar whose macro clock gate carries FAULT
import sys

GATE_ENABLE = "    .enable      (macro_chip_enable),\n"

# fault: (text of the source, its faulty form)
FAULTS = {
    # the enable is registered from the previous cycle's chip enable, so an access that
    # starts without warning (the first drain read of a primitive buffer) gets no edge
    "late_enable": (
        GATE_ENABLE,
        "    .enable      (late_chip_enable),\n",
    ),
    # the gate passes every edge
    "enable_stuck_on": (
        GATE_ENABLE,
        "    .enable      (1'b1),\n",
    ),
    # the gate passes no edge outside shift
    "enable_stuck_off": (
        GATE_ENABLE,
        "    .enable      (1'b0),\n",
    ),
}
LATE_REGISTER = """  logic late_chip_enable;

  always_ff @(posedge clk)
    late_chip_enable <= macro_chip_enable;

"""

fault, source, copy = sys.argv[1:]
if fault not in FAULTS:
    sys.exit(f"gate_fault: no fault {fault}; known: {' '.join(FAULTS)}")

text = open(source).read()
original, faulty = FAULTS[fault]
if text.count(original) != 1:
    sys.exit(f"gate_fault: {source} holds '{original.strip()}' {text.count(original)} times, not once")
text = text.replace(original, faulty)
if fault == "late_enable":
    anchor = "  xfb_clock_gate #(.MACRO_DRIVER(1'b1)) u_macro_gate ("
    if text.count(anchor) != 1:
        sys.exit(f"gate_fault: {source} has no single macro gate")
    text = text.replace(anchor, LATE_REGISTER + anchor)

try:
    unchanged = open(copy).read() == text
except FileNotFoundError:
    unchanged = False
if not unchanged:
    with open(copy, "w") as out:
        out.write(text)
