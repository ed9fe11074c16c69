BIST drop at the descriptor banks, measured and diagnosed
=========================================================

Run 09 measures the static drop of memory BIST on the release 1.0 database and finds
where it accrues, before any change. The database is run 08's, the release build of
``904555b``. The checks are those of commit ``ef0011b``::

  make ir-drop-bist CHECK_STAGE=6_final
  make ir-diagnose CHECK_STAGE=6_final

Measured load
-------------

The BIST load is now the BIST mode's own. A memory BIST run on the final netlist
(11,528 core cycles) dumps its activity, and each macro reports the window of its own
march. In its window the macro under test takes 1,280 gated clock edges in 1,280 cycles
(640 in 640 for a bank), and no other macro is clocked. Each macro in turn is the macro
under test, with the cells' activity from the dump and every macro at 4 mW times its
edge rate, all at 1.25 times, over the 16 bump offsets. The load is 19.7 to 20.6 mW,
of which 5.0 mW is the macro under test and most of the rest the clock tree, which
BIST runs in full.

.. list-table::
   :header-rows: 1

   * - macro under test
     - VDD
     - VSS
   * - descriptor bank 0
     - 3.56% (fail)
     - 4.59% (fail)
   * - descriptor bank 1
     - 3.36% (fail)
     - 4.52% (fail)
   * - primitive buffers 0 to 3
     - 1.21% to 1.35%
     - 1.28% to 1.33%
   * - vertex caches 0 to 3
     - 1.20% to 2.01%
     - 1.28% to 1.80%

Both banks fail 3%, as the estimate of run 07 had predicted (4.76% on VSS, with the
whole functional load added). The functional load adds little at the banks: most of
their drop is their own current. This failure is the bad input of the new check.

Diagnosis
---------

The worst case is bank 0 on VSS at bump offset (0, 25 um). The grid was written as a
network at that offset, solved again with ngspice (the same 32.16 mV at the same node as
the IR script) and read by ``scripts/ir_path.py``::

  ir-path: u_patch_tracker.g_bank[0].u_descriptor_bank.u_macro VSS: 7.142 mA over 360 sink nodes
           on M4, 15 pin rows of 24 to 24 nodes, 0.249 to 0.250 um apart, 19.84 uA each
  ir-path: layer  nodes  best_mv  mean_mv  worst_mv
  ir-path: M4       450    21.37    27.71     32.16
  ir-path: M6        80    19.38    26.92     31.51
  ir-path: M7        15    14.12    21.86     30.47
  ir-path: M8        10     6.37     9.20     14.10
  ir-path: M9         7     6.43     8.17      9.48
  ir-path: cuts   stacks  current_ma  worst_drop_mv  ohms_in_parallel
  ir-path: M4-M5     90       7.142           0.86            0.0664
  ir-path: M6-M7     20       7.142           3.48            0.1374
  ir-path: M7-M8     10       7.142           1.29            0.0588
  ir-path: M8-M9     28       5.161           0.38            0.0187
  ir-path: piece  drop_mv  drop_pct  length_um  from_um        to_um
  ir-path: M7       16.31     2.33      10.86  115.56,128.79  115.56,117.93
  ir-path: M8       14.01     2.00      30.39  115.72,118.28  146.11,118.28
  ir-path: along the path by layer: M7 16.31 mV, M8 14.01 mV, M6-M7 0.54 mV, M6 0.45 mV,
           M4-M5 0.44 mV, M5 0.16 mV, M7-M8 0.13 mV, M4 0.06 mV, M5-M6 0.04 mV, M8-M9 0.03 mV;
           sum 32.16 mV

The analysis spreads the macro's current evenly over its M4 pins, 24 nodes on each of
the 15 VSS pin rows, so no single node takes it. The cuts are not the cause either: each
layer pair over the bank passes the whole 7.1 mA through well under 0.2 ohm. The drop
is lateral, in two pieces:

- M7, 16.3 mV (2.33%). Each bank has one M7 strap of each net, over its middle. The VSS
  strap runs from 117.48 to 128.94 um and meets M8 only at its bottom end, where the VSS
  strap at 117.48 um crosses it. The next VSS strap on M8, at 130.28 um, lies 1.3 um
  above the strap's end. The current of the upper pin rows runs 10.9 um down this one
  0.544 um strap.
- M8, 14.0 mV (2.00%). M8 carries the current 30 um sideways to the M9 strap under the
  nearest VSS bump. It has one strap of each net every 12.8 um.

VDD shows the same two pieces (M8 14.50 mV over 57.5 um, M7 8.80 mV over 7.95 um, of
24.90 mV): its bank strap meets the VDD strap on M8 at 120.08 um, nearer its middle,
so its M7 piece is shorter. The picture shows the M7 and M8 straps over the two banks.

.. image:: images/run09_bank_grid.png

What follows
------------

Both pieces lie on the grid above the signal layers. M8 carries no signal wire, so a
second M8 strap of each net in each 12.8 um pitch halves M8's sideways resistance
everywhere, and a VSS strap placed over the top of the banks' M7 VSS straps feeds them
from both ends. Vias to M7 and M9 at the crossings of their own nets join the new
straps. Neither needs a cell, a pin or a signal wire to change. Run 10 records that ECO.
