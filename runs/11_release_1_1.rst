Release 1.1
===========

Run 11 is release 1.1, made from a fresh clone of commit ``153e1d3`` with an empty build
folder beside the project's locked limits: ``make signoff``, then ``make handoff``, then
``signoff run signoff/xfb_eco.toml --release``. ``make signoff`` rebuilt the release 1.0
layout from the committed RTL and scripts and signed it off with the release 1.0
configuration, applied ECO 1 to that database and signed it off with the ECO's
configuration, and ran every own check on the ECO's layout. Both sign-off runs and the
release run ended in SIGNOFF PASS, and every own check passed. The layouts and figures
equal those of runs 08 and 10; the record check compared them with ``runs/signoff.csv``.

::

  make signoff, release 1.0's configuration
  SIGNOFF PASS xfb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  make signoff, ECO 1's configuration
  SIGNOFF PASS xfb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff run signoff/xfb_eco.toml --release
  PASS  lock         1 of 1 items passed
  PASS  frozen       27 of 27 items passed
  PASS  lvs          7 of 7 items passed
  PASS  slack        72 of 72 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS xfb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. image:: images/run11_final.png

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
   * - setup slack at SS, func and bist / shift / capture
     - +58.7 / +272.6 / +1239.7 ps
   * - hold slack at FF, func and bist / shift / capture
     - +8.4 / +5.7 / +5.7 ps
   * - static drop of the workload (sign-off, bumps at (0, 75 um)), VDD / VSS
     - 1.33% / 1.20%
   * - static drop at 1.25 times over 200 bump offsets, functional / shift, VDD / VSS
     - 2.28% / 2.44%, 1.33% / 1.26%
   * - BIST drop at 1.25 times, descriptor banks / primitive buffers / vertex caches,
       worst of VDD and VSS
     - 2.70% / 2.28% / 2.36% (limit 3%)
   * - workload power at TT
     - 38.5 mW
   * - synthesized cells, placed standard cells
     - 40,589, 51,929
   * - coverage, lines and branches
     - 99.6%, 99.7%
   * - mutants caught, all and control (ECO 1's tests)
     - 97%, 95%
   * - rate, latency, one stream
     - 12.000 cycles per triangle, 11 cycles, 6.000 cycles per triangle

Own checks on the ECO's layout: ``make reset-x`` (RTL, synthesized and final
netlists), ``make bist-netlist`` (final netlist, with and without the injected faults,
from X and from a random start), ``make scan-chains`` (978 to 1,023 flops, 4.6%),
``make scan-shift`` (a shift through every chain of the final netlist), ``make
shift-skew`` (36.0 ps at SS, 28.7 ps at FF), ``make ir-drop`` (the functional and shift
loads and BIST of each of the ten macros, over 200 bump offsets), ``scripts/count_vt.py``
(SLVT 2.2%) and the floorplan check on the final DEF all passed::

  ir-drop: bist VDD worst 18.92 mV (2.70% of 0.70 V) at bump offset 10, 55 um, at
           u_patch_tracker.g_bank[0].u_descriptor_bank.u_macro, under test u_patch_tracker.g_bank[0]...
  ir-drop: bist VSS worst 18.10 mV (2.59% of 0.70 V) at bump offset 20, 5 um, at
           u_patch_tracker.g_bank[0].u_descriptor_bank.u_macro, under test u_patch_tracker.g_bank[0]...
  sign-off exit 0 (release 1.0), 0 (ECO 1), own checks exit 0

Views
-----

``make handoff`` wrote ``build/handoff/`` from the ECO's database in the release clone.
Sizes in bytes:

.. list-table::
   :header-rows: 1

   * - file
     - size
   * - ``xfb.gds``
     - 82,249,762
   * - ``xfb.lef``
     - 124,563
   * - ``xfb_slow.lib``, ``xfb_typical.lib``, ``xfb_fast.lib``
     - 1,852,026, 1,921,233, 1,876,844
   * - ``xfb.v``
     - 7,384,809
   * - ``scan_chains.csv``
     - 1,862,082
   * - ``xfb.spef``
     - 51,132,903
   * - ``xfb_func.sdc``, ``xfb_shift.sdc``, ``xfb_capture.sdc``, ``xfb_bist.sdc``
     - 357,176, 307,496, 418,386, 357,176
   * - ``pin_order.csv``, ``pins.csv``
     - 23,828, 46,837
   * - ``ir_drop.csv``, ``ir_map.png``
     - 431, 81,092
   * - ``ir_bist.csv``
     - 2,157

The LEF, the netlist, the chain table and the pin order equal release 1.0's. The GDS,
the SPEF and the Liberty views are new, and ``ir_bist.csv`` is added. The resolved SDC
files of shift and capture name other reference registers for some port budgets,
because the register nearest the mean clock arrival has moved by the fraction of a
picosecond that run record 10 describes.

What was not judged
-------------------

No view is committed, so the sign-off ``rebuilt`` check has nothing to compare, and no
project-specific fault is listed for the ``faults`` check. The merged GDS carries the
SRAM macros as the kit provides them, pins and outline only. The SRAM paths rest on
typical-only views. The frozen check holds every layer for every signal and clock net
but cannot hold the supply nets' other layers, which the grid, IR, routing, DRC and LVS
checks judge. Setup and hold of ECO 1 are not all at least as good as release 1.0's
(run record 10), and two mutants survive (run record 10).
