Release 1.0
===========

Run 08 is the release of the block, made from a fresh clone of commit ``904555b`` with an
empty build folder beside the project's locked limits: ``make signoff``, then ``make
handoff``, then ``signoff run signoff/xfb.toml --release``. The whole sign-off run of
``make signoff`` and the release run both ended in SIGNOFF PASS, and every own check on
the final layout passed. The layout and every figure equal those of run 07; the record
check compared them with ``runs/signoff.csv``.

::

  PASS  lock         2 of 2 items passed
  PASS  slack        72 of 72 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  record       18 of 18 items passed
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   faults       no [[fault]] is listed for this run
  SIGNOFF PASS xfb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. image:: images/run11_final.png

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
   * - setup slack at SS, func and bist / shift / capture
     - +58.3 / +273.1 / +1240.6 ps
   * - hold slack at FF, func and bist / shift / capture
     - +8.4 / +6.1 / +6.0 ps
   * - static drop of the workload (sign-off), VDD / VSS
     - 1.33% / 1.20%
   * - static drop at 1.25 times (``make ir-drop``), functional / shift, VDD / VSS
     - 1.48% / 1.55%, 1.29% / 1.54%
   * - BIST on descriptor bank 0 / primitive buffer 0 at 1.25 times, VSS (figures)
     - 4.76% / 1.56%
   * - workload power at TT
     - 38.5 mW
   * - synthesized cells, placed standard cells
     - 40,589, 51,929
   * - coverage, lines and branches
     - 99.6%, 99.7%
   * - mutants caught, all and control
     - 93%, 90%
   * - rate, latency, one stream
     - 12.000 cycles per triangle, 11 cycles, 6.000 cycles per triangle

Own checks on the release layout: ``make reset-x`` (RTL, synthesized and final
netlists), ``make bist-netlist`` (final netlist, with and without the injected faults,
from X and from a random start), ``make scan-chains`` (978 to 1,023 flops, 4.6%),
``make scan-shift`` (a shift through every chain of the final netlist), ``make
shift-skew`` (35.9 ps at SS, 28.7 ps at FF), ``make ir-drop``, ``scripts/count_vt.py``
(SLVT 2.2%) and the floorplan check on the final DEF all passed.

Views
-----

``make handoff`` wrote ``build/handoff/`` in the release clone. Sizes in bytes:

.. list-table::
   :header-rows: 1

   * - file
     - size
   * - ``xfb.gds``
     - 82,248,560
   * - ``xfb.lef``
     - 124,563
   * - ``xfb_slow.lib``, ``xfb_typical.lib``, ``xfb_fast.lib``
     - 1,852,549, 1,921,270, 1,876,956
   * - ``xfb.v``
     - 7,384,809
   * - ``scan_chains.csv``
     - 1,862,082
   * - ``xfb.spef``
     - 51,132,941
   * - ``xfb_func.sdc``, ``xfb_shift.sdc``, ``xfb_capture.sdc``, ``xfb_bist.sdc``
     - 357,176, 306,808, 406,002, 357,176
   * - ``pin_order.csv``, ``pins.csv``
     - 23,828, 46,837
   * - ``ir_drop.csv``, ``ir_map.png``
     - 429, 91,427

What was not judged
-------------------

No view is committed, so the sign-off ``rebuilt`` check has nothing to compare, and no
project-specific fault is listed for the ``faults`` check. The merged GDS carries the
SRAM macros as the kit provides them, pins and outline only. The SRAM paths rest on
typical-only views. The four mutants that survive are listed in run record 07.
