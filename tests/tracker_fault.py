#!/usr/bin/env python3
# usage: tests/tracker_fault.py ASSERTION SOURCE COPY
# writes a copy of the patch tracker with the fault that ASSERTION must catch
import sys

# assertion: (text of the source, its faulty form)
FAULTS = {
    # a push that meets a refill in its bank is written at once instead of a cycle later
    "refill_apart": (
        "assign bank_buffer_write = buffer_valid & (buffer_position[0] == 1'(bank));",
        "assign bank_buffer_write = push_waits & (store_write_position[0] == 1'(bank));",
    ),
    # a record that goes to the front is stored as well
    "queue_bounded": (
        "assign push_store = opens_record & ~push_front;",
        "assign push_store = opens_record;",
    ),
    # the front record leaves at any slot
    "record_order": (
        "assign pop = present & front_match;",
        "assign pop = present;",
    ),
}

assertion, source, copy = sys.argv[1:]
if assertion not in FAULTS:
    sys.exit(f"tracker_fault: no fault for {assertion}; known: {' '.join(FAULTS)}")

text = open(source).read()
original, faulty = FAULTS[assertion]
if text.count(original) != 1:
    sys.exit(f"tracker_fault: {source} holds '{original}' {text.count(original)} times, not once")

with open(copy, "w") as out:
    out.write(text.replace(original, faulty))
