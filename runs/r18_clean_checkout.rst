r18: release 1.2 built from a clean checkout
============================================

Release 1.2's views were committed from r17a, and sign-off so17 compared
them with r17b, a build made beside it. This run is the whole build of
the release from a clean checkout, as a new user would make it: a clone
of commit a974078, with the specification's locked limits beside it,
``make signoff`` at the pinned eight threads, with no earlier build
folder. Commit a974078 has the stage inputs and views of commit 33f67ec;
the commits between them change only documents, records, pictures and
``runs/signoff.csv``.

The run was made on a machine of the same kind set up anew, not the one
that built r16 and r17: the earlier machine was replaced between two
sessions, and its build folders went with it. The sign-off command was
version 1.6d. Other tools' versions on the earlier machine were not
recorded, so whether they were the same is not known.

While it ran, other work shared the machine: a CI run, r12p's stages
through the tree (three to eight threads) and the hold probes of record
*r16 and r17: a repeatable build* (two and three threads).

Stages
------

Each stage database of r18 was compared by its sha256 with r17a's (first
twelve digits):

::

    stage or file        r17a          r18           time in r18
    synthesis (1_2_yosys.v)  83285dc548d1  83285dc548d1
    floorplan            688beeac7632  688beeac7632     22 s
    pdn                  23e945631d22  23e945631d22     73 s
    scan                 4bb08ce3dd2f  4bb08ce3dd2f      2 s
    global_place         294c773c6ea2  294c773c6ea2    433 s
    chains               4ba664f27264  4ba664f27264     29 s
    place                864ece83c8e1  864ece83c8e1    212 s
    cts                  a892ee2c70bc  a892ee2c70bc    379 s
    global_route         73c589438877  73c589438877    550 s
    route                26edd23204c1  26edd23204c1  1,692 s
    eco                  b16c7711a106  b16c7711a106  1,255 s
    6_final.odb          b6249fccab7e  b6249fccab7e    324 s
    prattle_mc.lef       24e0013f056a  24e0013f056a
    prattle_mc_ss.lib    ab726bea24c2  ab726bea24c2
    prattle_mc_tt.lib    cf500a62c229  cf500a62c229
    prattle_mc_ff.lib    38d01f03e22a  38d01f03e22a
    prattle_mc.sdc       d51559728ffd  d51559728ffd
    model_check.rpt      68bc493b0816  68bc493b0816

Every stage wrote the same database as in r17a, and the hand-off views
equal the committed ones byte for byte. From the clone to the hand-off
views the build took about 1 h 30 min; sign-off and the own checks
followed. The stage reports equal r17's figures (global-route stage:
-5.3 ps of setup at SS, +10.0 ps of hold at FF, 610 hold buffers: shift
56, functional 139, ports 415). The layout is r17's, so the pictures of
r17 stand for it.

Sign-off so19
-------------

``make signoff`` ran ``signoff run --record`` and then ``make
own-checks``:

::

    signoff 1.6d: prattle_mc (block, asap7); logs in build/signoff/prattle_mc
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    ...
    PASS  slack        36 of 36 items passed, 218 s
    PASS  clocks       16 of 16 items passed, 963 s
    PASS  drc          3 of 3 items passed, 1146 s
    PASS  mutants      2 of 2 items passed, 1224 s
    PASS  rtl          7 of 7 items passed, 1281 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       13 of 13 items passed, 234 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS prattle_mc: 30 passed; not applicable: frozen, antenna, levels, record

The 22 figures that ``--record`` wrote into ``runs/signoff.csv`` equal
so17's, so the file did not change. Among them: setup +12.5 ps at SS,
+144.2 ps at TT and +213.5 ps at FF; hold +25.9, +16.5 and +9.2 ps, the
same in both modes; port registers 32.4 ps from the mean at worst; clock
slew 37.1 ps; skew 101.8 ps; power 49.8 mW; IR drop 1.00%; cell area
7,956.6 um2; wire length 415,440 um; mutants 93.3% and 95%.

The mutants check drew the same three survivors as so17. Its note numbers
the one in column 2's ``pass_load_h1`` 108, where so17's numbered it 107;
the mutation is the same (``u_hfilter.row_first_h1`` stuck at 1 in
``row_valid_h1 & row_first_h1``), and ``make mutant-proofs`` proves it
by its mutation, not by its number.

Own checks own18
----------------

``make own-checks``, the second half of ``make signoff``, passed on the
same build (the whole of ``make signoff`` ended with exit status 0):

::

    reset_x_check: unknown control samples after release: 0 of 16212 (7 outputs over 2000 ns)
    scan_shift_check: chains returning their pattern: 16 of 16, longest 557 flops, 8430 scan flops
    check_floorplan: utilization 54.1% (placed), 55.9% (final); pass on both
    cell_report: 53058 cells, 7922 buffers, 8430 flops, 280 clock gates; slvt 0.5%; flops behind gates 97.0%
    power_ratios: idle over full load 14.2% (limit 15%); half_load over full load 57.5% (limit 60%)
    mutant proofs: 14 of 14 as expected

These are own17's figures (the check lines are cut to their figures).

``make signoff`` took 2 h 5 min from the clone (11:13 to 13:18 by the
files' times): 1 h 30 min to the hand-off views, 25 min for the sign-off
run and 10 min for the own checks.

Release run so20
----------------

r18's clone was then pulled to commit e618c5d, which adds the hold
probes and records only, and ``signoff run --release`` ran on the same
build (no stage ran again):

::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS prattle_mc: 31 passed; not applicable: frozen, antenna, levels

``make analyses`` ran beside it; record *r18 analyses: power, gating, IR
drop and timing* gives its tables.

What this run shows and what it does not
----------------------------------------

It shows that the committed flow, from a clean checkout with nothing but
the repository and the specification's locked limits, builds release
1.2's databases and views exactly, on a second machine of the same kind,
and that sign-off passes on that build with the committed views. It does
not show the same for another thread count, another kind of machine, or
other tool versions. The hold-buffer count (3,082) is r17's, since the
build is the same.
