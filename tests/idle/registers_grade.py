#!/usr/bin/env python3
"""Judges the locked bench's registers run at the grade's core period.

  registers_grade.py STATUS LOG ERRORS KNOWN PENDING KEY

STATUS is the exit status of the run and ERRORS the messages of its error reports, one a
line. The run is the known failure when it exits 1 with exactly the messages and BENCH
lines listed in KNOWN. That failure is reported open while KEY stands in PENDING, and a
pass is one only while it does not. Every other outcome fails.
"""

import sys


def read_lines(path, comments=False):
    with open(path, errors="replace") as lines:
        return [line.rstrip("\n") for line in lines
                if not (comments and (not line.strip() or line.startswith("#")))]


def main(arguments):
    if len(arguments) != 6:
        print(__doc__.strip().splitlines()[2].strip(), file=sys.stderr)
        return 1
    status, log_path, errors_path, known_path, pending_path, key = arguments
    try:
        log = read_lines(log_path)
        errors = read_lines(errors_path)
        known = read_lines(known_path, comments=True)
        pending = {line.split()[0] for line in read_lines(pending_path, comments=True)}
    except OSError as error:
        print(f"FAIL: locked registers run: cannot judge ({error})")
        return 1

    run = next((line for line in log if line.startswith("test ")), "no test line")
    label = f"locked registers run ({run}, log {log_path})"
    verdicts = [line for line in log if line.startswith("BENCH ")]
    known_errors = [line for line in known if not line.startswith("BENCH ")]
    known_verdicts = [line for line in known if line.startswith("BENCH ")]
    listed = key in pending

    if status == "0" and verdicts == ["BENCH PASS"] and not errors:
        if listed:
            print(f"FAIL: {label} passes, so {key} should go from {pending_path}")
            return 1
        print(f"pass: {label}")
        return 0

    if status == "1" and known_errors and errors == known_errors and verdicts == known_verdicts:
        if listed:
            print(f"open: {label}: the {len(errors)} known idle-window errors ({key} in {pending_path})")
            return 0
        print(f"FAIL: {label}: the {len(errors)} known idle-window errors, and {pending_path} lists no {key}")
        return 1

    if status != "1":
        cause = f"exit {status}"
    elif not verdicts:
        cause = "no BENCH line"
    else:
        extra = [line for line in errors if line not in known_errors]
        missing = [line for line in known_errors if line not in errors]
        cause = (f"error '{extra[0][:120]}' not listed" if extra else
                 f"listed error '{missing[0][:120]}' missing" if missing else
                 "errors repeated or out of order" if errors != known_errors else
                 f"BENCH lines {verdicts} against {known_verdicts}")
    print(f"FAIL: {label}: not the known failure, {cause}")
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
