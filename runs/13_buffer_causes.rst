Hold buffers, repair buffers and power of release 1.1
=====================================================

Run 13 records why the release 1.1 layout holds 4,634 hold buffers and 4,600 repair
buffers, and where the workload's 13.93 mW outside the SRAMs goes, before any setting
changes for release 1.2. It is an analysis of run 11's build and changes nothing. The
database is ECO 1's final database (release 1.1), with the stage databases of the
release 1.0 flow, whose cells it keeps, and the parasitics and power table of the release
sign-off run. The scripts ran on a work tree of ``f53f9ad`` with the new generator::

  make causes FLOW=<run 11>/flow SIGNOFF=<run 11>/signoff-release \
      CAUSES_DATABASE=<run 11>/eco/6_final.odb CAUSES_SYNTH=<run 11>/synth/xfb.v

``scripts/buffer_causes.tcl`` times each of the four modes at SS and FF in the router's
timer, with the flow's libraries, the mode's constraints with the tree built and
propagated clocks, and the sign-off's extracted parasitics. For every hold buffer it
lists the 20 worst early paths through it in each of the eight scenes, with the delay of
the hold buffers on each path (from the first input to the last output of each run of
them). It also times every mode on the global routes of the flow's last hold repair
(``4_global_route``), as that repair saw them. ``scripts/buffer_causes.py`` reads these
tables, the netlist, the stage DEFs and the power table, and writes the CSV files and
``summary.txt`` under ``build/causes``. The whole run takes about 90 seconds.

The timer's worst slacks come within 1 ps of the sign-off's figures. The worst hold path
of shift and capture at FF starts at ``scan_in[3]``, whose budget is counted from a
reference flop that each session chooses, and reads +6.1 ps here against +5.7 ps.

.. list-table::
   :header-rows: 1

   * - mode
     - hold SS / FF (ps)
     - sign-off hold SS / FF
     - setup SS (ps)
     - sign-off setup SS
   * - func and bist
     - +23.5 / +8.4
     - +22.9 / +8.4
     - +58.6
     - +58.7
   * - shift
     - +10.5 / +6.1
     - +9.5 / +5.7
     - +272.5
     - +272.6
   * - capture
     - +10.5 / +6.1
     - +9.5 / +5.7
     - +1240.6
     - +1239.7

Hold buffers
------------

Each hold buffer is assigned to the endpoint of its path with the lowest slack less the
chain delay, and to the mode and grade of that path. A buffer is listed as not needed
when that figure is zero or more in all eight scenes, so that the whole chain in front
of its endpoint could go. The last two columns estimate the buffers still needed: what
each endpoint's worst path lacks of 0 ps or of the repair's 10 ps margin, in buffers of
its chain's mean delay, at most the buffers it has. Bist times exactly as func, and
every tie is counted under func.

.. list-table::
   :header-rows: 1

   * - protected endpoint
     - endpoints
     - buffers
     - func SS / FF
     - shift SS / FF
     - capture SS / FF
     - not needed
     - needed at 0 / 10 ps
   * - data, launch and capture group differ in capture
     - 1,053
     - 2,493
     - 8 / 0
     - 0 / 0
     - 1 / 1,804
     - 680
     - 1,056 / 1,413
   * - data from an input port
     - 487
     - 1,014
     - 285 / 515
     - 0 / 0
     - 79 / 83
     - 52
     - 580 / 754
   * - scan input within a group
     - 383
     - 422
     - 0 / 36
     - 10 / 10
     - 0 / 2
     - 364
     - 43 / 283
   * - data within a group
     - 149
     - 235
     - 0 / 38
     - 0 / 32
     - 0 / 19
     - 146
     - 47 / 116
   * - vertex cache data in
     - 182
     - 182
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 182
     - 0 / 65
   * - primitive buffer data in, and one write enable
     - 137
     - 137
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 137
     - 0 / 47
   * - output port
     - 64
     - 138
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 138
     - 0 / 23
   * - scan enable of a flop
     - 7
     - 13
     - 0 / 0
     - 0 / 0
     - 2 / 10
     - 1
     - 8 / 11
   * - all
     - 2,450
     - 4,634
     - 293 / 589
     - 10 / 42
     - 82 / 1,918
     - 1,700
     - 1,734 / 2,711

No hold buffer protects a macro address, a descriptor bank pin, a chip enable or a macro
clock gate enable, and one protects a write enable (primitive buffer 2). No hold buffer
sits on a scan path between groups, and no scan input is fed from a flop of another
group::

  hold buffers on scan paths between groups: 0; scan inputs fed from a flop of another group: 0

Of the 2,778 buffers that first appear in ``3_repair`` (placement parasitics, 0 ps
margin), 873 are not needed now, and of the 1,856 from ``4_global_route`` (global routes,
10 ps margin), 827.

So 1,700 buffers (37%) guard paths that meet hold at sign-off without their chain, 843
of them by the repair's 10 ps margin, and by the estimate 1,900 to 2,900 of the 4,634
serve no function on this database. At their endpoints the flow's estimate on the
global routes differs from the sign-off by -5.8 to +9.2 ps on average in each larger class, so the
last repair's view does not account for them. They most likely remain from repairs whose
need later steps took away, since no stage removes a hold buffer. After the first hold
repair, the setup repair on global routes resizes 751 cells, detailed placement moves
cells, and global routes replace the placement parasitics.

Between the groups in capture
-----------------------------

More than half of the hold buffers (2,493) guard data pins whose worst path crosses
groups, almost all needed at capture FF. The four group trees are balanced for the core
clock (325.8 to 335.8 ps at SS), but not for the scan clocks. The core clock reaches the
muxes of groups 0 and 1 27 ps later than those of groups 2 and 3, and the trees behind
groups 2 and 3 are built about that much deeper to match. The scan clocks reach all four muxes
within 2 ps, so in capture groups 2 and 3 lag.

.. list-table::
   :header-rows: 1

   * - group
     - capture SS (ps)
     - sign-off figure
     - capture FF
     - func SS
     - mux output, func / capture SS
   * - 0
     - 284.8
     - 285.0
     - 166.2
     - 331.7
     - 107.5 / 57.7
   * - 1
     - 287.9
     - 288.0
     - 169.8
     - 335.8
     - 107.1 / 55.9
   * - 2
     - 303.6
     - 303.8
     - 187.2
     - 325.8
     - 80.3 / 56.3
   * - 3
     - 311.6
     - 311.8
     - 192.5
     - 333.9
     - 80.2 / 56.2

Paths into a later group carry most of these buffers (0 to 3: 446, 2 to 3: 412, 1 to 3:
325, 1 to 2: 281), but 778 guard paths into an earlier group, which balance would make
harder. Capture also adds 20 ps between groups to the 8 ps hold uncertainty, for the
skew allowed between the scan clock ports. The estimate below adds each path's
difference of the group means (func and capture) and then those 20 ps to its slack less
chain delay. It counts only the buffers that exist, not those that paths into an earlier
group would then need.

.. list-table::
   :header-rows: 1

   * - case
     - chains not needed, at 0 / 10 ps
     - buffers needed, at 0 / 10 ps
   * - as built
     - 680 / 375
     - 1,056 / 1,413
   * - group trees at one arrival
     - 663 / 440
     - 929 / 1,215
   * - and 8 ps hold uncertainty between groups
     - 1,727 / 985
     - 307 / 641

Balance alone is worth about 200 buffers, and the port skew allowance about 570 more.

Repair buffers
--------------

The repair is read from the name and from the stage database where each buffer first
appears. The placement log agrees: its repair after port buffering inserted 1,331
buffers (the fanout and slew names), and its timing-driven repair added 346 um2 (3.7%)
that stays in the layout. The numbers ``rebuffer1`` to ``rebuffer3621`` precede those of
the port buffers. The setup repair after the clock tree counts 11 cells of rebuilt logic
(``remap``) besides its buffers. A net's class comes from the named cells behind its root driver and beyond
its loads, through unnamed logic.

.. list-table::
   :header-rows: 1

   * - repair
     - vertex input fanout
     - arbiter select and W data
     - stream datapaths
     - control
     - all
     - power (mW)
   * - timing-driven global placement
     - 740
     - 1,144
     - 749
     - 386
     - 3,019
     - 0.742
   * - fanout after port buffering (24)
     - 19
     - 491
     - 275
     - 247
     - 1,032
     - 0.190
   * - slew and load after port buffering
     - 129
     - 65
     - 29
     - 76
     - 299
     - 0.128
   * - setup after the clock tree
     - 46
     - 72
     - 52
     - 14
     - 184
     - 0.045
   * - slew and load after the clock tree
     - 3
     - 15
     - 41
     - 5
     - 64
     - 0.020
   * - setup on global routes
     - 0
     - 2
     - 0
     - 0
     - 2
     - 0.002
   * - all
     - 937
     - 1,789
     - 1,146
     - 728
     - 4,600
     - 1.127

Two thirds of the repair buffers come from the placement's timing-driven repair, which
keeps its buffers. 2,405 of its 3,019 cells are inverters. Control holds the ``scan_en`` tree (323),
the register file (133) and the reset synchronizer (63). 26 buffers of the slew repair
after port buffering drive no pin on the final database. 11 of them stand behind input
port buffers and 15 on flop outputs that also feed scan inputs. Their origin was not
traced further::

  control repair buffers by source: scan_en 323, u_registers 133, u_patch_tracker 84, u_core_reset_sync 63, ...
  repair buffers that drive no pin: 26 (slew and load repair after port buffering 26)

Power
-----

The power table of the workload at TT sums to 13.93 mW for the standard cells, equal to
the report's clock network, sequential and combinational figures (4.13, 6.30 and
3.50 mW). Its macro rows give 8.53 mW, where the report's macro figure of 24.57 mW comes
from the sign-off's own model of the gated SRAM clocks. The 10% of release 1.2 is
therefore 1.39 mW of the 13.93 mW.

.. list-table::
   :header-rows: 1

   * - class
     - instances
     - internal / switching / leakage (mW)
     - total (mW)
     - share of 13.93 mW
   * - flops
     - 15,857
     - 5.866 / 0.388 / 0.045
     - 6.299
     - 45.2%
   * - clock tree buffers
     - 1,500
     - 1.724 / 2.182 / 0.007
     - 3.913
     - 28.1%
   * - synthesized logic
     - 24,339
     - 0.610 / 1.231 / 0.027
     - 1.869
     - 13.4%
   * - repair buffers
     - 4,600
     - 0.141 / 0.979 / 0.007
     - 1.127
     - 8.1%
   * - hold buffers
     - 4,634
     - 0.108 / 0.159 / 0.001
     - 0.268
     - 1.9%
   * - port buffers
     - 719
     - 0.076 / 0.157 / 0.001
     - 0.234
     - 1.7%
   * - clock gates
     - 222
     - 0.137 / 0.073 / 0.001
     - 0.210
     - 1.5%
   * - clock muxes
     - 10
     - 0.006 / 0.006 / 0.000
     - 0.012
     - 0.1%

Leakage is 1.379 mW, as in the report. The SRAM macros hold 1.289 mW of it, LVT cells
0.077 mW and SLVT cells 0.013 mW. No RVT cell is placed.

.. list-table::
   :header-rows: 1

   * - clock tree
     - buffers
     - power (mW)
   * - group 0 / 1 / 2 / 3
     - 379 / 371 / 361 / 367
     - 0.960 / 1.064 / 0.959 / 0.870
   * - fabric tree, with its latency buffers
     - 13
     - 0.044
   * - before the muxes (core_clk 3, fabric_clk 2, scan_clk0 to 3 one each)
     - 9
     - 0.016

The placed standard cells are 50,764 LVT (97.8%) and 1,165 SLVT (2.2%).

Flow estimate against the sign-off
----------------------------------

For the 20 worst hold endpoints of each mode in the sign-off's FF timing, the slack on
the global routes of the last repair, timed as the flow times every mode at once, less the
sign-off's slack. A positive difference is optimism of the flow.

.. list-table::
   :header-rows: 1

   * - mode
     - mean (ps)
     - most optimistic
     - least optimistic
   * - func and bist
     - +1.5
     - +4.1
     - +0.2
   * - shift
     - +3.7
     - +15.6
     - +0.7
   * - capture
     - +5.3
     - +15.6
     - +0.9

The 10 ps hold margin covers every path between flops but one in capture
(``u_registers.response_rdata[15]`` to ``u_ahb_slave.ahb_hrdata[15]``, +14.2 ps). Both
paths beyond it start at ``scan_in[5]``, whose budget the flow counts from a reference flop
chosen over both corners at once.

Macro clock lead
----------------

The lead is the mean core clock arrival at the flops (331.9 ps at SS, 332.0 in the
report, and 199.7 ps at FF) less the arrival at the macro's clock pin, in func. The hold
slack at the inputs includes the hold buffers there, which are all not needed.

.. list-table::
   :header-rows: 1

   * - macro
     - lead SS / FF (ps)
     - input hold FF
     - input setup SS
     - read setup SS
   * - primitive buffer 0, vertex cache 0
     - 105.4 / 68.1, 102.0 / 64.6
     - +54.5, +55.4
     - +222.8, +192.8
     - +336.2, +335.2
   * - primitive buffer 1, vertex cache 1
     - 93.3 / 62.8, 89.7 / 59.0
     - +40.3, +52.3
     - +219.1, +268.9
     - +383.8, +374.6
   * - primitive buffer 2, vertex cache 2
     - 72.6 / 38.9, 68.5 / 35.1
     - +22.9, +23.6
     - +192.0, +226.8
     - +292.8, +304.0
   * - primitive buffer 3, vertex cache 3
     - 83.5 / 44.0, 80.1 / 40.8
     - +40.1, +44.6
     - +244.9, +192.4
     - +390.3, +380.6
   * - descriptor banks 0 and 1
     - 88.4 / 57.6, 86.9 / 56.2
     - +33.9, +33.2
     - +220.2, +239.0
     - +357.9, +352.1

Levers for release 1.2
----------------------

- Hold buffers left from earlier repairs: 1,900 to 2,900 (estimated), about 0.1 to
  0.17 mW. A repair that removes hold buffers no longer needed after the last setup
  repair, or hold repair held back until the global routes, would take most of them.
- Balance of the group trees in capture: about 200 buffers. Bringing the core clock to
  the four muxes together would let the trees match in both modes. The 20 ps allowed
  between the scan clock ports costs about 570 more, a question for the chip.
- Macro clock lead: between 68.5 and 105.4 ps at SS against the 90 ps aim, and 35 to
  68 ps at FF. It already meets the macros' 50 ps hold without the 319 buffers on their
  data inputs, and setup at SS keeps 190 ps or more on both sides of every macro.
- Chain order within a group: 422 buffers, of which 43 to 283 are needed. Little to gain.
- The vertex input fanout: 937 repair buffers (0.43 mW), 740 of them from the
  placement's timing-driven repair. A planned buffer tree from the input register to the
  four stripes would replace them. The 932 hold buffers behind ``vin_data`` come from the
  input budget, whose hold side is 0 ps at the mean clock arrival.
- The placement's timing-driven repair: 3,019 buffers and 0.74 mW, the largest single
  buffer item. A placement that does not keep its repair's buffers, leaving repair to
  the stages after it, would take them out. It was not tried.
- Area mapping in synthesis acts on the 1.87 mW of synthesized logic. It was not tried.
- Clock tree power: 3.91 mW in 1,500 buffers, and the flops' 6.30 mW is 5.87 mW of
  internal power. These are the largest pools for the 1.39 mW.
- RVT cells on paths with slack: all standard-cell leakage is 0.09 mW, so RVT can save
  under 0.1 mW, well short of the 10%.

Not done
--------

Every count of buffers not needed is an estimate from slack less chain delay. No chain
was taken out and the layout timed again, so the change of load and slew that removing
a chain brings is not included. The effect of balance and of the port skew is an
estimate from the mean arrival of each group. The power that each lever would save was
not computed beyond the power that each class holds now. Repair classes rest on the
instance names of the nearest named cells, since synthesis leaves combinational cells
unnamed.

The generator fails on a bad input. With a line cut short in a timing table it stops
with ``unparsed line``, with the paths of one hold buffer taken out it stops with ``1
hold buffers reach no endpoint in any mode or grade, first hold5965``, and ``make causes``
on a sign-off folder without parasitics stops with ``causes: missing``.
