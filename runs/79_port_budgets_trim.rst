Port budgets on the wires and the flavour trim: runs 79 to 81
=============================================================

Runs 77 and 78 laid out the mended vertex input with the flow of ``b1fd50e``: the main
outline was signed off at +4.5 ps of setup, the narrow outline not at all (-16.0 ps of
setup, 44.7 ps of port skew). The sign-off read the ready and B-channel input paths
about 4 ps faster (main) and 14 ps slower (narrow) than the flow, and the ECO stage's
choices for these registers were made on the wires of the route before it, which it then
lays anew. Run 79 finds the cause of the first and measures the second; runs 80 and 81
are the sign-off of both outlines from clean checkouts with the flow that follows.

Run 79: probes and trials
-------------------------

All layouts of run 79 are new runs of this head's RTL (``72a95d0``) from synthesis, with
the flow named in each row, 8 threads unless said.

**The port reference.** The constraints take each port budget from the mean clock
arrival at the registers through ``at_mean_arrival`` of the sign-off's constraint
helper, which, in the place-and-route tool, stands the mean by one register's clock pin
(``-reference_pin``), the one nearest the mean when the constraints are read. Every stage
read them right after loading its database, before any parasitics, where clock arrivals
carry no wire delay. A probe read the constraints of all four modes again after the
stage's own wires and compared (worst setup at SS in ``func``, hold at FF):

.. list-table::
   :header-rows: 1

   * - layout, wires
     - reference chosen without wires
     - reference chosen on the wires
     - from the AXI inputs
     - from the vertex link
     - to the AXI outputs
     - hold in func at FF
   * - main, clock tree repair stage, placement estimate
     - ``g_stream[3].u_splitter.pair_a[0]``
     - ``g_stream[2].u_write_combiner.read_data[116]``
     - +7.3 to +15.8 ps
     - +41.7 to +50.2 ps
     - +32.5 to +29.9 ps
     - +4.0 to -0.7 ps
   * - main, routed, extracted
     - ``g_stream[3].u_splitter.pair_a[0]``
     - ``g_stream[0].u_write_combiner.read_data[249]``
     - +4.0 to +8.8 ps
     - +32.2 to +37.1 ps
     - +12.8 to +29.1 ps
     - +9.2 to +9.2 ps
   * - narrow, routed, extracted
     - ``g_lane[16].u_combine_lane.wdata[6]``
     - ``u_patch_tracker.held_sequence[10]``
     - +4.7 to +15.3 ps
     - +13.2 to +23.8 ps
     - +39.5 to +30.9 ps
     - +6.4 to -1.3 ps

So the flow read the input and output paths 3 to 16 ps away from the figures that the
constraints give on the wires, with a sign that depends on the layout, and each repair
stage worked on those figures. Runs 77 and 78 showed differences between the flow and
the sign-off of this size and of either sign; their own layouts were not probed. The flow
of ``ac92303`` reads the constraints again once each stage's wires are estimated or
extracted (*Bunbury-XFB specification*, section Clock structure).

**ECO and trim, first versions, on narrow's old route.** On narrow's routed database of
``72a95d0``'s flow (4 threads), the ECO stage with the flop choice for ``loaded`` and
``held`` ended at -10.3 ps of setup after its new wiring, and the trim stage took it to
+12.0 ps with 22 flavour twins. With the vertex lanes' 64 clock gates left out of the port
registers' mean, as the sign-off counts them, the mean moved from 345.2 to 350.2 ps at
SS, and ``response_error[1]``, hung two nets up without a buffer by the ECO stage, sat
53.4 ps ahead of it at SS after the new wiring: a port skew miss. The committed ECO stage
leaves the clock gates out.

**Main, the committed flow but for the second hold repair** (run by hand from the
routed database): the ECO stage ended at -6.7 ps after its new wiring, and the trim took
setup to +14.0 ps with 21 twins. The sign-off's ``slack`` check of this layout
(``signoff run --only slack``, stopped after it, before ``clocks``) read::

    setup/func/SS  +13.4 ps  axi_wready to u_write_path.g_lane[9].u_combine_lane.wdata[0]
    hold/func/FF    +2.3 ps  u_write_path.g_group[1].held to u_write_path.g_group[1].entry_choice[1]

The ECO stage had bought ``held`` and ``loaded`` of lane group 1 their hold from
``axi_awready`` with their clock, two nets up through a ``BUFx4``, after the hold
repair, so the paths that they launch lost that much hold. The committed ECO stage
repairs hold once more after such a move; on the same route it put in 108 hold buffers,
and the trim then read +14.2 ps of setup and +9.6 ps of hold.

**Narrow, the same flow as the main trial**, by ``make final OUTLINE=narrow``: the ECO
stage ended at +2.7 ps, the trim at +12.7 ps (24 twins). The sign-off's ``slack`` check
read setup +13.6 ps (``axi_awready`` to ``g_group[3].held``) and hold +6.6 ps in
``capture`` at FF (``axi_awready`` to ``g_group[0].held``). The check failed on its own
pending row, since nothing failed under ``xfb_1200_narrow:slack``; the rows went before
runs 80 and 81 (``8560cb8``).

Run 80: the main outline
------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``5de381e`` with an empty
build folder, in a folder outside the project's, where no locked limits lay beside it. The
checkout was brought to ``8560cb8`` while the flow ran, before the sign-off step; that
commit changes only ``signoff/pending``, which no flow stage reads. The flow took 33
minutes to the final layout with 8 threads, the sign-off 41 minutes::

    PASS  slack        72 of 72 items passed, 993 s
        setup/func/SS    0.012322 ns, axi_wready to u_write_path.g_lane[9].u_combine_lane.wdata[0]$_DFFE_PP_/D
        hold/capture/FF  0.007869 ns, axi_awready to u_write_path.g_lane[25].u_combine_lane.wdata[6]$_DFFE_PP_/D
    PASS  clocks       44 of 44 items passed, 2479 s
        port_skew/func/SS/core_clk: 0.027886 ns (at most 0.04165), u_write_path.u_write_arbiter.response_error[2]$_SDFF_PP0_/CLK at 0.296, mean 0.3239; 0 of 634 port registers over
    PASS  mutants      2 of 2 items passed, 1956 s
    figures: ... power_mw=32.993 period_ns=0.833 setup_slack_ns=0.012322 hold_slack_ns=0.007869
    SIGNOFF PASS xfb_1200: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    release-target: pass setup at SS, func: +12.3 ps (at least +10)
    release-target: pass hold at FF, capture: +7.9 ps (at least +5)
    release-targets: 7 of 7 met, 0 open in the pending list, 0 failed
    sign-off exit 0, own checks exit 0

The own checks read 51,099 placed standard cells, SLVT 6.0% (3,065), 16 chains of 1,002
to 1,040 flops, shift-group skew within 63.7 ps at SS (group 1) and 32.4 ps at FF
(group 2), static drop at 1.25 times of 2.51 / 2.64% functional, 1.21 / 1.15% shift and
2.83 / 2.65% under BIST of descriptor bank 0 on VDD / VSS, and a passed feed check; the
sign-off's ``ir`` check read 1.85 / 2.10%.

The ``lock`` check was not applicable in that checkout. ``signoff run
signoff/xfb_1200.toml --only lock`` in the project's working checkout, whose locked
files equal ``8560cb8``'s, passed (``3 of 3 items passed``). The mutant check left the
five survivors of release 2.2 (numbers 1, 2, 90, 100 and 102).

The flow's figures of the same layout: the ECO stage hung ``held`` and ``loaded`` of
lane group 1 two nets up their tree through a ``BUFx4`` for their hold from
``axi_awready`` and then put in 108 more hold buffers for the paths that they launch;
after its new wiring it read -6.8 ps of setup, and the trim stage took 27 cells to their
faster twin and read +14.2 ps of setup and +9.6 ps of hold. The B-response registers
each hang one net up through a buffer of their own, 15 to 33 ps ahead of the port
registers' mean at SS by the ECO stage's figure.

Run 81: the narrow outline
--------------------------

``make signoff OUTLINE=narrow SIGNOFF_FLAGS=--record`` on a second clean checkout of
``8560cb8`` with an empty build folder, beside the locked limits. The flow ran alongside
run 80's and took 31 minutes to the final layout; the sign-off, started once run 80's
had ended, took 45 minutes beside run 80's own checks and CI::

    PASS  lock         3 of 3 items passed
    PASS  slack        72 of 72 items passed, 816 s
        setup/func/SS    0.014948 ns, axi_wready to u_write_path.u_write_arbiter.select_group[1]$_DFF_P_/D
        hold/capture/FF  0.005217 ns, axi_awready to u_write_path.g_group[0].held$_DFF_P_/D
    PASS  clocks       44 of 44 items passed
        port_skew/func/SS/core_clk: 0.0297 ns (at most 0.04165), u_write_path.u_write_arbiter.response_done[3]$_SDFF_PP0_/CLK at 0.2961, mean 0.3258; 0 of 634 port registers over
    figures: ... power_mw=33.040 setup_slack_ns=0.014948 hold_slack_ns=0.005217
    SIGNOFF PASS xfb_1200_narrow: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    release-target: pass setup at SS, func: +14.9 ps (at least +10)
    release-target: pass hold at FF, capture: +5.2 ps (at least +5)
    release-targets: 7 of 7 met, 0 open in the pending list, 0 failed
    sign-off exit 0, own checks exit 0

The own checks read 49,829 placed standard cells, SLVT 6.1% (3,024), 16 chains of 1,002
to 1,040 flops, shift-group skew within 53.2 ps at SS and 29.7 ps at FF (group 2), static
drop at 1.25 times of 2.39 / 2.53% functional, 1.08 / 1.21% shift and 2.61 / 2.66% under
BIST of descriptor bank 0 on VDD / VSS, and a passed feed check; the sign-off's ``ir``
check read 1.90 / 1.95%.

The same five mutants survive. In the flow, the ECO stage gave ``held`` of lane groups 1
and 3 an ``SDFHx1`` with a ``BUFx2`` in front of D and ``held`` of group 2 an ``SDFHx3``
alone, hung six B-response registers one or two nets up through buffers of their own and
one without, 4 to 35 ps ahead of the port registers' mean, and read +3.5 ps of setup
after its new wiring; the trim stage took 21 cells to their faster twin and read
+12.8 ps of setup and +7.4 ps of hold in ``capture`` at FF. The sign-off read hold there
2.2 ps lower, +5.2 ps against the +5 ps target.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - main, run 77
     - main, run 80
     - narrow, run 78
     - narrow, run 81
   * - sign-off
     - PASS
     - PASS
     - FAIL (slack, clocks)
     - PASS
   * - setup at SS / hold at FF
     - +4.5 / +10.1 ps
     - +12.3 / +7.9 ps
     - -16.0 / +7.0 ps
     - +14.9 / +5.2 ps
   * - core_clk port skew at SS
     - 27.4 ps
     - 27.9 ps
     - 44.7 ps
     - 29.7 ps
   * - placed standard cells, SLVT
     - 50,300, 5.9%
     - 51,099, 6.0%
     - 49,054, 5.3%
     - 49,829, 6.1%
   * - sign-off IR, power at TT
     - 2.10%, 32.98 mW
     - 2.10%, 32.99 mW
     - 1.95%, 33.13 mW
     - 1.95%, 33.04 mW

``bash .ci/run`` with an empty HOME on a clean clone of ``8560cb8`` passed its six steps
(``6 passed, 0 failed``) while runs 80 and 81 ran.

Not run: the hand-off views of runs 80 and 81 and the release runs. The layouts are not a
release. ``runs/signoff.csv`` holds the figures that runs 80 and 81 recorded.
