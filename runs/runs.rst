Runs
====

Each row is one run of the flow or of the sign-off command on a committed
state of the repository. Slack figures are at the SS corner in the
functional mode unless the record says otherwise. A dash means that the
stage did not produce the figure.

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
     - cell area (um2)
     - record
   * - r01
     - 53e3a6c
     - synthesis at 8 and 4 columns
     - -83 (8 columns), unplaced
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 10,747 (8), 6,671 (4)
     - `r01 column count <r01_column_count.rst>`_
   * - r02
     - 54ec45d
     - placement
     - +3.8
     - 0
     - +8.7 (fast)
     - 0
     - ``-``
     - 7,460
     - `r02 first placement <r02_first_placement.rst>`_
   * - r03
     - 5291e49
     - placement
     - +7.6
     - 0
     - +9.9 (fast)
     - 0
     - ``-``
     - 7,456
     - `r03 placement at the sized outline <r03_placement_at_outline.rst>`_
   * - r04
     - 5291e49 and the stage script
     - clock tree
     - -74.5
     - -4,745
     - +7.8 (fast)
     - ``-``
     - ``-``
     - 8,195
     - `r04 first clock tree <r04_first_clock_tree.rst>`_
   * - r05
     - 5291e49's netlist, stages of 1ef9fcd
     - detailed route and GDS
     - -38.5
     - -81.5
     - +4.9 (fast)
     - 0
     - 3
     - 8,101
     - `r05 first route <r05_first_route.rst>`_
   * - r06
     - 13b19ce
     - stopped in the clock-tree stage, superseded by the bank row gap of r05
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - none
   * - r07
     - ca3c138 (repair stage 0f8a49c)
     - GDS and sign-off run so7
     - +1.2
     - 0
     - -2.8 (FF, so7)
     - 0
     - 32,008 router, 23,951 deck (so7)
     - 8,182
     - `r07 frozen RTL to GDS <r07_frozen_rtl_to_gds.rst>`_

   * - r08
     - fb10562, on r07's routed database
     - repair and GDS, sign-off checks so8
     - +40.1
     - 0
     - -15.8 (SS, so8)
     - 0
     - 0 router, 0 deck (so8)
     - 8,182
     - `r08 repair after a separate extraction <r08_repair_after_extraction.rst>`_
   * - r08c
     - 487660a, on r07's routed database
     - repair and GDS, sign-off checks so8c
     - +1.2
     - 0
     - -2.8 (FF, so8c)
     - 0
     - 0 router, 0 deck (so8c)
     - 8,182
     - `r08 repair after a separate extraction <r08_repair_after_extraction.rst>`_
   * - r09
     - fb10562
     - placement at the frozen outline
     - +13.1
     - 0
     - +9.9 (fast)
     - 0
     - ``-``
     - 7,458
     - `r09 placement at the frozen outline <r09_frozen_outline_placement.rst>`_
   * - r10
     - a7d4edf to 6f99ccd (stages as in the record)
     - GDS at the frozen outline, sign-off runs so10 (FAIL) and so11 (OPEN)
     - +7.1
     - 0
     - +5.2 (fast)
     - 0
     - 0 router
     - 8,108
     - `r10 closure at the frozen outline <r10_frozen_outline_closure.rst>`_
   * - r11
     - 60977a4 with other tree settings, on r10's placement
     - detailed route; repair stopped
     - +0.3 (global route, 30 ps margin)
     - 0
     - +9.9 (fast, global route)
     - 0
     - 0 router
     - ``-``
     - `r10 closure at the frozen outline <r10_frozen_outline_closure.rst>`_
   * - r12
     - 311584e, in a clean clone; sign-off at 28fa61e and abce458
     - GDS and hand-off views; sign-off runs so12 (FAIL, clocks 15 of 16) and so13 (release, FAIL on the same item)
     - +8.0 (flow), +2.7 (sign-off)
     - 0
     - +4.2 (fast)
     - 0
     - 0 router
     - 8,159.6 (sign-off)
     - `r12 release build from a clean clone <r12_release_build.rst>`_
   * - r13
     - 28d11a0, on r12's routed database
     - repair and final stages
     - +8.2 (flow)
     - 0
     - +4.2 (fast)
     - 0
     - 0 router
     - ``-``
     - `r13 to r15: closure in the repair stage <r15_eco_closure.rst>`_
   * - r14
     - cb59e31, on r12's routed database; sign-off at 11c1266
     - GDS and hand-off views; sign-off run so14 (FAIL: setup at SS, and the pending row)
     - +3.7 (flow), -1.7 (sign-off)
     - -4.3 (sign-off)
     - +4.0 (fast)
     - 0
     - 0 router
     - 7,935.0 (sign-off)
     - `r13 to r15: closure in the repair stage <r15_eco_closure.rst>`_
   * - r15
     - 55cbdd5, on r12's routed database; sign-off at fbdd408 and ef62b75
     - GDS and hand-off views; sign-off runs so15 (PASS) and so16 (release)
     - +4.7 (flow), +5.4 (sign-off)
     - 0
     - +3.9 (fast, sign-off)
     - 0
     - 0 router
     - 7,934.8 (sign-off)
     - `r13 to r15: closure in the repair stage <r15_eco_closure.rst>`_
   * - r16a, r16b
     - 0788fd6, two clean clones side by side
     - global routing; the stage databases compared (the stage reports were overwritten by r17)
     - ``-``
     - ``-``
     - ``-``
     - 0
     - ``-``
     - ``-``
     - `r16 and r17: a repeatable build <r16_repeatable_build.rst>`_
   * - r16t
     - 664d3d6 with the new margins, on r12's routed database
     - repair and final stages; sign-off's timing checks alone
     - +12.7 (flow), +16.2 (sign-off)
     - 0
     - +8.8 (fast)
     - 0
     - ``-``
     - ``-``
     - `r16 and r17: a repeatable build <r16_repeatable_build.rst>`_
   * - r17a, r17b
     - b4c3915, r16's clones from placement on; sign-off on r17b at 33f67ec and e17dd9e
     - GDS and hand-off views, equal in both; sign-off runs so17 (PASS) and so18 (release)
     - +13.4 (flow), +12.5 (sign-off)
     - 0
     - +9.2 (fast, sign-off)
     - 0
     - 0 router
     - 7,956.6 (sign-off)
     - `r16 and r17: a repeatable build <r16_repeatable_build.rst>`_
   * - r18
     - a974078, a clean clone on a second machine; release run at e618c5d
     - GDS and hand-off views, every stage equal to r17a's; sign-off runs so19 (PASS, rebuilt among them) and so20 (release); own checks own18; analyses
     - +13.4 (flow), +12.5 (sign-off)
     - 0
     - +9.2 (fast, sign-off)
     - 0
     - 0 router
     - 7,956.6 (sign-off)
     - `r18: release 1.2 built from a clean checkout <r18_clean_checkout.rst>`_, `r18 analyses <r18_analyses.rst>`_
   * - r19
     - e618c5d with the global-route hold margin at 5 ps (committed as 1db932c), from r18's tree database
     - GDS and hand-off views; sign-off so21 (PASS, against its own views); own checks own19
     - +14.2 (flow), +14.2 (sign-off)
     - 0
     - +6.1 (fast, sign-off)
     - 0
     - 0 router
     - 7,932.2 (sign-off)
     - `r19: the global-route stage's hold margin at 5 ps <r19_global_route_hold_margin.rst>`_
   * - r20
     - 33fe365, a clean clone on a newly set-up machine; release run at the same commit
     - GDS and hand-off views, every view equal to the committed one; sign-off runs so22 (PASS, rebuilt among them) and so23 (release); own checks own20
     - +14.2 (flow), +14.2 (sign-off)
     - 0
     - +6.1 (fast, sign-off)
     - 0
     - 0 router
     - 7,932.2 (sign-off)
     - `r20: main with the 5 ps global-route hold margin built from a clean checkout <r20_clean_checkout_main.rst>`_
   * - r21
     - 51f331c, the ECO on r20's final database, in a clone that took r20's build
     - ECO layout, GDS and hand-off views; sign-off so24 (failed in frozen only, an except entry that matched nothing) and so25 (PASS); own checks own21
     - +14.2 (flow), +14.2 (sign-off)
     - 0
     - +7.6 (fast, sign-off)
     - 0
     - 0 router
     - 7,936.2 (sign-off)
     - `r21: ECO for failed lines that are being filled or held <r21_held_lines_eco.rst>`_
   * - r22
     - d99e264, a clean clone (the ECO included); release run at the same commit
     - GDS and hand-off views of the frozen layout and of the ECO, every database and view equal to r20's and r21's; sign-off runs so26 and so27 (PASS, rebuilt among them) and so28 (the ECO's release); own checks own22 and own23
     - +14.2 (flow), +14.2 (sign-off)
     - 0
     - +7.6 (fast, sign-off)
     - 0
     - 0 router
     - 7,936.2 (sign-off)
     - `r22: release 1.4 built from a clean checkout <r22_release_build.rst>`_
   * - r12p
     - 311584e, a clean clone
     - the tree stage, for the hold probes (placement equal to r12's; the tree database not)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - `r16 and r17: a repeatable build <r16_repeatable_build.rst>`_

RTL freeze
----------

The RTL is frozen at commit 9c39a49, the RTL of run r07. The outline is
fixed at 226.80 x 151.20 um (34,292 um2), with the keep-out at 45.36 x
37.80 um, from r07's placed cell area of 7,461 um2 at 54% of the core
outside the keep-out. From here an RTL change needs a reason from a report,
a review or a failing test.
