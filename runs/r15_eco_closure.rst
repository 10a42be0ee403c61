r13 to r15: closure in the repair stage
=======================================

Runs r13, r14 and r15 start from r12's routed database. Their stages up to
detailed routing have the same inputs as r12's, so the stage stamps matched
and only the repair stage, the final stage and the hand-off views ran
again, each in its own clone of the repository with the specification's
locked limits in place, at eight threads. Sign-off so12 on r12 had failed
on one clocks item (49.0 ps against 47.15 ps at SS on the last flop of scan
chain 0), and own12 on the final utilization (56.5% against 54% plus or
minus 2 points).

Changes in the repair stage
---------------------------

* Port registers (commit 28d11a0). ``flow/port_balance.tcl`` counts the
  first and last flops of each scan chain with the port registers, 887 as
  sign-off counts them, where the tree report counts 860. A port register
  more than 40 ps after the mean at SS has its clock pin moved to the input
  net of its leaf buffer, so it stays behind the same clock gate and gains
  that buffer's delay. On r12's final database this found only
  ``u_axi_read.g_entry[6].stored_row[1]_reg``, at +48.9 ps.
* Tree buffer sizes (commit cb59e31). The tree builder gives its root
  buffer to the root and fanout buffers of every gated subtree: 1,083 of
  r12's 1,167 tree buffers were BUFx24 (500 um2), nearly all driving 2 to
  16 pins. A probe on r12's final database and parasitics swapped them
  for BUFx12 and for BUFx16f:

  ::

      BUFx12   insertion 360.0 ps, skew 89.1 ps at SS, clock-pin slew 38.6 ps, setup +1.8, hold FF -1.5 ps
      BUFx16f  insertion 345.7 ps, skew 96.8 ps at SS, clock-pin slew 36.0 ps, setup +6.3, hold FF -5.2 ps
      none     insertion 363.3 ps, skew 93.0 ps at SS, clock-pin slew 36.0 ps, setup +1.6, hold FF +5.3 ps

  BUFx12 was taken, since it kept the skew and freed 0.2 um2 a buffer.
* Constraints after parasitics (commit 55cbdd5). The port budgets count
  from the register clocked nearest the mean, which ``at_mean_arrival``
  chooses when the SDC is read. The repair and final stages read the SDC
  before the SPEF, so they chose that register without wires. They now
  read it after the SPEF, and the SPEF again after it, since the SDC sets
  the port loads.

Run r13 (commit 28d11a0, port registers only)
---------------------------------------------

The repair stage moved the one register and ended with the port registers
at -24.6 to +36.8 ps from the mean at SS; the final stage read -27.6 to
+36.9 ps, and +8.2 ps of setup at SS and +4.2 ps of hold at FF. It was not
taken to sign-off, since r14 followed at once with the tree sizes as well.

Run r14 and sign-off so14 (commit cb59e31)
------------------------------------------

::

    repair:  tree buffers from BUFx24 to BUFx12: 1100
             u_axi_read.g_entry[6].stored_row[1]_reg +43.8 ps at SS: moved ahead of
               clkbuf_1_0__f_u_axi_read.g_entry[6].entry_clock
             changed cells 1119, touched nets 1432, hold buffers 5; 0 router violations
    final:   slow max +3.7 ps, fast min +4.0 ps
             core_clk slow insertion 360.6 ps, skew 89.8 ps,
               887 port registers with the chain ends -25.4 to +37.6 ps from the mean
             final utilization 55.8% (17,379 of 31,138 um2)

``make signoff`` on r14, after its views were committed (11c1266), ran the
whole sign-off with ``--record`` (so14): SIGNOFF FAIL, 28 passed. Clocks
passed every item: port registers 37.6 ps at SS, 31.9 ps at TT and 32.5 ps
at FF against 47.15 ps, clock-pin slew 33.6 ps at TT. It failed only the
pending row, which the command asks to remove once nothing fails under it.
Slack failed at SS:

::

    fail setup/func/SS: -0.001665 ns (at least 0), cmd_mv[4] to
      u_address.window_right_split[8]_reg/D; 5 of 18332 endpoints miss, by 0.004265 ns in all

The flow had read +3.7 ps on the same path. In sign-off the input delay
counts from ``u_weighted.g_lane[3].u_lane.g_hold[0].entry[17]_reg``. A
probe on r14's final database read the SDC before the SPEF, as the final
stage did, and read +3.7 ps; read after the SPEF, it chose sign-off's
register and read -2.5 ps. In r12 the same gap was there (flow +8.0 ps,
sign-off +2.7 ps) but did not fail. The fix is the third change above.

so14's other figures: hold +4.0 ps at FF, cell area 7,935.0 um2 (so12:
8,159.6), power 49.7 mW (so12: 51.0), IR drop 1.03%, mutants 90% and 90%
with the new resets check of the bench, and drc, lvs, routing and equiv
passed.

Run r15 (commit 55cbdd5)
------------------------

Repair stage 1,786 s, final stage 5 minutes.

::

    repair:  routed    slow max -4.1 ps, fast min +0.9 ps, slew 5, capacitance 0
             tree buffers from BUFx24 to BUFx12: 1100
             port registers with the chain ends at SS -23.4 to +43.8 ps; the same register moved
             changed cells 1116, touched nets 1426, hold buffers 2 (shift 1, functional 1)
             repaired  slow max +5.5 ps, fast min +5.9 ps, slew 0, capacitance 0; 0 router violations
    final:   25 cells moved to a faster threshold
             slow max +4.7 ps, slow min +5.2 ps, fast max +174.0 ps, fast min +1.8 ps
             core_clk slow insertion 360.6 ps (324.3 to 414.4), skew 90.1 ps
             core_clk fast insertion 216.1 ps (190.0 to 254.9), skew 65.0 ps
             887 port registers with the chain ends: -22.7 to +37.7 ps at SS, -14.7 to +32.5 ps at FF
             register clock-pin slew at SS: worst 38.8 ps, 0 of 8,436 over 60 ps

Worst paths of the final database, with its SPEF:

::

    setup SS  +4.7 ps  cmd_x[9] -> u_address.window_left_split[15]_reg
    setup SS  +8.2 ps  u_aligner.component_select_m[1]_reg -> u_aligner.window_l[22]_reg
    setup FF  +174.0 ps scan_en -> u_weighted.g_lane[2].u_lane.g_hold[10].u_gate_entry.u_icg
                       (budget of the flow only)
    hold  FF  +1.8 ps  m_axi_rvalid -> beat_valid_reg
    hold  SS  +5.2 ps  scan_in[1] -> head_weight[51]_reg

Read after the SPEF, the input budgets now count from a later register, so
the command inputs became the worst setup paths and the AXI inputs the
worst hold paths; both stay positive.

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r15
   * - core_clk insertion at SS, final
     - 363.2 ps
     - 360.6 ps
   * - core_clk skew at SS, final
     - 93.0 ps
     - 90.1 ps
   * - port registers with the chain ends, from the mean at SS
     - -27.6 to +48.9 ps
     - -22.7 to +37.7 ps
   * - worst register clock-pin slew at SS
     - 36.0 ps
     - 38.8 ps
   * - BUFx24 in the tree
     - 1,100 tree buffers and 51 delay buffers
     - the 51 delay buffers
   * - area of the clkbuf tree buffers (1,167)
     - 500.6 um2
     - 279.6 um2
   * - hold buffers, all stages
     - 2,780
     - 2,776
   * - final utilization
     - 56.5%
     - 55.8% (r14)
   * - worst setup at SS, final
     - +8.0 ps
     - +4.7 ps
   * - worst hold at FF, final
     - +4.2 ps
     - +1.8 ps

.. image:: images/r15_final.png

Colours: banks grey, cache and aligner orange, filters blue, lanes green,
control magenta, clock tree red. The layout differs from r12's only in the
tree buffers' outlines and the repaired nets.

Sign-off run so15
-----------------

``make signoff`` in r15's clone at commit fbdd408, which commits r15's
views and changes no stage input, so no stage ran again. It ran the whole
``signoff run --record -j 8`` (33 minutes) and then ``make own-checks``:

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
      pass port_skew/func/SS/core_clk 0.037683 ns (at most 0.04715),
        config_ref_base[301]_reg/CLK at 0.3983, mean 0.3606; 0 of 887 port registers over
      pass slew/func/TT 33.605 ps (at most 60), config_ref_base[56]_reg/CLK
    PASS  faults       13 of 13 items passed, 344 s
    SIGNOFF PASS prattle_mc: 30 passed; not applicable: frozen, antenna, levels, record

Figures: setup +5.4 ps at SS (``cmd_x[9]`` to
``u_address.window_left_split[15]_reg``), +167.2 ps at TT, +228.1 ps at FF;
hold +5.1 ps at SS, +5.4 ps at TT, +3.9 ps at FF (``m_axi_rvalid`` to
``beat_valid_reg``); shift setup +5.44 ns; port registers 37.7 ps at SS,
31.9 ps at TT and 32.5 ps at FF from the mean; worst signal slew 285 ps
against 320 ps; 0 router violations, drc and lvs passed; IR drop 0.94% on
VDD and 1.03% on VSS; power 49.7 mW at TT on the workload; mutants 90%
(27 of 30) and 90% (18 of 20); coverage 100% of lines and branches; cell
area 7,934.8 um2. ``runs/signoff.csv`` holds so15's figures (commit
ef62b75). The flow's final report read +4.7 ps of setup at SS and +1.8 ps
of hold at FF on the same database.

The rtl check passed with a note: 8 of its 28,129 compare points, among
them ``u_hfilter.g_column[0].u_column.backward_l[7]_reg``, rest on 20,000
random cycles and not on a proof.

Five mutants survive: 18 (bank 0's chip enable stuck at 1), 23 (a
constant bit in the context release), 28 (a filling bit in the eviction
choice), 108 (the row-first term of vertical filter column 2) and 110 (the
reset of ``older`` in the cache). The new resets check caught mutant 105,
which survived in so12. The README gives the reason found for each
survivor.

Own checks, own15
-----------------

``make -k own-checks``, run by ``make signoff`` after so15 on r15's final
views: reset X 0 of 16,212 control samples unknown after release; scan
shift 16 of 16 chains return their pattern (8,430 scan flops, longest chain
557); the floorplan and scan check passes on the placed database at 54.1%
and on the final database at 55.8% (17,379 of 31,138 um2); 52,753 cells,
of which 7,616 buffers, 8,430 flops and 280 clock gates; SLVT 0.3%; 97.0%
of flops behind gates; at TT, 15.724 mW of cells at full load, idle 14.2%
and half load 57.6% of it.

Release run so16
----------------

``signoff run signoff/prattle_mc.toml --release -j 8 --out
build/signoff/release`` in the same clone at commit ef62b75, which adds
so15's ``runs/signoff.csv`` (35 minutes, with ``make own-checks`` beside it
for the first minutes):

::

    PASS  clocks       16 of 16 items passed
    PASS  faults       13 of 13 items passed, 336 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS prattle_mc: 31 passed; not applicable: frozen, antenna, levels

Not run on r15: ``make analyses``. Its power, IR and timing records are
those of r12.
