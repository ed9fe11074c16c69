#!/usr/bin/env python3
"""Bump feed points of the block, for the IR script's sweep and for the sign-off's [power] sources.

  power_sources.py vsrc DEF FOLDER
  power_sources.py sources DEF (--vdd X Y --vss X Y | --worst WORST.csv) [--write CONFIG]
  power_sources.py check DEF WORST.csv CONFIG
  power_sources.py settings CONFIG

Bumps sit on a 50 um array over the block, VDD and VSS alternating like a checkerboard,
at an offset of the array from the die's lower left corner. Each bump whose centre is
over the die lands on a 20 um square pad and feeds every M9 strap of its net under the
pad, at points 2 um apart along the strap. WORST.csv is the IR script's worst offset of
each net. Exit 0 on a pass, 1 when the check fails, 2 when it cannot run.
"""

import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

NETS = ("VDD", "VSS")
SUPPLY = 0.7
PITCH = 50.0
PAD = 20.0
FEED_STEP = 2.0
# Offsets (x, y) and (x + 50, y + 50) put bumps of the same rails on the same sites, so x
# sweeps half the rail pattern's period and y all of it, in 5 um steps.
OFFSETS = [(x, y) for x in range(0, 50, 5) for y in range(0, 100, 5)]


class CannotRun(Exception):
    pass


def read_grid(path):
    """Die width and height in um, and each net's M9 straps as (centre, width, low, high) in um."""
    if not Path(path).is_file():
        raise CannotRun(f"no DEF {path}")
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    start = re.search(r"^SPECIALNETS \d+ ;", text, re.M)
    if not units or not die or not start:
        raise CannotRun(f"{path} has no units, die area or special nets")
    scale = float(units.group(1))
    if int(die.group(1)) or int(die.group(2)):
        raise CannotRun(f"{path}: the die does not start at the origin")
    section = text[start.end():text.index("END SPECIALNETS", start.end())]

    straps = {}
    for net in NETS:
        match = re.search(rf"^\s*- {net} .*?;\s*$", section, re.M | re.S)
        if not match:
            raise CannotRun(f"{path} has no special net {net}")
        found = []
        for wire in re.finditer(r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
                                match.group(0)):
            width, x0, y0 = (int(value) for value in wire.group(1, 2, 3))
            x1 = x0 if wire.group(4) == "*" else int(wire.group(4))
            y1 = y0 if wire.group(5) == "*" else int(wire.group(5))
            # the IR script and the sign-off feed the vertical straps; M9 runs no other way here
            if x0 != x1:
                raise CannotRun(f"{path}: {net} has an M9 wire that is not vertical at {x0 / scale}, {y0 / scale} um")
            found.append((x0 / scale, width / scale, min(y0, y1) / scale, max(y0, y1) / scale))
        if not found:
            raise CannotRun(f"{path}: {net} has no M9 strap")
        straps[net] = found
    return int(die.group(3)) / scale, int(die.group(4)) / scale, straps


def feed_points(grid, net, offset):
    """(bumps that feed, [(x, y, strap width)]) of one net at one offset of the array."""
    width, height, straps = grid
    half = PAD / 2
    points = []
    bumps = 0
    column = -2
    while offset[0] + column * PITCH <= width:
        row = -2
        while offset[1] + row * PITCH <= height:
            x = offset[0] + column * PITCH
            y = offset[1] + row * PITCH
            if 0 <= x <= width and 0 <= y <= height and ((column + row) % 2 == 0) == (net == "VDD"):
                fed = False
                for centre, strap_width, low_end, high_end in straps[net]:
                    if abs(centre - x) > half + strap_width / 2:
                        continue
                    along = max(y - half, low_end)
                    high = min(y + half, high_end)
                    while along <= high:
                        points.append((centre, along, strap_width))
                        fed = True
                        along += FEED_STEP
                bumps += fed
            row += 1
        column += 1
    return bumps, points


def point_keys(points):
    return sorted(("M9", f"{x:.3f}", f"{y:.3f}") for x, y, _ in points)


def write_vsrc(grid, folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    rows = []
    for net in NETS:
        volts = SUPPLY if net == "VDD" else 0.0
        for offset in OFFSETS:
            bumps, points = feed_points(grid, net, offset)
            with open(folder / f"{net}.{offset[0]}.{offset[1]}.vsrc", "w") as target:
                for x, y, strap_width in points:
                    target.write(f"{x:.3f}, {y:.3f}, {strap_width:.3f}, {volts:.3f}\n")
            rows.append([net, offset[0], offset[1], bumps, len(points), f"{SUPPLY:.2f}"])
    # the index last, so that a folder with an index is complete
    with open(folder / "offsets.csv", "w", newline="") as target:
        table = csv.writer(target, lineterminator="\n")
        table.writerow(["net", "offset_x_um", "offset_y_um", "bumps", "points", "supply_v"])
        table.writerows(rows)
    print(f"power-sources: {len(rows)} feeds of {len(OFFSETS)} offsets in {folder}")


def worst_offsets(path):
    if not Path(path).is_file():
        raise CannotRun(f"no worst offsets {path}")
    with open(path, newline="") as source:
        rows = list(csv.DictReader(source))
    worst = {}
    for row in rows:
        try:
            worst[row["net"]] = (int(row["offset_x_um"]), int(row["offset_y_um"]))
        except (KeyError, TypeError, ValueError):
            raise CannotRun(f"{path}: unparsed row {row}")
    if sorted(worst) != sorted(NETS) or len(rows) != len(NETS):
        raise CannotRun(f"{path} does not give one worst offset of each of {', '.join(NETS)}")
    return worst


def sources_line(net, offset, points):
    listed = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y, _ in points)
    return f"sources.{net} = [{listed}]  # bump offset {offset[0]}, {offset[1]} um"


def print_sources(grid, offsets, config):
    lines = {}
    for net in NETS:
        bumps, points = feed_points(grid, net, offsets[net])
        if not bumps:
            raise CannotRun(f"no bump of {net} feeds a strap at offset {offsets[net][0]}, {offsets[net][1]} um")
        lines[net] = sources_line(net, offsets[net], points)
    if not config:
        print("\n".join(lines[net] for net in NETS))
        return
    # Only the two sources lines of the configuration are replaced.
    text = Path(config).read_text().splitlines(keepends=True)
    for net in NETS:
        places = [index for index, line in enumerate(text) if line.startswith(f"sources.{net} =")]
        if len(places) != 1:
            raise CannotRun(f"{config} has {len(places)} lines sources.{net}, not one")
        text[places[0]] = lines[net] + "\n"
    Path(config).write_text("".join(text))
    for net in NETS:
        print(f"power-sources: {config} feeds {net} at bump offset {offsets[net][0]}, {offsets[net][1]} um")


def read_config(path, seen=()):
    """The configuration with its included files, as the sign-off reads them."""
    if not Path(path).is_file():
        raise CannotRun(f"no configuration {path}")
    if path in seen:
        raise CannotRun(f"{path} includes itself")
    try:
        with open(path, "rb") as source:
            config = tomllib.load(source)
    except tomllib.TOMLDecodeError as error:
        raise CannotRun(f"{path}: {error}")
    parts = [config]
    included = config.get("include", [])
    for other in [included] if isinstance(included, str) else included:
        parts += read_config(other, seen + (path,))
    return parts


def settings(path):
    """Limit and macro power of the sign-off's IR check, one per line, for the IR script."""
    parts = read_config(path)
    limits = [part["limits"]["ir_drop_pct"] for part in parts if "ir_drop_pct" in part.get("limits", {})]
    if not limits:
        raise CannotRun(f"{path} and its included files set no ir_drop_pct")
    print(f"limit_pct {min(limits)}")
    for part in parts:
        for macro, milliwatts in part.get("power", {}).get("macro_mw", {}).items():
            print(f"macro_mw {macro} {milliwatts}")


def check(grid, worst_path, config_path):
    worst = worst_offsets(worst_path)
    committed = {}
    for part in read_config(config_path):
        committed.update(part.get("power", {}).get("sources", {}))
    faults = []
    for net in NETS:
        if net not in committed:
            faults.append(f"{config_path} gives no sources.{net}")
            continue
        try:
            listed = sorted((layer, f"{float(x):.3f}", f"{float(y):.3f}") for layer, x, y in committed[net])
        except (TypeError, ValueError):
            raise CannotRun(f"{config_path}: sources.{net} is not a list of [layer, x, y]")
        expected = point_keys(feed_points(grid, net, worst[net])[1])
        offset = f"{worst[net][0]}, {worst[net][1]} um"
        if listed == expected:
            print(f"ir-feed: {net} is fed at bump offset {offset}, its worst, {len(listed)} points")
            continue
        # name the rail and offset whose points were committed, if any
        matches = [f"{other}'s at bump offset {x}, {y} um" for other in NETS for x, y in OFFSETS
                   if point_keys(feed_points(grid, other, (x, y))[1]) == listed]
        found = matches[0] if matches else "those of no bump offset of either rail"
        faults.append(f"{net}: the {len(listed)} committed points are {found}; its worst offset is {offset}")
    for fault in faults:
        print(f"fault: {fault}")
    print("IR-FEED FAIL" if faults else "IR-FEED PASS")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    vsrc = commands.add_parser("vsrc")
    vsrc.add_argument("def_file")
    vsrc.add_argument("folder")
    sources = commands.add_parser("sources")
    sources.add_argument("def_file")
    sources.add_argument("--vdd", type=int, nargs=2, metavar=("X", "Y"))
    sources.add_argument("--vss", type=int, nargs=2, metavar=("X", "Y"))
    sources.add_argument("--worst")
    sources.add_argument("--write", metavar="CONFIG")
    feed = commands.add_parser("check")
    feed.add_argument("def_file")
    feed.add_argument("worst")
    feed.add_argument("config")
    limits = commands.add_parser("settings")
    limits.add_argument("config")
    arguments = parser.parse_args()

    try:
        if arguments.command == "settings":
            settings(arguments.config)
            return 0
        grid = read_grid(arguments.def_file)
        if arguments.command == "vsrc":
            write_vsrc(grid, arguments.folder)
        elif arguments.command == "check":
            return check(grid, arguments.worst, arguments.config)
        else:
            if arguments.worst:
                offsets = worst_offsets(arguments.worst)
            elif arguments.vdd and arguments.vss:
                offsets = {"VDD": tuple(arguments.vdd), "VSS": tuple(arguments.vss)}
            else:
                raise CannotRun("sources takes --worst or both --vdd and --vss")
            print_sources(grid, offsets, arguments.write)
    except (CannotRun, OSError) as error:
        print(f"power-sources: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
