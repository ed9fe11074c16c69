#!/usr/bin/env python3
# usage: tests/mutants/plant.py MUTANT SOURCE COPY
# writes a copy of SOURCE that carries MUTANT, as the sign-off's mutants check draws it
import sys

# mutant: (text of the source, its mutated form)
MUTANTS = {
    # the take of a strip's first two vertices waits a cycle on stream 3
    "take_ready": (
        "assign take_ready_next = accept ? ~closes_now",
        "assign take_ready_next = (accept & (STREAM != 3)) ? ~closes_now",
    ),
    # the link stops after each middle beat of a vertex with ENABLE clear or the ring full
    "ready_more": (
        "((take_any ? ~last_beat : receiving)",
        "(~(take_any ? ~last_beat : receiving)",
    ),
}

mutant, source, copy = sys.argv[1:]
if mutant not in MUTANTS:
    sys.exit(f"plant: no mutant {mutant}; known: {' '.join(MUTANTS)}")

text = open(source).read()
original, mutated = MUTANTS[mutant]
if text.count(original) != 1:
    sys.exit(f"plant: {source} holds '{original}' {text.count(original)} times, not once")
text = text.replace(original, mutated)

try:
    unchanged = open(copy).read() == text
except FileNotFoundError:
    unchanged = False
if not unchanged:
    with open(copy, "w") as out:
        out.write(text)
