# Prattle-MC

Prattle-MC is the motion-compensation slice of an HEVC Main 4:4:4 12-bit
decoder. It takes one command per prediction block, fetches reference
samples through its own 16-line cache over an AXI4 read master,
interpolates them with the standard's 8-tap and 4-tap filters, applies
explicit weighted prediction and returns rows of 12-bit samples. It is
hardened flat on ASAP7 as the level `prattle_mc`, with six
`fakeram7_64x256` banks, clocked at 943 ps (`core_clk`, SS corner) and
configured over APB on `pclk`. It is built at 4 filter columns.

Version 1.2. The design is described in *Prattle-MC specification*, its
ports and registers in *Prattle-MC interface*, what the SoC must provide in
*Prattle-MC integration notes* (with *Prattle-MC pin table*), and the
review of the plan in *Prattle-MC design review*, all under `doc/`. What
each release contains and leaves out is in *Prattle-MC release notes*. The
runs that produced the figures below are recorded in `runs/`.

![routed layout, run r17: banks grey, cache and aligner orange, filters blue, lanes green, control magenta, clock tree red](runs/images/r17_final_small.png)

## Status

Release 1.2 is signed off. Its figures come from run r17: two builds of
commit b4c3915, r17a and r17b, made side by side at eight threads in two
clones with the specification's locked limits in place. Every stage
database and every hand-off view came out the same byte for byte in both
(the GDS differs only in its date fields). The views of r17a were
committed (commit 33f67ec), and `make signoff` then ran on r17b at that
commit: the whole sign-off run so17, whose rebuilt check compares r17a's
committed views with r17b's build, and the own checks own17. The release
run so18 followed at commit e17dd9e, which is release 1.2; the commits
after it up to 1e730bd add only its records and documents, and the flow
change after those is described under *Main after release 1.2* below.

* so17, `signoff run --record`: SIGNOFF PASS, 30 checks passed, rebuilt
  among them (5 of 5 views equal).
* so18, `signoff run --release`: SIGNOFF PASS, 31 checks passed, record
  among them (24 of 24 figures within 2% of so17's).
* own17, `make own-checks`: every own check passes, the mutant proofs
  among them (14 of 14 as expected).

Release 1.2 was then built as a new user would build it (run r18):
`make signoff` in a clean clone of commit a974078, which differs from
e17dd9e only in documents, records and pictures, with the specification's
locked limits beside it and no earlier build folder, on a machine of the
same kind set up anew after the first was replaced. Every stage database
came out equal to r17a's and every hand-off view equal to the committed
one, byte for byte.

* so19, the whole run of that `make signoff`: SIGNOFF PASS, 30 checks
  passed, rebuilt among them (5 of 5 views equal); its 22 recorded figures
  equal so17's.
* own18, the own checks of that `make signoff`: every own check passes,
  with own17's figures.
* so20, `signoff run --release` on r18 at commit e618c5d (records only
  after a974078): SIGNOFF PASS, 31 checks passed, record among them (24
  of 24 figures within 2% of the recorded ones).

Record *r18: release 1.2 built from a clean checkout* gives the
comparison stage by stage.

What was shown about repeatability. Release 1.1's views did not repeat: a
build of its commit from a clean checkout wrote other Liberty models and
another integration SDC, and failed the rebuilt check. Two clean builds of
one commit (r16) agreed with each other and with r12 from synthesis
through placement, and all three parted at the clock tree stage, where
OpenROAD's `optimize_mirroring` mirrored 15,444 cells in one build and
15,445 in another. It visits nets of
equal length in the order of their addresses in memory. The flow no longer
runs it. Detailed routing, global routing, and extraction with the repair
stage each gave the same database twice from one input, and r17 then
repeated from placement to the hand-off views. r18, a clean build on a
second machine of the same kind, gave the same databases and views again.
Both ran the pinned thread count; other thread counts and machines of
another kind were not tried, and the first machine's tool versions were
not recorded.
Records *r16 and r17: a repeatable build* and *r18: release 1.2 built
from a clean checkout* give the comparisons and the lines that differed.

Main after release 1.2. The global-route stage now buys hold with a 5 ps
margin in place of 10 ps (run r19), since the larger margin's buffers
bought no hold that lasted to the routed database. The hold buffers fall
from 3,082 to 2,761 (2,441 after the tree, 246 at global routing, 74 in
the repair stage), 0.5% under release 1.1's 2,776. `views/` and
`runs/signoff.csv` now hold r19's views and figures. Sign-off so21 on r19
ended in SIGNOFF PASS with 30 checks passed and both goals met: setup
+14.2 ps at SS, hold +6.1 ps at FF (`scan_in[4]` to a scan input), cell
area 7,932.2 um2, 52,733 cells. r19 was built from r18's stages up to the
tree, and its rebuilt check compares it with its own views, so no clean
checkout of main has been built through to its views yet (one, stopped
after detailed routing, matched r19's databases at every stage it
reached); until one passes sign-off, main is not a release and the figures in the table below stay release 1.2's.
Record *r19: the global-route stage's hold margin at 5 ps* gives the
comparison with r17.

The RTL is frozen at commit 9c39a49, and the outline is fixed at 226.80 x
151.20 um (34,292.16 um2), which the specification's limits hold as a goal.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS with OCV, `core_clk` 943 ps | 0 ps; goal +10 ps | +12.5 ps at SS (`cmd_mv[11]` to `u_address.window_left_split[15]_reg`), +144.2 ps at TT, +213.5 ps at FF in func; +5.45 ns in shift (+13.4 ps at SS in the flow's own extraction) | so17, r17 |
| hold, both modes | 0 ps; goal +5 ps | +25.9 ps at SS, +16.5 ps at TT, +9.2 ps at FF (`scan_in[5]` to a scan input) | so17 |
| port budgets (AXI 50%, command 40%, prediction 40%, APB 50%) | as set | in `flow/constraints/func.sdc`; sdc, constrained and exceptions passed | so17 |
| port registers from the mean clock arrival | 5% of the period, 47.15 ps | 29.8 ps at SS, 31.3 ps at TT, 32.4 ps at FF, over 887 registers with the scan chain ends | so17 |
| clock-pin slew at TT | 60 ps | 37.1 ps | so17 |
| clock tree, `core_clk` at SS | aims: insertion 320 ps, skew 60 ps | 363.5 ps and 101.8 ps (aims missed) | r17 |
| hold buffers | aim: under 1,500; within 5% of r15's 2,776 | 2,441 after the tree, 610 at global routing, 31 in the repair stage, 3,082 in all (both missed) | r17 |
| outline | 3:2 at 54% of the core outside the keep-out | 226.80 x 151.20 um; 54.1% placed, 55.9% at the final database, both inside the own window of 54% plus or minus 2 | own17 |
| keep-out, north-east | 20% x 25% | 45.36 x 37.80 um, blocked on M1 to M9 | r12 |
| pin edges, layers, chains | west, east, south; M1 to M7; 16 chains | passed `scripts/check_floorplan.py` on the placed and final databases | own17 |
| SLVT share of cells | at most 32% | 0.5% | own17 |
| flip-flops behind clock gates | at least 90% | 97.0% | own17 |
| cells | about 50,000 | 53,058 final | own17 |
| bi-predicted 8x8 block, scaled to 8 columns | at most 90 cycles | 148 x 4 / 8 = 74 | so17 |
| uni-predicted 8x8 block, scaled to 8 columns | at most 45 cycles | 74 x 4 / 8 = 37 | so17 |
| first row after accept | at most 24 cycles | 20 | so17 |
| bench, mutants, coverage | every run; 85% and 70% caught; 90% of lines and branches | 16 of 16 bench items; 93.3% and 95%; 100% and 100%; gatesim, equiv and rtl passed | so17 |
| surviving mutants | a test, or a proof that no port changes | 3 survivors, each proved by `make mutant-proofs` | own17 |
| planted faults of the design review | each caught | 13 of 13 | so17 |
| routing, DRC, LVS | no marker, no error | 0 router violations, drc and lvs passed | so17 |
| slew, capacitance | Liberty's limits | all pins within the limits; worst slew 286 ps against 320 ps | so17 |
| static IR drop, bump plan of the integration notes | at most 2% per rail | 0.92% on VDD, 1.00% on VSS; power 49.8 mW on the workload at TT | so17 |
| idle power over full load | at most 15% | 14.2% | own17 |
| half-load power over full load | at most 60% | 57.5% | own17 |
| scan shift, reset X | every chain, no unknown control output | 16 of 16 chains (8,430 scan flops, longest 557); 0 of 16,212 samples unknown | own17 |

`make analyses` ran on r18, whose final database is r17's (record *r18
analyses: power, gating, IR drop and timing*): power by unit and class at
TT (33.7 mW at full load with the banks' typical-only 17.9 mW), what
clock gating (53.9% of the cells' power at full load) and isolation
(1.6%) save, static IR drop per rail (0.72% and 0.76% in OpenROAD's
solver), and timing per mode and corner with each port group against its
budget.

Open, each with its figure and cause:

* The tree misses its aims of 320 ps of insertion and 60 ps of skew at SS
  (363.5 ps and 101.8 ps in r17). The tree builder balances the 280 gated
  branches against the free ones with delay buffers.
* Hold buffers: 3,082 in r17 (release 1.2), over the aim of 1,500 and
  11.0% over r15's 2,776 where the aim was 5%; 2,761 in r19 on main,
  inside the 5% but not yet rebuilt from a clean checkout, and still over
  the aim of 1,500. Without the mirroring pass the global-route
  stage added 610 where r12's added 333, 415 of them on input port paths.
  A probe counted 740 endpoints under that stage's 10 ps hold margin at FF
  against r12's 392, nearly all the added ones starting at `m_axi_rdata`
  and `cmd_` ports. A second probe (run r18) found the port paths
  unchanged and the registers that capture them clocked about 5 ps later
  at FF, against 1.5 ps for the reference register of the input budgets,
  so those paths lost 3.4 to 3.8 ps of hold each. The later clocking helps
  the `cmd_` inputs' setup at SS, the worst setup paths, so moving it back
  trades one against the other (record *r16 and r17: a repeatable build*).
* Three mutants survive in so17's draw (23, 28 and 107; 107 is 108 in
  so15's and so19's draws), and no test catches them. `make mutant-proofs` proves for
  each, by k-induction on a miter of the unit against its mutated copy,
  that no port of the unit changes in any state reachable from reset, and
  proves the rules that each proof takes from the neighbouring units. Two
  assumptions are not proved: `scan_en` held at 0 (functional mode), and
  the APB side changing its request at most once in ten `core_clk` cycles,
  since it comes from `pclk` flops. Mutants 18 and 110 of so15's draw are
  now caught by the bench (`test=latency`, `test=flush_disable`).
* The rtl check passes, but 8 of its 28,129 compare points
  (`backward_l[7]` of the horizontal filter's columns, among others) rest
  on 20,000 random cycles rather than a proof (so17's note).
* Without the APB pacing above, a `PICTURE_SIZE` write can be accepted two
  `core_clk` cycles after `ENABLE` is cleared while a command accepted in
  between still runs, since `cmd_ready` and `IDLE` each lag a cycle, and
  that command is then counted with one picture height and walked with
  another; the proof of the picture size then fails at step 7. At the specified clocks
  the APB handshake keeps two such writes far enough apart, so the
  specification is met, but it rests on `pclk` being slow.

## Use

| command | what it does |
|---|---|
| `make ci` | the checks of every landing: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement and chain stitching, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make bench` | the twelve bench runs through the sign-off command |
| `make model-test` | the reference model's own tests |
| `make synth-count` | synthesis at 8 and at 4 columns, with cell counts |
| `make place` | synthesis, floorplan, grid, scan, global placement, chains, repair and detailed placement, each stage saved in `build/flow/` |
| `make gds` | the clock trees, global and detailed routing, the repair stage on the extracted routed database (sizing, buffering, hold and slew, with the touched nets rerouted), the final views with the last threshold swaps, and the GDS |
| `make signoff` | everything from a clean checkout to GDS, the bump plan's feed points, the hand-off views, the whole `signoff run` with `--record`, then `make own-checks` |
| `make handoff` | the hand-off views of the final database into `build/handoff/`: GDS, netlist, DEF, SPEF, the LEF abstract, Liberty models at SS, TT and FF, the integration SDC, and a comparison of each model with flat timing |
| `make views` | copies the LEF, Liberty and SDC views from `build/handoff/` into `views/`, which the sign-off's rebuilt check compares with the ones just built, and rewrites the pin table `doc/pin_table.rst` from the abstract |
| `make analyses` | power by unit and class at TT, the savings of clock gating and isolation, IR drop per rail, and timing per mode and corner, into `build/analyses/` |
| `make own-checks` | the project's own checks on the final views: four-state reset simulation in Icarus, scan shift simulation of every chain, floorplan and scan targets on the placed and the final database, SLVT and gated-flop shares, idle and half-load power ratios, and `make mutant-proofs` |
| `make mutant-proofs` | proofs by induction (SymbiYosys) that each surviving mutant changes no port of its unit, with the rules taken from the neighbouring units proved in turn, and control mutants that must fail |
| `make own-cases` | each own check on its bad input, which it must fail |

The test command is `make ci`; `.ci/run` installs pytest and calls it. On a
clean clone with an empty home folder it passed in about 24 minutes on 15
cores beside two layout runs (ci13, commit 0e660c2), with the function
checks running beside the flow and a sign-off run beside both, and in
about 10 minutes beside one layout run (ci14, commit a974078).
`make signoff` runs outside CI. With two builds side by side at eight
threads each, the flow took about 45 minutes from a clean clone through
global routing (r16), then 53 minutes for detailed routing, 31 for the
repair stage, 5 for the final stage and about 13 for the hand-off views
(r17); the sign-off run so17 took 35 minutes more, and the own checks
with the mutant proofs about 20. Beside CI, a rebuild of an older
commit through the tree stage and small probes, `make signoff` took 2 h
5 min from a clean clone (r18): 1 h 30 min to the
hand-off views, 25 min of sign-off and 10 of own checks. The flow's
thread count is pinned at eight in the Makefile, since the stage stamps
carry it.

To rebuild release 1.2: clone the repository with the specification's
locked limits in place (the lock check compares them), check out the
release commit e17dd9e (or 1e730bd, the same but for documents), and run
`make signoff`; main itself builds the same way, with r19's views; then `signoff run
signoff/prattle_mc.toml --release -j 8 --out build/signoff/release` for the
release bars. A stage reruns only when the content of its inputs changes.
Two builds of one commit gave the same databases and views on one machine
at the pinned thread count (r17), and a clean build on a second machine of
the same kind gave them again (r18); the flow runs no step known to depend
on the order of objects in memory since the mirroring pass was taken out.

Views, where they are built and by which command:

| view | committed | built by `make handoff` into | generator |
|---|---|---|---|
| LEF abstract | `views/prattle_mc.lef` | `build/handoff/prattle_mc.lef` | `flow/abstract.tcl` |
| Liberty models, func, SS, TT, FF | `views/prattle_mc_ss.lib`, `_tt.lib`, `_ff.lib` | `build/handoff/` | `flow/timing_model.tcl`, one session a corner |
| integration SDC | `views/prattle_mc.sdc` | `build/handoff/prattle_mc.sdc` | `scripts/integration_sdc.tcl` from `flow/constraints/func.sdc` |
| pin table | `doc/pin_table.rst` | written by `make views` | `scripts/pin_table.py` from the abstract |
| GDS, final netlist, DEF | not committed | `build/handoff/prattle_mc.gds`, `.v`, `.def` | the final stage and KLayout |
| SPEF | not committed | `build/handoff/prattle_mc.spef` | `flow/final_extract.tcl`; one SPEF serves every corner, since the kit has one set of extraction rules |
| model check | not committed | `build/handoff/model_check.rpt` | `flow/model_check.tcl` |

*Prattle-MC integration notes* describe each view and what the SoC does
with it.

Tools the project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD and OpenSTA, Yosys with its
built-in slang frontend, OpenROAD-flow-scripts (`$FLOW_HOME`) with its
ASAP7 platform, Verilator 5, Icarus Verilog, Python 3 with pytest, and
KLayout for the pictures and the GDS. `build/` may be a link to a folder
with room for about 30 GB.
