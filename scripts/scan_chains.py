#!/usr/bin/env python3
"""Scan chains of a stitched netlist against the chain and group definitions.

  scan_chains.py check NETLIST SCAN_FOLDER
  scan_chains.py bench-table NETLIST SCAN_FOLDER TABLE

Exit 0 when every check passes, 1 when one fails, 2 when the check cannot run.
"""

import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as gates  # noqa: E402

CHAINS = 16
GROUPS = 4
CHAINS_PER_GROUP = CHAINS // GROUPS
LENGTH_TOLERANCE = 0.05
TRACE_LIMIT = 1_000_000

GROUP_MUX = re.compile(r"^u_clock_mux_group([0-3])\.")
FABRIC_MUX = re.compile(r"^u_clock_mux_fabric\.")
SCAN_FLOP = re.compile(r"^SDFH")
FLOP = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_OUT_GATE = re.compile(r"^AND2x")


class CannotRun(Exception):
    pass


def read_csv(path, columns):
    if not os.path.isfile(path):
        raise CannotRun(f"missing {path}")
    with open(path, newline="") as source:
        rows = list(csv.DictReader(source))
    if not rows:
        raise CannotRun(f"{path} has no rows")
    if list(rows[0].keys()) != columns:
        raise CannotRun(f"{path}: columns {list(rows[0].keys())}, expected {columns}")
    for number, row in enumerate(rows, start=2):
        if None in row.values() or None in row:
            raise CannotRun(f"{path}:{number}: unparsed line")
    return rows


def read_definitions(folder):
    groups = read_csv(os.path.join(folder, "groups.csv"),
                      ["chain", "group", "scan_clock", "length", "scan_in", "scan_out"])
    flops = read_csv(os.path.join(folder, "chains.csv"), ["chain", "position", "instance"])
    try:
        chain_rows = {int(row["chain"]): row for row in groups}
        members = {}
        for row in flops:
            members.setdefault(int(row["chain"]), []).append((int(row["position"]), row["instance"]))
        for row in groups:
            int(row["group"])
            int(row["length"])
    except ValueError as error:
        raise CannotRun(f"unparsed number in the chain definitions: {error}")
    ordered = {chain: [name for _, name in sorted(entries)] for chain, entries in members.items()}
    return chain_rows, ordered


def inversions_from(design, net, port):
    """Inversions from an input port to this net through buffers and inverters, or None."""
    inversions = 0
    for _ in range(64):
        if design.input_net(net) == port:
            return inversions
        driver = design.driver(net)
        if driver is None:
            return None
        cell = design.cells[driver[0]]
        if INVERTER.match(cell):
            inversions += 1
        elif not BUFFER.match(cell):
            return None
        net = design.instances[driver[0]]["A"]
    return None


def trace_chain(design, chain):
    """Flops from scan_in to scan_out and the number of inversions on the way."""
    net = f"scan_out[{chain}]"
    start = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    for _ in range(TRACE_LIMIT):
        port = design.input_net(net)
        if port is not None:
            if port != start:
                raise ValueError(f"chain {chain} starts at port {port}, not at {start}")
            flops.reverse()
            return flops, inversions
        driver = design.driver(net)
        if driver is None:
            raise ValueError(f"chain {chain}: net {net} has no driver")
        instance, pin = driver
        cell = design.cells[instance]
        pins = design.instances[instance]
        if SCAN_FLOP.match(cell):
            flops.append(instance)
            inversions += 1 if pin == "QN" else 0
            net = pins["SI"]
        elif FLOP.match(cell):
            raise ValueError(f"chain {chain} passes flop {instance} ({cell}) that has no scan input")
        elif BUFFER.match(cell):
            net = pins["A"]
        elif INVERTER.match(cell):
            inversions += 1
            net = pins["A"]
        elif SCAN_OUT_GATE.match(cell) and not flops:
            # the side input is test_mode itself, buffered or inverted an even number of times
            parities = {name: inversions_from(design, pins[name], "test_mode") for name in ("A", "B")}
            data = [name for name, parity in parities.items() if parity is None]
            control = [parity for parity in parities.values() if parity is not None]
            if len(data) != 1 or control[0] % 2:
                raise ValueError(f"chain {chain}: output gate {instance} is not gated by test_mode")
            net = pins[data[0]]
        else:
            raise ValueError(f"chain {chain} passes {cell} {instance}")
    raise ValueError(f"chain {chain} is longer than {TRACE_LIMIT} cells")


def clock_group(design, instance):
    net = design.instances[instance].get("CLK")
    for _ in range(64):
        if net is None:
            raise ValueError(f"{instance}: open clock pin")
        driver = design.driver(net)
        if driver is None:
            raise ValueError(f"{instance}: clock from {design.input_net(net) or net}, not from a clock mux")
        source, _ = driver
        match = GROUP_MUX.match(source)
        if match:
            return int(match.group(1))
        if FABRIC_MUX.match(source):
            return 0
        cell = design.cells[source]
        if CLOCK_GATE.match(cell):
            net = design.instances[source].get("CLK")
        elif BUFFER.match(cell) or INVERTER.match(cell):
            net = design.instances[source].get("A")
        else:
            raise ValueError(f"{instance}: clock passes {cell} {source}")
    raise ValueError(f"{instance}: clock deeper than 64 cells")


def load(netlist_path, folder):
    if not os.path.isfile(netlist_path):
        raise CannotRun(f"missing netlist {netlist_path}")
    try:
        design = gates.Netlist(netlist_path, gates.lef_directions(gates.kit_lef_files()))
    except gates.NetlistError as error:
        raise CannotRun(str(error))
    for port, direction in (("scan_in", "input"), ("scan_out", "output")):
        if len(design.port_bits(port, direction)) != CHAINS:
            raise CannotRun(f"{netlist_path}: {port} is not a {CHAINS}-bit {direction}")
    chain_rows, members = read_definitions(folder)
    return design, chain_rows, members


def check(netlist_path, folder):
    design, chain_rows, members = load(netlist_path, folder)
    faults = []

    if sorted(chain_rows) != list(range(CHAINS)):
        faults.append(f"groups.csv defines chains {sorted(chain_rows)}, expected 0 to {CHAINS - 1}")
    if sorted(members) != list(range(CHAINS)):
        faults.append(f"chains.csv lists chains {sorted(members)}, expected 0 to {CHAINS - 1}")

    traced = {}
    for chain in range(CHAINS):
        try:
            traced[chain], _ = trace_chain(design, chain)
        except ValueError as error:
            faults.append(str(error))

    chain_of = {}
    group_of = {}
    for chain, flops in sorted(traced.items()):
        group = chain // CHAINS_PER_GROUP
        row = chain_rows.get(chain)
        if row is not None:
            if int(row["group"]) != group or row["scan_clock"] != f"scan_clk{group}":
                faults.append(f"chain {chain}: defined in group {row['group']} on {row['scan_clock']}, "
                              f"expected group {group} on scan_clk{group}")
            if row["scan_in"] != f"scan_in[{chain}]" or row["scan_out"] != f"scan_out[{chain}]":
                faults.append(f"chain {chain}: defined on {row['scan_in']} to {row['scan_out']}")
            if int(row["length"]) != len(flops):
                faults.append(f"chain {chain}: defined length {row['length']}, netlist {len(flops)}")
        if chain in members and members[chain] != flops:
            position = next((index for index, (first, second)
                             in enumerate(zip(members[chain], flops)) if first != second),
                            min(len(members[chain]), len(flops)))
            faults.append(f"chain {chain}: chains.csv and the netlist differ from position {position}")
        outside = {}
        for flop in flops:
            if flop in chain_of:
                faults.append(f"{flop} is on chains {chain_of[flop]} and {chain}")
                continue
            chain_of[flop] = chain
            try:
                group_of[flop] = clock_group(design, flop)
            except ValueError as error:
                faults.append(f"chain {chain}: {error}")
                continue
            if group_of[flop] != group:
                outside.setdefault(group_of[flop], []).append(flop)
        for other, flops_outside in sorted(outside.items()):
            faults.append(f"chain {chain} (group {group}) holds {len(flops_outside)} flops of group "
                          f"{other}, first {flops_outside[0]}")

    scan_flops = sorted(name for name, cell in design.cells.items() if SCAN_FLOP.match(cell))
    other_flops = sorted(name for name, cell in design.cells.items()
                         if FLOP.match(cell) and not SCAN_FLOP.match(cell))
    unchained = [name for name in scan_flops if name not in chain_of]
    if unchained:
        faults.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
    if other_flops:
        faults.append(f"{len(other_flops)} flops without scan, first {other_flops[0]} "
                      f"({design.cells[other_flops[0]]})")

    lengths = {chain: len(flops) for chain, flops in traced.items()}
    if lengths:
        shortest = min(lengths.values())
        longest = max(lengths.values())
        spread = (longest - shortest) / shortest if shortest else float("inf")
        if spread > LENGTH_TOLERANCE:
            faults.append(f"chain lengths {shortest} to {longest} differ by {100 * spread:.1f}%, "
                          f"limit {100 * LENGTH_TOLERANCE:.0f}%")
    else:
        spread = float("inf")

    print(f"scan-chains: {netlist_path}, {len(scan_flops)} scan flops")
    print("chain group length")
    for chain in range(CHAINS):
        print(f"{chain:5d} {chain // CHAINS_PER_GROUP:5d} {lengths.get(chain, '-'):>6}")
    print(f"length spread {100 * spread:.1f}% (limit {100 * LENGTH_TOLERANCE:.0f}%)")
    for fault in faults:
        print(f"fault: {fault}")
    print("SCAN-CHAINS " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


def bench_table(netlist_path, folder, table_path):
    """One hex word per chain for the shift bench: bit 31 the inversion, the rest the length."""
    design, chain_rows, _ = load(netlist_path, folder)
    words = []
    for chain in range(CHAINS):
        if chain not in chain_rows:
            raise CannotRun(f"groups.csv has no chain {chain}")
        length = int(chain_rows[chain]["length"])
        try:
            _, inversions = trace_chain(design, chain)
        except ValueError as error:
            raise CannotRun(f"no inversion count: {error}")
        words.append((inversions % 2) << 31 | length)
        print(f"chain {chain}: length {length}, {inversions} inversions")
    with open(table_path, "w") as table:
        for word in words:
            table.write(f"{word:08x}\n")
    return 0


def main(arguments):
    try:
        if len(arguments) == 3 and arguments[0] == "check":
            return check(arguments[1], arguments[2])
        if len(arguments) == 4 and arguments[0] == "bench-table":
            return bench_table(arguments[1], arguments[2], arguments[3])
        raise CannotRun(__doc__.strip().splitlines()[2] + " | " + __doc__.strip().splitlines()[3])
    except CannotRun as error:
        print(f"scan-chains: cannot run: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
