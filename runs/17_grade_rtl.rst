The 1.2 GHz grade: RTL changes and their layouts
================================================

Runs 17 to 19 are the grade's RTL at commits ``e22e8ec`` (run 17) and ``bfd83c6`` (runs 18
and 19), each a whole flow from synthesis on the grid of commit ``ed85169``. The census is
``scripts/path_census.tcl`` as in run 16; the stage figures are the flow's own reports
(func at SS for setup, the worst mode at FF for hold), and run 18 also had the sign-off's
``slack`` check alone on its final database.

RTL changes by cause
--------------------

Each change answers a class of run 16's census at placement. The commits give the details.

.. list-table::
   :header-rows: 1

   * - class (run 16, placement)
     - worst before (ps)
     - change
     - worst after, unit alone (ps)
   * - ``axi_awready`` into the write arbiter's state
     - -117.9
     - next values for both outcomes of ``load`` from registered state; kept copies of
       ``load`` per group of flops are the last gate
     - +46.2
   * - combining lanes' ``wdata`` behind ``select_beat``
     - -82.8
     - one-hot select registered per lane group for both outcomes; AND-OR over 32 slots
     - +117.9
   * - PPB ``drain_pending`` from a splitter's ``busy``
     - -84.0
     - next pointer and pending compares from flops; the read only selects
     - +193.7
   * - tracker ``head_record``, ``patch_sequence`` from ``stripe_slot``
     - -80.6
     - slot compares and PPB write conditions registered a cycle ahead; head patch loaded
       from the front; ``PATCH_SEQUENCE`` a registered select with an unsplit copy checked
     - +149.2
   * - vertex caches' macro enable from ``vertex_slot``
     - -68.3
     - as above
     - +185.4
   * - tracker counts and flags (``ring_empty``, ``free_*``, ``queued_*``)
     - -41.4
     - prepared for both outcomes; the release selects
     - over +178
   * - PPB collar ``bist_fail``
     - -28.7
     - expected values and mismatch registered; ``bist_done`` one cycle later
     - over +400
   * - stream state ``offset`` through the register write decode
     - -25.7
     - selects registered at capture; OFFSET takes a registered commit a cycle later
     - +43.7
   * - ``remaining``, counters, ``commit_pointer``, ``vin_ready``
     - +1.1 to +14.1
     - two-step difference with registered compares; prefix increments; local
       ``STREAM_EN`` copy; ``vin_ready`` chosen among prepared values
     - over +31.8
   * - ``beat_address``
     - +29.1
     - split at the 4 KB page with a registered carry, checked against an unsplit copy
     - +42.2

Merged, the placement census held 79 endpoints under +60 ps, worst -47.9 ps at
``axi_wdata`` ports whose W register bytes had been placed away from their pins, and
nothing outside the write path below +27 ps. The cycle figures did not move: 12.000
cycles per triangle, 11 cycles of write latency, 6.000 cycles with one stream, at core
periods of 0.833 and 1.0 ns. Equivalence passed for each unit.

Run 17: the W register's clock gates
------------------------------------

Setup at SS was -47.8 ps after repair, -64.0 ps at global routing and -40.7 ps routed, all
on one path class::

    axi_wready (in)            945.5   external delay 550 ps on the mean arrival 392.5 ps
    input15759/Y BUFx6f        962.9
    _47966_/Y OR2x2            982.8
    _47973_/Y AND3x4          1021.4
    u_wdata_gate...u_cell/ENA 1028.5   clock pin at 208.4 ps, setup 51.9 ps
    slack                      -64.0

The four gates of the W register sit near the top of their trees, 184 ps ahead of the
mean arrival, so their enables had about 20 ps after the port budget whatever the logic.
The gates now open on the registered ``select_valid``, which every load needs, and
``load`` chooses at each W register bit (commit ``bfd83c6``).

Run 18: the ready side of the W register
----------------------------------------

Setup at SS was -18.0 ps after repair, -9.1 ps at global routing and -7.9 ps routed. The
sign-off's ``slack`` check::

    fail setup/func/SS: -0.009897 ns (at least 0), axi_wready to
      u_write_path.g_lane[2].u_combine_lane.wdata[5]$_DFFE_PP_/D; 77 of 34856 endpoints miss

Hold at FF read +9.5 ps (func, bist), +5.5 ps (shift) and +5.4 ps (capture). The W
register bytes are timed from ``axi_wready`` against the port registers' mean arrival and
drive the ``axi_wdata`` pins against the same mean, and on the extracted final database
the two sides of each group were far apart:

.. list-table::
   :header-rows: 1

   * - W register group
     - ready side (ps)
     - pin side (ps)
   * - 0
     - -8.0
     - +46.2
   * - 1
     - +0.8
     - +50.1
   * - 2
     - +3.7
     - +74.6
   * - 3
     - -3.0
     - +26.6

Run 19: a copy of ``load`` for each lane (dropped)
--------------------------------------------------

One copy of ``load`` for each of the 32 lanes instead of each group shortened the tree
behind the copies, but the ready inputs then drove about 60 gates across the block, and
the port trees grew four inverters deep. At global routing setup fell to -15.0 ps with a
total of -1,973 ps (run 18: -9.1 and -504), the arbiter's state among the misses. The RTL
of run 18 was kept.

Conclusion
----------

Run 20 delays each W register group's gated clock in front of its gate by the amount that
leaves both sides alike on run 18's figures (27, 24, 35 and 15 ps at SS), a setting of the
clock tree stage. Not run on runs 17 to 19: the sign-off beyond run 18's ``slack``, the own
checks, DRC and LVS.
