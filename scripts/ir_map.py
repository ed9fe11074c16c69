#!/usr/bin/env python3
"""Worst drop and current per rail of both loads, and a drop map of the worse load.

  ir_map.py IR_RESULTS BLOCK.lef TABLE MAP.png

IR_RESULTS is the IR check's results folder. Exit 0 when both loads are complete, 1 when
the results disagree, 2 when the summary cannot be made.
"""

import csv
import os
import struct
import subprocess
import sys
import zlib

LOADS = ("functional", "shift")
NETS = ("VDD", "VSS")
PIXELS_PER_UM = 3
GAP = 12
BAR_HEIGHT = 16
EMPTY = (48, 48, 48)
FEED = (255, 255, 255)
# blue, cyan, green, yellow, red from no drop to the worst
COLOURS = ((0, 0, 160), (0, 160, 255), (0, 200, 80), (255, 220, 0), (220, 0, 0))


class CannotRun(Exception):
    pass


def rows(path, columns=None):
    if not os.path.isfile(path):
        raise CannotRun(f"missing {path}")
    with open(path, newline="") as source:
        found = list(csv.DictReader(source))
    if not found or (columns and list(found[0].keys()) != columns):
        raise CannotRun(f"{path}: no rows or other columns than {columns}")
    return found


def die_size(lef):
    with open(lef) as source:
        for line in source:
            words = line.replace(";", " ").split()
            if words[:1] == ["SIZE"] and len(words) >= 4:
                return float(words[1]), float(words[3])
    raise CannotRun(f"{lef} gives no SIZE")


def summary(results):
    """{(load, net): row} of the worst offset, with the rail's current, and the faults."""
    worst = {}
    faults = []
    offsets = {}
    for load in LOADS:
        sweep = rows(os.path.join(results, f"{load}.csv"), ["load", "net", "offset_x_um", "offset_y_um", "bumps",
                                                           "worst_drop_mv", "worst_drop_pct", "instance"])
        rails = {row["net"]: row for row in rows(os.path.join(results, f"{load}.rails.csv"),
                                                 ["load", "net", "scale", "supply_v", "power_mw", "current_ma"])}
        for net in NETS:
            entries = [row for row in sweep if row["net"] == net and row["load"] == load]
            if not entries or net not in rails:
                raise CannotRun(f"{results}: no {load} results for {net}")
            offsets[(load, net)] = sorted((int(row["offset_x_um"]), int(row["offset_y_um"])) for row in entries)
            top = max(entries, key=lambda row: float(row["worst_drop_mv"]))
            worst[(load, net)] = dict(top, **{key: rails[net][key] for key in ("scale", "supply_v", "current_ma")})
    if len({tuple(found) for found in offsets.values()}) != 1:
        faults.append("the loads and nets were not solved over the same bump offsets: " + ", ".join(
            f"{load} {net} {len(found)}" for (load, net), found in sorted(offsets.items())))
    return worst, faults


def pin_drops(path, net, supply):
    points = []
    for row in rows(path, ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]):
        try:
            volts = float(row["Voltage"])
            points.append((float(row["X location"]), float(row["Y location"]),
                           supply - volts if net == "VDD" else volts))
        except ValueError:
            raise CannotRun(f"{path}: unparsed line {row}")
    return points


def feeds(path):
    points = []
    with open(path) as source:
        for line in source:
            fields = [field.strip() for field in line.split(",")]
            if len(fields) == 4:
                points.append((float(fields[0]), float(fields[1])))
    if not points:
        raise CannotRun(f"{path} holds no feed point")
    return points


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(COLOURS) - 1)
    low = min(int(fraction), len(COLOURS) - 2)
    part = fraction - low
    return tuple(round(a + (b - a) * part) for a, b in zip(COLOURS[low], COLOURS[low + 1]))


def panel(points, feed_points, width_um, height_um, scale):
    """Worst drop in each square micron, north up, with the feed points over it."""
    columns = int(width_um) + 1
    lines = int(height_um) + 1
    worst = [[None] * columns for _ in range(lines)]
    for x, y, drop in points:
        column = min(max(int(x), 0), columns - 1)
        line = min(max(int(height_um - y), 0), lines - 1)
        if worst[line][column] is None or drop > worst[line][column]:
            worst[line][column] = drop
    image = [[EMPTY if value is None else colour(value / scale) for value in line
              for _ in range(PIXELS_PER_UM)] for line in worst for _ in range(PIXELS_PER_UM)]
    for x, y in feed_points:
        column = int(x * PIXELS_PER_UM)
        line = int((height_um - y) * PIXELS_PER_UM)
        for down in range(-1, 2):
            for across in range(-1, 2):
                if 0 <= line + down < len(image) and 0 <= column + across < len(image[0]):
                    image[line + down][column + across] = FEED
    return image


def write_png(path, image):
    height = len(image)
    width = len(image[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        output.write(chunk(b"IEND", b""))


def drop_map(results, worst, lef, target):
    load = max(LOADS, key=lambda name: max(float(worst[(name, net)]["worst_drop_mv"]) for net in NETS))
    width_um, height_um = die_size(lef)
    supply = float(worst[(load, "VDD")]["supply_v"])
    scale = max(float(worst[(load, net)]["worst_drop_mv"]) for net in NETS) / 1e3
    faults = []
    panels = []
    captions = []
    for net in NETS:
        row = worst[(load, net)]
        points = pin_drops(os.path.join(results, f"{load}.{net}.worst_voltage.csv"), net, supply)
        solved = max(drop for _, _, drop in points) * 1e3
        if abs(solved - float(row["worst_drop_mv"])) > 0.01:
            faults.append(f"{load} {net}: the kept solution peaks at {solved:.2f} mV, "
                          f"the sweep's worst is {row['worst_drop_mv']} mV")
        offset = f"{row['offset_x_um']}.{row['offset_y_um']}"
        feed_points = feeds(os.path.join(results, f"{load}.{net}.{offset}.vsrc"))
        panels.append(panel(points, feed_points, width_um, height_um, scale))
        captions.append(f"{net} {float(row['worst_drop_mv']):.2f} mV at offset {row['offset_x_um']}, "
                        f"{row['offset_y_um']} um")

    # both rails side by side over a colour bar from no drop to the worse rail's drop
    gap = [EMPTY] * GAP
    image = [left + gap + right for left, right in zip(*panels)]
    width = len(image[0])
    image += [[EMPTY] * width for _ in range(GAP // 2)]
    image += [[colour(column / (width - 1)) for column in range(width)] for _ in range(BAR_HEIGHT)]
    raw = target + ".raw.png"
    write_png(raw, image)

    caption = (f"{load} load at {worst[(load, 'VDD')]['scale']} times: {captions[0]} (left), {captions[1]} "
               f"(right); colour 0 to {1e3 * scale:.2f} mV, bump feeds white, SRAMs grey")
    subprocess.run(["convert", raw, "-background", "rgb(48,48,48)", "-gravity", "south", "-splice", "0x28",
                    "-font", "DejaVu-Sans", "-pointsize", "15", "-fill", "white", "-annotate", "+0+6", caption,
                    target], check=True)
    os.remove(raw)
    print(f"ir-map: {target}, {load} load, {width} by {len(image) + 28} pixels")
    return faults


def main(arguments):
    if len(arguments) != 4:
        print(__doc__.strip().splitlines()[2].strip(), file=sys.stderr)
        return 2
    results, lef, table, picture = arguments
    try:
        worst, faults = summary(results)
        with open(table, "w", newline="") as output:
            writer = csv.writer(output, lineterminator="\n")
            writer.writerow(["load", "net", "scale", "supply_v", "current_ma", "worst_drop_mv", "worst_drop_pct",
                             "offset_x_um", "offset_y_um", "instance"])
            for (load, net), row in sorted(worst.items()):
                writer.writerow([load, net] + [row[key] for key in (
                    "scale", "supply_v", "current_ma", "worst_drop_mv", "worst_drop_pct", "offset_x_um",
                    "offset_y_um", "instance")])
                print(f"ir-map: {load} {net} {row['worst_drop_mv']} mV at offset {row['offset_x_um']}, "
                      f"{row['offset_y_um']} um, {row['current_ma']} mA")
        faults += drop_map(results, worst, lef, picture)
    except (CannotRun, OSError, subprocess.CalledProcessError) as error:
        print(f"ir-map: cannot run: {error}", file=sys.stderr)
        return 2
    for fault in faults:
        print(f"fault: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
