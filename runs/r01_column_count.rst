r01 column count
================

The first synthesis of the whole RTL was run at both accepted values of
``COLUMNS`` to choose between them, as the specification's sizing rule
asks. Both runs used ``make synth-count`` (``flow/synth.mk``) on the RTL of
commit 53e3a6c, with the filter, lane and package edits then in the work
tree, flat synthesis at the WC corner with LVT cells, and
``scripts/cell_report.tcl`` for the counts.

Counts
------

.. list-table::
   :header-rows: 1

   * - figure
     - ``COLUMNS`` = 8
     - ``COLUMNS`` = 4
   * - cells, whole top mapped as one module
     - 86,924
     - 53,354
   * - logic cells, buffers and ties aside
     - 81,139
     - 49,813
   * - logic cells, datapath units mapped one by one
     - 71,202
     - 44,575
   * - flip-flops
     - 12,848
     - 8,307
   * - clock gates
     - 428
     - 275
   * - flip-flops behind clock gates
     - 98.1%
     - 97.1%
   * - cell area without banks, before scan (um2)
     - 10,747
     - 6,671

The plan expected 57,000 to 62,000 cells at 8 columns and chose 4 columns
only above 62,000. The count at 8 columns is above that bound in both
mappings, and the count at 4 columns is the nearer to 50,000 cells, so
``COLUMNS`` is set to 4 in ``pmc_pkg``. Each filter column with its
weighted-prediction lane takes about 6,600 logic cells, against about
3,500 in the plan's estimate. The specification's estimate is corrected to
the 4-column count.

Timing before placement
-----------------------

Unplaced timing at SS with ideal clocks, 28 ps uncertainty and 5% derates
gave a worst setup slack of +23 ps at 8 columns and -97 ps at 4 columns,
for the same control RTL. The failing paths are all in the control:

- ``config_row_pitch`` to ``burst_address[39]``, a ripple carry followed by
  an OR chain, about 990 ps
- the tile walk in ``pmc_sequencer`` through the window sum, clamp and line
  count of ``pmc_address`` to the line keys of ``pmc_ref_cache``, 950 to
  990 ps
- the saturation test of ``MISS_STALL_CYCLES`` to its clock gate, about
  880 ps

No datapath endpoint was within 150 ps of failing. The stages named above
are cut in the RTL next.

With the bank data arriving at 218 ps plus 10%, the aligner had +365 ps,
so the bank read leaves room for the clock tree's early bank clocks.
