The skid buffer mend: runs 74 to 78
===================================

Commit ``43be9ca`` takes a vertex's close, its keep or drop and its link error at the
transfer on the port, also while the beat waits in the skid buffer, and moves the forced
restart into the vertex input. Before it, a one-beat vertex that closed into the skid
buffer took the restart of an ``ENABLE`` rise that came while it waited, counted its link
error only when a ring slot freed and kept ``STATUS.VERTEX_OPEN`` set. ``make sim-skid``
runs the six cases of ``tests/skid/xfb_skid_tb.sv`` at both core periods (12 of 12 pass),
and ``make check-faults-skid`` sees five of them fail on a copy of ``rtl/`` without the
mend (``tests/skid/unmended.patch``), with lines such as::

    restart: triangle 86 of stream 0 at 004210002040 holds (v89, v90, v91), expected (v87, v88, v89)
    link_count_short: LINK_ERROR_COUNT 87, expected 88 (88 short, 0 long vertices transferred, the last v176 waiting)
    skid faults: 5 caught, 0 missed

The twelve bench runs, the random starts (96 of 96), the bench, tracker and idle fault
cases, the response runs, the mutant checks and the unseen mutants gave the verdicts of
release 2.2 on the new RTL. The RTL change reaches both outlines through a new run from
synthesis, so every layout below is new.

Run 74: the main outline's first layout
---------------------------------------

``make signoff`` on the work tree of ``43be9ca`` with an empty build folder, using release
2.2's flow::

    FAIL  clocks       42 of 44 items passed
        fail port_skew/func/SS/core_clk: 0.047943 ns (at most 0.04165), u_write_path.u_write_arbiter.response_error[0]$_SDFF_PP0_/CLK at 0.277, mean 0.3249; 6 of 634 port registers over
    figures: ... setup_slack_ns=0.005078 hold_slack_ns=0.008601
    SIGNOFF FAIL xfb_1200 (not signed off): 27 passed; failed: clocks

The ECO stage had hung six of the eight B-response registers one level up the arbiter's
group tree, 48 ps ahead of the port registers' mean at SS. Its choice was bounded by the
shift group skew only, and on release 2.2's layouts the same move had stayed inside the
41.65 ps port skew by chance. Setup was +5.1 ps, on ``axi_awready`` into
``u_write_path.g_group[1].held`` through a ``BUFx2`` that the ECO stage had put in front
of D for 1.1 ps of capture hold, at a cost of 23.5 ps of setup in the flow's figures, and
group 2's shift skew was 79.8 ps at SS with ``response_error[0]`` as its earliest flop.
The narrow outline's layout of the same flow (run 75, ``--only slack,clocks``) missed
setup by 6.6 ps on ``axi_bvalid`` into ``response_error[3]``, 10 endpoints in all.

ECO trials on the routed databases of runs 74 and 75
----------------------------------------------------

The ECO stage's B-response choice now also tries a clock buffer of the register's own
from the net above its leaf, and keeps every choice within 37.65 ps of the port
registers' mean arrival in ``func`` at SS and FF (41.65 ps less 4 ps). The mean is taken
over the 698 registers that the data ports reach or that drive them, the W register bytes
aside. On run 74's final database that mean put ``response_error[0]`` 47.1 ps ahead at SS,
against the sign-off's 47.9 ps. The trials, each a run of the ECO stage alone:

.. list-table::
   :header-rows: 1

   * - trial
     - result (the flow's extraction, func at SS)
   * - own buffers from the net above, with the bound (main)
     - the bound took the period in picoseconds and scaled it again, so it held nothing;
       five registers took a buffer, three the net above; worst setup +0.5 ps
   * - slower threshold twins of the gates driving ``loaded`` and ``held`` before a
       cell in front of D (main)
     - no change: every flop took the same cell as before, and the log does not say
       whether a twin was tried; not kept
   * - two nets above the leaf as well (narrow)
     - worst setup +9.9 ps at the ECO stage, but every response register 47.9 ps ahead
       of the mean: a port skew miss, not usable
   * - the bound mended (both)
     - main: every response register on a buffer of its own, 19.5 ps ahead of the mean;
       worst setup +3.2 ps. Narrow: -4.5 ps on ``axi_wready`` into
       ``select_group[0]`` behind a hold buffer that drives nine loads
   * - a hold buffer's loads returned to the net in front where their hold allows
       (narrow)
     - one load returned; -4.3 ps; not kept

The mended bound with one or two nets above the leaf and the buffers of their own is in
the committed ECO stage (``flow/eco.tcl``).

Run 77: the main outline, signed off
------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on the work tree of ``b1fd50e`` with the flow
rebuilt from the ECO stage on, 40 minutes for the sign-off::

    PASS  slack        72 of 72 items passed
    PASS  clocks       44 of 44 items passed, 2376 s
        port_skew/func/SS/core_clk: 0.027441 ns (at most 0.04165), u_write_path.u_write_arbiter.response_error[2]$_SDFF_PP0_/CLK at 0.2971, mean 0.3245
    figures: ... power_mw=32.978 period_ns=0.833 setup_slack_ns=0.004477 hold_slack_ns=0.010102
    SIGNOFF PASS xfb_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    release-targets: 5 of 7 met, 2 open in the pending list, 0 failed
    sign-off exit 0, own checks exit 0

The mutant check left the five survivors of release 2.2 (numbers 1, 2, 90, 100 and 102),
answered as in *run record 70*. Setup is +4.5 ps on ``axi_awready`` into
``u_write_path.g_group[1].held``, the same path as in run 74, then ``loaded`` of the same group at
+6.3 ps and the B-response registers at +6.4 ps and more. The own checks ran alongside run 78's sign-off, whose own checks
then wrote over the shared summary log, so the main outline's figures below are read
from each check's own log in ``build/flow/scripts/runs``.

Run 78: the narrow outline, not signed off
------------------------------------------

``make signoff OUTLINE=narrow SIGNOFF_FLAGS=--record`` on the same work tree, started
once run 77's sign-off had ended::

    FAIL  slack        70 of 72 items passed
        fail setup/func/SS: -0.016017 ns (at least 0), axi_bid[1] to u_write_path.u_write_arbiter.response_error[1]$_SDFF_PP0_/D; 17 of 34860 endpoints miss, by 0.1402 ns in all
    FAIL  clocks       42 of 44 items passed
        fail port_skew/func/SS/core_clk: 0.044749 ns (at most 0.04165), u_write_path.u_write_arbiter.response_error[2]$_SDFF_PP0_/CLK at 0.2817, mean 0.3265; 2 of 634 port registers over
    SIGNOFF FAIL xfb_1200_narrow (not signed off): 26 passed; failed: slack, clocks

The flow's extraction read -1.8 ps on the same path and kept both registers within
37.65 ps of the mean when it chose their nets; after the wiring was laid again the
sign-off reads 14 ps less setup and 44.7 ps of port skew. At their leaves these
registers' hold at FF is 30 to 60 ps short, one or two nets up the tree brings them 35
to 50 ps ahead of the mean, and the port skew leaves no room between the two. Both
failures stand in ``signoff/pending``; release 2.2's narrow layout (run 71) stays the
last one signed off.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2 main (run 70)
     - main, run 74
     - main, run 77
     - narrow, run 78
   * - sign-off
     - PASS
     - FAIL (clocks)
     - PASS
     - FAIL (slack, clocks)
   * - setup at SS / hold at FF
     - +10.0 / +5.9 ps
     - +5.1 / +8.6 ps
     - +4.5 / +10.1 ps
     - -16.0 / +7.0 ps
   * - core_clk port skew at SS
     - within 41.65 ps
     - 47.9 ps
     - 27.4 ps
     - 44.7 ps
   * - placed standard cells, SLVT
     - 51,275, 4.9%
     - 50,277, 5.9%
     - 50,300, 5.9%
     - 49,054, 5.3%
   * - group 2 shift skew at SS
     - 63.2 ps
     - 79.8 ps
     - 59.1 ps
     - 59.7 ps
   * - worst BIST drop at 1.25 times (bank 0)
     - 2.84%
     - not run
     - 2.83 / 2.65%
     - 2.61 / 2.66%
   * - sign-off IR, power at TT
     - 2.09%, 33.10 mW
     - passed, 32.96 mW
     - 2.10%, 32.98 mW
     - 1.95%, 33.13 mW

``bash .ci/run`` with an empty HOME on a clean clone of ``b1fd50e`` passed its six steps
(``6 passed, 0 failed``), with ``skid (design): 12 passed, 0 failed`` and ``skid faults:
5 caught, 0 missed`` among them.

Not run: the hand-off views of runs 77 and 78, the release runs, and a second sign-off
of either outline from a clean checkout. ``runs/signoff.csv`` holds the figures that
runs 77 and 78 recorded.
