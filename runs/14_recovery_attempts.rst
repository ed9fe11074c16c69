Area and power recovery: the attempts
=====================================

Run 14 is the set of layouts that decided release 1.2's flow. Each is a whole flow from
synthesis to the final database on the frozen RTL, with ECO 1's grid in the floorplan
(commit ``04ed2f9`` and the flow changes named below, in work trees of it), judged at
global routing and on the final database by the flow's own reports. The cell counts are
``scripts/cell_parts.py`` on the stage's DEF, and the power is a sign-off ``power`` run
alone (``signoff run signoff/xfb.toml --only power``) on the final database, the
workload at TT. Only attempt D also had the sign-off's timing, layout and deck checks
run on it. The changes follow the classes of run 13.

Changes kept
------------

- **RVT by slack** (AR-8). After setup repair and before hold repair, LVT cells off the
  clock network become RVT wherever their setup slack allows, in rounds from 400 ps of
  slack down to 100 ps, and a swapped cell whose slack then falls under a floor goes
  back. About 40,000 cells end up RVT. The flops' and logic's internal power falls, and
  the slower cells at FF need fewer hold buffers. Cell leakage is only 0.09 mW of
  release 1.1's 1.38 mW (the rest is the SRAMs'), so leakage itself gains little. The
  fast RVT views lack some arcs of ``XOR2`` and ``XNOR2``, which therefore stay LVT.
  Hold repair takes the RVT delay cells.
- **The placer's own buffering left out**. Timing-driven global placement kept 3,019
  buffers in release 1.1. With ``-keep_resize_below_overflow 0`` the repair after port
  buffering buffers what the design needs, and the fanout limit of that repair rises
  from 24 to 48, which the libraries and the sign-off leave free.
- **Larger sink clusters** for the trees: 30 flops within 50 um instead of 20 within
  40 um.
- **Capture balance** (AR-7). The core clock reaches the muxes of groups 0 and 1 through
  two more buffers than those of groups 2 and 3, and the trees behind the muxes of groups
  2 and 3 are built deeper to make up for it. The scan clocks reach all four muxes alike,
  so in capture groups 2 and 3 came 27 ps late. After the tree stage, each scan clock is
  padded in front of its mux until its group captures with the latest, timed on a probe
  clock of the port. This moves only the scan clocks' insertion delays.
- **Insertion delays held** (AR-4). After the tree stage the functional clocks are
  padded at their roots up to release 1.1's mean arrival as the same placement estimate
  reads it on release 1.1's tree stage (340.9 ps and 302.4 ps at SS), and a tree that
  came out late loses the buffer in front of its port buffer. A pad adds at least some
  13 ps, so the last pad stays only where it brings the mean nearer, and the port
  buffer's size trims the rest.
- **Scan input delay cells**. Run 13 found the flow's estimate of the scan input port
  paths up to 15.6 ps better than the extracted sign-off, more than the hold margin, and
  attempt D read +3.9 ps of hold at FF in shift on the path from ``scan_in[2]``. One
  RVT delay cell behind each of the 16 scan input port buffers covers it.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - placed cells
     - hold / repair / clock cells
     - flow setup at SS, final
     - power outside the SRAMs
   * - release 1.1 (run 11)
     -
     - 51,929
     - 4,634 / 4,600 / 1,500
     - +51.9 ps
     - 13.93 mW
   * - A
     - RVT by slack (floor 30 ps)
     - 50,445
     - 3,140 / 4,610 / 1,500
     - +36.8 ps
     - 13.40 mW
   * - B
     - A, placer's buffering out, surplus hold buffers taken out at global routing
     - 49,157
     - 3,242 / 3,105 / 1,490
     - +34.8 ps (global routes)
     - 13.20 mW
   * - C
     - B, sink clusters of 30 within 50 um
     - 49,269
     - 3,523 / 3,098 / 1,308
     - +44.6 ps
     - 13.00 mW
   * - D
     - C, capture balance, fanout limit 40
     - 48,350
     - 3,307 / 2,457 / 1,245
     - +41.9 ps
     - 12.88 mW
   * - E
     - D without the surplus hold buffer removal
     - 48,162
     - 3,047 / 2,529 / 1,245
     - +45.2 ps (global routes)
     - not run
   * - F
     - E, fanout limit 56
     - 47,367
     - 2,593 / 2,169 / 1,257
     - +36.0 ps
     - not run

Attempt D's sign-off timing read +45.6 ps of setup at SS in func and hold at FF of
+10.9 ps in func, +3.9 ps in shift and +4.0 ps in capture, the last two on scan input
port paths; LVS, placement, grid and structure passed. Attempt F's worst setup path runs
from the input port ``axi_awready`` to ``axi_awvalid``.

Changes dropped
---------------

- **Surplus hold buffers taken out.** Run 13 counted about 1,700 hold buffers that
  release 1.1's paths no longer needed. A pass after the hold repair at global routing
  took out each hold buffer whose worst hold slack less its own delay stayed above the
  10 ps margin, then repaired hold again. With the fast delay it took out 1,445 buffers
  and the repair put back 1,795. With the slow delay it took out 701 and the repair put
  back 893. Attempt E, without the pass, has 192 fewer cells than the same flow with it.
- **Trees only behind the muxes** (``clock_tree_synthesis -clk_nets``). The nets behind
  the design's own clock gates got no tree: 148 clock nets with slews up to 3.9 ns and
  600 ps of skew. Stopped at the tree stage.
- **Tree buffers without BUFx12f**: 1,572 and 1,524 clock cells, against 1,245 with it.
- **Sink clusters of 40 within 60 um**: 48,443 cells with more hold buffers, and +34.6 ps
  of setup at global routing.
- **Setup margin of 25 ps** with a fanout limit of 56: 47,800 cells and +34.7 ps of setup
  on the final database, worse than the 10 ps margin on both.
- **A lower RVT floor** (25 ps, rounds down to 70 ps): 48,367 cells, no gain.
- **The hold repair margin** is not a lever (AR-3). Run 13 measured the flow's hold
  estimate against the extracted sign-off: +1.5 ps on average and +4.1 ps at worst for
  the 20 worst func paths, +14.2 ps for one flop-to-flop path in shift, and +15.6 ps for
  a scan input port path. The margin stays 10 ps, and the scan inputs get their delay
  cells instead.

Between otherwise equal flows the hold buffer count moved by several hundred cells with
the placement alone: the same settings with and without the 16 scan input delay cells
gave 2,593 and 3,766 hold buffers. Single attempts therefore decide a lever only where
it moves the count by more than that.

The plan's levers of the macro clock lead and the chain order were not changed. Run 13
found no hold buffer on a macro address, chip enable or clock gate enable, the macro
inputs kept 23 to 55 ps of hold slack at FF, and the 319 hold buffers at macro data
pins and the 422 at scan inputs within a group were nearly all surplus on release 1.1's
final database.
