r03 placement at the sized outline
==================================

This run took the RTL with the control stages cut (commit 4edbd09, with
the flush fix of 9b6eb22) through ``make place`` with eight threads, on an
outline sized from the placed cell area of r02. The first attempt stopped
in the grid stage::

    [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_417_4_3745/VSS at location (210.330um, 115.020um).
    [ERROR PSM-0069] Check connectivity failed on VSS.

At 230.04 x 153.36 um the keep-out's lower edge, 0.75 of the die height,
came out a rounding error above the top of row 417, so the floorplan kept
that row at full length. Its VSS rail then lay under the keep-out's
obstructions east of x = 184 um and lost its vias. The row test now allows
for rounding (commit 5291e49), and the rerun below passed every stage.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r02
     - r03
   * - outline (um)
     - 239.76 x 159.84
     - 230.04 x 153.36
   * - utilization over the core outside the keep-out
     - 48.1%
     - 52.4% (16,793 of 32,055 um2)
   * - worst setup slack, slow corner
     - +3.8 ps
     - +7.6 ps, with no repair needed
   * - worst hold slack, slow and fast corners
     - +33.1 and +8.7 ps
     - +32.9 and +9.9 ps, after 685 hold buffers
   * - cells, SLVT share
     - 47,971, 0.0%
     - 47,673, 0.0%
   * - global route usage, overflow
     - 14.0%, 0
     - 15.9%, 0
   * - global placement, repair and detailed placement
     - 658 s, 313 s
     - 584 s, 263 s

Clocks are ideal at this stage, with scan flops, clock gates, 5% derates and
28 ps of setup uncertainty in. The worst setup path now starts at
``cmd_x[0]`` with its 40% input delay and ends at the registered window sum
``u_address.window_left_split[8]``; the carry into ``burst_address[39]`` is
gone. The flow sees ``scan_en`` free, and its path into the APB clock gates
has 99.8 ps. The outline is one 2.16 um step from the smallest that keeps
utilization at or under 54%, so 52.4% is the nearest the grid allows.

The 16 chains hold 556 or 557 core_clk flops each and 79 pclk flops on
chain 15. ``scripts/check_floorplan.py`` passed on the chains database. To
see it fail, ``tests/cases/moved_pin.tcl`` moved ``pred_valid`` to the
south edge of that database, and the check answered::

    FAIL port pred_valid is on the south edge, not the east
    check_floorplan: 1 failures

``signoff run --early`` on the chains database of r02 first failed sdc,
because no port entry bounded the scan ports' delays in func::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 12 more: no [[timing.port]] gives input_ns

With an entry for the scan ports in ``signoff/prattle_mc.toml`` the early
run passed lock, placement taps, constrained, exceptions and sdc.

.. image:: images/r03_place.png

Not run
-------

The clock tree, routing, parasitics, IR drop and power are not run. Hold
at the banks' 50 ps is met here only with ideal clocks; the tree must take
the bank clocks early, as the specification plans. Congestion at the bank
block (review finding B1) is judged at global route only, where no tile
near the banks overflows.
