r12 release build from a clean clone
====================================

Run r12 is the committed flow's build of commit 311584e, from synthesis to
the hand-off views, in a clean clone of the repository with the specification's locked
limits in place, at eight threads and with no other run
beside it: ``make handoff bumps`` and the GDS, then ``make views``, whose
views were committed as 28fa61e. The clone then moved to 28fa61e, which
changes no stage input, so no stage reran. The sign-off runs so12
(``make signoff``, with ``--record``) and so13 (``--release``) judged its
database; they are given below.

Changes against r10
-------------------

* The tree builder takes leaf clusters of at most 30 um and a buffer every
  40 um on long branches (run r11's settings): r10's late port registers
  hung on a 123 um branch without buffers.
* A leaf net that feeds clock pins and spans more than 60 um is cut in two
  along its longer side, each half driven from its centre. The placement
  estimate lumps a clock net's wire and cannot see the slew that such a
  net loses once routed (r11: 13.6 ps estimated, 68.3 ps at TT routed, on
  a 113 um leaf of ``u_aligner.lower_clk``). r12 made 20 cuts, and no leaf
  net over 60 um was left.
* The final report gives the worst register clock-pin slew at SS.

Stage times at eight threads: global placement 789 s, placement 406 s,
tree 553 s, global route 720 s, detailed route 2,801 s, repair 2,030 s.

Results
-------

::

    place:           slow max +1.1 ps, fast min +9.9 ps, utilization 54.1%, 48,271 cells
    clock tree:      slow max -12.9 ps, fast min +7.7 ps
                     core_clk slow insertion 376.1 ps (340.6 to 435.4), skew 94.8 ps,
                       860 port registers -23.1 to +34.9 ps from the mean
                     core_clk fast insertion 227.0 ps (202.4 to 265.1), skew 62.7 ps,
                       port registers -17.9 to +32.5 ps
                     clock buffers 1,219 and 7 for the banks; leaf cuts 20
                     hold buffers 2,441 (shift 529, functional 1,332, ports 580)
                     utilization 56.4%, 51,957 cells
    global route:    overflow 0, slow max +2.5 ps with the 30 ps margin, fast min +9.7 ps
                     hold buffers 333 (shift 69, functional 102, ports 162)
    detailed route:  0 violations
    repair:          routed     slow max -4.1 ps, fast min +0.8 ps, slow min -1.4 ps, slew 5, capacitance 0
                     changed cells 20, touched nets 41, hold buffers 6 (shift 0, functional 3, ports 3)
                     repaired   slow max +8.0 ps, fast min +5.3 ps, slew 0, capacitance 0
    final:           5 cells moved to a faster threshold
                     slow max +8.0 ps, slow min +7.5 ps, fast max +176.6 ps, fast min +4.2 ps
                     core_clk slow insertion 363.2 ps (326.5 to 419.6), skew 93.0 ps,
                       port registers -27.6 to +29.8 ps
                     core_clk fast insertion 223.4 ps (197.3 to 259.8), skew 62.5 ps,
                       port registers -19.8 to +27.2 ps
                     pclk slow insertion 195.5 ps, skew 11.2 ps
                     register clock-pin slew at SS: worst 36.0 ps
                       (u_sequencer.credit[2]_reg), 0 of 8,436 over 60 ps

A probe (not part of the flow) read every register clock pin of r12's
routed database with its SPEF at SS, TT and FF: the worst was 30.2 ps at
TT, on ``config_ref_base[13]_reg``, against 65.0 ps in r10 and 68.3 ps in
r11.

Worst paths of the final database, with its SPEF:

::

    setup SS  +8.0 ps   u_aligner.component_select_m[1]_reg -> u_aligner.window_l[22]_reg
    setup FF  +176.6 ps scan_en -> u_weighted.g_lane[2].u_lane.g_hold[10].u_gate_entry.u_icg
                        (budget of the flow only)
    hold  FF  +4.2 ps   beat_data[175]_reg -> u_ref_cache.g_bank[0].u_bank.write_data[175]_reg
    hold  SS  +7.5 ps   scan_en -> u_axi_read.g_entry[6].stored_line[0]_reg

The longest signal nets (``final_long_nets.rpt``) span 121 to 144 um and
run, as in r10, between the cache and aligner cells by the banks and the
filter and control cells east and south of them. Their worst slew is
260.8 ps, under the 320 ps limit.

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - r12
   * - core_clk insertion at SS, final
     - 367.5 ps
     - 363.2 ps
   * - core_clk skew at SS, final
     - 103.4 ps
     - 93.0 ps
   * - port registers from the mean at SS, final
     - -17.1 to +56.9 ps
     - -27.6 to +29.8 ps
   * - worst register clock-pin slew
     - 69.1 ps at SS, 65.0 ps at TT
     - 36.0 ps at SS, 30.2 ps at TT
   * - hold buffers after the tree
     - 2,194
     - 2,441
   * - hold buffers, all stages
     - 2,288
     - 2,780
   * - worst setup at SS, final
     - +7.1 ps
     - +8.0 ps
   * - worst hold at FF, final
     - +5.2 ps
     - +4.2 ps

The tree's finer clusters and cuts moved more registers apart in clock
arrival on short paths, and hold buffers rose by 247 after the tree and by
247 more at global route.

Hand-off views
--------------

``build/handoff/model_check.rpt`` of r12 compares one input and one output
path of each model with flat timing (excerpt, SS and TT):

::

    corner derate path                     check      flat     model difference
    SS     none   cmd_valid to registers   setup     516.9     516.9       +0.0
    SS     none   registers to pred_valid  setup      39.1      47.9       +8.9
    SS     ocv    cmd_valid to registers   hold     -220.0    -195.7      +24.2
    SS     ocv    registers to pred_valid  setup      14.1      23.4       +9.3
    TT     none   registers to pred_valid  setup     169.9     180.3      +10.4

As in r10, the input arcs equal flat timing without derates. The output
arcs read 9 to 13 ps better for setup and -1.8 to +10.5 ps for hold at the
three corners, since the model's clock-to-output leaves out the wire from
the output buffer to the port. With the 5% derates, which the models do
not carry, the input arcs read 11 to 24 ps better than flat timing.

.. image:: images/r12_final.png

Colours: banks grey, cache and aligner orange, filters blue, lanes green,
control magenta, clock tree red. Cells other than registers take the unit
of the nearest register through nets of at most 32 pins. The tree stage's
picture is ``images/r12_cts.png``.

Sign-off run so12
-----------------

``make signoff`` in the clean clone at commit 28fa61e: everything was up to
date, so it ran the whole ``signoff run --record -j 8`` (30 minutes, with
``make analyses`` beside it) and then ``make own-checks``:

::

    FAIL  clocks       15 of 16 items passed
      fail port_skew/func/SS/core_clk: 0.048988 ns (at most 0.04715),
        u_axi_read.g_entry[6].stored_row[1]_reg/CLK at 0.4122, mean 0.3632;
        1 of 887 port registers over
      pass slew/func/TT: 30.198 ps (at most 60), config_ref_base[13]_reg/CLK
      pass port_skew/func/TT/core_clk 37.2 ps, port_skew/func/FF/core_clk 30.0 ps
    PASS  faults       13 of 13 items passed, 345 s
    SIGNOFF FAIL prattle_mc (not signed off): 29 passed; failed: clocks;
      not applicable: frozen, antenna, levels, record

Figures: setup +2.7 ps at SS (``cmd_mv[4]`` to ``tile_window_left[7]_reg``),
+146.7 ps at TT, +209.9 ps at FF; hold +26.6 ps at SS, +12.0 ps at TT,
+4.2 ps at FF; shift setup +5.44 ns; 0 router violations, drc and lvs
passed; IR drop 0.94% on VDD and 1.03% on VSS; power 51.0 mW at TT on the
workload; mutants 90% (27 of 30) and 85% (17 of 20); coverage 100% of
1,135 lines and 330 branches; cell area 8,159.6 um2. ``runs/signoff.csv``
holds so12's figures.

The one register over is the last flop of scan chain 0. It is a port
register only through ``scan_out[0]``, whose budget the func mode keeps,
so the sign-off counts 887 port registers where the flow's tree report
counts 860: the flow leaves the scan ports out, and its report (-27.6 to
+29.8 ps) did not see this flop. The clock of ``u_axi_read``'s entry 6
reaches it 49.0 ps after the mean at SS. The miss is listed in
``signoff/pending``. The next step is to count the chain ends as port
registers in the flow and to end each chain at an early-clocked flop; it was
not run.

Own checks, own12
-----------------

``make -k own-checks``, run by ``make signoff`` after so12 on r12's final
views: reset X 0 of 16,212 control samples unknown after release; scan
shift 16 of 16 chains return their pattern (8,430 scan flops, chains of
556 and 557 flops on ``core_clk`` and 83 on ``pclk``); the placed
database passes the floorplan and scan check at 54.1%; the final database
fails it at 56.5% (17,604 of 31,138 um2; the window is 54% plus or minus 2
points); 52,757 cells, of which 7,620 buffers, 8,430 flops and 280 clock
gates; SLVT 0.3%; 97.0% of flops behind gates; at TT, 17.256 mW of cells
at full load, idle 13.1% and half load 57.0% of it. ``make signoff`` exited
with an error, from so12's FAIL and the final floorplan check.

Release run so13
----------------

``signoff run signoff/prattle_mc.toml --release -j 10 --out
build/signoff/release`` in the same clone at commit abce458, which adds
so12's ``runs/signoff.csv`` and lists the clocks miss in the pending list
(24 minutes, beside ``make own-checks``):

::

    FAIL  clocks       15 of 16 items passed
      fail port_skew/func/SS/core_clk: 0.048988 ns (at most 0.04715),
        u_axi_read.g_entry[6].stored_row[1]_reg/CLK at 0.4122, mean 0.3632;
        1 of 887 port registers over [open: so12 on r12: ...]
    PASS  faults       13 of 13 items passed, 351 s
    PASS  record       24 of 24 items passed
    SIGNOFF FAIL prattle_mc (not signed off): 30 passed; failed: clocks;
      not applicable: frozen, antenna, levels

Under ``--release`` nothing may stay open, so the pending item fails the
run. Every other check passed with so12's figures.
