#!/usr/bin/env python3
"""Judges a bench run with the response probe and prints its figure.

  response_verdict.py [--expect-fail] [--allow PATTERN] STATUS LOG FIGURE LATENCY

STATUS is the run's exit status. The run must end, the probe must have held the
responses at LATENCY cycles, and the bench must print FIGURE. Without --allow it passes
only on BENCH PASS. With --allow, bench errors matching PATTERN (the bench's own bound
on the figure) are recorded instead. With --expect-fail it passes only if the strict
verdict fails on a run that ended with its figure.
"""

import re
import sys


def judge(status, lines, figure, latency, allow):
    ended = "BENCH PASS" in lines or any(re.match(r"^BENCH FAIL: \d+ errors$", line) for line in lines)
    if status not in (0, 1) or not ended:
        return None, f"the run did not end (exit {status})"
    if not any(line.startswith("RESPONSE-PROBE") and line.endswith(f"held at {latency}") for line in lines):
        return None, f"the responses were never held at {latency} cycles"
    values = [line.split()[2] for line in lines if line.startswith(f"FIGURE {figure} ")]
    if not values:
        return None, f"no FIGURE {figure}"
    errors = [line for line in lines if line.startswith("ERROR: ")]
    recorded = [line for line in errors if allow and re.search(allow, line)]
    others = [line for line in errors if line not in recorded]
    if others:
        return values[0], f"{len(others)} bench errors: {others[0][:120]}"
    if status != 0 and not recorded:
        return values[0], f"exit {status} without a bench error"
    return values[0], ""


def main(arguments):
    expect_fail = "--expect-fail" in arguments
    arguments = [argument for argument in arguments if argument != "--expect-fail"]
    allow = None
    if arguments[:1] == ["--allow"]:
        allow, arguments = arguments[1], arguments[2:]
    if len(arguments) != 4:
        print(__doc__.strip().splitlines()[2].strip(), file=sys.stderr)
        return 1
    status, log_path, figure, latency = int(arguments[0]), arguments[1], arguments[2], int(arguments[3])
    try:
        with open(log_path, errors="replace") as log:
            lines = [line.rstrip("\n") for line in log]
    except OSError as error:
        print(f"RESPONSE FAIL: {error}")
        return 1

    value, problem = judge(status, lines, figure, latency, allow)
    if value is not None:
        print(f"RESPONSE-FIGURE {figure} {value} at responses {latency} cycles after AW")
    if expect_fail:
        if value is not None and problem:
            print(f"RESPONSE caught: {problem}")
            return 0
        print(f"RESPONSE FAIL: the bad input passed ({problem or 'no error'}, log {log_path})")
        return 1
    if problem:
        print(f"RESPONSE FAIL: {problem} (log {log_path})")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
