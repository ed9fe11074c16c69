=============================
Bunbury-XFB integration notes
=============================

``xfb`` is one flat hardened block, placed eight times on the chip, one copy per
shader engine. Every copy uses the same views and needs nothing at the top beyond
what is listed here. Its north edge faces the neighbouring cluster interface, whose
pin order it follows, and its west edge carries the register, test, clock and reset
pins. The ports and registers are specified in *Bunbury-XFB interface* and the design
in *Bunbury-XFB specification*.

Views
=====

``make handoff`` builds every view from the release database into
``build/handoff/``, after ``make signoff`` (or ``make final`` and ``make own-checks``).
``make handoff OUTLINE=narrow`` builds the narrow derivative's views into
``build/handoff-narrow/`` after ``make signoff OUTLINE=narrow``. Figures in these notes
come from run 44, the sign-off run of release 2.1, whose main-outline layout release 2.2
rebuilds byte for byte, unless another run is named.

These notes describe release 2.2 (commit ``d1f2ea5``). The head carries the vertex input's
mend for a first beat waiting in the skid buffer. Its new layouts of both outlines (runs
80 and 81) are signed off and meet the release targets, but they are not a release: no
release run was made and no hand-off views were written for them, and their clock
insertion delays, hold buffer counts and drops differ from the figures below and are not
given here. Release 2.2 itself does not have the mend: with the ring full and the AXI side stalled, a one-beat vertex that waits in the
skid buffer can take the forced restart of a later ``ENABLE`` rise, which drops one
triangle and shifts the next strip by a vertex, and its link error and
``STATUS.VERTEX_OPEN`` follow the buffer instead of the port (*run record 74*).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - file
     - contents
   * - ``xfb.gds``
     - the layout, M1 to M9, merged with the SRAM macros' pins and outlines from the kit,
       which provides no other layout for them
   * - ``xfb.lef``
     - the abstract: outline, pins (north on M5, west on M4), obstructions on M1 to
       M7 and the power straps on M8 and M9
   * - ``xfb_slow.lib``, ``xfb_typical.lib``, ``xfb_fast.lib``
     - one timing model per corner, SS (0.63 V, 100 C), TT and FF (0.77 V, 0 C), each
       written in a session of its own from the functional constraints without a
       driving cell on the inputs, so the chip's drivers are counted once. The SRAM
       macros have typical views only, so their arcs in the SS and FF models are
       estimates, and the timing model leaves out exceptions given with ``-through``
       or ``-to``.
   * - ``xfb.v``
     - the scan-inserted netlist, tap, fill and decap cells left out
   * - ``scan_chains.csv``
     - the chain and group definitions: for each chain its ``scan_in`` and ``scan_out``
       bits, group, scan clock and length, and its flops in shift order
   * - ``xfb.spef``
     - parasitics of the routed block, one extraction with the kit's rules
   * - ``xfb_func.sdc``, ``xfb_shift.sdc``, ``xfb_capture.sdc``, ``xfb_bist.sdc``
     - the constraints of each mode as the final database resolves them, every value
       written out. The committed sources in ``constraints/`` stay with the block.
   * - ``pin_order.csv``, ``pins.csv``
     - the pin order (``floorplan/pin_order.csv``), and each pin's layer and rectangle
       as the LEF gives them
   * - ``ir_drop.csv``, ``ir_map.png``
     - worst static drop per rail over the bump offsets and the current per rail, for
       the functional workload and the shift load at 1.25 times, and a drop map of the
       worse load
   * - ``ir_bist.csv``
     - worst static drop per rail over the bump offsets with each of the ten macros in
       turn under memory BIST, at 1.25 times
   * - ``MANIFEST``
     - every file with its size

Release 2.2: the narrow derivative
----------------------------------

Release 2.2 adds a second outline of the same block for a chip with a 5:4 shader-engine
slot: 215.406 by 172.26 um, the same area as the main outline's 243.648 by 152.28 um. A
chip uses one of the two. The function, the ports, the register map, the pin order, the
pins' layers, the clocks, the constraints, the port budgets and the bump array are
release 2.1's; the netlist is the same RTL's. The main outline's views are release 2.1's.
The narrow outline's views are its own, with ``narrow`` in their folder:

- The pins keep their order, north pins on M5 and west pins on M4, at new places: the
  north edge holds 635 pins in 215.4 um, the lanes of stripes 1 and 2 and the control
  group at a least pitch of 0.288 um (six tracks), those of stripes 0 and 3 at 0.384 um
  or more. The places are in ``floorplan/pin_places_narrow.csv`` and, with each pin's
  rectangle, in the hand-off's ``pins.csv``.
- The clock trees are the derivative's own. Insertion delays of run 65's layout, the same in run 71, the mean
  over each clock's registers in the sign-off timing (``make insertion-delays``):

  .. list-table::
     :header-rows: 1
     :widths: 30 20 20 20

     * - clock
       - SS
       - TT
       - FF
     * - ``core_clk`` (``func``, ``bist``)
       - 319.1 ps
       - 237.0 ps
       - 190.8 ps
     * - ``fabric_clk`` (``func``, ``bist``)
       - 295.5 ps
       - 217.3 ps
       - 171.5 ps
     * - ``scan_clk0`` (``capture``)
       - 312.7 ps
       - 233.5 ps
       - 188.4 ps
     * - ``scan_clk1``
       - 312.1 ps
       - 227.6 ps
       - 179.1 ps
     * - ``scan_clk2``
       - 314.9 ps
       - 231.6 ps
       - 184.4 ps
     * - ``scan_clk3``
       - 304.5 ps
       - 226.7 ps
       - 182.4 ps

- The W register bytes are clocked after the port registers' mean by the delay in front
  of their lane group's gate: the latest byte of lane groups 0 to 3 by 10.2, 46.2, 36.1
  and 27.6 ps at SS in ``func`` (the ECO stage's figures for run 53, whose choices run 65
  repeats on the same routed database).
- The port timing is the derivative's own, within the same budgets; the chip times its
  partners against the narrow Liberty views and SPEF. The sign-off's ``slack`` check reads
  +12.0 ps of setup at SS and +6.4 ps of hold at FF (runs 65 and 71).
- The workload draws 33.15 mW at TT (27.62 pJ a core cycle) in the sign-off ``power``
  check of runs 65 and 71; 15.87 mW of it was in the SRAMs in run 53's power check, on the same cells. The static drop of the workload is 1.99% on VDD and
  2.06% on VSS at its worst offsets in the IR script, within 2.4%.
- The static drop of every load at 1.25 times is within the block's 3% (run 65): the
  functional workload 2.45% / 2.53%, shift 1.08% / 1.22% and the worst memory BIST, of
  descriptor bank 0, 2.61% / 2.66% on VDD / VSS. The descriptor banks' M7 straps are joined
  to the M8 straps beside them in this outline (*Bunbury-XFB specification*, section Power
  grid).

Release 2.1
-----------

Release 2.1 is a new layout at the same 833 ps core clock. The function, the ports, the
register map, the outline, every pin with its layer and rectangle, the pin order, the
power grid and the LEF are release 2.0's, so a copy takes release 2.0's place in the
floorplan without change. The RTL differs only in the clock of stream 1's start address,
44 flops that move from shift group 1 to group 2, so that the 16 chains are 1,001 to
1,041 flops, within 4.0% (*Bunbury-XFB specification*, section Shift groups). The
netlist, the placement, the clock trees and the wiring are new, so the GDS, the netlist,
the chain table, the SPEF, the Liberty views and the resolved constraints replace
release 2.0's.

The AXI and vertex link port registers are now placed by design under the control group
of pins, the W register's clock delays are set on the routed database, and the
B-response registers hang on the clock tree where their setup and hold window is widest
(*Bunbury-XFB specification*, sections Port registers and Clock structure). Four things
reach the chip:

- The insertion delays of every clock moved (`Clocks`_). At SS the sign-off timing of
  run 44 reads 325.2 ps for ``core_clk`` and 296.2 ps for ``fabric_clk``, against
  release 2.0's 319.0 and 295.5 ps. The chip balances its ``core_clk`` and
  ``fabric_clk`` branches and its scan clocks to the new figures.
- The port timing moved with the registers, within the unchanged port budgets, so the
  chip must time its partners against the new Liberty views and SPEF.
- The W register bytes, whose outputs drive ``axi_wdata`` and ``axi_wstrb``, are
  clocked after the port registers' mean arrival by the delay in front of their lane
  group's gate, by up to 35.0 ps at SS in ``func`` (lane group 2, the ECO stage's figure
  for run 44). The sign-off lists them as registers clocked apart for pin timing. Their
  outputs' timing includes the delay, so the Liberty views and the SPEF carry it, and
  the other 632 port registers lie within 25.3 ps of the mean at SS (limit 41.65 ps).
- The scan clock pads in front of the block's clock muxes are set again on the
  extracted wires of the routed database. The groups' mean arrivals in ``capture`` then
  lie 13.6 ps below the latest group's in sum, where the clock tree stage's pads alone
  left 41.4 ps (run 44). The 20 ps allowed between the scan clock ports stands.

Release 2.1 meets every target of the block (*Bunbury-XFB specification*, section
Implementation targets): setup +10.0 ps at SS, hold +5.9 ps at FF, and the chains within
5%, which release 2.0 missed with hold in ``capture`` at +3.3 ps and chains at 5.5%.

Release 2.0
-----------

Release 2.0 is the 1.2 GHz speed grade of the block, with ``core_clk`` at 833 ps. The
function, the ports, the register map, the outline, every pin with its layer and
rectangle, the pin order and the M9 straps are release 1.2's, so a copy takes release
1.2's place in the floorplan. The LEF is release 1.2's but for the M8 straps, which
carry a second pair in each pitch over the vertex caches and over the north band in
place of the pair over the descriptor banks. Everything else is new and replaces
release 1.2's: the GDS, the netlist, the chain table, the SPEF, the Liberty views and
the resolved constraints.

Three changes reach the chip:

- The core clock runs at 833 ps, and the port budgets keep their picoseconds
  (*Bunbury-XFB interface*).
- The insertion delays of every clock are new (`Clocks`_), so the chip balances its
  ``core_clk`` and ``fabric_clk`` branches and its scan clocks to the new figures.
- The write response bound is counted in core cycles and so shrinks in nanoseconds
  (`Write responses`_).

Release 2.0 misses two of its targets, which are open: hold in ``capture`` at FF reads
+3.3 ps against +5 ps, and the chain lengths differ by 5.5% of the shortest against 5%
(*Bunbury-XFB specification*, section Implementation targets).

Release 1.2
-----------

Release 1.2 is a new implementation of release 1.1's RTL, from synthesis onward, with
ECO 1's grid over the descriptor banks in its power grid. It places 47,731 standard
cells instead of 51,929, most of them RVT, and draws less power outside the SRAMs. The
outline, every pin with its layer and rectangle, the pin order and the M9 straps equal
release 1.1's, and the mean insertion delays of ``core_clk`` and ``fabric_clk`` are
within 2.5 ps of release 1.1's (run 15: 334.5 / 248.1 / 199.8 ps and 296.2 / 217.7 /
171.5 ps at SS, TT and FF), so a copy drops in its place and the chip's balance of the
functional clocks stands. The LEF is release 1.1's but for two obstruction layers,
RVTN and RVTP over the whole outline, as for LVTN and LVTP. Everything else is new and
replaces release 1.1's: the GDS, the netlist, the chain table, the SPEF, the Liberty
views and the resolved constraints. The scan clocks' insertion delays moved, because
the four groups are balanced in capture since release 1.2, so the tester's scan clocks,
whose ports have 40% of the shift period, saw new figures.

Release 1.1
-----------

Release 1.1 is ECO 1, a metal-only change of the release 1.0 database. It adds one VDD
and one VSS strap on M8, 1.6 um wide, over the descriptor banks (y 123.90 to 125.50 um
and 126.50 to 128.10 um, x 88.56 to 155.06 um), with 9 vias to M7 straps and 10 to M9
straps of the same nets. Cells, placement, pins, the LEF, the netlist, the chain table,
the pin order and every signal and clock wire are release 1.0's. The GDS, the SPEF and
the three Liberty views change, because the new straps load the M7 wires below them:
arcs and slacks move by up to 1 ps. They replace release 1.0's, and a chip that has
integrated release 1.0 must take the new Liberty views and SPEF into its timing. The
resolved constraints of shift and capture name other reference registers for some port
budgets, since the register nearest the mean clock arrival has moved.
``ir_bist.csv`` is new, and the IR results come from a finer sweep of bump offsets.

Placement
=========

Each copy is placed with its north edge facing its cluster interface, whose pins
follow the order of ``floorplan/pin_order.csv``. A mirrored copy (FN) reverses that
order from west to east, so it needs a mirrored neighbour. M8 and M9 over the block
carry its power straps only, and no chip signal crosses the block.

The port timing in *Bunbury-XFB interface* assumes that every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output sees 5 fF. A chip route that loads an output
more, or drives an input more weakly, must be timed at the top.

The input and output delays of each interface count from the clock as it arrives at
the block's registers: each is given with ``-reference_pin`` on the clock pin of a
register whose arrival is the mean of its clock's registers. The chip must therefore
clock each partner's registers at that insertion delay, as listed below, and a copy
whose partner is clocked earlier or later loses or gains the difference.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - port
     - period
     - requirement at the port
   * - ``core_clk``
     - 0.833 ns
     - runs in ``func`` and ``bist``, and during every reset
   * - ``fabric_clk``
     - 2.0 ns
     - asynchronous to ``core_clk``. Runs in ``func`` and ``bist``, and during
       every reset
   * - ``scan_clk0`` to ``scan_clk3``
     - 5.0 ns
     - held low in ``func`` and ``bist``. In ``shift`` ``scan_clk<g>`` rises at
       g x 1.25 ns in each period. In ``capture`` the four rise together, and their
       arrival at the block's ports must lie within 20 ps of each other.

Insertion delay from each clock port to the block's registers, the mean over the
registers, after the clock trees, from the sign-off timing of run 44. Every figure is
new in release 2.1: ``core_clk`` arrives 6.2 ps later at SS than in release 2.0 (319.0 /
236.9 / 191.0 ps), and ``fabric_clk`` within 0.7 ps of release 2.0's (295.5 / 217.3 /
171.6 ps). The scan clocks are padded so that the four groups capture together, and the
table gives ``capture``. Shift reads the same figures within 0.2 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 20

   * - clock
     - SS
     - TT
     - FF
   * - ``core_clk`` (``func``, ``bist``)
     - 325.2 ps
     - 241.6 ps
     - 194.8 ps
   * - ``fabric_clk`` (``func``, ``bist``)
     - 296.2 ps
     - 217.9 ps
     - 172.0 ps
   * - ``scan_clk0`` (``shift``, ``capture``)
     - 309.6 ps
     - 226.0 ps
     - 178.6 ps
   * - ``scan_clk1``
     - 312.0 ps
     - 228.1 ps
     - 180.6 ps
   * - ``scan_clk2``
     - 306.3 ps
     - 229.2 ps
     - 185.3 ps
   * - ``scan_clk3``
     - 313.4 ps
     - 233.3 ps
     - 187.8 ps

All eight copies share these figures, so the chip balances its eight ``core_clk`` and
``fabric_clk`` branches to the same arrival at the pins. Each SRAM macro is clocked 35.1
to 72.1 ps ahead of the mean of the ``core_clk`` registers at SS through its own clock
gate, inside these figures (the flow's estimate at the clock tree stage of run 44).

The four scan clock pins stand beside the block's clock muxes on the west edge. They
are separate chip routes, so they must be routed as matched nets from one source to
meet the 20 ps limit. The capture constraints add the 20 ps to the 8 ps hold
uncertainty between different scan clocks (28 ps), so cross-group capture hold is
closed with it.

Write responses
===============

Each stream has eight places for outstanding bursts, and the full rate of 12 cycles per
triangle holds only while every write response comes within 124 core cycles of its AW
handshake. The bound is counted in core cycles, so it is 103 ns at 1.2 GHz where it was
124 ns at 1.0 GHz. The chip's AXI path from each copy through the crossbar to memory
and back must answer within 103 ns, or the copy runs slower. A crossbar that answers
in 124 ns, as release 1.x allowed, takes 149 cycles at the grade and gives 14.355
cycles per triangle. With one stream enabled the block keeps 6 cycles per triangle only
while responses come within 20 core cycles (16.7 ns). A later response slows the block
down and is not an error. The measured rates at other response times are in
*Bunbury-XFB interface*, section Write response time.

Resets
======

``core_rst_n`` and ``fabric_rst_n`` are active low and asynchronous at the pins. Both
clocks must run while either reset is low. ``core_rst_n`` must stay low for at least
32 ``core_clk`` cycles and ``fabric_rst_n`` for at least 16 ``fabric_clk`` cycles
(32 ns each). Either may be asserted alone, and both together act as each would
alone, so the chip needs no order between them. Each is synchronized in its own domain and releases after the
second rising edge of its clock at which the pin is high, so the block takes its first
transfer on a port at the third edge. The behaviour of each reset alone, and the first
transfer after each, are specified in *Bunbury-XFB interface*, section Resets. Both
resets pass in simulation on the release netlist at core periods of 1.0 and 0.833 ns
(``make reset-x`` and ``make reset-grade``, run 44).

The vertex link's partner (the domain-shader output) and the AXI partner (this copy's
crossbar port) must be reset with ``core_rst_n``: in reset whenever it is low, and
released no earlier. A core reset then abandons the traffic on both links together,
and neither partner resumes a transfer from before it. The AHB-Lite fabric is reset
with ``fabric_rst_n`` and must not start a transfer before the third ``fabric_clk``
edge after its release.

In ``shift`` and ``capture`` both resets must be held high, because in test mode the
pins drive the block's resets directly.

Test
====

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 12 48

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_mode``
     - other inputs
   * - ``func``
     - 0
     - 0
     - 0
     - ``scan_in`` 0
   * - ``shift``
     - 1
     - 1
     - 0
     - functional inputs held constant, functional outputs not strobed
   * - ``capture``
     - 1
     - timed
     - 0
     - functional inputs applied and outputs strobed at 40% of the shift period
   * - ``bist``
     - 0
     - 0
     - 1
     - ``core_clk`` at 0.833 ns

Scan
----

There are 16 chains, four per shift group. Chain c runs from ``scan_in[c]`` to
``scan_out[c]`` on ``scan_clk<c/4>`` (rounded down), and the chain definitions
(``scan_chains.csv``) give its length, 1,001 to 1,041 flops. Its inversion follows from
the netlist (*Bunbury-XFB interface*, section Scan). A pattern is shifted at 200 MHz
with the four clocks staggered, for as many cycles as the longest chain.

``scan_en`` changes only while every scan clock is quiet, in this order:

- Shift to capture: ``scan_en`` falls no earlier than group 3's last shift edge and
  no later than 2.0 ns (40% of the shift period) after it. The capture pulse, all four
  clocks together and high for 2.5 ns, comes at least one shift period (5.0 ns) after
  group 3's last shift edge.
- Capture to shift: ``scan_en`` rises no earlier than the capture edge and no later
  than 2.0 ns after it. The first shift edge (group 0) comes at least one shift period
  after the capture edge, and the stagger resumes from there.

These windows are the ones that the capture constraints time: ``scan_en`` has 0 to
2.0 ns of external delay against the aligned scan clocks and must be stable one
period later. A ``scan_en`` that changed while groups 2 and 3 still shift would load
functional data into their chains.

The block has no scan-input decoder, so the tester drives ``scan_in`` directly.

Memory BIST
-----------

The BIST tests all ten SRAM macros in functional mode, at the core clock, one macro at a
time:

1. Bring the block to idle (``CTRL.ENABLE`` 0 and ``STATUS.IDLE`` 1), or hold it in
   core reset.
2. Set ``bist_mode`` to 1, with ``test_mode`` and ``scan_en`` at 0.
3. After at least 4 ``core_clk`` cycles, raise ``bist_start`` and keep it high for at
   least 4 cycles.
4. Wait for ``bist_done``, which rises within 16,384 ``core_clk`` cycles, and read
   ``bist_fail`` and ``bist_fail_map`` from the pins or from ``STATUS``.
5. Lower ``bist_start``, then ``bist_mode``. Functional operation resumes without a
   reset.

``STATUS`` and the pins report pass or fail per macro in ``bist_fail_map`` (bits 0 to 3
the vertex caches, 4 to 7 the primitive buffers, 8 and 9 the descriptor banks). Memory
BIST and a shift through every chain pass in simulation on the release netlist (run 44):
``make bist-netlist`` with and without injected faults, at core periods of 1.0 and
0.833 ns, and ``make scan-shift``.

Each macro's clock is gated and runs only in the cycles in which it is accessed, so
BIST, which accesses the macro under test in every cycle, is that macro's heaviest load.
The project's IR check judges it against 3% with each macro in turn under test (below).

Power
=====

The supplies are VDD and VSS, fed from the chip's bump array over the block. The
block is designed for a 50 um array with VDD and VSS alternating in a checkerboard,
landing at any offset. Its IR results are the worst over 200 offsets, in 5 um steps
over one period of the array. Each bump lands on a pad at least 20 um square, which must connect to every M9
strap of the bump's net beneath it and to no strap of the other net (the strap pitch
is given in *Bunbury-XFB specification*, section Power grid). The IR results assume
exactly that pad, fed along each of those straps under it. M8 and M9 carry the
block's power straps only (1.6 um wide at a 12.8 um pitch per net, with a second pair
in each pitch on M8 over the vertex caches and over the north band), and the chip
reaches the block through M9 alone.

The 3% per rail is the block's own share of the chip's drop budget, counted from its
bumps down at 1.25 times the heavier of its functional and shift loads, and since
release 1.1 also under memory BIST of each macro. The drop in
the package and bumps above them adds to it, so the chip's budget must leave the block
its 3%.

The workload's power at TT in the sign-off, with the energy of one core cycle:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - release 2.1, 1.2 GHz (run 44)
     - release 2.0, 1.2 GHz (run 23)
     - release 1.2, 1.0 GHz (run 15)
   * - the whole block
     - 33.10 mW, 27.57 pJ a cycle
     - 32.97 mW, 27.46 pJ a cycle
     - 25.75 mW, 25.75 pJ a cycle
   * - outside the SRAMs
     - 17.59 mW, 14.65 pJ a cycle
     - 17.31 mW, 14.42 pJ a cycle
     - 12.97 mW, 12.97 pJ a cycle

The static drop of release 2.1:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - load, run 44
     - current per rail
     - worst drop, VDD / VSS
   * - functional long-strip workload at TT (sign-off), 1.0 times, each rail at its worst
       offset (VDD 35, 55 um; VSS 45, 5 um)
     - 33.10 mW, 47.3 mA
     - 1.85% / 2.09% (limit 2.4%)
   * - functional workload, 1.25 times (project's check)
     - 38.03 mW, 54.3 mA
     - 2.46% / 2.63% (limit 3%)
   * - shift load, 1.25 times (project's check)
     - 26.66 mW, 38.1 mA
     - 1.22% / 1.14% (limit 3%)
   * - memory BIST of a descriptor bank, 1.25 times
     - 25.22 to 25.24 mW, 36.0 to 36.1 mA
     - 2.84% / 2.65% at bank 0, 2.69% / 2.59% at bank 1 (limit 3%)
   * - memory BIST of a primitive buffer, 1.25 times
     - 25.12 to 25.31 mW, 35.9 to 36.2 mA
     - 1.94% to 2.32% / 2.04% to 2.47% (limit 3%)
   * - memory BIST of a vertex cache, 1.25 times
     - 24.41 to 24.80 mW, 34.9 to 35.4 mA
     - 1.93% to 2.22% / 2.03% to 2.30% (limit 3%)

Memory BIST of descriptor bank 0 is the heaviest load on both rails.

The SRAMs count 4 pJ an access at the core clock, 4.8 mW at an access in every cycle at
1.2 GHz, scaled by the access rate: 50% for the primitive buffers, 16.5% for the vertex
caches and 0.3% to 0.4% for the descriptor banks in the functional workload, 1 mW each
in shift, and 4.8 mW for the macro under BIST, whose march clocks it in every cycle
while the others are idle. The BIST load takes the cells' activity from a BIST run on
the final netlist over that march, scaled from that run's 1.0 ns to the grade's clock.
The sign-off power check counts each macro by the same rule, as nearly as one figure per
macro type allows: each large macro gets 0.737 mW on top of what its view charges for
its gated clock, and the banks, whose views exceed their rule figure, get nothing
(*Bunbury-XFB specification*, section SRAM power in the sign-off). With release 2.0's
views primitive buffer 3 counted its rule figure of 2.4 mW and every other macro more;
release 2.1 keeps the same top-up.
The project's check counts its own sum of cell and SRAM power, with each SRAM at its
rule figure, so its functional load is not 1.25 times the sign-off's total. It writes
its current per rail to ``ir_drop.csv``.

Release 2.0 (run 23)
--------------------

The same loads on release 2.0:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - load, run 23
     - current per rail
     - worst drop, VDD / VSS
   * - functional long-strip workload at TT (sign-off), 1.0 times, each rail at its worst
       offset (VDD 35, 55 um; VSS 45, 5 um)
     - 32.97 mW, 47.1 mA
     - 1.88% / 2.08% (limit 2.4%)
   * - functional workload, 1.25 times (project's check)
     - 37.68 mW, 53.8 mA
     - 2.54% / 2.63% (limit 3%)
   * - shift load, 1.25 times (project's check)
     - 26.34 mW, 37.6 mA
     - 1.19% / 1.11% (limit 3%)
   * - memory BIST of a descriptor bank, 1.25 times
     - 25.14 to 25.15 mW, 35.9 mA
     - 2.85% / 2.66% at bank 0, 2.72% / 2.61% at bank 1 (limit 3%)
   * - memory BIST of a primitive buffer, 1.25 times
     - 24.87 to 25.22 mW, 35.5 to 36.0 mA
     - 2.05% to 2.39% / 2.08% to 2.48% (limit 3%)
   * - memory BIST of a vertex cache, 1.25 times
     - 24.33 to 24.72 mW, 34.8 to 35.3 mA
     - 2.04% to 2.22% / 2.08% to 2.30% (limit 3%)


Release 1.2 (run 15)
--------------------

The same loads on release 1.2 at 1.0 GHz, with the SRAMs at 4 mW an access every cycle:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - load, run 15
     - current per rail
     - worst drop, VDD / VSS
   * - functional long-strip workload at TT (sign-off), 1.0 times, each rail at its worst
       offset (VDD 35, 55 um; VSS 45, 5 um)
     - 25.75 mW, 36.8 mA
     - 1.638% / 1.888% (limit 2.4%)
   * - functional workload, 1.25 times (project's check)
     - 29.58 mW, 42.3 mA
     - 2.21% / 2.37% (limit 3%)
   * - shift load, 1.25 times (project's check)
     - see ``ir_drop.csv``
     - 1.31% / 1.24% (limit 3%)
   * - memory BIST of a descriptor bank, 1.25 times
     - see ``ir_bist.csv``
     - 2.68% / 2.56% at bank 0, 2.53% / 2.48% at bank 1 (limit 3%)
   * - memory BIST of a primitive buffer, 1.25 times
     - see ``ir_bist.csv``
     - 1.70% to 2.11% / 1.79% to 2.27% (limit 3%)
   * - memory BIST of a vertex cache, 1.25 times
     - see ``ir_bist.csv``
     - 1.70% to 2.26% / 1.79% to 2.32% (limit 3%)
