Runs
====

Each run that decided something has a record beside this table. WNS and hold are the
worst setup and hold slack over the four modes (slow corner for setup, fast for hold),
TNS the total negative setup slack, overflow the global route's, DRC the router's
violations and the sign-off DRC markers beyond a stock block's, area the standard-cell
area without taps and fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 01
     - first RTL
     - synthesis
     - -142 (before repair)
     - -12,618
     - not timed
     - none
     - none
     - 7,009 (less the macros)
     - `01_first_synthesis.rst`
   * - 02
     - ``f709097``
     - routed, flow's own extraction
     - +48.8
     - 0
     - +7.8
     - 0
     - 0 router
     - 9,197 (stage report less the macros)
     - `02_first_layouts.rst`
   * - 03
     - ``75ea80c``
     - placement (chain check)
     - see 02
     - 0
     - see 02
     - 0
     - none
     - see 02
     - `03_chain_balance.rst`
   * - 04
     - ``e7c4e69``
     - whole sign-off, FAIL (24 passed)
     - +60.4
     - 0
     - +8.4
     - 0
     - 0 router, 0 deck
     - 9,122
     - `04_first_signoff.rst`
   * - 05
     - ``c280ca6``
     - whole sign-off, FAIL (27 passed, ir)
     - +56.1
     - 0
     - +9.0
     - 0
     - 0 router, 0 deck
     - 9,128
     - `05_second_signoff.rst`
   * - 06
     - ``d92e5cb``
     - whole sign-off, FAIL (27 passed, ir on VSS)
     - +49.4
     - 0
     - +7.2
     - 0
     - 0 router, 0 deck
     - 9,218
     - `06_third_signoff.rst`
   * - 07
     - ``fe09c57``
     - whole sign-off from a clean checkout, PASS (27 passed)
     - +58.3
     - 0
     - +6.0
     - 1 in 1 gcell
     - 0 router, 0 deck
     - 9,202
     - `07_gated_sram_clocks.rst`
   * - 08
     - ``904555b``
     - release 1.0 from a clean checkout, PASS (29 passed, release bars)
     - +58.3
     - 0
     - +6.0
     - 1 in 1 gcell
     - 0 router, 0 deck
     - 9,202
     - `08_release_1_0.rst`
   * - 09
     - ``ef0011b``
     - BIST drop measured on the release 1.0 database, FAIL at both banks (VSS 4.59%)
     - see 08
     - see 08
     - see 08
     - see 08
     - see 08
     - see 08
     - `09_bist_drop_diagnosis.rst`
   * - 10
     - ``ab514ed``
     - ECO 1 on the release 1.0 database, whole sign-off of its configuration, PASS (29 passed)
     - +58.7
     - 0
     - +5.7
     - see 08
     - 0 router, 0 deck
     - 9,202
     - `10_eco_bank_grid.rst`
   * - 11
     - ``153e1d3``
     - release 1.1 from a clean checkout, PASS (release 1.0 29 passed; ECO 1 30 passed, and release bars)
     - +58.7
     - 0
     - +5.7
     - see 08
     - 0 router, 0 deck
     - 9,202
     - `11_release_1_1.rst`
   * - 12
     - ``03f6805``
     - the IR sign-off fed at each rail's worst offset with the SRAM rule's accounting, on the release 1.1 database, ``ir`` only, PASS (1.677% / 1.946%)
     - see 11
     - see 11
     - see 11
     - see 11
     - see 11
     - see 11
     - `12_ir_signoff_release_1_1.rst`
   * - 13
     - ``7534207``
     - causes of release 1.1's hold and repair buffers and power, analysis only
     - see 11
     - see 11
     - see 11
     - see 11
     - see 11
     - see 11
     - `13_buffer_causes.rst`
   * - 14
     - ``04ed2f9`` and work trees
     - recovery attempts A to F, flow reports and ``power`` runs; D also timing and decks
     - +34.0 to +45.2 (flow); D +45.6
     - 0
     - D +3.9
     - none
     - not run
     - see record
     - `14_recovery_attempts.rst`
   * - 15
     - ``b63b5ae``
     - release 1.2 from a clean checkout, PASS (28 passed; release bars 29 passed), own checks passed with two targets open
     - +43.6
     - 0
     - +2.2
     - none
     - 0 router, 0 deck
     - 8,980
     - `15_release_1_2.rst`
   * - 16
     - ``96f3e46``, ``f4810dd``
     - the 1.2 GHz grade on release 1.2's RTL: placement census, final database, partial sign-off (slack failed, 100 endpoints)
     - -68.5
     - -2,598
     - +9.7
     - none
     - 0 router, deck not run
     - not counted
     - `16_grade_trial.rst`
   * - 17
     - ``e22e8ec``
     - the grade's RTL, flow reports only
     - -40.7 (flow)
     - -150 (flow)
     - +1.9 (flow)
     - none
     - 0 router
     - not counted
     - `17_grade_rtl.rst`
   * - 18
     - ``bfd83c6``
     - W register gates on ``select_valid``; sign-off ``slack`` alone failed (77 endpoints)
     - -9.9
     - -300
     - +5.4
     - none
     - 0 router, deck not run
     - not counted
     - `17_grade_rtl.rst`
   * - 19
     - ``bfd83c6`` with a copy of ``load`` per lane
     - stopped at global routing, dropped
     - -15.0 (flow, global routing)
     - -1,973 (flow)
     - +4.6 (flow)
     - none
     - not run
     - not counted
     - `17_grade_rtl.rst`
   * - 20
     - ``5502fee``
     - W register groups delayed at the tree; whole sign-off, 28 passed, ``record`` failed (old figures); own checks not run
     - +15.1
     - 0
     - +3.3
     - none
     - 0 router, 0 deck
     - 9,208
     - `20_grade_closure.rst`
   * - 21
     - ``df6a87f``
     - patch numbers on group 2's clock for the chains, flow reports only
     - -12.9 (flow)
     - -61 (flow)
     - +1.1 (flow)
     - none
     - 0 router
     - not counted
     - `20_grade_closure.rst`
   * - 22
     - ``df6a87f`` with W delays set again and hold repair off the setup margin
     - flow reports only
     - -8.5 (flow)
     - -64 (flow)
     - +2.0 (flow)
     - none
     - 0 router
     - not counted
     - `20_grade_closure.rst`
   * - 23
     - ``ab25241`` (layout), ``72a0040`` (chain check)
     - release 2.0 from a clean checkout, PASS (28 passed), own checks passed but the chain spread (listed open)
     - +15.1
     - 0
     - +3.3
     - none
     - 0 router, 0 deck
     - 9,208
     - `23_release_2_0.rst`
   * - 24
     - ``67d1243`` with flow work not yet committed
     - W register bytes under their pins; sign-off ``slack`` alone, FAIL (hold in ``capture``)
     - -0.9
     - -0.9
     - -24.0 (``capture``, SS)
     - not read
     - not read
     - not read
     - `24_port_registers.rst`
   * - 25
     - ``67d1243`` with flow work not yet committed
     - as 24, tree stage delays judged at SS and FF; sign-off ``slack`` alone, FAIL (hold in ``capture``)
     - not read
     - not read
     - -17.0 (``capture``, SS)
     - not read
     - not read
     - not read
     - `24_port_registers.rst`
   * - 26
     - ``67d1243`` with flow work not yet committed
     - W register bytes beside the control group; sign-off ``slack`` alone, FAIL (hold in ``capture``)
     - +18.4
     - 0
     - -5.6
     - not read
     - not read
     - not read
     - `24_port_registers.rst`
   * - 27
     - ``67d1243`` with flow work not yet committed
     - ECO stage on the routed database; sign-off ``slack`` alone, PASS
     - +9.0
     - 0
     - +2.7
     - not read
     - not read
     - not read
     - `24_port_registers.rst`
   * - 28
     - ``67d1243`` with flow work not yet committed
     - ECO stage takes out old padding and sizes the W register gates; sign-off ``slack`` alone, PASS
     - +10.3
     - 0
     - +1.7
     - not read
     - not read
     - not read
     - `24_port_registers.rst`
   * - 29
     - ``619b8fc``
     - 61 flops of shift group 1 on group 2's clock at stitching; sign-off ``slack``, ``rtl``, ``structure``, ``crossings`` and ``clocks``, FAIL (``slack``)
     - -26.5
     - -75.7
     - -11.1
     - not read
     - not read
     - not read
     - `24_port_registers.rst`
   * - 30
     - ``619b8fc``'s move on ``7992fd5``, another work tree
     - the chain move on the flow of run 32; sign-off ``slack`` alone, FAIL
     - -11.9
     - not read
     - not read
     - not read
     - not read
     - not read
     - `24_port_registers.rst`
   * - 31
     - the parent state of ``7992fd5``
     - capture trees aligned again, buffers in front of the ``loaded`` and ``held`` flops; sign-off ``slack`` alone, PASS
     - +14.3
     - 0
     - +6.3
     - not read
     - not read
     - not read
     - `24_port_registers.rst`
   * - 32
     - ``7992fd5``
     - as 31, a ``loaded`` or ``held`` flop left unbuffered when no buffer beats it; sign-off ``slack`` alone, PASS
     - +15.6
     - 0
     - +5.0
     - not read
     - not read
     - not read
     - `24_port_registers.rst`
   * - 33
     - ``8d46010``
     - as 32, the buffer that keeps the most setup at the hold margin; sign-off ``slack`` alone, PASS
     - +10.7
     - 0
     - +7.5
     - 1 in 1 gcell
     - 0 router, deck not run
     - not read
     - `24_port_registers.rst`
   * - 34
     - ``8d46010``, clean checkout
     - whole sign-off, FAIL (27 passed, clocks: port skew 44.2 ps against 41.65 ps), own checks passed but the chain spread (listed open)
     - +10.7
     - 0
     - +7.5
     - none
     - 0 router, 0 deck
     - 9,247
     - `24_port_registers.rst`
   * - 35
     - ``9fe7dc0``
     - sign-off ``clocks`` and ``slack`` PASS in the main work tree; whole sign-off on a clean checkout not finished at this record
     - +8.1
     - 0
     - +5.1
     - none
     - not read
     - not read
     - `24_port_registers.rst`
   * - 36
     - ``7693bbf``
     - W register bytes listed as clocked apart; sign-off ``clocks`` and ``slack`` PASS in the main work tree
     - +10.7
     - 0
     - +7.5
     - not read
     - not read
     - 9,247
     - `36_release_2_1.rst`
   * - 37
     - ``7693bbf``, clean checkout
     - whole sign-off, PASS (28 passed), own checks passed with the chain spread listed open, hand-off; superseded by run 44
     - +10.7
     - 0
     - +7.5
     - 1 in 1 gcell
     - 0 router, 0 deck
     - 9,247
     - `36_release_2_1.rst`
   * - 38
     - ``7693bbf`` with the stitching move of run 29
     - sign-off ``slack`` FAIL, vertex inputs into group 1
     - -10.2
     - not read
     - +10.4
     - not read
     - not read
     - not read
     - `36_release_2_1.rst`
   * - 39
     - as 38, hold buffers next to the registers of short input paths taken out
     - sign-off ``slack`` FAIL
     - -8.2
     - not read
     - +9.1
     - not read
     - not read
     - not read
     - `36_release_2_1.rst`
   * - 40
     - ``3afc51b`` (stream 1's start address on group 2's clock), ECO of ``7693bbf`` with the input trim
     - sign-off ``slack`` FAIL, B-response registers
     - +6.5
     - 0
     - -0.5
     - not read
     - not read
     - not read
     - `36_release_2_1.rst`
   * - 41
     - as 40, B-response registers up to three levels up their tree
     - sign-off ``slack`` FAIL
     - -5.1
     - not read
     - +6.8
     - not read
     - not read
     - not read
     - `36_release_2_1.rst`
   * - 42
     - as 41, at most one level up
     - sign-off ``slack`` PASS
     - +2.7
     - 0
     - +6.3
     - not read
     - not read
     - not read
     - `36_release_2_1.rst`
   * - 43
     - ``701239b`` in a work tree, hold buffers on short paths made smaller
     - sign-off ``slack`` PASS
     - +10.0
     - 0
     - +5.9
     - not read
     - not read
     - not read
     - `36_release_2_1.rst`
   * - 44
     - ``701239b``, clean checkout
     - whole sign-off, PASS (28 passed), own checks passed, hand-off; release 2.1
     - +10.0
     - 0
     - +5.9
     - 1 in 1 gcell
     - 0 router, 0 deck
     - 9,311
     - `36_release_2_1.rst`
   * - 45
     - ``cd2cec6``, run 44's checkout
     - release run (``--release``), PASS (29 passed, record 18 of 18)
     - +10.0
     - 0
     - +5.9
     - as 44
     - as 44
     - 9,311
     - `36_release_2_1.rst`
   * - 46
     - ``84253ba``, narrow, work tree
     - global route; macros 12.5 nm outside stripe 1
     - -0.5 (global route)
     - -0.5
     - not read
     - 0
     - not routed
     - not read
     - `46_narrow_derivative.rst`
   * - 47
     - narrow, work tree (macros snapped)
     - final; ECO stopped on a kept net, then ran
     - -0.9 (flow)
     - -1.5
     - -0.4 capture (flow)
     - 1 in 1 gcell
     - 0 router
     - not read
     - `46_narrow_derivative.rst`
   * - 48
     - narrow, work tree
     - final, sign-off ``slack`` FAIL
     - +18.9
     - 0
     - -1.7 capture
     - as 47
     - 0 router
     - not read
     - `46_narrow_derivative.rst`
   * - 49
     - narrow, work tree
     - final, sign-off ``slack``
     - +20.1
     - 0
     - +4.9 capture
     - as 47
     - 0 router
     - not read
     - `46_narrow_derivative.rst`
   * - 50
     - main, work tree
     - final, sign-off ``slack``
     - +6.6
     - 0
     - +5.2
     - as 44
     - 0 router
     - not read
     - `46_narrow_derivative.rst`
   * - 51
     - narrow, work tree
     - ECO, not signed off
     - -8.2 (flow)
     - not read
     - not read
     - as 47
     - not read
     - not read
     - `46_narrow_derivative.rst`
   * - 52
     - narrow, work tree
     - final, sign-off ``slack``
     - +17.5
     - 0
     - +2.6 capture
     - as 47
     - 0 router
     - not read
     - `46_narrow_derivative.rst`
   * - 53
     - ``1cd7f87``, narrow, work tree
     - final, sign-off ``slack`` and ``power``
     - +11.9
     - 0
     - +6.3 capture
     - as 47
     - 0 router
     - not read
     - `46_narrow_derivative.rst`
   * - 54
     - ``1cd7f87``, main, work tree
     - final, DEF equal to run 44's
     - as 44
     - as 44
     - as 44
     - as 44
     - as 44
     - 9,311
     - `46_narrow_derivative.rst`
   * - 55
     - ``1cd7f87`` refolded, both
     - final, DEFs equal to runs 53 and 54
     - as 53, 54
     - as 53, 54
     - as 53, 54
     - as 53, 54
     - as 53, 54
     - as 53, 54
     - `46_narrow_derivative.rst`
   * - 56
     - ``34a9ca3``, narrow, work tree
     - final, sign-off ``slack`` FAIL (banks lowered)
     - -1.1
     - -2.2
     - +8.9
     - not read
     - 0 router
     - not read
     - `46_narrow_derivative.rst`
   * - 57
     - ``f97951a``, clean checkout, main
     - whole sign-off, PASS (28 passed), own checks passed, hand-off; DEF equal to run 44's
     - +10.0
     - 0
     - +5.9
     - 1 in 1 gcell
     - 0 router, 0 deck
     - 9,311
     - `46_narrow_derivative.rst`
   * - 58
     - ``2c1939b``, clean checkout, narrow
     - whole sign-off, PASS (28 passed), own IR check failed at the descriptor banks; DEF equal to run 53's
     - +11.9
     - 0
     - +6.3
     - 1 in 1 gcell
     - 0 router, 0 deck
     - 9,248
     - `46_narrow_derivative.rst`
   * - 59
     - ``9816ea5``, run 57's checkout, main
     - release run (``--release``), PASS (29 passed, record 18 of 18)
     - +10.0
     - 0
     - +5.9
     - as 57
     - as 57
     - 9,311
     - `46_narrow_derivative.rst`
   * - 60
     - ``9816ea5``, run 58's checkout, narrow
     - release run (``--release``), PASS (29 passed, record 19 of 19)
     - +11.9
     - 0
     - +6.3
     - as 58
     - as 58
     - 9,248
     - `46_narrow_derivative.rst`
   * - 61
     - runs 57 and 58's builds, ``7281de8``'s script
     - causes of the hold and repair buffers of both outlines (``make causes``)
     - as 57 and 58
     - as 57 and 58
     - as 57 and 58
     - as 57 and 58
     - as 57 and 58
     - as 57 and 58
     - `61_bank_straps.rst`
   * - 62
     - run 58's final database, scratch sessions
     - the banks' grid given again with five variants, BIST drop of the banks
     - not timed
     - not timed
     - not timed
     - not routed
     - not checked
     - 9,248
     - `61_bank_straps.rst`
   * - 63
     - ``fab4fdf`` less its halo row, work tree, narrow; main rebuilt
     - routed, flow's own extraction; BIST drop at the clock tree stage 3.00%, failed; main DEF equal to run 44's
     - +2.3
     - 0
     - +9.6
     - 5 in 4 gcells
     - 0 router
     - not read
     - `61_bank_straps.rst`
   * - 64
     - ``fab4fdf``, clean checkout, narrow
     - whole sign-off stopped after ``slack`` failed
     - -21.3
     - -1,307
     - not read
     - 2 in 2 gcells
     - 0 router
     - not read
     - `61_bank_straps.rst`
   * - 65
     - ``6bde32f``, clean checkout, narrow
     - whole sign-off, PASS (28 passed), own checks passed, hand-off; routed database equal to run 53's
     - +12.0
     - 0
     - +6.4
     - 1 in 1 gcell
     - 0 router, 0 deck
     - 9,248
     - `61_bank_straps.rst`
   * - 66
     - ``6bde32f``, work tree, main
     - ``make final``; final DEF equal to run 44's
     - as 57
     - as 57
     - as 57
     - as 57
     - as 57
     - 9,311
     - `61_bank_straps.rst`
   * - 67
     - ``6b5cd8d``, run 65's checkout, narrow
     - release run (``--release``), PASS (29 passed, record 19 of 19)
     - +12.0
     - 0
     - +6.4
     - as 65
     - as 65
     - 9,248
     - `61_bank_straps.rst`
   * - 68
     - ``6b5cd8d``, run 57's checkout, main
     - release run (``--release``), PASS (29 passed, record 18 of 18)
     - +10.0
     - 0
     - +5.9
     - as 57
     - as 57
     - 9,311
     - `61_bank_straps.rst`
   * - 69
     - ``3122859``, clean checkout, main
     - whole sign-off, PASS (28 passed), own checks passed, hand-off; DEF equal to run 44's
     - +10.0
     - 0
     - +5.9
     - 1 in 1 gcell
     - 0 router, 0 deck
     - 9,311
     - `61_bank_straps.rst`
   * - 70
     - ``7cbf25e``, clean checkout, main
     - whole sign-off, PASS (28 passed), own checks passed, hand-off; DEF equal to run 44's
     - +10.0
     - 0
     - +5.9
     - 1 in 1 gcell
     - 0 router, 0 deck
     - 9,311
     - `70_release_2_2_again.rst`
   * - 71
     - ``7cbf25e``, clean checkout, narrow
     - whole sign-off, PASS (28 passed), own checks passed, hand-off; figures equal to run 65's
     - +12.0
     - 0
     - +6.4
     - 1 in 1 gcell
     - 0 router, 0 deck
     - 9,248
     - `70_release_2_2_again.rst`
   * - 72
     - ``d1f2ea5``, run 70's checkout, main
     - release run (``--release``), PASS (29 passed, record 18 of 18)
     - +10.0
     - 0
     - +5.9
     - as 70
     - as 70
     - 9,311
     - `70_release_2_2_again.rst`
   * - 73
     - ``d1f2ea5``, run 71's checkout, narrow
     - release run (``--release``), PASS (29 passed, record 19 of 19)
     - +12.0
     - 0
     - +6.4
     - as 71
     - as 71
     - 9,248
     - `70_release_2_2_again.rst`
   * - 74
     - ``43be9ca``, work tree, main
     - whole sign-off, FAIL (27 passed, clocks: port skew 47.9 ps of 41.65 on six B-response registers)
     - +5.1
     - 0
     - +8.6
     - 1 in 1 gcell
     - 0 router, 0 deck
     - 9,271
     - `74_skid_buffer_mend.rst`
   * - 75
     - ``43be9ca``, work tree, narrow
     - ``--only slack,clocks``, stopped after ``slack`` failed
     - -6.6
     - -35.1
     - not read
     - 1 in 1 gcell
     - not run
     - not read
     - `74_skid_buffer_mend.rst`
   * - 76
     - ECO trials on the routed databases of runs 74 and 75
     - the ECO stage alone, flow's extraction
     - -4.5 to +9.9
     - not read
     - not read
     - as 74, 75
     - not run
     - not read
     - `74_skid_buffer_mend.rst`
   * - 77
     - ``b1fd50e``, work tree, main
     - whole sign-off, PASS (28 passed), own checks exit 0, release targets 5 of 7 (setup open)
     - +4.5
     - 0
     - +10.1
     - 1 in 1 gcell
     - 0 router, 0 deck
     - 9,272
     - `74_skid_buffer_mend.rst`
   * - 78
     - ``b1fd50e``, work tree, narrow
     - whole sign-off, FAIL (26 passed; slack, clocks: port skew 44.7 ps of 41.65), own checks exit 0, release targets 5 of 7 (setup open)
     - -16.0
     - -140.2
     - +7.0
     - 1 in 1 gcell
     - 0 router, 0 deck
     - 9,220
     - `74_skid_buffer_mend.rst`
   * - 79
     - ``72a95d0`` to ``ac92303``, work trees, both outlines
     - probes of the port reference; ECO and trim trials; sign-off ``slack`` of two trial layouts
     - +13.4 (main), +13.6 (narrow)
     - 0
     - +2.3 (main), +6.6 (narrow)
     - 0 to 2 gcells
     - not run
     - not read
     - `79_port_budgets_trim.rst`
   * - 80
     - ``8560cb8``, clean checkout, main
     - whole sign-off, PASS (27 passed; lock not applicable there, passed on its own), own checks exit 0, release targets 7 of 7
     - +12.3
     - 0
     - +7.9
     - 0
     - 0 router, 0 deck
     - 9,323
     - `79_port_budgets_trim.rst`
   * - 81
     - ``8560cb8``, clean checkout, narrow
     - whole sign-off, PASS (28 passed), own checks exit 0, release targets 7 of 7
     - +14.9
     - 0
     - +5.2
     - 2 in 2 gcells
     - 0 router, 0 deck
     - 9,265
     - `79_port_budgets_trim.rst`
