r22: release 1.4 built from a clean checkout
============================================

r21 made the ECO in a clone that took r20's build. r22 is the whole of
``make signoff`` from a clean clone of commit d99e264, which holds the ECO
and so25's recorded figures: the frozen layout from synthesis to its
views, the ECO's patched copy, synthesis, layout and views, then the
sign-off runs and own checks of both, followed by ``signoff run
--release`` of the ECO's configuration on the same build.

How it was built
----------------

A clone of d99e264 in a new folder, with the specification's locked
limits beside it and no earlier build, at the pinned eight threads, on the
machine of r20 and r21. Beside it ran a CI run (ci17) for its first
minutes and the writing of records.

Stages
------

Each database and view was compared by its sha256 with r20's (frozen) and
r21's (ECO) (first twelve digits):

::

    stage or file                         r20 or r21    r22           time in r22
    synthesis (1_2_yosys.v)               83285dc548d1  83285dc548d1
    global_route                          14495f5c4b14  14495f5c4b14    286 s
    route                                 9d150d001489  9d150d001489  1,068 s
    eco                                   7613b39e7aa8  7613b39e7aa8    802 s
    6_final.odb                           f86620f250fd  f86620f250fd    193 s
    frozen views (LEF, 3 Liberty, SDC)    views/frozen/ equal
    ECO reference (eco/1_2_yosys.v)       d5f4ffc3a1a7  d5f4ffc3a1a7
    ECO eco.odb                           8c315e9c94c8  8c315e9c94c8    623 s
    ECO 6_final.odb                       8c315e9c94c8  8c315e9c94c8    125 s
    ECO views (LEF, 3 Liberty, SDC)       views/        equal

The stages before global routing equal r20's as listed in record *r20*.
Every view equals the committed one byte for byte, and the ECO's
database equals r21's, so the layout of release 1.4 is the one recorded in
*r21*.

``make signoff`` took 2 h 3 min (23:50 to 01:53 by the files' times):
57 min to the frozen layout's views, 19 min for the ECO's copy, synthesis,
layout and views, 16 min for the frozen sign-off run, 5 min for its own
checks, 17 min for the ECO's sign-off run and 10 min for its own checks.
It ended with exit status 0.

Sign-off so26 and so27
----------------------

``make signoff`` ran ``signoff run --record`` on each configuration:

::

    signoff 1.6d: prattle_mc (block, asap7)
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 128 s
    PASS  drc          3 of 3 items passed, 725 s
    PASS  rtl          7 of 7 items passed, 790 s
    PASS  mutants      2 of 2 items passed, 796 s
    PASS  faults       13 of 13 items passed, 167 s
    SIGNOFF PASS prattle_mc: 30 passed; not applicable: frozen, antenna, levels, record

    signoff 1.6d: prattle_mc_eco (block, asap7)
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 158 s
    PASS  frozen       6 of 6 items passed, 169 s
    PASS  drc          3 of 3 items passed, 742 s
    PASS  mutants      2 of 2 items passed, 809 s
    PASS  rtl          7 of 7 items passed, 880 s
    PASS  faults       2 of 2 items passed, 69 s
    SIGNOFF PASS prattle_mc_eco: 31 passed; not applicable: antenna, levels, record

Both runs recorded figures equal to those in ``runs/signoff.csv`` (so22's
and so25's), so the file did not change. The ECO's mutants check numbered
its survivors 22, 27 and 107 this time (108 in so25).

Own checks own22 and own23
--------------------------

``make own-checks`` (own22) passed with own20's lines, and ``make
eco-checks`` (own23) with own21's: reset X 0 of 16,212 samples unknown,
16 of 16 chains, utilization 55.8% at the final database, SLVT 0.4%,
97.0% of flip-flops behind gates, idle 14.2% and half load 57.6% of
full-load power (57.5% in own22), and the mutant proofs 14 of 14 as
expected on each RTL.

The ECO's final stage ran twice in this build. Its stamp was taken before
the changed database was written, so ``make eco-checks`` found the stamp
changed and ran the final stage and the GDS again after so27. The second
run wrote the same database, netlist and DEF (sha256 8c315e9c94c8,
e6b774f3757f, 8801b7333ab5) and a SPEF that differs only in its date
line, so own23 checked the files that so27 signed off. Commit f9cfc60
makes the ECO's stamps wait for the databases that they hash, and adds no
other change to the build.

Release run so28
----------------

``signoff run signoff/prattle_mc_eco.toml --release`` on the same build
and commit, after ``make signoff`` had ended:

::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  frozen       6 of 6 items passed, 173 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       2 of 2 items passed, 104 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS prattle_mc_eco: 32 passed; not applicable: antenna, levels

What this run shows and what it does not
----------------------------------------

It shows that the committed repository, from a clean checkout with the
locked limits, rebuilds release 1.3's layout and the ECO on it exactly,
and that both sign-off configurations and both sets of own checks pass
on that build. With the make rule of f9cfc60, the only change after
d99e264 that touches the build, that commit is release 1.4. It was built
on the same machine as r20 and r21, at the pinned thread count only, and
``make analyses`` was not run on it.
