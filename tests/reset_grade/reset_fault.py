#!/usr/bin/env python3
# usage: tests/reset_grade/reset_fault.py FAULT SOURCE COPY
# writes a copy of the AHB front end that carries FAULT
import sys

# the front end keeps its request through a core reset, so the core performs the access
# in flight once the reset has ended
WAIT_ON_RESET = """          if (!core_running) begin
            state <= ERROR_FIRST;
            request <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (acknowledge_synchronized) begin
"""
FAULTS = {
    "request_kept": (WAIT_ON_RESET, WAIT_ON_RESET.replace("            request <= 1'b0;\n", "", 1)),
}

fault, source, copy = sys.argv[1:]
if fault not in FAULTS:
    sys.exit(f"reset_fault: no fault {fault}; known: {' '.join(FAULTS)}")

text = open(source).read()
original, faulty = FAULTS[fault]
if text.count(original) != 1:
    sys.exit(f"reset_fault: {source} holds the text of {fault} {text.count(original)} times, not once")
text = text.replace(original, faulty)

try:
    unchanged = open(copy).read() == text
except FileNotFoundError:
    unchanged = False
if not unchanged:
    with open(copy, "w") as out:
        out.write(text)
