Static IR sign-off of release 1.1, each rail at its worst offset
================================================================

Run 12 measures the sign-off's static drop on release 1.1 again, with the two errors
of its IR settings corrected. Nothing is rebuilt: the database, the final DEF and GDS
and the sign-off power table are those of run 11, whose build folder is written
``<run 11>`` below (``<build>`` is this run's). The sweep of the sign-off load was run
with the IR script, its worst offsets written into the configuration, and only the
``ir`` check of the sign-off run, on a copy of ``signoff/xfb.toml`` whose files point at
release 1.1::

  python3 scripts/power_sources.py vsrc <run 11>/eco/6_final.def <build>/r11.sources
  IR_DESIGN=<run 11>/eco/6_final.odb IR_LOAD=signoff IR_SOURCES=<build>/r11.sources IR_CONFIG=signoff/xfb.toml \
      IR_POWER_TABLE=<run 11>/signoff-release/power/instances.tsv IR_RESULTS=<build>/ir-signoff $(PNR_RUN) scripts/ir_drop.tcl
  python3 scripts/power_sources.py sources <run 11>/eco/final/xfb.def --worst <build>/ir-signoff/signoff.worst.csv \
      --write signoff/xfb.toml
  signoff run CONFIG --only ir -j 4 --out <build>/signoff-r11-ir
  make ir-feed-check FLOW_DIR=<run 11>/eco CHECKS_DIR=<build>/checks CHECK_STAGE=6_final \
      IR_POWER_TABLE=<run 11>/signoff-release/power/instances.tsv

The copy differs from ``signoff/xfb.toml`` in these lines, which take release 1.1's
bench and macro models as ECO 1's configuration did::

  design = "<build>/design.json"     # release 1.1's, bench files under <run 11>/eco/src
  synth = "<run 11>/synth/xfb.v"
  def = "<run 11>/eco/final/xfb.def"
  gds = "<run 11>/eco/final/xfb.gds"
  model = ["<run 11>/eco/src/sim/macros/xfb_macro_pkg.sv", ...]   # both macros

Cause
-----

The feed points of the sign-off came from ``scripts/power_sources.py``, which counted the
bump rows from 150 um below the offset and the columns from 100 um below it. The IR
script counted both from 100 um below, with the same parity test for VDD, so the two
disagreed on which rail sat on which site. The configured "(0, 75 um)" was the IR
sweep's (0, 25 um), which is none of its worst offsets. VDD and VSS also peak at
different offsets, while the generator took one offset for both.

The sign-off power check added ``macro_mw`` on top of each macro's view: 2.0 mW on all
eight ``fakeram7_64x256`` (buffers and vertex caches alike) and 0.02 mW on the banks.
That counted 24.6 mW in the macros against the SRAM rule's 10.7 mW, and the sign-off
load at 1.0 times (38.5 mW, 55.0 mA) was 1.25 times the IR script's functional load at
1.25 times (30.75 mW, 43.9 mA).

Fix
---

``scripts/power_sources.py`` is now the only generator of bumps and feed points. It
writes the feeds of all 200 offsets for a DEF once, and the IR script solves with them.
The IR script has a fourth load, ``signoff``, which is the sign-off's power table with
``macro_mw`` of the configuration added to each macro, at 1.0 times against the locked
2.4%. ``make ir-feed-sources`` sweeps that load and writes each rail's worst offset into
the configuration, and ``make ir-feed-check`` (an own check) sweeps again and fails when
the committed points are not those offsets'. ``macro_mw`` follows the SRAM rule with the
view counted once (*Bunbury-XFB specification*, section SRAM power in the sign-off):
``fakeram7_64x256`` takes 0.516 mW and ``fakeram_32x46`` none. The first sign-off
attempt stopped on ``macro_mw.fakeram_32x46 = 0.0``, because the check takes only a
power above zero, so the key is left out.

The new generator's feeds of all 200 offsets on release 1.1 are byte for byte the files
that the IR script wrote itself in run 11, with the same bump counts. ``make ir-drop``
ran on release 1.1's database with the new generator (``FLOW_DIR=<run 11>/eco
CHECK_STAGE=6_final IR_BIST_JOBS=1``, with run 11's workload and BIST dumps copied in
rather than simulated again). Its 48 tables of the functional, shift and BIST loads,
sweeps, rail currents and kept solutions equal run 11's byte for byte, and the hand-off's
``ir_drop.csv`` and ``ir_bist.csv`` made from them by ``scripts/ir_map.py`` and
``flow/handoff.py ir-bist`` equal the release's.

Sweeps
------

The IR script over the 200 offsets on release 1.1's database, with the run 11 power
table::

  ir-drop: signoff load, every instance from .../power/instances.tsv, macro_mw of signoff/xfb.toml
           (fakeram7_64x256 0.516 mW), 10 SRAMs 12.66 mW, 26.59 mW in all at 1.00 times
  ir-drop: signoff VDD worst 12.96 mV (1.85% of 0.70 V) at bump offset 35, 55 um, at clkbuf_5_6__f__17999_
  ir-drop: signoff VSS worst 13.86 mV (1.98% of 0.70 V) at bump offset 45, 5 um, at clkbuf_5_6__f__17999_

.. list-table::
   :header-rows: 1

   * - load
     - power
     - VDD, worst offset
     - VSS, worst offset
   * - sign-off load, 1.0 times
     - 26.59 mW
     - 1.85% at (35, 55 um)
     - 1.98% at (45, 5 um)
   * - sign-off load as before (``macro_mw`` 2.0 and 0.02 mW), 1.0 times
     - 38.50 mW
     - 2.06% at (35, 55 um)
     - 2.24% at (45, 5 um)
   * - functional load, 1.25 times
     - 30.75 mW
     - 2.28% at (35, 55 um)
     - 2.44% at (45, 5 um)

All three loads peak at the same offset of each rail. The configuration's sources are
VDD at (35, 55 um), 80 points, and VSS at (45, 5 um), 76 points.

Sign-off
--------

::

  PASS  ir           2 of 2 items passed, 405 s
        note: static, with ideal supplies: VDD at the 80 points of power.sources; VSS at the 76 points of power.sources
  drop/VDD  1.6767 % (at most 2.4), 11.7 mV at clkbuf_5_6__f__17999_ (27.108, 142.29)
  drop/VSS  1.9459 % (at most 2.4), 13.6 mV at clkbuf_5_6__f__17999_ (27.108, 142.56)

The instance powers that the sign-off's ir check solved with add up to 26.59 mW, the
IR script's figure, and its power table equals run 11's byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 12
   * - SRAM power counted
     - 24.57 mW
     - 12.66 mW
   * - load, current per rail
     - 38.50 mW, 55.0 mA
     - 26.59 mW, 38.0 mA
   * - VDD feed
     - the sweep's (0, 25 um), 121 points
     - (35, 55 um), 80 points
   * - VSS feed
     - the sweep's (0, 25 um), 143 points
     - (45, 5 um), 76 points
   * - VDD drop
     - 1.325% (9.27 mV)
     - 1.677% (11.74 mV)
   * - VSS drop
     - 1.196% (8.37 mV)
     - 1.946% (13.62 mV)

Release 1.1 passes the corrected check on both rails, with 0.45 points of the 2.4% left
on VSS. The worse feed raises the drop more than the smaller load lowers it.

The IR script's sweep predicts the sign-off figure within 0.18 points. At the same feed
points it reads 12.96 and 13.86 mV against the sign-off's 11.74 and 13.62 mV, and with
the old load at the sweep's (0, 25 um) 9.01 and 8.79 mV against run 11's 9.27 and 8.37
mV. The two solve the same grid and load but feed it differently (points of the IR
script against the sign-off's small squares), and that difference was not traced
further.

Feed check
----------

``make ir-feed-check`` passes on release 1.1 with ``signoff/xfb.toml`` as it now
stands::

  ir-feed: VDD is fed at bump offset 35, 55 um, its worst, 80 points
  ir-feed: VSS is fed at bump offset 45, 5 um, its worst, 76 points

With the two sources lines exchanged in a copy of the configuration it fails::

  fault: VDD: the 76 committed points are VSS's at bump offset 45, 5 um; its worst offset is 35, 55 um
  fault: VSS: the 80 committed points are VDD's at bump offset 35, 55 um; its worst offset is 45, 5 um
  IR-FEED FAIL

The sources of release 1.1's configuration fail it too: each rail's points are those of
its own rail at the sweep's (0, 25 um).

What was not run
----------------

Only the ``ir`` check of the sign-off ran, so release 1.1's other figures stand as run 11
left them. The sources committed now are release 1.1's, and the release 1.2 layout will
need ``make ir-feed-sources`` on its own DEF and power table. The bad input of the feed
check and the weak-grid case of the IR check were run by hand with the commands of
``make check-faults``, not through that target, whose other cases were not run. Both
failed as expected. ``make handoff`` was not run as a whole.
