The 1.2 GHz grade: W register skew and the chain spread
=======================================================

Run 20 is commit ``5502fee``, the grade's RTL of run 18 with each W register group's gated
clock delayed in front of its gate (``write_group_delays``, 27, 24, 35 and 15 ps at SS),
laid out in the main work tree and signed off there with ``make signoff``. Runs 21 and 22
are attempts at the chain spread that run 20 left, each a whole flow judged by the flow's
own reports and ``scripts/path_census.tcl`` on the final database.

Run 20
------

The pads reached 26.7, 24.4, 30.7 and 21.1 ps at SS by the tree stage's estimate. The flow
read +10.7 ps of setup at SS routed, and the sign-off::

    SIGNOFF FAIL xfb_1200 (not signed off): 28 passed; failed: record
    figures: ... power_mw=32.718 period_ns=0.833 setup_slack_ns=0.01511 hold_slack_ns=0.003318

The ``record`` check failed because ``runs/signoff.csv`` still held release 1.2's figures
under the old configuration's name; every other check passed. Setup at SS was +15.1 ps in
func and bist. Hold at FF was +9.8 ps in func, shift and bist and +3.3 ps in capture, on
the paths from ``axi_awready`` into four W register bytes and a lane group's ``loaded``
flop: the delayed W register clocks capture later than the port reference in capture as
well, and these paths are the ones that func setup needs short. The own checks did not
run on this database (the work tree's head moved during the sign-off, so the make file
began to rebuild the layout, and the run was stopped).

The placed chains were 997 to 1,052 flops, 5.2% of the longest apart (5.5% of the shortest,
as the chain check counts), against the 5% target::

    scan: 16 chains of 997 to 1052 flops
    FAIL chain lengths 997 to 1052 differ by 5.2%, over 5%

Each shift group splits its own flops into four chains. The per-stream units are equal, so
the spread comes from the shared units, whose flops are 353 in group 1 (the patch tracker),
139 in group 2 (the write arbiter), 160 in group 0 (the BIST controller, the commit unit and
the AHB slave on ``scan_clk0``) and 154 in group 3 (the registers and the vertex input's
control). Release 1.2's tracker was smaller.

Runs 21 and 22
--------------

Run 21 (commit ``df6a87f``) clocked the tracker's 128 patch-number and ``PATCH_SEQUENCE``
flops from group 2. The chains came to 1,001 to 1,030 flops (2.9%), but the new placement
moved the W register's two sides and the vertex input's control paths:

.. list-table::
   :header-rows: 1

   * - W register group
     - ready side (ps)
     - pin side (ps)
   * - 0
     - +19.5
     - +9.3
   * - 1
     - +20.6
     - +30.2
   * - 2
     - +24.0
     - +77.1
   * - 3
     - -2.9
     - +75.9

Routed, setup at SS read -12.9 ps, worst on ``u_vertex_input.ready`` from ``vin_valid``
through two hold buffers that the repair had put in for capture at FF (-10.6 ps at global
routing, 209 ps in all). Run 22 set the W register delays again for that placement (23, 29,
50 and 45 ps) and kept hold repair off the setup margin (``-setup_margin`` with
``-hold``); capture hold at global routing fell to -19.2 ps (851 ps in all) and setup
routed read -8.5 ps.

.. list-table::
   :header-rows: 1

   * - run
     - chains
     - setup at SS, routed (flow)
     - hold at FF, capture, routed (flow)
   * - 20
     - 997 to 1,052 (5.2%)
     - +10.7 ps
     - -0.8 ps (sign-off +3.3 ps)
   * - 21
     - 1,001 to 1,030 (2.9%)
     - -12.9 ps
     - +1.1 ps
   * - 22
     - 1,001 to 1,030 (2.9%)
     - -8.5 ps
     - +2.0 ps

Conclusion
----------

Release 2.0 goes on from run 20's layout (commit ``67566ff`` takes the tracker back to one
clock), with hold in capture at FF and the chain spread listed in ``signoff/pending``. Both
misses come from the port budgets at 833 ps: the W register and the vertex input's control
registers are timed against the port registers' mean arrival on both sides, and what one
mode's setup needs short the other mode's hold needs long. Not run: the sign-off and the
own checks on runs 21 and 22.
