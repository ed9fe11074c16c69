Port registers by design and the W register skew derived by the flow
=====================================================================

Runs 24 to 31 are whole flows in the main work tree from commit ``67d1243`` on, each judged
by ``signoff run signoff/xfb_1200.toml --only slack`` on its final layout (other checks as
named). The aim was to place the AXI and vertex link port registers by script instead of
by the global placer, to build the ready inputs' fan-out by rule, to derive the W
register's clock delays on the database that the flow runs on, and then to move flops
between shift groups for the chain spread. Release 2.0 (run 23) is the reference: setup
+15.1 ps at SS, hold +3.3 ps at FF in capture, 232 func endpoints under +30 ps at SS, 231
of them from ports.

The W register figures below are the worst slack per lane group, read from each sign-off's
timing table (``timing/MODE/CORNER/sta.tsv``): the ready side is setup at SS in func from
``axi_awready`` and ``axi_wready`` into the bytes, the pin side setup at SS in func from the
bytes to ``axi_wdata``, and the capture columns the bytes' hold in capture.

Runs 24 and 25: W register bytes under their own pins
-----------------------------------------------------

``flow/port_regions.tcl`` puts every byte lane's eight W register bytes in a placer region
under the lane's 17 pins (7.5 or 5.4 um wide, four or five rows), and the registers and
first gates of the handshakes in one region under the 91 pins of the control group (34.9
um wide, 22 rows, 269 cells). ``flow/port_fanout.tcl`` gives each lane group's copy of
``load`` and each of its inverters one buffer per lane and one trunk buffer, and keeps
these nets from the general repair. A new stage after the clock tree (``flow/skew.tcl``)
pads each W register group's gate while that balances the ready side against the pin side
and keeps the bytes' hold at 10 ps or more in the flow's estimate, at FF alone in run 24
and at both corners in run 25.

.. list-table::
   :header-rows: 1

   * - run
     - group
     - ready side (ps)
     - pin side (ps)
     - capture hold SS (ps)
     - capture hold FF (ps)
   * - 24
     - 0 / 1 / 2 / 3
     - +13.1 / +23.5 / +11.0 / -0.9
     - +69.2 / +76.8 / +70.1 / +98.9
     - -24.0 / +1.0 / +16.9 / +11.3
     - -3.5 / -1.8 / +12.0 / -1.1
   * - 25
     - 0 / 1 / 2 / 3
     - +16.5 / +15.7 / +27.8 / +2.9
     - +43.7 / +60.8 / +112.0 / +106.4
     - -17.0 / +4.5 / +22.4 / +12.5
     - -1.3 / -1.9 / +12.9 / -2.4

Both failed the sign-off's hold in capture. Under its pins a far lane's byte is up to 130
um from the arbiter, so the ready side carries the whole wire and needs a later W clock,
which the same byte then takes into capture, where the ready ports count from group 2's
mean and the other groups add 20 ps of clock port skew. The sum of the ready side's setup
and capture hold at SS, which no clock delay changes, was -11 ps for group 0 in run 24.
The pin side kept 44 to 112 ps that it could not give away.

Run 26: W register bytes beside the control group
-------------------------------------------------

The W register bytes of each lane group took one region beside the control group instead,
groups 0 and 3 next to it and groups 1 and 2 beyond, each half as wide as the control group
(17.5 um, 13 rows), so the long wires lie on the pin side. Setup rose to +18.4 ps, but
hold failed by 5.6 ps in capture at FF on ``drain_ready`` from ``axi_wready`` and by 4.8 ps
at SS on group 1's bytes:

.. list-table::
   :header-rows: 1

   * - group
     - ready side (ps)
     - pin side (ps)
     - capture hold SS (ps)
     - capture hold FF (ps)
   * - 0 / 1 / 2 / 3
     - +26.2 / +34.4 / +30.5 / +24.4
     - +73.8 / +76.4 / +99.5 / +87.6
     - +19.2 / -4.8 / +30.3 / +24.6
     - +11.0 / +1.2 / +20.0 / +8.1

Two causes. The ready ports' own nets had been kept from repair with the lane nets, so
hold repair found no net to pad on ``drain_ready``'s and the ``loaded`` flops' short paths,
whose other nets the RTL keeps. And the clock tree stage's estimate had read group 1's
capture hold 17 ps better than the extraction did, so its pad was too long.

Runs 27 and 28: the W register set again on the extracted wires
---------------------------------------------------------------

The ready ports' nets were freed again, and a scripted ECO stage (``flow/eco.tcl``, stage
``5_eco``) was added after detailed routing. On the extracted wires it sets each W register
group's pads again, one buffer more, one less or one of another size, while that raises
the lesser of the pin side and the ready side left after hold repair, then repairs hold
and lays the wiring anew. Run 27 passed the sign-off's slack check at +9.0 ps of setup and
+2.7 ps of hold; its pin side of group 3 had read +4.4 ps in the ECO, because hold buffers
of the earlier repairs stood on its paths. Run 28 takes those out first and sizes the gate
(``ICGx1`` to ``ICGx5``, LVT or RVT) as a finer step than a buffer, and kept the bytes'
hold at the margin as a bound. It passed at +10.3 ps and +1.7 ps, the hold on lane group
1's ``loaded`` flop from ``axi_awready``, whose nets the RTL keeps.

.. list-table::
   :header-rows: 1

   * - run
     - ready side (ps)
     - pin side (ps)
     - capture hold SS (ps)
     - capture hold FF (ps)
   * - 27
     - +26.1 / +13.6 / +50.2 / +9.0
     - +49.7 / +56.5 / +69.2 / +52.1
     - +20.3 / +20.4 / +15.0 / +45.2
     - +11.1 / +15.6 / +10.5 / +21.0
   * - 28
     - +33.0 / +22.6 / +51.3 / +31.4
     - +82.5 / +55.2 / +72.5 / +75.3
     - +18.9 / +10.7 / +19.2 / +24.4
     - +7.5 / +10.5 / +9.2 / +6.0

The ECO's hold repair put in about 1,000 hold buffers in each of these runs, most of them
for endpoints in shift and func at FF between the margin of 8 ps and 10 ps, which the
extracted wires read lower than the estimates had.

Run 29: the chains balanced at stitching
----------------------------------------

Before the first stitching, the flow moved 61 flops of shift group 1 to group 2's clock
mux: flops on group 1's ungated clock with at least ten flops of group 2 within 10 um and
150 ps of setup slack at placement, outside the write path and the vertex input, 50 of
stream 1's stream state and 11 of the patch tracker's ``held_sequence``. The synthesized
netlist and the global placement stay as they are. The chains came to 1,001 to 1,036 flops
(3.5%), equivalence held with ``test_mode`` at 0, and the sign-off's rtl check passed with
``test_mode`` held at 0 as well. But slack failed::

    fail setup/func/SS: -0.026461 ns (at least 0), axi_awready to u_write_path.g_group[1].held$_DFF_P_/D
    fail hold/capture/FF: -0.011086 ns (at least 0), axi_wready to u_write_path.g_stream[1].u_write_combiner.drain_ready$_DFF_P_/D

With 61 of its sinks gone, group 1's tree was built anew: its mean arrival in capture came
39 ps after group 2's and in func 22 ps after the others, the ``loaded`` and ``held`` flops
of lane group 1 lost their window between setup and capture hold, and the paths between
the moved stream state and the rest of stream 1 missed setup by up to 3.7 ps in the flow's
extraction. The ECO stage then aligned the capture trees again (below) and in one trial also
the func trees, which only moved the port reference later (func -27 ps at the flow's
extraction). The move was taken back (commit ``19d4eaf``).

Runs 31 to 33: capture trees aligned again, and the select flops
-----------------------------------------------------------------

Runs 26 to 30 showed that the groups' mean arrivals in capture, which the clock tree stage
aligns on its estimates, came apart after routing: in run 29 group 1 arrived 39 ps after
group 2, whose mean the AXI ports count from in capture. The ECO stage now first aligns them
again on the extracted wires: it adds, resizes or takes out a buffer in front of a group
mux's scan input, one at a time, while that brings the groups' mean arrivals at SS (every
sixteenth flop) nearer the latest group's. In run 33 it resized group 1's pad and took the
spread from 41.9 to 13.7 ps::

    clock: capture group means 0 343.22416 1 352.981977186312 2 340.9710799999998 3 332.81172, spread 41.9 ps
    clock: capture size 1 BUFx5_ASAP7_75t_L, group means 0 343.22416 1 342.1761216730039 2 340.9710799999998 3 332.81172, spread 13.7 ps

The same alignment in func, tried once, only moved the port reference later and cost the W
register's ready side up to 17 ps; the tree builder keeps balancing func alone.

The lane groups' ``loaded`` and ``held`` flops take load and its complement straight from
the ready ports' first gates, whose nets the RTL keeps, so the general hold repair cannot
pad them. The ECO stage gives each one that falls short of the margin a buffer in front of
D. Run 31 took the buffer with the best lesser of the two margins and let setup repair
follow (+14.3 ps setup, +6.3 ps hold at the sign-off). Run 32 kept the flop unbuffered when
no buffer beat that, which left lane group 1's ``loaded`` at +4.98 ps. Run 33 takes, among
the buffers that reach the hold margin, the one that keeps the most setup, and lets setup
repair follow::

    hold: u_write_path.g_group[0].loaded$_DFF_P_/D from 4.9 to 14.6 ps with BUFx2_ASAP7_75t_L, setup 45.6 to 24.7 ps
    hold: u_write_path.g_group[1].loaded$_DFF_P_/D from 9.4 to 21.0 ps with BUFx2_ASAP7_75t_L, setup 19.7 to -1.8 ps

Run 33's slack check passed with setup +10.7 ps at SS (func and bist) and hold +7.5 ps at FF
(func and bist; shift +9.7 ps and capture +9.2 ps)::

    PASS  slack        72 of 72 items passed, 271 s
    figures: period_ns=0.833 setup_slack_ns=0.010726 hold_slack_ns=0.007518

Run 30 put the chain move of run 29 on this flow: its sign-off failed setup by 11.9 ps from
``vin_data[117]`` into lane 14's skid register, in group 1, whose tree the move had changed.

The W register delays of run 33
-------------------------------

The clock tree stage derived these on its own estimates, and the ECO stage set them again
on the extracted wires, where the gate's size was the finer step:

.. list-table::
   :header-rows: 1

   * - group
     - tree stage: delay (limit)
     - ECO: buffers and gate
     - ready side (ps)
     - pin side (ps)
     - bytes' hold, capture at FF (ps)
   * - 0
     - 22.8 ps (hold)
     - 1, ``ICGx5_ASAP7_75t_R``
     - +22.0
     - +34.1
     - +10.6
   * - 1
     - 25.1 ps (hold)
     - 0, ``ICGx1_ASAP7_75t_R``
     - +18.1
     - +51.8
     - +13.9
   * - 2
     - 26.7 ps (hold)
     - 2, ``ICGx1_ASAP7_75t_L``
     - +41.1
     - +46.5
     - +10.9 (func)
   * - 3
     - 0 (hold)
     - 0, ``ICGx1_ASAP7_75t_R``
     - +10.7
     - +33.6
     - +15.0

The ready and pin sides in this table are the ECO's own figures before its hold and setup
repair and the new wiring. On run 20's inputs (release 2.0's ``3_cts`` database with its
four W register pads taken out) the clock tree stage derives 21.1 ps for group 0 (limited
by the balance) and none for groups 1, 2 and 3 (limited by hold for 1 and 3, and for 2 by
no buffer narrowing the gap), against the constants 27, 24, 35 and 15 ps that run 20 used.
On run 20's routed database the ECO stage keeps one pad in groups 0, 1 and 2, resized to
``BUFx4`` and ``BUFx2`` in the first two, with gates ``ICGx5`` RVT, ``ICGx2`` RVT and
``ICGx1`` RVT, and takes group 3's pad out (gate ``ICGx4`` LVT). Group 3's ready side then
reads -4.2 ps in its own figures, because with the pad its bytes' capture hold at FF read
-1.9 ps: run 20's layout leaves that group no window that meets both.

Port paths before and after
---------------------------

Worst slack per W register lane group (0 / 1 / 2 / 3) and of the other port registers,
from the sign-offs of run 23 (release 2.0) and run 33, and the func census at SS:

.. list-table::
   :header-rows: 1

   * - path
     - run 23 (ps)
     - run 33 (ps)
   * - ready side, setup at SS
     - +15.1 / +18.3 / +25.6 / +19.9
     - +12.5 / +22.8 / +47.7 / +21.4
   * - pin side, setup at SS
     - +87.0 / +85.4 / +81.7 / +90.7
     - +76.5 / +52.9 / +73.0 / +50.0
   * - ready side, capture hold at SS
     - +9.3 / +5.9 / +24.0 / +17.9
     - +21.1 / +23.6 / +22.0 / +33.4
   * - ready side, capture hold at FF
     - +7.8 / +9.0 / +15.8 / +3.3
     - +10.8 / +15.4 / +12.8 / +14.2
   * - ``loaded`` and ``held``, capture hold at FF
     - +3.4
     - +9.2
   * - ``vin_valid`` paths, setup at SS
     - +26.8
     - +47.7
   * - func endpoints under +30 ps at SS
     - 232 (231 from ports)
     - 228, all from ports

The port paths are not fewer under +30 ps. They are placed, buffered and skewed by rule
now, and their margins are set on the routed database, so a change elsewhere no longer
moves them by the 20 to 30 ps that runs 21 and 22 saw; runs 29 and 30 show that a new tree
still moves them.

.. image:: images/run33_final.png

What failed or went unchecked
-----------------------------

- The W register bytes under their own pins (runs 24 and 25), which the plan asked for,
  missed capture hold by up to 24 ps; they stand beside the control group instead.
- The chain move failed twice (runs 29 and 30); the chains stay at 5.5%.
- The ECO's hold repair adds about 900 buffers (878 in run 33), most of them to endpoints in shift and func
  at FF that the extraction reads between 0 and 10 ps; the placed cells rose from 48,844 to
  about 50,300. Their causes were not broken down.
- The flow's own estimates before routing read the ready ports' paths in capture up to
  30 ps away from the extraction, so the clock tree stage's delays are only a first guess.
- Runs 24 to 33 were judged by the slack check alone, and run 29 also by rtl, structure,
  crossings and clocks; the whole sign-off ran in run 34 (below).

Runs 34 and 35: the whole sign-off
----------------------------------

Run 34 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``8d46010``. Its
layout equals run 33's (the same final netlist). The sign-off failed one check::

    FAIL  clocks       42 of 44 items passed, 1223 s
            fail port_skew/func/SS/core_clk: 0.044201 ns (at most 0.04165), u_write_path.g_lane[23].u_combine_lane.wdata[1]$_DFFE_PP_/CLK at 0.3762, mean 0.332; 64 of 888 port registers over
    SIGNOFF FAIL xfb_1200 (not signed off): 27 passed; failed: clocks

The W register bytes are port registers, and the ECO stage's two buffers in front of lane
group 2's gate put them 44.2 ps after the port registers' mean, against 5% of the period.
The other checks passed, with setup +10.7 ps and hold +7.5 ps as in run 33, and so did
the own checks: 50,263 placed cells, SLVT 5.4%, shift skew 68.5 ps at SS, own IR at 1.25
times 2.65 / 2.83% functional and 2.87 / 2.68% for the BIST of descriptor bank 0, the
sign-off's IR 2.15 / 2.30% with the feed check passing, and every release target but the
chains. The hand-off and the release run were not made.

Commit ``9fe7dc0`` (run 35) keeps each group's latest byte within 37.65 ps of the mean
clock arrival of the sampled flops in func at SS when it sets the delays. Lane group 2 now
takes one buffer and ``ICGx5`` RVT, its latest byte 29.1 ps after that mean, and the
flow's extraction reads setup +3.6 ps and capture hold +7.5 ps. On the main work tree's
layout of this commit the sign-off's clocks and slack checks passed::

    PASS  slack        72 of 72 items passed, 526 s
    PASS  clocks       44 of 44 items passed, 1497 s
    figures: period_ns=0.833 setup_slack_ns=0.008144 hold_slack_ns=0.005068

Setup is +8.1 ps, 1.9 ps under the +10 ps target, and hold +5.1 ps. Its whole sign-off on a
clean checkout was started and had not finished when this record was written.
