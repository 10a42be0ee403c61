r04 first clock tree
====================

``flow/cts.tcl`` was run on a copy of the placed database of r03 (commit
5291e49), with eight threads, three times while the stage was written. It
takes the six bank clock pins off ``core_clk``, builds BUFx12 trees for
``core_clk`` and ``pclk`` from their south-edge ports with clock wires
estimated on M5, hangs the banks on a tree net chosen so that they are
clocked about 60 ps ahead of the flip-flops at the fast corner, sources the
constraints again with ``clock_tree_built`` set, and repairs setup and hold
at both corners. The figures below are from the third run (681 s, 2.73 GB).

Results
-------

::

    slow max worst slack    -74.5 ps, total negative slack    -4744.7 ps
    slow min worst slack     13.4 ps, total negative slack        0.0 ps
    fast max worst slack    184.0 ps, total negative slack        0.0 ps
    fast min worst slack      7.8 ps, total negative slack        0.0 ps
    core_clk slow registers  8348, insertion  394.8 ps ( 340.6 to  424.3), skew  83.7 ps
    core_clk fast registers  8348, insertion  223.2 ps ( 192.6 to  239.0), skew  46.5 ps
    pclk     slow registers    83, insertion  199.8 ps ( 186.4 to  205.9), skew  19.5 ps
    banks    fast clock  148.7 to  184.0 ps, ahead of the flops' mean by  39.2 to  74.5 ps
    clock buffers 1307 and 7 for the banks, hold buffers 5797
    utilization 54.7% (17532 um2 of cells and banks over 32055 um2 of core outside the keep-out)

.. list-table::
   :header-rows: 1

   * - figure
     - second run, banks on a late tree net
     - third run, banks on an early net
   * - bank clock against the flip-flops, fast corner
     - up to 68 ps after
     - 39 to 75 ps ahead
   * - hold buffers
     - 6,933
     - 5,797
   * - worst setup slack, slow corner
     - -65.2 ps
     - -74.5 ps

Diagnosis
---------

Taking the bank clocks early removed nearly all hold buffering at the bank
inputs (we_in 5, ce_in 3, about 4 for each address bit). About 3,950 of
the remaining hold buffers end on scan inputs: the shift paths are short,
and the 46 ps of fast-corner skew between gated and free branches breaks
them.

The worst setup paths run from ``scan_en`` into the clock gates of the
``pclk`` domain. The flow sees ``scan_en`` free with a delay counted from
``core_clk``'s mean arrival, about 412 ps after the tree, while the bound on
the crossing into ``pclk`` ignores clock latency, so that arrival is charged
against the path. The 81 failing endpoints match the 83 ``pclk``
registers, but they were not checked one by one. Sign-off holds
``scan_en`` at 0 in func, where these paths do not exist. The worst
``core_clk`` path outside that case was not read.

.. image:: images/r04_cts.png

Not done
--------

Setup at the slow corner is not met. The ``scan_en`` delay into the
``pclk`` domain must be constrained against ``pclk`` in the flow, and the
remaining ``core_clk`` paths read after that. Skew at the flip-flops (84 ps
at SS) and insertion (395 ps) are above what a BUFx12 tree on M5 reached
elsewhere on this kit (about 30 ps and 300 ps), and the gated branches are
not balanced against the free ones. ``make cts`` itself was not run; the
stage was run directly on the copied database.
