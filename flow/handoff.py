#!/usr/bin/env python3
"""Tables and checks of the hand-off views.

  handoff.py sdc IN OUT [--no-driver]
  handoff.py sdc-check [--no-driver] SDC...
  handoff.py sdc-compare FIRST SECOND
  handoff.py netlist NETLIST
  handoff.py scan-table SCAN_FOLDER TABLE
  handoff.py pins LEF PIN_ORDER TABLE
  handoff.py manifest FOLDER FILE...
  handoff.py ir-bist TABLE MACRO=SWEEP.csv...

Exit 0 when the view passes, 1 when a check fails, 2 when it cannot run.
"""

import csv
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import netlist as gates  # noqa: E402
import scan_chains  # noqa: E402

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_sense",
    "set_clock_transition", "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_drive",
    "set_driving_cell", "set_false_path", "set_fanout_load", "set_ideal_latency", "set_ideal_network",
    "set_ideal_transition", "set_input_delay", "set_input_transition", "set_load", "set_logic_dc",
    "set_logic_one", "set_logic_zero", "set_max_area", "set_max_capacitance", "set_max_delay",
    "set_max_fanout", "set_max_time_borrow", "set_max_transition", "set_min_capacitance", "set_min_delay",
    "set_min_pulse_width", "set_multicycle_path", "set_operating_conditions", "set_output_delay",
    "set_port_fanout_number", "set_propagated_clock", "set_resistance", "set_timing_derate", "set_units",
    "set_wire_load_mode", "set_wire_load_model", "set_hierarchy_separator",
}
SDC_QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
    "get_libs", "all_inputs", "all_outputs", "all_clocks", "all_registers", "list",
}
DRIVER = "set_driving_cell"
LIBRARY_OPTION = re.compile(r"\s-library\s+\S+")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


class CannotRun(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CannotRun(f"missing or empty {path}")
    with open(path) as source:
        return source.read()


def sdc_commands(path):
    """Commands of an SDC file with continued lines joined, without comments."""
    commands = []
    pending = ""
    for line in read_text(path).splitlines():
        if not pending and line.lstrip().startswith("#"):
            continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        command = " ".join((pending + line).split())
        pending = ""
        if command:
            commands.append(command)
    if pending:
        raise CannotRun(f"{path}: the last command is continued past the end")
    return commands


def resolved_faults(command):
    """Why a command is not plain SDC: a Tcl variable, a command outside SDC, or a script."""
    faults = []
    word = command.split()[0]
    if word not in SDC_COMMANDS:
        faults.append(f"{word} is no SDC command")
    braces = 0
    index = 0
    while index < len(command):
        character = command[index]
        if character == "\\":
            index += 2
            continue
        if character == "{":
            braces += 1
        elif character == "}":
            braces -= 1
        elif braces == 0 and character == "$":
            faults.append("a Tcl variable")
        elif braces == 0 and character == "[":
            words = command[index + 1:].split()
            query = words[0].rstrip("]") if words else ""
            if query not in SDC_QUERIES:
                faults.append(f"[{query} ...] is no object query")
        elif braces == 0 and character == ";":
            faults.append("two commands on one line")
        index += 1
    if braces != 0:
        faults.append("unbalanced braces")
    return faults


def handoff_sdc(source, target, options):
    """An SDC as written from the database, with the driving cell named as in the constraints
    (without the library of one corner), or without the driving cell for the timing views."""
    if options not in ([], ["--no-driver"]):
        raise CannotRun(f"unknown option {' '.join(options)}")
    kept = []
    drivers = 0
    lines = []
    for line in read_text(source).splitlines():
        lines.append(line)
        if line.endswith("\\"):
            continue
        command = " ".join(part.rstrip("\\") for part in lines)
        if command.lstrip().startswith(DRIVER):
            drivers += 1
            lines = [] if options else [LIBRARY_OPTION.sub("", command)]
        kept += lines
        lines = []
    if drivers == 0:
        raise CannotRun(f"{source} sets no driving cell, so the writer's form has changed")
    with open(target, "w") as output:
        output.write("\n".join(kept) + "\n")
    print(f"handoff: {target}, {drivers} driving cells " + ("left out" if options else "without their library"))
    return 0


def sdc_check(arguments):
    """Plain SDC that any timer reads as it is, and with --no-driver no driving cell."""
    no_driver = arguments[:1] == ["--no-driver"]
    paths = arguments[1:] if no_driver else arguments
    if not paths:
        raise CannotRun("sdc-check needs a file")
    faults = []
    for path in paths:
        commands = sdc_commands(path)
        for command in commands:
            found = resolved_faults(command)
            if no_driver and command.startswith(DRIVER):
                found.append("a driving cell")
            faults += [f"{path}: {fault}: {command[:100]}" for fault in found]
        print(f"handoff: {path}, {len(commands)} commands")
    return report(faults[:20])


def normal_form(path):
    return {LIBRARY_OPTION.sub("", command) for command in sdc_commands(path)}


def sdc_compare(first, second):
    """The same constraints in both files, where the driving cell's library and repeated
    commands are no difference."""
    one = normal_form(first)
    other = normal_form(second)
    faults = [f"only in {first}: {command[:120]}" for command in sorted(one - other)[:10]]
    faults += [f"only in {second}: {command[:120]}" for command in sorted(other - one)[:10]]
    print(f"handoff: {first} and {second}, {len(one)} and {len(other)} commands")
    return report(faults)


def physical_masters():
    """Kit cells without a signal pin: taps, fillers and decaps."""
    masters = set()
    for path in gates.kit_lef_files():
        macro = None
        signal = False
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) > 1 and words[0] == "MACRO":
                macro, signal = words[1], False
            elif len(words) > 1 and words[0] == "USE" and macro:
                signal |= words[1].rstrip(";") not in ("POWER", "GROUND")
            elif len(words) > 1 and words[0] == "DIRECTION" and macro:
                signal |= words[1].rstrip(";") != "INOUT"
            elif len(words) > 1 and words[0] == "END" and words[1] == macro:
                if not signal:
                    masters.add(macro)
                macro = None
    if not masters:
        raise CannotRun("the kit's LEF files hold no cell without a signal pin")
    return masters


def netlist_check(path):
    masters = physical_masters()
    counts = {}
    instances = 0
    for line in read_text(path).splitlines():
        match = INSTANCE.match(line)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances += 1
        if match.group(1) in masters:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if instances == 0:
        raise CannotRun(f"{path} has no instances")
    print(f"handoff: {path}, {instances} instances")
    return report([f"{count} instances of {master}" for master, count in sorted(counts.items())])


def scan_table(folder, target):
    """Each flop with its chain's ports, group, clock and length, in shift order from scan_in."""
    try:
        chains, members = scan_chains.read_definitions(folder)
    except scan_chains.CannotRun as error:
        raise CannotRun(str(error))
    faults = []
    with open(target, "w", newline="") as output:
        writer = csv.writer(output, lineterminator="\n")
        writer.writerow(["chain", "scan_in", "scan_out", "group", "scan_clock", "length", "position", "flop"])
        for chain, row in sorted(chains.items()):
            flops = members.get(chain, [])
            if len(flops) != int(row["length"]):
                faults.append(f"chain {chain}: {len(flops)} flops listed, length {row['length']}")
            for position, flop in enumerate(flops):
                writer.writerow([chain, row["scan_in"], row["scan_out"], row["group"], row["scan_clock"],
                                 row["length"], position, flop])
    print(f"handoff: {target}, {len(chains)} chains, {sum(len(flops) for flops in members.values())} flops")
    return report(faults)


def lef_pins(path):
    """Die size and every pin's direction, use and shapes of a block's LEF abstract."""
    size = None
    pins = []
    pin = None
    layer = None
    for line in read_text(path).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None and size is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
            pins.append(pin)
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            pin["shapes"].append((layer, *[float(value) for value in words[1:5]]))
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
            pin = None
    if size is None or not pins:
        raise CannotRun(f"{path} gives no SIZE or no PIN")
    return size, pins


def pins(lef, pin_order, target):
    """The pins' shapes as the LEF gives them, and each ordered pin on its edge in its order."""
    (width, height), found = lef_pins(lef)
    with open(pin_order, newline="") as source:
        rows = list(csv.DictReader(line for line in source if not line.startswith("#")))
    if not rows or list(rows[0].keys()) != ["edge", "index", "port", "group"]:
        raise CannotRun(f"{pin_order}: expected the columns edge, index, port, group")

    with open(target, "w", newline="") as output:
        writer = csv.writer(output, lineterminator="\n")
        writer.writerow(["pin", "direction", "use", "layer", "x_low_um", "y_low_um", "x_high_um", "y_high_um"])
        for pin in found:
            for layer, *box in pin["shapes"]:
                writer.writerow([pin["name"], pin["direction"], pin["use"], layer, *[f"{value:g}" for value in box]])

    faults = []
    signal = {pin["name"]: pin for pin in found if pin["use"] not in ("POWER", "GROUND")}
    ordered = {row["port"] for row in rows}
    faults += [f"{name} is in the LEF, not in the pin order" for name in sorted(set(signal) - ordered)]
    faults += [f"{name} is in the pin order, not in the LEF" for name in sorted(ordered - set(signal))]
    edges = {"north": (lambda box: box[3] == height, lambda box: box[0]),
             "west": (lambda box: box[0] == 0.0, lambda box: -box[1])}
    for edge, (on_edge, along) in edges.items():
        members = sorted((int(row["index"]), row["port"]) for row in rows if row["edge"] == edge)
        places = []
        for index, port in members:
            shapes = signal.get(port, {}).get("shapes", [])
            if len(shapes) != 1:
                if port in signal:
                    faults.append(f"{port} has {len(shapes)} shapes, expected one")
                continue
            box = shapes[0][1:]
            if not on_edge(box):
                faults.append(f"{port} is not on the {edge} edge")
            places.append((along(box), index, port))
        for (before, _, first), (after, _, second) in zip(places, places[1:]):
            if after <= before:
                faults.append(f"{edge} edge: {second} does not follow {first}")
    unknown = {row["edge"] for row in rows} - set(edges)
    faults += [f"unknown edge {edge}" for edge in sorted(unknown)]
    print(f"handoff: {target}, {len(found)} pins, die {width:g} by {height:g} um")
    return report(faults[:20])


def ir_bist(target, entries):
    """The worst BIST drop of each macro under test on each net, over one set of bump offsets."""
    rows = []
    faults = []
    offsets = None
    for entry in entries:
        macro, _, path = entry.partition("=")
        if not macro or not path:
            raise CannotRun(f"ir-bist takes MACRO=SWEEP.csv, not {entry}")
        with open(path) as source:
            sweep = list(csv.DictReader(source))
        for net in ("VDD", "VSS"):
            solved = [row for row in sweep if row.get("load") == "bist" and row.get("net") == net]
            found = {(row["offset_x_um"], row["offset_y_um"]) for row in solved}
            if offsets is None:
                offsets = found
            if not solved or found != offsets or len(solved) != len(found):
                faults.append(f"{macro} {net}: solved over {len(found)} bump offsets, not the same as the others")
                continue
            worst = max(solved, key=lambda row: float(row["worst_drop_pct"]))
            rows.append([macro, net, worst["offset_x_um"], worst["offset_y_um"], worst["worst_drop_mv"],
                         worst["worst_drop_pct"], worst["instance"]])
    with open(target, "w", newline="") as output:
        table = csv.writer(output)
        table.writerow(["macro_under_test", "net", "offset_x_um", "offset_y_um", "worst_drop_mv",
                        "worst_drop_pct", "worst_instance"])
        table.writerows(rows)
    print(f"handoff: {target}, {len(rows)} rows over {len(offsets or [])} bump offsets")
    return report(faults)


def manifest(folder, expected):
    """Every file of the folder with its size, and exactly the expected files there."""
    names = sorted(name for name in os.listdir(folder) if name != "MANIFEST")
    with open(os.path.join(folder, "MANIFEST"), "w") as output:
        for name in names:
            output.write(f"{os.path.getsize(os.path.join(folder, name)):>12}  {name}\n")
    print(f"handoff: {folder}/MANIFEST, {len(names)} files")
    faults = [f"{name} is missing" for name in sorted(set(expected) - set(names))]
    faults += [f"{name} is not a hand-off file" for name in sorted(set(names) - set(expected))]
    return report(faults)


def report(faults):
    for fault in faults:
        print(f"fault: {fault}")
    return 1 if faults else 0


def main(arguments):
    commands = {
        "sdc": (lambda source, target, *options: handoff_sdc(source, target, list(options)), (2, 3)),
        "sdc-check": (lambda *paths: sdc_check(list(paths)), (1, 99)),
        "sdc-compare": (sdc_compare, (2, 2)),
        "netlist": (netlist_check, (1, 1)),
        "scan-table": (scan_table, (2, 2)),
        "pins": (pins, (3, 3)),
        "manifest": (lambda folder, *names: manifest(folder, names), (2, 99)),
        "ir-bist": (lambda target, *entries: ir_bist(target, entries), (2, 99)),
    }
    try:
        if not arguments or arguments[0] not in commands:
            raise CannotRun("usage: " + " | ".join(line.strip() for line in __doc__.splitlines()[2:11]))
        function, (least, most) = commands[arguments[0]]
        if not least <= len(arguments) - 1 <= most:
            raise CannotRun(f"{arguments[0]} takes {least} to {most} arguments")
        return function(*arguments[1:])
    except (CannotRun, gates.NetlistError, OSError) as error:
        print(f"handoff: cannot run: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
