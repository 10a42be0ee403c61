Prattle-MC release notes
========================

Release 1.4
-----------

Release 1.4 is commit f9cfc60: release 1.3's layout with one ECO, made on
its final database as the RTL is frozen. The reference cache's tag compare dropped
a line at the first error beat of its fill, so a later lookup missed the
line while it was still being filled or held by another tile, and its
bursts were offered again, against *Prattle-MC interface*, section *AXI
read master*. A failed line now matches until it is evictable, and is
dropped as before once no pass holds it. What changed:

* ``eco/held_lines.patch`` changes the compare in a copy of the RTL and
  adds two directed cases to the ``axi_faults`` run, an error line looked
  up during its fill and one looked up while another tile holds it, with a
  check in every run that no line is requested while a fill of it is
  outstanding. Each case fails on the frozen RTL.
* ``eco/held_lines.tcl`` adds 32 cells (a NAND3 and a NOR2 for each of the
  16 lines) to release 1.3's final database and reroutes 117 nets. No
  placed cell moves, and the tree, pins and outline stay.
* ``signoff/prattle_mc_eco.toml`` signs the result off with the same
  limits, a ``[frozen]`` table and two planted faults that restore the
  frozen compare.
* The interface, the integration notes and the specification were
  corrected in seven places: IDLE after a core reset and how far it may
  lag, the edge that takes an APB access, a stopped ``pclk``, a flush on an
  idle slice, the ``cmd_ready`` budget, and the frozen floorplan and power
  grid. The design already behaved as they now say.
* ``views/`` holds the changed design's views; ``views/frozen/`` keeps
  release 1.3's. The integration SDC names another reference register for
  the port budgets, and the Liberty arcs moved by at most 0.05 ps.

Checks of 1.4
-------------

* r22, ``make signoff`` from a clean clone of commit d99e264 with the
  locked limits beside it: every stage database of the frozen layout and
  of the ECO, and every view, equal to those of r20 and r21 and to the
  committed views, byte for byte.
* so26, the frozen layout's sign-off run in r22: SIGNOFF PASS, 30 checks
  passed, rebuilt among them, the design review's faults 13 of 13.
* so27, the ECO's sign-off run in r22: SIGNOFF PASS, 31 checks passed,
  rebuilt and frozen among them (32 cells added, none moved or removed,
  117 nets rerouted), both planted faults caught. Setup +14.2 ps at SS,
  hold +7.6 ps at FF, both above the goals; port registers 33.9 ps from
  the mean against 47.15 ps; clock-pin slew 36.2 ps at TT; power 49.7 mW;
  IR drop 1.00%; mutants 93.3% and 95%; coverage 100% of lines and
  branches; 0 router violations, drc and lvs passed; cell area 7,936.2
  um2, 52,765 cells.
* own22 and own23, the own checks of each: reset X 0 of 16,212 samples
  unknown; scan shift 16 of 16 chains; floorplan and scan targets pass at
  55.8% final; SLVT 0.4% of cells; 97.0% of flip-flops behind clock
  gates; idle 14.2% and half load 57.6% of full-load power; mutant proofs
  14 of 14 as expected on the frozen and on the patched RTL.
* so28, ``signoff run --release`` of the ECO's configuration on r22:
  SIGNOFF PASS, 32 checks passed, record among them (24 of 24).
* r21, where the ECO was first made on r20's build: so25 and own21 gave
  the same figures. The records *r21: ECO for failed lines that are being
  filled or held* and *r22: release 1.4 built from a clean checkout* give
  the details.

Open in 1.4
-----------

* The clock tree's aims (insertion 363.1 ps against 320 ps, skew 105.1 ps
  against 60 ps at SS).
* Hold buffers: 2,761, against the aim of 1,500.
* Three surviving mutants, each proved to change no port of its unit
  under two stated assumptions (``scan_en`` at 0, and the APB request
  changing at most once in ten ``core_clk`` cycles).
* 8 of the rtl check's 28,129 compare points rest on random simulation.
* The ECO's first directed case relies on shaped fabric latencies, and the
  cycle in which a failed line is evictable but not yet dropped has no
  directed case.
* Repeatability was shown on three machines of one kind, at the pinned
  thread count only.

Release 1.3
-----------

Release 1.3 is commit 33fe365. Against release 1.2 the global-route stage
buys hold with a 5 ps margin in place of 10 ps (run r19), since the larger
margin's buffers bought no hold that lasted to the routed database. The
hold buffers fall from 3,082 to 2,761 (2,441 after the tree, 246 at global
routing, 74 in the repair stage), 0.5% under release 1.1's 2,776. The RTL,
constraints and outline are unchanged.

* r20, ``make signoff`` from a clean clone of 33fe365 with the locked
  limits beside it, on a newly set-up machine of the same kind: every
  stage database up to detailed routing equal to r19's, the repair and
  final stages' reports equal to r19's, and every hand-off view equal to
  the committed one byte for byte.
* so22, its sign-off run: SIGNOFF PASS, 30 checks passed, rebuilt among
  them. Setup +14.2 ps at SS, hold +6.1 ps at FF; cell area 7,932.2 um2,
  52,733 cells; power 49.7 mW; IR drop 1.00%.
* own20, its own checks: all pass, with r19's figures.
* so23, ``signoff run --release`` on the same build and commit: SIGNOFF
  PASS, 31 checks passed, record among them (24 of 24).

The record *r20: main with the 5 ps global-route hold margin built from a
clean checkout* gives the comparison.

Release 1.2
-----------

Release 1.2 is the repository at the commit that the README names for it.
Its figures come from run r17, two builds of commit b4c3915 made side by
side at eight threads (r17a and r17b), each in its own clone with the
specification's locked limits in place. Every stage database and every
hand-off view that sign-off's rebuilt check compares came out the same
byte for byte in both. The views of r17a were committed, and ``make
signoff`` then ran on r17b (so17), so that its rebuilt check compares one
build's views with the other's. The record *r16 and r17: a repeatable
build* gives the comparison stage by stage.

The RTL, the constraints and the outline are those of release 1.1. What
changed:

* The placement, tree and global-route stages no longer run OpenROAD's
  ``optimize_mirroring``. It visits nets of equal length in the order of
  their addresses in memory, so two builds of one commit mirrored one cell
  differently after the tree (r16), and every later stage and the hand-off
  views differed. That is why a clean build of release 1.1 failed the
  rebuilt check. Without it the wires are 1.2% longer.
* The repair stage works to +15 ps of setup and +10 ps of hold, and the
  final stage's threshold swaps go on until +12 ps at SS. Sign-off holds
  +10 ps of setup and +5 ps of hold as goals.
* The bench checks that no bank is enabled on an idle slice (in the bank
  model, on RTL and netlists alike), checks every burst of the cache's
  replacement order with lines used at the same edge, and takes an APB
  access at each ``pclk`` edge around a core reset. *Prattle-MC
  specification* states when a bank may be enabled and the order of
  replacement; *Prattle-MC interface* gives one outcome for each edge
  around a core reset.
* ``make mutant-proofs``, part of ``make own-checks``, proves by induction
  that the three surviving mutants change no port of their unit, with the
  rules they need from the neighbouring units proved in turn.
* The floorplan's pin comment names chain 0, not the ``pclk`` chain, as the
  chain whose ports sit beside APB.
* The hand-off views were rebuilt from r17a's database.

Checks of 1.2
-------------

* so17, the whole run with ``--record`` on r17b (commit 33f67ec): SIGNOFF
  PASS, 30 checks passed, rebuilt among them (r17a's committed views equal
  r17b's build). Setup +12.5 ps at SS, hold +9.2 ps at FF, both above the
  goals; port registers 32.4 ps from the mean at FF against 47.15 ps;
  clock-pin slew 37.1 ps at TT; power 49.8 mW; IR drop 0.92% and 1.00%;
  mutants 93.3% and 95%; coverage 100% of lines and branches; faults 13 of
  13; 0 router violations, drc and lvs passed; cell area 7,956.6 um2.
* so18, the whole run with ``--release`` on r17b (commit e17dd9e): SIGNOFF
  PASS, 31 checks passed, record among them (24 of 24 figures within 2% of
  so17's).
* own17, ``make own-checks`` on r17b: reset X 0 of 16,212 samples unknown;
  scan shift 16 of 16 chains; floorplan and scan targets pass at 54.1%
  placed and 55.9% final; SLVT 0.5% of cells; 97.0% of flip-flops behind
  clock gates; idle 14.2% and half load 57.5% of full-load power; mutant
  proofs 14 of 14 as expected.
* r18, ``make signoff`` from a clean clone of commit a974078 (the stage
  inputs and views of 33f67ec; documents and records only after e17dd9e),
  with the locked limits beside it, on a second machine of the same kind:
  every stage database equal to r17a's and every hand-off view equal to
  the committed one, byte for byte. Its sign-off run so19 ended in SIGNOFF
  PASS with 30 checks passed, rebuilt among them, and its 22 recorded
  figures equal so17's; its own checks own18 passed with own17's figures.
  The release run so20 on the same build (commit e618c5d) ended in
  SIGNOFF PASS with 31 checks passed, record among them. The record *r18:
  release 1.2 built from a clean checkout* gives the comparison.
* ``make analyses`` on r18 (record *r18 analyses: power, gating, IR drop
  and timing*): 33.7 mW at TT full load with the banks' estimate of 17.9
  mW; gating saves 53.9% of the cells' power at full load and isolation
  1.6%; OpenROAD's static drop 0.72% and 0.76%.

Open in 1.2
-----------

* The clock tree's aims (insertion 363.5 ps against 320 ps, skew 101.8 ps
  against 60 ps at SS).
* Hold buffers: 3,082, against the aim of 1,500 and 11.0% over release
  1.1's 2,776 where the aim was 5%. Most of the rise (277) is in the
  global-route stage, after the mirroring pass was taken out: the tree
  without it clocks the registers that capture the ``cmd_`` and
  ``m_axi_rdata`` inputs about 5 ps later at FF, against 1.5 ps for the
  input budgets' reference register (probes of r18).
* Three surviving mutants (23, 28 and 107 in so17's draw, 108 in so19's), each proved to
  change no port of its unit under two stated assumptions (``scan_en`` at
  0, and the APB request changing at most once in ten ``core_clk``
  cycles). The README gives them.
* 8 of the rtl check's 28,129 compare points rest on random simulation.
* Repeatability was shown on two machines of one kind, at the pinned
  thread count only (r17 on the first, r18 on the second).

Release 1.1
-----------

Release 1.1 is the repository at the commit that the README names for it.
It is signed off: the whole sign-off run so15, made by ``make signoff``
with ``--record``, ended in SIGNOFF PASS. Its figures come from run r15,
which took run r12's routed database (the committed flow's build of commit
311584e in a clean clone, with the specification's locked limits in place)
and ran the repair stage, the final stage and the hand-off views of commit
55cbdd5. The stages up to detailed routing have the same inputs in both
commits, so they did not run again.

The RTL, the constraints, the outline and every stage up to detailed
routing are those of release 1.0. What changed:

* The repair stage counts the first and last flops of each scan chain as
  port registers, as sign-off does, and moves a port register that is
  clocked more than 40 ps after the mean at SS up its tree, behind the
  same clock gate. In r15 it moved one, the last flop of scan chain 0.
* The repair stage sizes the tree buffers that the tree builder made
  BUFx24 down to BUFx12 (1,100 of them). Insertion and skew stayed within
  3 ps of r12's, and the final utilization fell from 56.5% to 55.8%.
* The repair and final stages read the constraints after the routed
  parasitics, so that their port budgets count from the same register as
  sign-off's.
* The final report and the repair report give the port registers with
  the scan chain ends.
* The resets run of the bench requires an error on an APB access at the
  second ``pclk`` edge after the core reset rises.
* The hand-off views were rebuilt from r15's database.

Checks of 1.1
-------------

* so15, the whole run with ``--record`` on r15 (commit fbdd408): SIGNOFF
  PASS, 30 checks passed. Setup +5.4 ps at SS, hold +3.9 ps at FF; port
  registers 37.7 ps from the mean at SS against 47.15 ps; clock-pin slew
  33.6 ps at TT; power 49.7 mW; IR drop 0.94% and 1.03%; mutants 90% and
  90%; coverage 100% of lines and branches; faults 13 of 13; 0 router
  violations, drc and lvs passed; cell area 7,934.8 um2.
* so16, the whole run with ``--release`` on r15 (commit ef62b75): SIGNOFF
  PASS, 31 checks passed, record among them (24 of 24 figures within 2% of
  so15's).
* own15, ``make own-checks`` on r15: reset X 0 of 16,212 samples unknown;
  scan shift 16 of 16 chains; floorplan and scan targets pass at 54.1%
  placed and 55.8% final; SLVT 0.3% of cells; 97.0% of flip-flops behind
  clock gates; idle 14.2% and half load 57.6% of full-load power.

Open in 1.1
-----------

* The clock tree's aims (insertion 360.6 ps against 320 ps, skew 90.1 ps
  against 60 ps at SS) and the hold-buffer aim (2,776 against 1,500).
* Five surviving mutants in so15's draw, without a test that catches
  them. The README gives the reason found for each.

Release 1.0
-----------

Release 1.0 is the repository at the commit that the README names for it.
Its figures come from run r12, which the committed flow built from a clean
clone of commit 311584e with the specification's locked limits in place,
and from the sign-off runs on r12's database: so12, the whole run with
``--record`` that ``make signoff`` makes, and so13, the whole run with
``--release``. The verdicts are given under *Checks*.

What 1.0 contains
-----------------

* The RTL of the slice at 4 filter columns, frozen at commit 9c39a49, with
  its six ``fakeram7_64x256`` banks; *Prattle-MC specification* and
  *Prattle-MC interface* describe it.
* The reference model and its tests, the testbench with its twelve runs,
  and the planted faults of the design review's findings O1 to O4, L1 and
  L3 to L10.
* The constraints of the ``func`` and ``shift`` modes, and the flow from
  synthesis to GDS: floorplan, grid, scan stitching by clock-gate group,
  placement, the clock trees, global and detailed routing, a repair stage
  on the extracted routed database, and a final stage.
* The hand-off views, committed with their generators: the LEF abstract,
  Liberty timing models at SS, TT and FF, and the integration SDC, with
  *Prattle-MC pin table* generated from the abstract. *Prattle-MC
  integration notes* say what the SoC must provide and how to rebuild the
  views.
* The project's own checks (``make own-checks``) and analyses (``make
  analyses``): reset X and scan shift simulations, floorplan and scan
  targets, threshold and gating shares, power by unit and class, the
  savings of clock gating and isolation, IR drop per rail, and timing per
  mode and corner.
* The run records in ``runs/``, with layout pictures and report excerpts.

What 1.0 does not contain
-------------------------

* The GDS, the final netlist, SPEF and DEF. ``make handoff`` builds them
  from a clean clone; they are not committed.
* Any silicon result. The banks are the kit's ``fakeram7_64x256`` abstract,
  whose Liberty is a typical view only; every figure that rests on it
  (bank timing, bank power, the IR drop with the banks at 3 mW each) is an
  estimate.
* A clean LVS by the flow's own ``make lvs``, which fails as installed; the
  sign-off command's lvs check is the judge.
* Timing models with derates: the Liberty models carry none, and the SoC
  applies its own.

Checks
------

The sign-off command is the project's sign-off; only SIGNOFF PASS is signed
off, and release 1.0 does not reach it.

* so12, the whole run with ``--record`` on r12 (commit 28fa61e): SIGNOFF
  FAIL. 29 checks passed: lock, rebuilt, design, bench (16 of 16), coverage
  (100% of lines and branches), mutants (90% and 85%), gatesim, equiv, rtl,
  structure, crossings, size, placement, macros, grid, routing (0
  violations), power (51.0 mW), ir (0.94% and 1.03%), drc, lvs, corners,
  parasitics, slack (+2.7 ps setup at SS, +4.2 ps hold at FF), electrical,
  sdc, constrained, exceptions, goals and faults (13 of 13). clocks failed
  on one item: the last flop of scan chain 0 is clocked 49.0 ps after the
  registers' mean at SS, against 47.15 ps.
* so13, the whole run with ``--release`` on r12 (commit abce458), with that
  item in the pending list: SIGNOFF FAIL. The same 29
  checks passed and record too (24 of 24 figures within 2% of so12's);
  clocks failed on the same item, which the release bars do not allow to
  stay open.
* own12, ``make own-checks`` on r12: reset X 0 of 16,212 samples unknown;
  scan shift 16 of 16 chains return their pattern (8,430 scan flops,
  longest chain 557); floorplan and scan targets pass on the placed
  database at 54.1% and fail on the final database at 56.5%, against 54%
  plus or minus 2 points; SLVT 0.3% of cells; 97.0% of flip-flops behind
  clock gates; idle 13.1% and half load 57.0% of full-load power.

Open in 1.0
-----------

* Port-register skew at SS on the last flop of scan chain 0, 49.0 ps
  against 47.15 ps. The flow leaves the scan ports out of its port
  registers, so the tree was not balanced for the chain ends.
* The final utilization, 56.5% against the own window of 54% plus or minus
  2 points; the outline is frozen.
* The clock tree's aims (insertion 363 ps against 320 ps, skew 93 ps
  against 60 ps at SS) and the hold-buffer aim (2,780 against 1,500).
* Six surviving mutants, listed in so12's notes, without a better test
  yet.
