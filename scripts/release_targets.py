#!/usr/bin/env python3
"""Release 2.0's targets at the 1.2 GHz grade, from a sign-off report and the placed cell
count of scripts/cell_parts.py, with the workload's power and energy per core cycle against
release 1.2's. A missed target whose key stands in the pending list is reported open and
does not fail. Usage:
    release_targets.py REPORT.json PLACED_CELLS [PENDING]"""
import json
import sys

# release 1.2 (run 15): 47,731 placed standard cells, and the workload at TT at 1.0 GHz
RELEASED_CELLS = 47731
RELEASED_POWER_MW = 25.75
RELEASED_NON_SRAM_MW = 12.97
RELEASED_PERIOD_NS = 1.0

MOST_CELLS = 52500
LEAST_SETUP_NS = 0.010
LEAST_HOLD_NS = 0.005
PERIOD_NS = 0.833


def figure(figures, name):
    if name not in figures:
        raise KeyError(f"the report has no figure {name}")
    value = figures[name]
    if not isinstance(value, (int, float)):
        raise ValueError(f"figure {name} is not a number: {value!r}")
    return float(value)


def main(arguments):
    if len(arguments) not in (2, 3):
        sys.exit(__doc__.split("\n", 1)[1])
    pending = set()
    if len(arguments) == 3:
        for line in open(arguments[2]):
            if line.strip() and not line.startswith("#"):
                pending.add(line.split()[0])
    report = json.load(open(arguments[0]))
    figures = report.get("figures")
    if not isinstance(figures, dict):
        sys.exit(f"release-targets: {arguments[0]} has no figures")
    cells = int(arguments[1])

    results = []

    def judge(key, name, passed, text):
        results.append((key, name, passed, text))

    judge("release-target-cells", "placed standard cells", cells <= MOST_CELLS,
          f"{cells:,} (at most {MOST_CELLS:,}, release 1.2 {RELEASED_CELLS:,})")

    for mode in ("func", "bist"):
        setup = figure(figures, f"setup_slack_{mode}_SS_ns")
        judge("release-target-setup", f"setup at SS, {mode}", setup >= LEAST_SETUP_NS,
              f"{1e3 * setup:+.1f} ps (at least {1e3 * LEAST_SETUP_NS:+.0f})")
    for mode in ("func", "shift", "capture", "bist"):
        hold = figure(figures, f"hold_slack_{mode}_FF_ns")
        judge("release-target-hold", f"hold at FF, {mode}", hold >= LEAST_HOLD_NS,
              f"{1e3 * hold:+.1f} ps (at least {1e3 * LEAST_HOLD_NS:+.0f})")

    # reported, not judged: power at TT and the energy of one core cycle
    power = figure(figures, "power_mw")
    non_sram = power - figure(figures, "macro_power_mw")
    print(f"release-figure: workload power at TT {power:.2f} mW, {power * PERIOD_NS:.2f} pJ a core cycle "
          f"(release 1.2 {RELEASED_POWER_MW:.2f} mW, {RELEASED_POWER_MW * RELEASED_PERIOD_NS:.2f} pJ)")
    print(f"release-figure: outside the SRAMs {non_sram:.2f} mW, {non_sram * PERIOD_NS:.2f} pJ a core cycle "
          f"(release 1.2 {RELEASED_NON_SRAM_MW:.2f} mW, {RELEASED_NON_SRAM_MW * RELEASED_PERIOD_NS:.2f} pJ)")

    failed = []
    opened = []
    for key, name, passed, text in results:
        verdict = "pass" if passed else "open" if key in pending else "FAIL"
        print(f"release-target: {verdict} {name}: {text}{'' if passed else f' ({key})'}")
        if not passed:
            (opened if key in pending else failed).append(name)
    print(f"release-targets: {len(results) - len(failed) - len(opened)} of {len(results)} met, "
          f"{len(opened)} open in the pending list, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"release-targets: {error}")
