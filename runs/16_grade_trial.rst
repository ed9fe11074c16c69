The 1.2 GHz grade: trial on release 1.2's RTL
=============================================

Run 16 is release 1.2's RTL (commit ``b63b5ae``) with the grade's constraints and
configuration (``signoff/xfb_1200.toml``; ``core_clk`` at 833 ps with 25 ps of setup
uncertainty, one core period on crossings and asynchronous inputs, the port budgets in
picoseconds as before), synthesized at 833 ps and laid out with release 1.2's flow at
commit ``96f3e46``. The census is ``scripts/path_census.tcl`` on the placed database (func
at SS, ideal clocks, estimated wires, scan flops, clock gates, OCV and uncertainty in), grouped
by ``scripts/path_census.py``. The same layout was then carried to the final database at
commit ``f4810dd`` (a delay cell behind each ``vin_data`` port buffer, no root padding of
the functional clocks) and judged by a partial sign-off run (``--only slack, clocks, power,
ir, sdc, exceptions, constrained, parasitics, corners``).

Synthesis met the estimate within 1 ps (``FLOW-040``: 40,660 cells, 15,857 registers) and
sized most of the paths that release 1.2 had short at the grade. At placement 164 func
endpoints had less than the +10 ps target, worst -117.9 ps, and 643 had less than +60 ps.

Census at placement
-------------------

.. list-table::
   :header-rows: 1

   * - register group
     - endpoints below +10 ps
     - worst (ps)
     - worst path
   * - write arbiter state (``axi_awid``, ``aw_last``, ``axi_awvalid``, ``aw_address``,
       ``select_*``, ``round_robin``, ``grant``, ``select_new``, ``burst_done``,
       ``select_valid``, ``axi_wlast``) and the combiners' ``drain_ready``
     - 71
     - -117.9
     - ``axi_awready`` port buffer, ``load``, grant enable, round-robin choice, next state
   * - PPB ``drain_pending``, ``drain_pointer``
     - 2
     - -84.0
     - a splitter's ``busy`` into the buffer's drain control
   * - combining lanes' ``wdata``
     - 26
     - -82.8
     - the arbiter's ``select_beat`` decoded and fanned out to 256 bits
   * - tracker ``head_record``, ``patch_sequence``, ``ring_empty``, ``queued_*``, ``free_*``
     - 43
     - -80.6
     - the splitters' ``stripe_slot``, ``vertex_take``, release, present and pop
   * - vertex caches' macro enable and its clock gate
     - 2
     - -68.3
     - the tracker's ``vertex_slot`` into ``ce_in``
   * - PPB collar ``bist_fail``
     - 1
     - -28.7
     - the collar's expected parity through the compare
   * - stream state ``offset``, ``remaining``
     - 17
     - -25.7
     - ``u_registers.stream_enable`` through the write decode
   * - ``vin_ready``, ``commit_pointer``
     - 2
     - +7.9
     - the vertex input's skid state; ``stream_enable`` into the commit unit

The repair after the clock tree sized all but one class: on the ``3_repair`` database the
census held 85 endpoints below +10 ps, all in the write arbiter behind ``axi_awready``
(worst -73.6 ps at a W-register clock gate's enable, -63.9 ps at ``round_robin``) and on
the B inputs (``response_error`` +0.6 ps).

Final database and sign-off
---------------------------

The layout routed with no violations (48,650 standard cells). The partial sign-off run::

    FAIL  slack        70 of 72 items passed
      fail setup/func/SS: -0.068512 ns (at least 0), axi_awready to
        u_write_path.u_write_arbiter.axi_awvalid$_SDFFE_PP0P_/D; 100 of 34138 endpoints miss
    PASS  exceptions   3 of 3     PASS  clocks       44 of 44
    PASS  constrained 33 of 33     PASS  sdc          43 of 43
    PASS  power        4 of 4      PASS  ir           2 of 2
    figures: power_mw=29.927 period_ns=0.833 setup_slack_ns=-0.068512 hold_slack_ns=0.009668

Hold at FF was +9.7 ps in func and bist and +9.9 ps in shift and capture; the vertex data
ports, +2.2 ps in release 1.2, are no longer the worst. The sign-off drop on the workload
read 1.99% on VDD and 2.29% on VSS against 2.4%, with ``macro_mw`` still at the 1.0 GHz
rule and the bumps at release 1.2's offsets. The power of 29.93 mW counts the SRAMs at the
1.0 GHz rule figures too.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 at 1.0 GHz (run 15)
     - trial at 1.2 GHz
   * - worst setup at SS, func
     - +43.6 ps
     - -68.5 ps (100 endpoints)
   * - worst hold at FF, func
     - +2.2 ps
     - +9.7 ps
   * - placed standard cells
     - 47,731
     - 48,650 (counted as the flow's report counts them)
   * - sign-off IR, VDD / VSS
     - 1.638% / 1.888%
     - 1.99% / 2.29%

Conclusion
----------

Only the write arbiter's ready paths need more than sizing. The RTL changes of run 17 go
further and clear every class above +25 ps at placement, so that clocks and routing leave
the +10 ps target with margin. Not run on this layout: DRC, LVS, the bench on netlists,
equivalence, the own checks.

.. image:: images/run16_trial.png
