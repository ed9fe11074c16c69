#!/usr/bin/env python3
"""Judges a bench run for one of the checks that answer surviving mutants.

  verdict.py [--expect-fail] STATUS LOG ready
  verdict.py [--expect-fail] STATUS LOG contention LIMIT

ready: the run had the ready probe bound in, which must have judged beats with ENABLE
clear and found none with vin_ready low. contention: the latency run's triangles of
one-beat vertices on consecutive cycles take at most LIMIT cycles. The run itself must
pass too. With --expect-fail it passes only when the run ended and the check's own
figure failed.
"""

import re
import sys


def figure_problem(lines, check, limit):
    if check == "ready":
        found = [re.match(r"^READY-PROBE (\d+) middle beats judged, (\d+) of them with ENABLE clear, (\d+) errors$", line)
                 for line in lines]
        found = [match for match in found if match]
        if not found:
            return None, "no READY-PROBE summary"
        judged, disabled, errors = map(int, found[-1].groups())
        if disabled == 0:
            return None, f"{judged} beats judged, none with ENABLE clear"
        summary = f"{judged} middle beats judged, {disabled} with ENABLE clear"
        return summary, f"{errors} with vin_ready low" if errors else ""
    found = [re.match(r"^latency with one-beat vertices on consecutive cycles: (\d+) cycles$", line) for line in lines]
    found = [match for match in found if match]
    if not found:
        return None, "no latency of one-beat vertices"
    cycles = int(found[-1].group(1))
    summary = f"one-beat vertices on consecutive cycles: {cycles} cycles, limit {limit}"
    return summary, f"{cycles} cycles, above {limit}" if cycles > limit else ""


def main(arguments):
    expect_fail = "--expect-fail" in arguments
    arguments = [argument for argument in arguments if argument != "--expect-fail"]
    if len(arguments) not in (3, 4) or arguments[2] not in ("ready", "contention") \
            or (arguments[2] == "contention") != (len(arguments) == 4):
        print(__doc__.strip().splitlines()[2].strip(), file=sys.stderr)
        return 1
    status, log_path, check = int(arguments[0]), arguments[1], arguments[2]
    limit = int(arguments[3]) if check == "contention" else None
    try:
        with open(log_path, errors="replace") as log:
            lines = [line.rstrip("\n") for line in log]
    except OSError as error:
        print(f"MUTANT-CHECK FAIL: {error}")
        return 1

    bench = [line for line in lines if line.startswith("BENCH ")]
    if status not in (0, 1) or not bench:
        print(f"MUTANT-CHECK FAIL: {check}: the run did not end (exit {status}, log {log_path})")
        return 1
    summary, problem = figure_problem(lines, check, limit)
    if summary is None:
        print(f"MUTANT-CHECK FAIL: {check}: {problem} (log {log_path})")
        return 1

    if expect_fail:
        if problem:
            print(f"caught: {check}: {problem}")
            return 0
        print(f"MUTANT-CHECK FAIL: {check} passed on the mutant ({summary}, log {log_path})")
        return 1
    if problem or status != 0 or bench[-1] != "BENCH PASS":
        print(f"MUTANT-CHECK FAIL: {check}: {problem or 'the run failed'}, exit {status} (log {log_path})")
        return 1
    print(f"pass: {check}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
