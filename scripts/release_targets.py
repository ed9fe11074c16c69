#!/usr/bin/env python3
"""Release 1.2's targets against release 1.1's figures, from a sign-off report and the
placed cell count of scripts/cell_parts.py. A missed target whose key stands in the
pending list is reported open and does not fail. Usage:
    release_targets.py REPORT.json PLACED_CELLS [PENDING]"""
import json
import sys

# release 1.1 (run 11)
RELEASED_LATENCY_NS = {
    ("core_clk", "SS"): 0.3320, ("core_clk", "TT"): 0.2474, ("core_clk", "FF"): 0.1997,
    ("fabric_clk", "SS"): 0.2971, ("fabric_clk", "TT"): 0.2183, ("fabric_clk", "FF"): 0.1722,
}
RELEASED_NON_SRAM_MW = 13.93

MOST_CELLS = 48000
POWER_SHARE = 0.90
LEAST_SETUP_NS = 0.040
LEAST_HOLD_NS = 0.005
LATENCY_TOLERANCE_NS = 0.005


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

    judge("release-target-cells", "placed standard cells", cells <= MOST_CELLS, f"{cells:,} (at most {MOST_CELLS:,})")

    power = figure(figures, "power_mw") - figure(figures, "macro_power_mw")
    most_power = POWER_SHARE * RELEASED_NON_SRAM_MW
    judge("release-target-power", "non-SRAM power at TT", power <= most_power,
          f"{power:.2f} mW (at most {most_power:.2f}, release 1.1 {RELEASED_NON_SRAM_MW:.2f})")

    for mode in ("func", "bist"):
        setup = figure(figures, f"setup_slack_{mode}_SS_ns")
        judge("release-target-setup", f"setup at SS, {mode}", setup >= LEAST_SETUP_NS,
              f"{1e3 * setup:+.1f} ps (at least {1e3 * LEAST_SETUP_NS:+.0f})")
    for mode in ("func", "shift", "capture", "bist"):
        hold = figure(figures, f"hold_slack_{mode}_FF_ns")
        judge("release-target-hold", f"hold at FF, {mode}", hold >= LEAST_HOLD_NS,
              f"{1e3 * hold:+.1f} ps (at least {1e3 * LEAST_HOLD_NS:+.0f})")

    for (clock, grade), released in RELEASED_LATENCY_NS.items():
        latency = figure(figures, f"clock_arrival_{clock}_func_{grade}_ns")
        moved = latency - released
        judge("release-target-latency", f"insertion delay of {clock} at {grade}", abs(moved) <= LATENCY_TOLERANCE_NS,
              f"{1e3 * latency:.1f} ps, {1e3 * moved:+.1f} from release 1.1 (within {1e3 * LATENCY_TOLERANCE_NS:.0f})")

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
