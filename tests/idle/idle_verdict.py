#!/usr/bin/env python3
"""Judges a registers run that carries the idle probe.

  idle_verdict.py [--expect-fault] STATUS LOG

STATUS is the exit status of the run. The run passes when the probe printed
"IDLE-PROBE PASS" and the bench's only errors are its reports of idle accesses with
traffic and of writes refused after it, each answered by a probe line for an access that
ended at most four core cycles before it, which the probe judged against the cycles the
access reported. With
--expect-fault, used on a faulty copy of the design, it passes only if the run ended
and the probe itself reported an error.
"""

import re
import sys

BENCH_IDLE = re.compile(r"cycle (\d+): (STATUS\.IDLE read 1 with traffic|stream register written with traffic|"
                        r"stream register write refused, last traffic) at cycle \d+")
PROBE_IDLE = re.compile(r"^IDLE-PROBE (idle read of STATUS|idle write of \w+|refused write of \w+) ended at cycle (\d+),")
# the probe's line that answers each report of the bench
BENCH_KINDS = {
    "STATUS.IDLE read 1 with traffic": "idle read",
    "stream register written with traffic": "idle write",
    "stream register write refused, last traffic": "refused",
}
BENCH_COUNT = re.compile(r"^BENCH FAIL: (\d+) errors$")


def main(arguments):
    expect_fault = bool(arguments) and arguments[0] == "--expect-fault"
    if expect_fault:
        arguments = arguments[1:]
    if len(arguments) != 2:
        print(__doc__.strip().splitlines()[2].strip(), file=sys.stderr)
        return 1
    status, log_path = int(arguments[0]), arguments[1]
    try:
        with open(log_path, errors="replace") as log:
            lines = [line.rstrip("\n") for line in log]
    except OSError as error:
        print(f"IDLE-STATUS FAIL: {error}")
        return 1

    ended = "BENCH PASS" in lines or any(BENCH_COUNT.match(line) for line in lines)
    if status not in (0, 1) or not ended:
        print(f"IDLE-STATUS FAIL: the run did not end (exit {status}, log {log_path})")
        return 1
    probe_errors = [line for line in lines if line.startswith("IDLE-PROBE ERROR")]
    if expect_fault:
        if probe_errors and "IDLE-PROBE PASS" not in lines:
            print(f"IDLE-STATUS caught: {probe_errors[0][:140]}")
            return 0
        print(f"IDLE-STATUS FAIL: the probe passed the faulty design (log {log_path})")
        return 1
    if probe_errors or "IDLE-PROBE PASS" not in lines:
        for line in probe_errors[:5]:
            print(line)
        print(f"IDLE-STATUS FAIL: the probe found {len(probe_errors)} errors (log {log_path})")
        return 1

    # every idle-traffic report of the bench needs a probe line for the same access
    answered = [(int(match.group(2)), match.group(1)) for match in map(PROBE_IDLE.match, lines) if match]
    unexplained = []
    explained = 0
    for line in lines:
        if not line.startswith("ERROR: "):
            continue
        match = BENCH_IDLE.search(line)
        if not match:
            unexplained.append(line)
            continue
        cycle = int(match.group(1))
        kind = BENCH_KINDS[match.group(2)]
        for index, (probe_cycle, probe_kind) in enumerate(answered):
            if 0 <= cycle - probe_cycle <= 4 and probe_kind.startswith(kind):
                del answered[index]
                explained += 1
                break
        else:
            unexplained.append(line)
    counts = [int(match.group(1)) for match in map(BENCH_COUNT.match, lines) if match]
    if counts and counts[0] != explained + len(unexplained):
        unexplained.append(f"the bench counted {counts[0]} errors, {explained + len(unexplained)} printed")
    if status == 1 and explained == 0:
        unexplained.append("exit 1 without an error report")
    if unexplained:
        for line in unexplained[:5]:
            print(line)
        print(f"IDLE-STATUS FAIL: {len(unexplained)} bench errors not answered by the probe (log {log_path})")
        return 1
    summary = next(line for line in lines if re.match(r"^IDLE-PROBE \d+ reads", line))
    print(f"{summary[len('IDLE-PROBE '):]}")
    print(f"IDLE-STATUS PASS: {explained} idle reports of the bench answered by the probe")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
