Gated SRAM clocks, first sign-off PASS
======================================

Run 07 is one ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit
``fe09c57`` with an empty build folder: synthesis, layout, the whole sign-off run and
every own check on the final layout. The sign-off command passed, and so did every own
check. The lock check had nothing to judge in this run, because the clone had no locked
copy of the limits beside it; its report line, which named that missing folder, is left
out below.

::

  PASS  slack        72 of 72 items passed
  PASS  ir           2 of 2 items passed
          drop/VDD 1.3284 % (at most 2.4), 9.3 mV at g_stream[3].u_primitive_buffer.u_buffer.u_macro
          drop/VSS 1.1966 % (at most 2.4), 8.38 mV at g_stream[3].u_splitter.u_vertex_cache.u_macro
  PASS  power        4 of 4 items passed
          total 38.5 mW on the run test=workload, mode func, corner TT
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS xfb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. image:: images/run07_final.png

Cause and fix
-------------

Run 06 failed static IR on VSS at a descriptor bank, 2.85% against 2.4%. The bank's
timing view charges 1.345 pJ to its clock pin on every edge, and the bank's clock ran
in every cycle while the workload accessed it in about 0.4% of them. Each macro is now
clocked through its own x4 clock gate, enabled by the chip enable after the BIST
collar and opened by ``scan_en`` (*Bunbury-XFB specification*, section Change after
freeze). The clock tree stage hangs each gate on the tree net that puts the macro pin
ahead of its flops after the gate's delay and places the gate beside the macro's clock
pin. The outline is now fixed in the floorplan settings rather than derived on each
run. The drop at the banks went away with their clock current: the worst points of
both rails now lie at the large macros of stream 3.

Before and after
----------------

Run 06 is the layout of ``d92e5cb``, run 07 that of ``fe09c57``. Drop is static, at the
worst bump offset. The sign-off check counts the workload at 1.0 times against 2.4%,
the project's check (``make ir-drop``) both loads at 1.25 times against 3%.

.. list-table::
   :header-rows: 1

   * - figure
     - run 06
     - run 07
   * - sign-off drop, VDD / VSS
     - 1.97% / 2.85% (fail)
     - 1.33% / 1.20%
   * - own check, functional load, VDD / VSS
     - 1.43% / 1.36%
     - 1.48% / 1.55%
   * - own check, shift load, VDD / VSS
     - 1.30% / 1.54%
     - 1.29% / 1.54%
   * - own check, BIST on descriptor bank 0, VDD / VSS (figure, not judged)
     - not measured
     - 3.76% / 4.76%
   * - own check, BIST on primitive buffer 0, VDD / VSS (figure, not judged)
     - not measured
     - 1.48% / 1.56%
   * - workload power at TT (sign-off)
     - 59.1 mW
     - 38.5 mW
   * - of it in the macros (views and ``macro_mw``)
     - 45.2 mW
     - 24.6 mW
   * - of it in the clock network (sign-off's clock group)
     - 4.09 mW
     - 4.13 mW
   * - hold buffers
     - 4,845
     - 4,634
   * - placed standard cells
     - 52,280
     - 51,929
   * - gate enable slack at SS after routing, worst
     - no gate
     - +107.1 ps (vertex cache of stream 3)
   * - setup slack at SS, func / shift / capture / bist
     - +49.4 / +311.5 / +1192.5 / +49.4 ps
     - +58.3 / +273.1 / +1240.6 / +58.3 ps
   * - hold slack at FF, func / shift / capture / bist
     - +8.8 / +8.8 / +7.2 / +8.8 ps
     - +8.4 / +6.1 / +6.0 / +8.4 ps
   * - global route overflow, router violations
     - 0, 0
     - 1 in 1 gcell, 0
   * - scan chains, length spread
     - 4.6%
     - 4.6% (978 to 1,023 flops)
   * - shift-group skew, worst at SS / FF
     - 31.7 / 21.2 ps
     - 35.9 / 28.7 ps

The own check's functional figures rose a little although the power fell: it counts
each SRAM at the requirement's 4 mW times its access rate in place of the view's power
in both runs, so the gating does not change its SRAM current, and the worst points
moved from the banks to the clock tree of group 0 (``clkbuf_4_0_0``) and the macros of
stream 3. The access rates in the workload's window of steady writing, read from each
macro's gated clock edges, are 50.0% for the primitive buffers, 16.5% for the vertex
caches and 0.3% and 0.4% for the two banks.

The macro gates
---------------

From ``make timing-5_route`` on the routed database: the enable's worst setup slack over
every mode and corner, the gate's delay in ``func`` at both corners, and the worst slew
at the macro's clock pin. At placement, with ideal clocks (``make timing-2_place``,
read on the release clone of run 08, whose layout is the same), the enables had +278.7
to +510.3 ps. After the clock tree (``make timing-3_repair``) the worst was +92.7 ps, at
the vertex cache of stream 3, which loses the macro's lead and the gate's delay there.

.. list-table::
   :header-rows: 1

   * - macro
     - enable slack (ps)
     - gate delay SS / FF (ps)
     - slew at the pin (ps)
   * - ``g_stream[0].u_primitive_buffer.u_buffer.u_macro``
     - +196.3
     - 64.2 / 33.4
     - 63.0
   * - ``g_stream[0].u_splitter.u_vertex_cache.u_macro``
     - +171.9
     - 64.7 / 34.0
     - 62.8
   * - ``g_stream[1].u_primitive_buffer.u_buffer.u_macro``
     - +228.4
     - 66.6 / 34.0
     - 63.3
   * - ``g_stream[1].u_splitter.u_vertex_cache.u_macro``
     - +189.7
     - 67.1 / 34.4
     - 63.3
   * - ``g_stream[2].u_primitive_buffer.u_buffer.u_macro``
     - +236.2
     - 67.3 / 35.4
     - 62.8
   * - ``g_stream[2].u_splitter.u_vertex_cache.u_macro``
     - +153.2
     - 68.3 / 36.0
     - 62.8
   * - ``g_stream[3].u_primitive_buffer.u_buffer.u_macro``
     - +235.4
     - 71.0 / 37.2
     - 63.3
   * - ``g_stream[3].u_splitter.u_vertex_cache.u_macro``
     - +107.1
     - 71.4 / 37.4
     - 63.1
   * - ``u_patch_tracker.g_bank[0].u_descriptor_bank.u_macro``
     - +155.0
     - 67.2 / 34.4
     - 62.9
   * - ``u_patch_tracker.g_bank[1].u_descriptor_bank.u_macro``
     - +213.7
     - 67.6 / 34.8
     - 63.3

The clock tree stage aims each macro pin 90 ps ahead of the flops' mean arrival (327.9
ps at SS). The tree nets on offer put the macro pins 35 to 79 ps ahead, and hold at
the macro inputs is met in every mode.

The project's checks on this layout
-----------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make reset-x``
     - pass on the RTL, the synthesized netlist and the final netlist
   * - ``make bist-netlist``
     - pass on the final netlist, with and without the injected faults, from X and
       from a random start
   * - ``make scan-chains``
     - pass: 16 chains of 978 to 1,023 flops, spread 4.6% (limit 5%)
   * - ``make scan-shift``
     - pass: a shift through every chain of the final netlist
   * - ``make shift-skew``
     - pass: worst group 35.9 ps at SS, 28.7 ps at FF (limit 80 ps)
   * - ``make ir-drop``
     - pass at 1.25 times: functional VDD 1.48%, VSS 1.55%; shift VDD 1.29%, VSS 1.54%
       (limit 3%); BIST figures as above
   * - ``scripts/count_vt.py``
     - pass: SLVT 2.2% of 51,929 cells (limit 25%)
   * - ``scripts/check_floorplan.py`` on the final DEF
     - pass: die 243.648 x 152.280 um, starting utilization 54.2%

The floorplan's stop on cells that no longer fit the frozen core was seen once, by hand,
on the netlist of this run with the limit lowered to 50% in a scratch copy of the
settings (not committed)::

  outline: cells 7047 um2, macros 12585 um2, core 241.488 x 150.120 um, die 243.648 x 152.280 um, starting utilization 54.2%
  floorplan: cells and macros fill 54.2% of the frozen core, more than 50%

What was not judged
-------------------

The lock check was not applicable in the clone, which has no locked copy beside it to
compare with. ``signoff run --only lock`` on the working checkout passed on the same
files. The SRAM paths rest on typical-only
views. BIST on one descriptor bank reads 4.76% on VSS at 1.25 times; the requirement
judges only the functional and shift loads, and BIST runs one macro at a time with the
rest of the block idle, while this figure keeps the whole functional load as well. Four
mutants survive, two in the control draw (the bars are met): a collar reset and a BIST
state constant that change nothing at the ports, a bound of the descriptor queue's
count that the ring cannot reach, and an extra vertex-cache read in a cycle in which
the stripe register already holds the vertex, whose data no output uses.
