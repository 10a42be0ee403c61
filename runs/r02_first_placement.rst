r02 first placement
===================

The first placement of the real netlist at 4 columns, on commit 54ec45d
(the control stages before they were cut), ran ``make place`` with eight
threads: synthesis, floorplan, grid, scan swap, global placement, chain
stitching, then repair and detailed placement. Clocks are ideal at this
stage. Slack is with scan flops, clock gates, 5% derates and 28 ps of setup
uncertainty.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack, slow corner
     - +3.8 ps (after repair; -19.4 ps before, at ``u_ref_cache.key_right``)
   * - worst hold slack, slow and fast corners
     - +33.1 ps and +8.7 ps, after 761 hold buffers
   * - utilization over the core outside the keep-out
     - 48.1% (16,797 um2 of cells and banks over 34,885 um2)
   * - cells, SLVT share
     - 47,971, 0.0%
   * - global route, M2 to M7
     - 14.0% of the resources, no overflow, no congested tile near the banks
   * - run time
     - global placement 658 s, repair and detailed placement 313 s

The report lines at the slow corner::

    slow max worst slack      3.8 ps, total negative slack        0.0 ps
    slow min worst slack     33.1 ps, total negative slack        0.0 ps
    fast min worst slack      8.7 ps, total negative slack        0.0 ps
    utilization 48.1% (16797 um2 of cells and banks over 34885 um2 of core outside the keep-out)

The worst path is the carry into ``burst_address[39]``, a chain of MAJ and
OR cells of 888 ps, which the control cuts of commit 4edbd09 remove. The
worst hold endpoints are the banks' data and write-enable inputs, whose
50 ps hold time is met here only with ideal clocks.

.. image:: images/r02_place.png

Decision
--------

Timing at placement is within the 5% bound with ideal clocks, and the grid
routes with no overflow, so the bank block at this outline raises no
congestion (review finding B1 at placement). Utilization is 48.1%, below
the 54% target, because the outline was sized from the 9,000 um2 estimate
of the plan. The next run sizes it from the placed cell area of this run,
7,460 um2 including scan, taps and hold buffers.
