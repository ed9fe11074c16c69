#!/usr/bin/env python3
"""Where the static drop of one macro accrues, from a supply net's network and its solution.

The network is the deck that write_pg_spice gives for the worst bump offset, and the
solution is the operating point of that deck, node by node. The report gives how the
macro's current is attached to its pins, the drop of each layer over the macro, the
current through the cuts of each layer pair there, and the path of steepest current from
the worst pin node to a bump, piece by piece.
"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
NODE = re.compile(r"^(?:iterm)?node_(m\d)_(-?\d+)_(-?\d+)$", re.I)

parser = argparse.ArgumentParser()
parser.add_argument("deck", help="network of the net, as written by write_pg_spice")
parser.add_argument("solution", help="the deck's operating point, one node and voltage a line")
parser.add_argument("macro", help="instance name of the macro, as the deck's sink comments give it")
parser.add_argument("--net", choices=["VDD", "VSS"], required=True)
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--margin", type=float, default=2.16, help="um around the macro's pin nodes")
parser.add_argument("--dbu", type=int, default=1000)
arguments = parser.parse_args()

for path in (arguments.deck, arguments.solution):
    if not Path(path).is_file():
        sys.exit(f"ir_path: no file {path}")


def place(name):
    match = NODE.match(name)
    if not match:
        sys.exit(f"ir_path: unparsed node name {name}")
    return match.group(1).upper(), int(match.group(2)) / arguments.dbu, int(match.group(3)) / arguments.dbu


# solution
voltage = {}
reading = False
for line in open(arguments.solution):
    fields = line.split()
    if len(fields) == 2 and fields[0].lower() == "node" and fields[1].lower() == "voltage":
        reading = True
        continue
    if not reading or len(fields) != 2 or fields[0].startswith("-"):
        continue
    if not NODE.match(fields[0]):
        if voltage:
            break
        continue
    voltage[fields[0].lower()] = float(fields[1])
if not voltage:
    sys.exit(f"ir_path: no node voltages in {arguments.solution}")

# network, the macro's sinks and the sources
resistors = []
sinks = []
sources = []
sink_owner = None
for line in open(arguments.deck):
    if line.startswith("* Sink for "):
        sink_owner = line[len("* Sink for "):].strip().replace("\\", "")
        continue
    fields = line.split()
    if not fields:
        continue
    if fields[0].startswith("R"):
        if len(fields) != 4 or not fields[3].startswith("R="):
            sys.exit(f"ir_path: unparsed resistor {line.strip()}")
        resistors.append((fields[1].lower(), fields[2].lower(), float(fields[3][2:])))
    elif fields[0].startswith("I"):
        if sink_owner is None or len(fields) != 5:
            sys.exit(f"ir_path: unparsed sink {line.strip()}")
        if sink_owner.rsplit("/", 1)[0] == arguments.macro:
            node = fields[2] if fields[1] == "0" else fields[1]
            sinks.append((node.lower(), float(fields[4])))
        sink_owner = None
    elif fields[0].startswith("V"):
        sources.append(fields[1].lower())
if not resistors or not sources:
    sys.exit(f"ir_path: no resistors or no sources in {arguments.deck}")
if not sinks:
    sys.exit(f"ir_path: no sink of {arguments.macro} in {arguments.deck}")
missing = [node for node, _ in sinks if node not in voltage]
if missing:
    sys.exit(f"ir_path: {len(missing)} sink nodes have no voltage, first {missing[0]}")


def drop(node):
    volts = voltage[node]
    return arguments.supply - volts if arguments.net == "VDD" else volts


# attachment of the macro's current
sink_places = [place(node) for node, _ in sinks]
sink_layers = sorted({layer for layer, _, _ in sink_places})
rows = defaultdict(list)
for (layer, x, y), (_, amps) in zip(sink_places, sinks):
    rows[y].append(x)
steps = sorted({round(b - a, 3) for xs in rows.values() for a, b in zip(sorted(xs), sorted(xs)[1:])})
total = sum(amps for _, amps in sinks)
x_low = min(x for _, x, _ in sink_places) - arguments.margin
x_high = max(x for _, x, _ in sink_places) + arguments.margin
y_low = min(y for _, _, y in sink_places) - arguments.margin
y_high = max(y for _, _, y in sink_places) + arguments.margin
print(f"ir-path: {arguments.macro} {arguments.net}: {total * 1e3:.3f} mA over {len(sinks)} sink nodes "
      f"on {', '.join(sink_layers)}, {len(rows)} pin rows of {min(len(x) for x in rows.values())} to "
      f"{max(len(x) for x in rows.values())} nodes, {steps[0] if steps else 0:.3f} to "
      f"{steps[-1] if steps else 0:.3f} um apart, {total / len(sinks) * 1e6:.2f} uA each")
print(f"ir-path: region x {x_low:.2f} to {x_high:.2f}, y {y_low:.2f} to {y_high:.2f} um "
      f"(the pin nodes and {arguments.margin} um round them)")


def inside(x, y):
    return x_low <= x <= x_high and y_low <= y <= y_high


# layers over the macro
by_layer = defaultdict(list)
for node in voltage:
    layer, x, y = place(node)
    if inside(x, y):
        by_layer[layer].append(node)
worst_sink = max((node for node, _ in sinks), key=drop)
print(f"ir-path: worst pin node {worst_sink} at {drop(worst_sink) * 1e3:.2f} mV "
      f"({100 * drop(worst_sink) / arguments.supply:.2f}%)")
print("ir-path: layer  nodes  best_mv  mean_mv  worst_mv")
for layer in LAYERS:
    nodes = by_layer.get(layer, [])
    if not nodes:
        continue
    drops = [drop(node) for node in nodes]
    print(f"ir-path: {layer:5s} {len(nodes):6d} {min(drops) * 1e3:8.2f} {sum(drops) / len(drops) * 1e3:8.2f} "
          f"{max(drops) * 1e3:9.2f}")

# cuts over the macro: resistors between two layers with both ends inside
pairs = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
for node_a, node_b, ohms in resistors:
    layer_a, x_a, y_a = place(node_a)
    layer_b, x_b, y_b = place(node_b)
    if layer_a == layer_b or not (inside(x_a, y_a) and inside(x_b, y_b)):
        continue
    if node_a not in voltage or node_b not in voltage:
        sys.exit(f"ir_path: resistor {node_a} {node_b} has an end without a voltage")
    key = tuple(sorted((layer_a, layer_b), key=LAYERS.index))
    amps = abs(voltage[node_a] - voltage[node_b]) / ohms
    entry = pairs[key]
    entry[0] += 1
    entry[1] += amps
    entry[2] = max(entry[2], abs(voltage[node_a] - voltage[node_b]))
    entry[3] += 1.0 / ohms
print("ir-path: cuts   stacks  current_ma  worst_drop_mv  ohms_in_parallel")
for key in sorted(pairs, key=lambda pair: LAYERS.index(pair[0])):
    count, amps, worst, conductance = pairs[key]
    print(f"ir-path: {key[0]}-{key[1]} {count:6d} {amps * 1e3:11.3f} {worst * 1e3:14.2f} {1.0 / conductance:17.4f}")

# The path of steepest current from the worst pin node to a bump: at each node, the
# resistor that carries the most current on towards the bumps. Its pieces add up to the
# node's whole drop, each to its layer or to the cuts between two layers.
neighbours = defaultdict(list)
for node_a, node_b, ohms in resistors:
    neighbours[node_a].append((node_b, ohms))
    neighbours[node_b].append((node_a, ohms))
fed = set(sources)
node = worst_sink
steps = []
while node not in fed:
    best = None
    for other, ohms in neighbours[node]:
        if other not in voltage:
            continue
        amps = (drop(node) - drop(other)) / ohms
        if amps > 0 and (best is None or amps > best[1]):
            best = (other, amps)
    if best is None:
        sys.exit(f"ir_path: the path from {worst_sink} stops at {node}, which no current leaves")
    steps.append((node, best[0]))
    node = best[0]
pieces = []
for node_a, node_b in steps:
    layer_a, x_a, y_a = place(node_a)
    layer_b, x_b, y_b = place(node_b)
    kind = layer_a if layer_a == layer_b else "-".join(sorted((layer_a, layer_b), key=LAYERS.index))
    volts = drop(node_a) - drop(node_b)
    length = abs(x_a - x_b) + abs(y_a - y_b)
    if pieces and pieces[-1][0] == kind:
        pieces[-1][1] += volts
        pieces[-1][2] += length
        pieces[-1][4] = (x_b, y_b)
    else:
        pieces.append([kind, volts, length, (x_a, y_a), (x_b, y_b)])
print(f"ir-path: steepest path from {worst_sink} to the bump at {node}, {len(steps)} resistors")
print("ir-path: piece  drop_mv  drop_pct  length_um  from_um        to_um")
for kind, volts, length, start, end in pieces:
    print(f"ir-path: {kind:6s} {volts * 1e3:7.2f} {100 * volts / arguments.supply:8.2f} {length:10.2f}  "
          f"{start[0]:6.2f},{start[1]:6.2f}  {end[0]:6.2f},{end[1]:6.2f}")
totals = defaultdict(float)
for kind, volts, _, _, _ in pieces:
    totals[kind] += volts
print("ir-path: along the path by layer: " + ", ".join(
    f"{kind} {volts * 1e3:.2f} mV" for kind, volts in sorted(totals.items(), key=lambda item: -item[1]))
    + f"; sum {sum(totals.values()) * 1e3:.2f} mV")
