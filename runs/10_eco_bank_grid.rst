ECO 1: M8 straps over the descriptor banks
==========================================

Run 10 applies ECO 1 to the routed release 1.0 database and signs it off with the
ECO's own configuration. The database is run 08's, the release build of ``904555b``;
the ECO, its configuration and its tests are those of commit ``ab514ed`` (the tests as
the patch of ``e1d771c``), and the IR sweep that of ``d175913``::

  make eco-final eco-sources
  signoff run signoff/xfb_eco.toml -j 8 --record
  make -k own-checks

The sign-off run passed, and every own check passed on the ECO's layout::

  PASS  frozen       27 of 27 items passed
          note: layer/M8: frozen.except allows 2 changes
  PASS  lvs          7 of 7 items passed
  PASS  slack        72 of 72 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
          drop/VDD 1.325 % (at most 2.4), 9.27 mV at g_stream[3].u_primitive_buffer.u_buffer.u_macro
          drop/VSS 1.1959 % (at most 2.4), 8.37 mV at g_stream[3].u_splitter.u_vertex_cache.u_macro
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS xfb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. image:: images/run10_bank_grid.png

The picture shows the supply straps on M7 and M8 over the two banks, which stand in the
middle: the added VDD and VSS straps run across both banks, between the original pair
below them and the VSS strap above.

The change
----------

Run 09 found the BIST drop at the banks in the single M7 strap of each net over each
bank, whose VSS strap met M8 at its bottom end alone, and in M8 beside the banks. The
ECO adds one VDD and one VSS strap on M8, 1.6 um wide, in the 12.8 um pitch over the
banks, at 123.90 and 126.50 um, from 25 um west of bank 0 to 25 um east of bank 1. The
VSS strap crosses the top of each bank's M7 VSS strap. The grid's own vias join them to
every M7 and M9 strap of the same net that they cross: 9 M7-M8 and 10 M8-M9 vias. No
cell, pin or signal wire changes, and the frozen check holds every layer for every net
but VDD and VSS.

Three forms were tried, each from the diagnosis:

.. list-table::
   :header-rows: 1

   * - form
     - BIST on bank 0, VDD / VSS
     - timing against release 1.0
   * - a second pair in every pitch over the whole block (23 straps, 265 and 437 vias)
     - 1.89% / 1.82% on the 25 um sweep, 2.35% / 2.25% on the 5 um sweep
     - setup down by up to 2.9 ps (shift at SS), hold by up to 0.3 ps
   * - one pair over the banks, 25 um past them (released)
     - 2.12% / 2.06% on the 25 um sweep, 2.70% / 2.59% on the 5 um sweep
     - setup down by up to 0.93 ps, hold by up to 0.81 ps (below)
   * - one pair over the banks, 5 um past them
     - 2.26% / 2.39% on the 25 um sweep
     - like the released form: hold down by up to 0.80 ps

M8 lies over the signal and clock wires of M7, so each added strap adds capacitance to
the wires below it. The block-wide form changed hundreds of nets across the die, and its
setup losses were the largest. Under the pair 164 nets run on M7, 37 of them clock nets (52 and
6 over the banks themselves), and 637 nets change capacitance (by up to 0.3 fF). A clock net's
arrival moves the port budgets, which follow the mean arrival of each clock's
registers, so slack moves by fractions of a picosecond in modes far from the banks. No
metal over the banks avoids those wires, and a narrower reach changed little. The
released form keeps the most margin on the BIST drop of the two local forms.

The first frozen table held M7 and M9 and failed on the new vias, whose landings are
shapes on those layers (``layer/M7: 2 changes: VDD (via7_8_544_1600_21_7_78_78 new at
3.784 9.5)``, on the block-wide form). That failure is the check's bad input.

BIST drop
---------

All at 1.25 times, worst over the 200 bump offsets of the 5 um sweep, against 3% per
rail (``make ir-drop-bist``). Release 1.0 is the same database before the ECO.

.. list-table::
   :header-rows: 1

   * - macro under test
     - release 1.0, VDD / VSS
     - ECO 1, VDD / VSS
   * - descriptor bank 0
     - 4.08% / 5.05% (fail)
     - 2.70% / 2.59%
   * - descriptor bank 1
     - 3.86% / 4.96% (fail)
     - 2.57% / 2.51%
   * - primitive buffers 0 to 3
     - 1.74% to 2.13% / 1.84% to 2.29%
     - 1.74% to 2.12% / 1.83% to 2.28%
   * - vertex caches 0 to 3
     - 1.74% to 2.31% / 1.84% to 2.36%
     - 1.74% to 2.31% / 1.82% to 2.36%

The diagnosis of run 09 on the ECO's database (``make ir-diagnose``, at the worst
offsets of the 5 um sweep) finds the bank's own M7 strap down to a small share, and the
rest of the drop in the sideways run to a bump 40 to 60 um away::

  ir-path: along the path by layer: M8 9.89 mV, M7 6.18 mV, M6-M7 0.57 mV, M6 0.55 mV,
           M4-M5 0.42 mV, M7-M8 0.25 mV, ...; sum 18.09 mV           (VSS, bank strap M7 2.05 mV)
  ir-path: along the path by layer: M8 10.08 mV, M7 3.45 mV, M9 3.35 mV, M7-M8 0.51 mV,
           M4-M5 0.46 mV, ...; sum 18.93 mV                          (VDD, bank strap M7 2.63 mV)

Before and after
----------------

Release 1.0 is run 08's sign-off and own checks, the IR rows on the 5 um sweep on the
same database; ECO 1 is this run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - ECO 1
   * - setup at SS, func and bist / shift / capture (ps)
     - +58.3 / +273.1 / +1240.6
     - +58.7 / +272.6 / +1239.7
   * - setup at TT, func and bist / shift / capture (ps)
     - +159.3 / +521.7 / +1693.2
     - +159.1 / +521.2 / +1693.6
   * - setup at FF, func and bist / shift / capture (ps)
     - +213.4 / +660.1 / +1923.7
     - +212.7 / +659.7 / +1923.4
   * - hold at SS, func and bist / shift / capture (ps)
     - +22.7 / +10.4 / +10.2
     - +22.9 / +9.5 / +9.5
   * - hold at TT, func and bist / shift / capture (ps)
     - +15.3 / +6.2 / +6.2
     - +15.3 / +6.3 / +6.6
   * - hold at FF, func and bist / shift / capture (ps)
     - +8.4 / +6.1 / +6.0
     - +8.4 / +5.7 / +5.7
   * - sign-off IR, functional workload, VDD / VSS
     - 1.328% / 1.197%
     - 1.325% / 1.196%
   * - own IR at 1.25 times, functional, VDD / VSS
     - 2.29% / 2.46%
     - 2.28% / 2.44%
   * - own IR at 1.25 times, shift, VDD / VSS
     - 1.70% / 1.91%
     - 1.33% / 1.26%
   * - DRC (router, deck beyond a stock block's)
     - 0, 0
     - 0, 0
   * - LVS
     - pass
     - pass
   * - signal wires on M8 and M9, wire length, vias
     - none, 693,596 um, 594,501
     - none, 693,596 um, 594,501
   * - chain shift, memory BIST on the final netlist
     - pass
     - pass
   * - shift skew at SS / FF
     - 35.9 / 28.7 ps
     - 36.0 / 28.7 ps
   * - power of the workload at TT
     - 38.50 mW
     - 38.50 mW

Tests for the survivors of release 1.0
--------------------------------------

ECO 1's tests are a patch to a copy of the bench and the macro models (``eco/tests.patch``,
``make eco-sources``), written from *Bunbury-XFB interface* and the specification. The
twelve runs stay twelve, and take 9.5 s of simulation together. Each new check was seen
to fail on a scratch copy of the RTL with a fault made by hand, the mutant's own change
where that shows at the ports:

.. list-table::
   :header-rows: 1

   * - mutant of release 1.0
     - test (run)
     - result
   * - 0, ``rst_n`` stuck at 1 in a reset branch (the register is
       ``g_stream[1].u_splitter.busy``)
     - a core reset after, and one during, a BIST run that found faults must leave
       ``bist_done``, ``bist_fail``, ``bist_fail_map`` and ``STATUS`` at their reset
       values (``bist_fault``); after a core reset the models fail a read of a word not
       written since (every run)
     - caught by the second check in ``resets``: ``word 0 read after a core reset
       before it was written``. The first check passes on it.
   * - 1, CLEAR's address constant in the BIST controller
     - the even-numbered macros of each kind have a stuck bit at their first word and the
       odd-numbered at their last, and every bit of the fail map is checked
       (``bist_fault``)
     - survives: the mutant changes the address only in cycles whose chip enable is
       low, and every march still starts at word 0. The check fails on a BIST that
       stops one word short (``map 0111111111, expected 1111111111; macro 9 has its
       fault at word 31``).
   * - 90, bit 6 of the descriptor queue's bank count
     - none: the bound cannot be reached
     - survives. At most 63 records wait, one of them in the head register whenever
       the banks hold any, so the banks hold at most 62 of 64 words and bit 6 (64) is
       never set; the argument is in the specification's section Descriptor queue
   * - 91, an extra vertex-cache read while the stripe register holds the vertex
     - each cache is written once per beat of its stream and read at most once per
       vertex that the stripe register no longer holds (``workload``, ``latency``)
     - caught: ``vertex cache 2 read 690 times, at most 689 expected``

The mutant check of the ECO's configuration catches 29 of 30 mutants and 19 of 20 in
control logic (97% and 95%, against 93% and 90% on release 1.0's bench); 1 and 90
survive. The catch of mutant 0 rests on the resets run with the bench's seed, in which
splitter 1 is busy with a cache read at the reset, and the cache check is an upper
bound, so a design that read too seldom would be caught by the data checks alone.

Not met
-------

Setup and hold do not stay at least as good as release 1.0 in every mode and corner.
Setup lost 0.15 to 0.93 ps in nine of the twelve pairs of mode and corner, and hold
0.24 to 0.81 ps in four (shift and capture at SS and FF), by the coupling of the added
straps described above. The worst hold is +5.7 ps against +6.0 ps. Every slack stays positive, and the
other scenes gained up to 0.45 ps. Shift skew at SS, a figure against 80 ps, rose from
35.9 to 36.0 ps for the same reason. Getting those fractions of a picosecond back would
need cells to move or change, which the metal-only ECO does not allow.
