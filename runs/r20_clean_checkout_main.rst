r20: main with the 5 ps global-route hold margin built from a clean checkout
============================================================================

r19 committed the global-route stage's 5 ps hold margin and its views, but
took its stages up to the tree from r18 and compared its views with
themselves. r20 is the rebuild that makes that state a release: ``make
signoff`` in a clean clone of commit 33fe365, then ``signoff run
--release`` on the same build.

How it was built
----------------

A clone of 33fe365 (stage inputs and views of 166d0d6; the commits after
it change records only) in a new folder, with the specification's locked
limits beside it and no earlier build, on a machine of the same kind set
up anew after the one that built r19, at the pinned eight threads. Beside
it ran bench simulations and proofs of four threads or fewer and, from its
repair stage on, the layout of the ECO of record *r21* at eight threads.

Stages
------

Each stage database was compared by its sha256 with r19's where r19's is
recorded (first twelve digits):

::

    stage or file        r19           r20           time in r20
    synthesis (1_2_yosys.v)  83285dc548d1  83285dc548d1
    floorplan            688beeac7632  688beeac7632     13 s
    pdn                  23e945631d22  23e945631d22     41 s
    scan                 4bb08ce3dd2f  4bb08ce3dd2f      1 s
    global_place         294c773c6ea2  294c773c6ea2    247 s
    chains               4ba664f27264  4ba664f27264     19 s
    place                864ece83c8e1  864ece83c8e1    135 s
    cts                  a892ee2c70bc  a892ee2c70bc    227 s
    global_route         14495f5c4b14  14495f5c4b14    303 s
    route                9d150d001489  9d150d001489  1,110 s
    eco                  not recorded  7613b39e7aa8    793 s
    6_final.odb          not recorded  f86620f250fd    188 s

r19's databases after detailed routing were not hashed before its build
was lost with the first machine, so the repair and final stages are
compared through their reports and the views instead. The repair stage's
report equals r19's line for line (74 hold buffers: shift 30, functional
38, ports 6; 1,206 changed cells, 1,602 rerouted nets; +12.2 ps of setup
and +10.0 ps of hold after repair), and so does the final stage's (5
threshold swaps; setup +14.2 ps at SS, hold +18.7 ps at SS and +7.8 ps at
FF; insertion 363.1 ps and skew 105.1 ps at SS). Every hand-off view that
the rebuilt check compares equals the committed one (r19's) byte for byte:
``prattle_mc.lef`` 24e0013f056a, ``prattle_mc_ss.lib`` 6f04513bbecc,
``prattle_mc_tt.lib`` 599651826ae2, ``prattle_mc_ff.lib`` b704c446e2b6,
``prattle_mc.sdc`` 64a79424b2d0.

From the clone to the hand-off views the build took 57 min, sign-off 16
min and the own checks 5 min, 1 h 18 min in all (21:58 to 23:16 by the
files' times). This machine ran detailed routing in 1,110 s where r19's
took 1,680 s.

Sign-off so22
-------------

The sign-off run of that ``make signoff``, with ``--record``:

::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 104 s
    PASS  slack        36 of 36 items passed, 115 s
    PASS  clocks       16 of 16 items passed, 490 s
    PASS  drc          3 of 3 items passed, 773 s
    PASS  rtl          7 of 7 items passed, 826 s
    PASS  mutants      2 of 2 items passed, 830 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       13 of 13 items passed, 141 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS prattle_mc: 30 passed; not applicable: frozen, antenna, levels, record

The 22 recorded figures equal so21's, so ``runs/signoff.csv`` did not
change: setup +14.2 ps at SS, +149.1 ps at TT, +212.4 ps at FF; hold
+24.3, +16.0 and +6.1 ps; port registers 33.8 ps from the mean; clock-pin
slew 36.2 ps; skew 105.1 ps; power 49.7 mW; IR drop 1.00%; cell area
7,932.2 um2, 52,733 cells; wire length 414,131 um; mutants 93.3% and 95%,
with the survivors 23, 28 and 107 of so17's draw.

Own checks own20
----------------

::

    reset_x_check: unknown control samples after release: 0 of 16212 (7 outputs over 2000 ns)
    scan_shift_check: chains returning their pattern: 16 of 16, longest 557 flops, 8430 scan flops
    check_floorplan: utilization 54.1% (placed), 55.8% (final); pass on both
    cell_report: slvt share of cells 0.4%; flops behind gates 97.0%
    power_ratios: idle over full load 14.2% (limit 15%); half_load over full load 57.5% (limit 60%)
    mutant proofs: 14 of 14 as expected

These are own19's figures. ``make signoff`` ended with exit status 0.

Release run so23
----------------

``signoff run --release`` on the same build and commit, at six jobs
beside the ECO's sign-off run:

::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  slack        36 of 36 items passed, 163 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS prattle_mc: 31 passed; not applicable: frozen, antenna, levels

What this run shows and what it does not
----------------------------------------

It shows that main as of 33fe365 builds from a clean checkout to r19's
views on a newly set-up machine of the kind that built r19, and passes
sign-off there with the committed views, so it is release 1.3. It does
not show the same for another thread count, another kind of machine or
other tool versions. The tree and hold-buffer aims stay missed as in r19
(363.1 ps and 105.1 ps against 320 and 60; 2,761 hold buffers against
1,500). The layout is r19's, so r19's pictures stand for it.
