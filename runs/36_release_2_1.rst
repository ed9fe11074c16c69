Release 2.1: the W register bytes listed as clocked apart, and the chains within 5%
===================================================================================

Runs 36 to 45 follow run record 24. Run 34's layout had failed the sign-off's ``clocks``
check on the W register bytes' port skew, and run 35 had bounded their delays at a cost of
setup (+8.1 ps). The chains were still 997 to 1,052 flops (5.5% of the shortest) after two
attempts (runs 21 and 22 in the RTL, runs 29 and 30 at stitching). Runs 38 and 39 and runs
36, 40 to 43 were judged by ``signoff run signoff/xfb_1200.toml --only slack`` (run 36 also
by ``clocks``) on a work tree's final layout; runs 37 and 44 are whole sign-offs
(``make signoff SIGNOFF_FLAGS=--record``) on clean checkouts with empty build folders.

Run 36: the W register bytes as registers clocked apart
-------------------------------------------------------

The W register bytes are clocked later than the other port registers on purpose: the delay
in front of each lane group's gate balances the setup of ``axi_awready`` and ``axi_wready``
into the bytes against the bytes' setup to ``axi_wdata`` (*Bunbury-XFB specification*,
section Clock structure). The sign-off configuration has a listed case for such registers
(registers clocked apart for pin timing), so commit ``7693bbf`` names the 256 bytes there
with that reason and takes the ECO stage's bound of run 35 out again. The ECO stage still
prints each group's latest byte after the sampled flops' mean. On the main work tree's
layout (the ECO chose what run 33 chose: lane group 2 two buffers and ``ICGx1`` LVT, its
latest byte 48.7 ps after the sampled flops' mean)::

    PASS  slack        72 of 72 items passed, 214 s
    PASS  clocks       44 of 44 items passed, 798 s
            note: 256 listed registers are not held to the mean arrival
    figures: period_ns=0.833 setup_slack_ns=0.010726 hold_slack_ns=0.007518

Run 37: whole sign-off of ``7693bbf``
-------------------------------------

A clean checkout of ``7693bbf`` built the same layout as runs 33, 34 and 36 (50,263
placed cells) and passed the whole sign-off::

    PASS  clocks       44 of 44 items passed, 1703 s
            note: 256 listed registers are not held to the mean arrival
    figures: ... power_mw=33.317 period_ns=0.833 setup_slack_ns=0.010726 hold_slack_ns=0.007518 ...
    SIGNOFF PASS xfb_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The port skew of the other 632 port registers is 20.2 ps at SS (limit 41.65 ps). The own
checks exited 0, with the chain spread reported open (997 to 1,052 flops) while
``release-target-chains`` stood, and ``make handoff`` wrote its 17 files. Its release run
was not made, because the chain move below replaced this layout.

Runs 38 and 39: the stitching move again
----------------------------------------

Run 38 is run 29's move (61 flops of group 1 on group 2's clock mux at stitching, commits
``619b8fc`` and ``91ff2db`` on a branch) on ``7693bbf``'s flow. The chains came to 1,001 to
1,036 flops (3.5%), and slack failed::

    figures: period_ns=0.833 setup_slack_ns=-0.010196 hold_slack_ns=0.010362
    -0.0102 vin_data[117] -> u_vertex_input.g_lane[14].skid_byte[5]
    -0.0091 vin_data[95]  -> u_vertex_input.g_lane[11].input_byte[7]
    -0.0087 vin_data[83]  -> u_vertex_input.g_lane[10].input_byte[3]
    -0.0058 axi_awready   -> u_write_path.g_group[1].held
    -0.0039 axi_wready    -> u_write_path.g_group[1].loaded

Every failing path ends in group 1. On the extracted wires of the ECO stage's database
group 1's mean clock arrival in func at SS was 389.9 ps against 366.7 to 371.0 ps for the
others (run 37's layout: 362.9 against 350.9 to 359.7 ps; a script reading every eighth
flop, not committed), and 239.0 against 214.5 to 222.5 ps at FF. Hold repair had padded the
vertex inputs into group 1 for that: the path into lane 14's skid byte carried seven delay
cells, and the flow's extraction read its hold at FF at +85.6 ps, where run 37's layout
has +14.7 ps on the same path. At the clock tree stage the flow's estimate had the groups
within 1 ps of each other, so the lateness appears with routing.

Run 39 takes the hold buffers in front of the registers of every input path within the
setup margin (10 ps) out before the ECO's hold repair, and turns input buffers that became
delay cells back into buffers: 39 cells on 34 paths. Setup rose to -8.2 ps
(``vin_data[95]`` into lane 11's input byte), because the remaining padding stood between
the port and its input buffer and behind the input mux, where the first version of the step
did not look. The step now walks each such path from port to register (run 40 on).

Runs 40 to 43: stream 1's start address on group 2's clock in the RTL
---------------------------------------------------------------------

A move in the RTL changes the synthesized netlist and the placement, which cost runs 21
and 22 their setup, but since runs 24 to 33 the port paths are set by rule and the ECO
stage sets the W register delays on the routed database. Commit ``3afc51b`` gives stream
1's ``start_address`` and ``address_carry`` (44 flops) the clock of group 2 through a
second clock port of the stream state. They are read only while the block is idle, and in
run 38 the stitching move had picked 40 of them among its 61 as lying where group 2's tree
reaches. Groups then hold 4,014, 4,161, 4,035 and 4,006 flops, and the chains 1,001 to
1,041 (4.0%).

.. list-table::
   :header-rows: 1

   * - run
     - ECO stage
     - setup at SS (ps)
     - hold at FF (ps)
     - worst paths
   * - 40
     - as ``7693bbf``, with the input trim (none found)
     - +6.5
     - -0.5 func, +4.2 capture
     - ``axi_bid`` into the B-response registers, both
   * - 41
     - B-response registers hung up to three levels up their tree
     - -5.1
     - +6.8
     - ``axi_bvalid`` into ``response_error[2]``
   * - 42
     - at most one level up
     - +2.7
     - +6.3
     - ``axi_bid[0]`` into ``response_done[3]`` (an ``HB1`` and an ``HB2`` on it)
   * - 43
     - and hold buffers on paths short of setup made smaller
     - +10.0
     - +5.9 func, +9.6 capture and shift
     - ``axi_awready`` into lane 1's W register byte; ``axi_wready`` into ``burst_done[2]``

The B-response registers (``response_done`` and ``response_error`` of the four streams)
take ``axi_bvalid``, ``axi_bid`` and ``axi_bresp`` through an ``AND4`` decode. In run 40
they hang nine buffers below group 2's mux, 38 ps after the port reference at FF, so the hold
repair padded the decode with ``HB1`` and ``HB2`` cells, which cost about twice their FF
delay at SS: setup +6.5 ps and hold -0.5 ps on the same registers. The ECO stage now takes
those pads out, hangs each register's clock pin on its leaf net or the net above it,
whichever gives the more setup once hold is padded to the margin, and lets the hold repair
pad again. Three levels up (run 41) put them 97 ps before the reference in the sign-off's setup
paths at SS, derates included, and the
repair then padded them back past their setup. One level (run 42) gave +2.7 ps. The hold
repair pads in whole cells, so run 43 also gives each hold buffer on a path short of the
setup margin the smallest cell of the ladder ``BUFx2``, ``HB1`` to ``HB4`` that keeps the
worst hold through it, over the modes and corners, at the 10 ps margin: 14 of 14 became
smaller.

Run 44: whole sign-off of ``701239b``
-------------------------------------

A clean checkout of ``701239b`` with an empty build folder built the same final DEF as
run 43 (byte for byte) and passed the whole sign-off in 71 minutes with the own checks::

    PASS  slack        72 of 72 items passed, 447 s
    PASS  ir           2 of 2 items passed, 913 s
    PASS  drc          3 of 3 items passed, 1274 s
    PASS  clocks       44 of 44 items passed, 1554 s
            note: 256 listed registers are not held to the mean arrival
    figures: ... cell_area_um2=9311.3 ... power_mw=33.097 period_ns=0.833 setup_slack_ns=0.010049 hold_slack_ns=0.005859 ...
    SIGNOFF PASS xfb_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    scan: 16 chains of 1001 to 1041 flops
    threshold flavours: L 9094, R 39667, SL 2514; SLVT 4.9% of 51275 cells, limit 25%
    group 2: 4035 registers, skew 63.2 ps (... at u_write_path.u_write_arbiter.response_done[2] ...)
    ir-drop: functional VDD worst 17.21 mV (2.46% of 0.70 V) at bump offset 35, 55 um
    ir-drop: functional VSS worst 18.38 mV (2.63% of 0.70 V) at bump offset 45, 5 um
    release-targets: 7 of 7 met, 0 open in the pending list, 0 failed
    sign-off exit 0, own checks exit 0

The other 632 port registers lie within 25.3 ps of their mean at SS (limit 41.65 ps); the
earliest is ``response_done[2]``, which the ECO stage hung one level up its tree. The
worst hold at FF is +5.9 ps in ``func`` and ``bist``, on ``axi_wready`` into the arbiter's
``burst_done[2]``; ``shift`` and ``capture`` read +9.6 ps. The worst BIST load is
descriptor bank 0 at 2.84% / 2.65%, the sign-off's IR 1.85% / 2.09% with the feed check
passing, and the workload's power at TT 33.10 mW (27.57 pJ a core cycle, release 2.0
32.97 mW). ``make handoff`` wrote its 17 files. CI (``.ci/run`` with an empty home
folder) passed its five steps on a clean checkout of the same commit.

Run 45: the release run
-----------------------

Commit ``cd2cec6`` adds run 44's ``runs/signoff.csv`` and the records to ``701239b``. In
run 44's checkout, brought to that commit with its build folder kept, ``signoff run
signoff/xfb_1200.toml --release`` passed in 16 minutes::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS xfb_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. image:: images/final.png

What failed or went unchecked
-----------------------------

- The stitching move failed twice more (runs 38 and 39), on a group tree that came out
  late after routing; the clock tree stage's estimate does not see it, and no step aligns
  the groups in ``func`` (the specification says why).
- Setup meets +10 ps with 0.05 ps to spare, and the B-response registers' clock choice
  rests on a score that the hold repair can undo (run 41).
- The ECO's input trim found nothing on release 2.1's layout; it has acted only on run
  39's.
- The hold buffers' causes in release 2.1 (4,327 with the 272 delay cells) were not
  broken down as in run record 13.
- The group means of runs 38 and 37 come from a script that was run by hand and not
  committed.
