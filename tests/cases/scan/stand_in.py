#!/usr/bin/env python3
"""Writes the scan stand-ins: small xfb netlists with 16 chains and their chain definitions.

  python3 tests/cases/scan/stand_in.py FOLDER

xfb.v with good/ is correct. short_chain/ defines chain 6 one flop longer than
xfb.v stitches it. crossed.v with crossed/ has a flop of group 1 on chain 2, a scan
flop on no chain, and chains of three and five flops. uneven.v with uneven/ is
correct but for chain 9, which is one flop longer than the others (25%). late_clock.v
clocks one flop of group 2 through eight buffers, with late_clock.spef for its parasitics.
"""

import os
import re
import sys

CHAINS = 16
LENGTH = 4
CELL = "ASAP7_75t_L"
TOP = "rtl/xfb.sv"


def ports():
    """Declarations of the top's ports, as its RTL lists them."""
    with open(TOP) as source:
        text = source.read()
    found = re.findall(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", text, re.MULTILINE)
    if not found:
        sys.exit(f"no ports in {TOP}")
    return [(direction, width, name) for direction, width, name in found]


def netlist(path, chains, clock_of, late_clock=None, extra_wires=(), extra_cells=()):
    wires = ["test_mode_n", "clk_fabric"] + [f"clk_group{group}" for group in range(4)] + list(extra_wires)
    body = [f"  INVx1_{CELL} test_mode_inverter (.A(test_mode), .Y(test_mode_n));"]
    for group in range(4):
        body.append(f"  AO22x2_{CELL} \\u_clock_mux_group{group}.u_mux  (.A1(core_clk), .A2(test_mode_n), "
                    f".B1(scan_clk{group}), .B2(test_mode), .Y(clk_group{group}));")
    body.append(f"  AO22x2_{CELL} \\u_clock_mux_fabric.u_mux  (.A1(fabric_clk), .A2(test_mode_n), "
                f".B1(scan_clk0), .B2(test_mode), .Y(clk_fabric));")
    if late_clock:
        previous = f"clk_group{late_clock[1]}"
        for stage in range(8):
            wires.append(f"late_clock{stage}")
            body.append(f"  BUFx2_{CELL} late_clock_buffer{stage} (.A({previous}), .Y(late_clock{stage}));")
            previous = f"late_clock{stage}"
    for chain, flops in enumerate(chains):
        previous = f"scan_in[{chain}]"
        for position, flop in enumerate(flops):
            clock = "late_clock7" if late_clock and flop == late_clock[0] else clock_of(flop)
            output = f"chain{chain}_q{position}"
            wires.append(output)
            body.append(f"  SDFHx1_{CELL} \\{flop}  (.CLK({clock}), .D(1'b0), .SE(scan_en), "
                        f".SI({previous}), .QN({output}));")
            previous = output
        body.append(f"  AND2x2_{CELL} scan_out_gate{chain} (.A(test_mode), .B({previous}), "
                    f".Y(scan_out[{chain}]));")
    declared = ports()
    lines = [f"module xfb ({', '.join(name for _, _, name in declared)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declared]
    lines += [f"  wire {wire};" for wire in wires] + body + list(extra_cells) + ["endmodule"]
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def parasitics(path):
    lines = ['*SPEF "IEEE 1481-1998"', '*DESIGN "xfb"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""',
             '*VERSION ""', '*DESIGN_FLOW ""', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
             "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM", "*L_UNIT 1 UH", "",
             "*D_NET late_clock0 0.5", "*CONN", "*I late_clock_buffer0:Y O", "*I late_clock_buffer1:A I",
             "*CAP", "1 late_clock0 0.5", "*RES", "1 late_clock_buffer0:Y late_clock_buffer1:A 0.1", "*END"]
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def definitions(folder, chains):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "chains.csv"), "w") as flops:
        flops.write("chain,position,instance\n")
        for chain, members in enumerate(chains):
            for position, flop in enumerate(members):
                flops.write(f"{chain},{position},{flop}\n")
    with open(os.path.join(folder, "groups.csv"), "w") as groups:
        groups.write("chain,group,scan_clock,length,scan_in,scan_out\n")
        for chain, members in enumerate(chains):
            group = chain // 4
            groups.write(f"{chain},{group},scan_clk{group},{len(members)},scan_in[{chain}],scan_out[{chain}]\n")


def group_clock(flop):
    chain = int(flop.split(".")[0].removeprefix("u_chain"))
    if flop == "u_chain0.stage[0]":
        return "clk_fabric"
    return f"clk_group{chain // 4}"


def main(folder):
    chains = [[f"u_chain{chain}.stage[{position}]" for position in range(LENGTH)] for chain in range(CHAINS)]
    netlist(os.path.join(folder, "xfb.v"), chains, group_clock)
    definitions(os.path.join(folder, "good"), chains)

    longer = [list(members) for members in chains]
    longer[6].append("u_chain6.stage[4]")
    definitions(os.path.join(folder, "short_chain"), longer)

    crossed = [list(members) for members in chains]
    crossed[15].append("u_chain15.stage[4]")
    unchained = crossed[3].pop()
    loose_flop = (f"  SDFHx1_{CELL} \\{unchained}  (.CLK(clk_group0), .D(1'b0), .SE(scan_en), "
                  f".SI(1'b0), .QN(unchained_q));")
    netlist(os.path.join(folder, "crossed.v"), crossed,
            lambda flop: "clk_group1" if flop == "u_chain2.stage[2]" else group_clock(flop),
            extra_wires=["unchained_q"], extra_cells=[loose_flop])
    definitions(os.path.join(folder, "crossed"), crossed)

    uneven = [list(members) for members in chains]
    uneven[9].append("u_chain9.stage[4]")
    netlist(os.path.join(folder, "uneven.v"), uneven, group_clock)
    definitions(os.path.join(folder, "uneven"), uneven)

    netlist(os.path.join(folder, "late_clock.v"), chains, group_clock, late_clock=("u_chain9.stage[1]", 2))
    parasitics(os.path.join(folder, "late_clock.spef"))


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip().splitlines()[2].strip())
    os.makedirs(sys.argv[1], exist_ok=True)
    main(sys.argv[1])
