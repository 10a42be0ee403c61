r19: the global-route stage's hold margin at 5 ps
=================================================

Release 1.2 (r17, rebuilt in r18) has 3,082 hold buffers, 11.0% over
release 1.1's 2,776, where the aim was to stay within 5% (2,914). Record
*r16 and r17: a repeatable build* finds why the global-route stage added
610 of them where r12's had added 333: the registers that capture the
``cmd_`` and ``m_axi_rdata`` inputs are clocked about 5 ps later at FF,
so hundreds of input paths fell under the stage's 10 ps hold margin. That
margin buys little that lasts: the routed database of r17 still read
-17.9 ps of hold at FF before the repair stage, which works on extracted
wires with its own 10 ps margin. r19 tried the global-route stage with a
5 ps hold margin, the one change, and carried the build through sign-off.

How it was built
----------------

A clone of commit e618c5d with ``repair_timing -hold -hold_margin 5`` in
``flow/global_route.tcl`` (then uncommitted), at the pinned eight threads,
on this machine. Its stage databases up to the tree were copied from r18,
whose stage inputs up to there are unchanged, and the stamps matched, so
the build ran from the global-route stage on: global route, detailed
route, extraction and repair, final stage, hand-off views (``make
handoff``, ``make views``), then ``signoff run --record`` and ``make
own-checks``. The change was then committed with a comment that gives the
figures below; the comment changes no command.

Flow figures
------------

At SS unless marked:

.. list-table::
   :header-rows: 1

   * - figure
     - r17 (margin 10 ps)
     - r19 (margin 5 ps)
   * - global-route stage: setup, hold at FF, hold buffers (shift, functional, ports)
     - -5.3 ps, +10.0 ps; 610 (56, 139, 415)
     - +1.7 ps, +4.6 ps; 246 (3, 50, 193)
   * - routed, before repair: setup, hold at FF
     - -4.2 ps, -17.9 ps
     - -3.3 ps, -17.6 ps
   * - repair stage: hold buffers, changed cells, rerouted nets
     - 31 (13, 12, 6); 1,154; 1,503
     - 74 (30, 38, 6); 1,206; 1,602
   * - repair stage, after repair: setup, hold at FF
     - +16.1 ps, +10.0 ps
     - +12.2 ps, +10.0 ps
   * - final: setup, hold at SS, hold at FF
     - +13.4 ps, +22.1 ps, +9.5 ps
     - +14.2 ps, +18.7 ps, +7.8 ps
   * - final threshold swaps
     - 39
     - 5
   * - hold buffers in all (tree, global route, repair)
     - 3,082 (2,441, 610, 31)
     - 2,761 (2,441, 246, 74)
   * - insertion, skew
     - 363.5 ps, 101.8 ps
     - 363.1 ps, 105.1 ps
   * - port registers with the scan chain ends, from the mean
     - -22.6 to +29.8 ps
     - -23.5 to +31.7 ps
   * - worst clock-pin slew
     - 41.6 ps
     - 40.7 ps

The routed hold at FF is the same with either margin (-17.9 and -17.6
ps), so the 364 buffers that the larger margin added bought no routed
hold; the repair stage needed 43 more with the smaller one. 2,761 hold
buffers are 0.5% under release 1.1's 2,776, inside the 5% aim; the aim of
1,500 is still missed.

Stage times at eight threads: global route 482 s, detailed route 1,680 s,
extraction and repair 1,242 s, final 335 s.

Sign-off so21
-------------

``signoff run --record`` on r19, with r19's own views copied into
``views/`` first, so its rebuilt check compares a build with itself and
shows nothing about repeatability:

::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  slack        36 of 36 items passed, 201 s
    PASS  clocks       16 of 16 items passed, 987 s
    PASS  goals        7 of 7 items passed, 0 s
      setup_slack_ns   0.01424 (at least 0.01)
      hold_slack_ns    0.006132 (at least 0.005)
    setup/func/SS   0.01424 ns, u_ref_cache.g_bank[5].u_bank.u_ram/rd_out[106] to u_aligner.window_l[34]_reg/D
    hold/func/FF    0.006132 ns, scan_in[4] to config_rdata[25]_reg/SI
    SIGNOFF PASS prattle_mc: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - so17/so19 on r17/r18
     - so21 on r19
   * - setup at SS, TT, FF (func)
     - +12.5, +144.2, +213.5 ps
     - +14.2, +149.1, +212.4 ps
   * - hold at SS, TT, FF (both modes)
     - +25.9, +16.5, +9.2 ps
     - +24.3, +16.0, +6.1 ps
   * - port registers from the mean, worst corner
     - 32.4 ps
     - 33.8 ps
   * - clock-pin slew at TT, skew at SS
     - 37.1 ps, 101.8 ps
     - 36.2 ps, 105.1 ps
   * - power at TT, IR drop
     - 49.8 mW, 1.00%
     - 49.7 mW, 1.00%
   * - cell area, cells
     - 7,956.6 um2, 53,058
     - 7,932.2 um2, 52,733
   * - wire length
     - 415,440 um
     - 414,131 um
   * - mutants (all, control)
     - 93.3%, 95%
     - 93.3%, 95%

Both goals hold. Hold at FF is 1.1 ps above its goal of +5 ps, where r17
had 4.2 ps above it; the flow's final figure (+7.8 ps) was 1.7 ps above
sign-off's. The goals were set with room for a rebuild to move the
figures; r16 and r18 found two builds of one commit equal at the pinned
thread count, but any change to a stage input moves them.

The worst setup path at SS is now a bank read into the aligner
(``rd_out[106]`` to ``window_l[34]``), where in r17 it was the ``cmd_mv``
input into ``u_address``.

Own checks own19
----------------

``make own-checks`` on r19, after so21, passed:

::

    reset_x_check: unknown control samples after release: 0 of 16212 (7 outputs over 2000 ns)
    scan_shift_check: chains returning their pattern: 16 of 16, longest 557 flops, 8430 scan flops
    check_floorplan: utilization 54.1% (placed), 55.8% (final); pass on both
    cell_report: 52733 cells, 7597 buffers, 8430 flops, 280 clock gates; slvt 0.4%; flops behind gates 97.0%
    power_ratios: idle over full load 14.2% (limit 15%); half_load over full load 57.5% (limit 60%)
    mutant proofs: 14 of 14 as expected

What this run does not show
---------------------------

r19 was not built from a clean checkout of the commit that holds it: its
stages up to the tree came from r18, and its views were committed from
it. That the committed flow rebuilds these views from a clean checkout has
not been run; until it has, release 1.2 stays the commit that r18 rebuilt.

A clean clone of commit 166d0d6 started ``make handoff`` at eight threads
beside the CI run ci16 and was stopped with the session after detailed
routing. Every stage database it wrote equals r19's by sha256: the stages
up to the tree as in r18, then ``global_route.odb`` (14495f5c4b14, 246
hold buffers) and ``route.odb`` (9d150d001489). The repair stage, the
final stage and the views were not reached, so the comparison of the
views, which is what the rebuilt check judges, is still to run.

.. image:: images/r19_final_small.png
