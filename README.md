# Prattle-MC

Prattle-MC is the motion-compensation slice of an HEVC Main 4:4:4 12-bit
decoder. It takes one command per prediction block, fetches reference
samples through its own 16-line cache over an AXI4 read master,
interpolates them with the standard's 8-tap and 4-tap filters, applies
explicit weighted prediction and returns rows of 12-bit samples. It is
hardened flat on ASAP7 as the level `prattle_mc`, with six
`fakeram7_64x256` banks, clocked at 943 ps (`core_clk`, SS corner) and
configured over APB on `pclk`. It is built at 4 filter columns.

Version 1.4. The design is described in *Prattle-MC specification*, its
ports and registers in *Prattle-MC interface*, what the SoC must provide in
*Prattle-MC integration notes* (with *Prattle-MC pin table*), and the
review of the plan in *Prattle-MC design review*, all under `doc/`. What
each release contains and leaves out is in *Prattle-MC release notes*. The
runs that produced the figures below are recorded in `runs/`.

![routed layout, run r21: banks grey, cache and aligner orange, filters blue, lanes green, control magenta, clock tree red](runs/images/r21_final_small.png)

## Status

Release 1.4 is signed off. It is release 1.3's layout with one ECO, made
on release 1.3's final database because the RTL is frozen: a line of the
reference cache whose fill returned an error now stays in the tag compare
while it is being filled or held, so it is not requested again until it is
released (record *r21: ECO for failed lines that are being filled or
held*). The ECO's patch, layout script and sign-off configuration are in
`eco/` and `signoff/prattle_mc_eco.toml`; `views/` holds its hand-off
views.

Release 1.4 was built from a clean checkout of commit d99e264 (run r22):
`make signoff` in a clean clone with the specification's locked limits
beside it, which builds release 1.3's layout, signs it off, applies the
ECO and signs the result off. Every database and view came out equal to
those of r20 and r21 and to the committed views, byte for byte.

* so26, the frozen layout's sign-off run with `--record`: SIGNOFF PASS,
  30 checks passed, rebuilt among them; own22, its own checks, passed.
* so27, the ECO's sign-off run with `--record`
  (`signoff/prattle_mc_eco.toml`): SIGNOFF PASS, 31 checks passed,
  rebuilt and frozen among them (32 cells added, none moved or removed,
  117 nets rerouted; ports, tree, placement, pins and outline unchanged),
  and both planted faults that restore the frozen compare caught; own23
  (`make eco-checks`), the own checks on the changed final database and
  the mutant proofs on the patched RTL, passed.
* so28, `signoff run signoff/prattle_mc_eco.toml --release` on the same
  build and commit: SIGNOFF PASS, 32 checks passed, record among them (24
  of 24 figures within 2% of the recorded ones).

Release 1.4 is commit f9cfc60, which differs from d99e264 in one make
rule, and the commits after it change records and documents only. The
make rule: the ECO's stage stamps now wait for the databases that
they hash, since in r22 the ECO's final stage ran a second time after
so27 and wrote the same database (record *r22: release 1.4 built from a
clean checkout*). The ECO was first made in r21 on r20's build, where
so25 and own21 gave the same figures.

Release 1.3 (commit 33fe365) is the frozen layout that the ECO starts
from. It was built from a clean checkout (run r20): `make signoff` in a
clean clone with the specification's locked limits beside it, on a newly
set-up machine. Every stage database up to detailed routing came out
equal to r19's, and every hand-off view equal to the committed one, byte
for byte. Its sign-off run so22 ended in SIGNOFF PASS with 30 checks
passed, rebuilt among them, its own checks own20 passed, and the release
run so23 passed 31 checks, record among them (record *r20: main with the
5 ps global-route hold margin built from a clean checkout*). Release 1.3
differs from release 1.2 in one flow setting, the global-route stage's 5
ps hold margin, which brought the hold buffers from 3,082 to 2,761 (run
r19).

What was shown about repeatability. Release 1.1's views did not repeat: a
build of its commit from a clean checkout wrote other Liberty models and
another integration SDC, and failed the rebuilt check. Two clean builds of
one commit (r16) agreed with each other and with r12 from synthesis
through placement, and all three parted at the clock tree stage, where
OpenROAD's `optimize_mirroring` mirrored 15,444 cells in one build and
15,445 in another. It visits nets of equal length in the order of their
addresses in memory. The flow no longer runs it. r17 then repeated from
placement to the hand-off views, and clean builds on a second (r18) and a
third (r20) machine of the same kind gave the same databases and views
again. All ran the pinned thread count; other thread counts and machines
of another kind were not tried, and the first machine's tool versions
were not recorded. Records *r16 and r17: a repeatable build*, *r18:
release 1.2 built from a clean checkout*, *r20: main with the 5 ps
global-route hold margin built from a clean checkout* and *r22: release
1.4 built from a clean checkout* give the comparisons.

The RTL is frozen at commit 9c39a49 and changed since only by the ECO's
patch, and the outline is fixed at 226.80 x 151.20 um (34,292.16 um2),
which the specification's limits hold as a goal. The figures are those of
release 1.4 (so27 and own23 on r22, equal to so25 and own21 on r21)
unless the run column says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS with OCV, `core_clk` 943 ps | 0 ps; goal +10 ps | +14.2 ps at SS (a bank's `rd_out[106]` to `u_aligner.window_l[34]_reg`), +146.5 ps at TT, +213.9 ps at FF in func; +5.45 ns in shift | so27 |
| hold, both modes | 0 ps; goal +5 ps | +24.3 ps at SS, +16.0 ps at TT, +7.6 ps at FF (`scan_in[4]` to a scan input) | so27 |
| port budgets (AXI 50%, command 40%, prediction 40%, APB 50%) | as set | in `flow/constraints/func.sdc`; sdc, constrained and exceptions passed | so27 |
| port registers from the mean clock arrival | 5% of the period, 47.15 ps | 33.9 ps at worst, over 887 registers with the scan chain ends | so27 |
| clock-pin slew at TT | 60 ps | 36.2 ps | so27 |
| clock tree, `core_clk` at SS | aims: insertion 320 ps, skew 60 ps | 363.1 ps and 105.1 ps (aims missed) | so27, r20 |
| hold buffers | aim: under 1,500; within 5% of r15's 2,776 | 2,441 after the tree, 246 at global routing, 74 in the repair stage, 2,761 in all (the first aim missed) | r20 |
| outline | 3:2 at 54% of the core outside the keep-out | 226.80 x 151.20 um; 54.1% placed, 55.8% at the final database, both inside the own window of 54% plus or minus 2 | own22, own23 |
| keep-out, north-east | 20% x 25% | 45.36 x 37.80 um, blocked on M1 to M9 | r12 |
| pin edges, layers, chains | west, east, south; M1 to M7; 16 chains | passed `scripts/check_floorplan.py` on the placed and final databases | own22, own23 |
| SLVT share of cells | at most 32% | 0.4% | own23 |
| flip-flops behind clock gates | at least 90% | 97.0% | own23 |
| cells | about 50,000 | 52,765 final | so27 |
| bi-predicted 8x8 block, scaled to 8 columns | at most 90 cycles | 148 x 4 / 8 = 74 | so27 |
| uni-predicted 8x8 block, scaled to 8 columns | at most 45 cycles | 74 x 4 / 8 = 37 | so27 |
| first row after accept | at most 24 cycles | 20 | so27 |
| bench, mutants, coverage | every run; 85% and 70% caught; 90% of lines and branches | 16 of 16 bench items; 93.3% and 95%; 100% and 100%; gatesim, equiv and rtl passed | so27 |
| surviving mutants | a test, or a proof that no port changes | 3 survivors, each proved by `make eco-proofs` | own23 |
| planted faults | each caught | the ECO's 2 of 2 (so27); the design review's 13 of 13 on the frozen RTL (so26) | so27, so26 |
| routing, DRC, LVS | no marker, no error | 0 router violations, drc and lvs passed | so27 |
| slew, capacitance | Liberty's limits | all pins within the limits | so27 |
| static IR drop, bump plan of the integration notes | at most 2% per rail | 1.00% at worst; power 49.7 mW on the workload at TT | so27 |
| idle power over full load | at most 15% | 14.2% | own23 |
| half-load power over full load | at most 60% | 57.6% | own23 |
| scan shift, reset X | every chain, no unknown control output | 16 of 16 chains (8,430 scan flops, longest 557); 0 of 16,212 samples unknown | own23 |

`make analyses` ran on r18, whose final database is r17's (record *r18
analyses: power, gating, IR drop and timing*): power by unit and class at
TT (33.7 mW at full load with the banks' typical-only 17.9 mW), what
clock gating (53.9% of the cells' power at full load) and isolation
(1.6%) save, static IR drop per rail (0.72% and 0.76% in OpenROAD's
solver), and timing per mode and corner with each port group against its
budget. It was not run again on r20, r21 or r22.

Open, each with its figure and cause:

* The tree misses its aims of 320 ps of insertion and 60 ps of skew at SS
  (363.1 ps and 105.1 ps). The tree builder balances the 280 gated
  branches against the free ones with delay buffers.
* Hold buffers: 2,761, inside 5% of r15's 2,776 but over the aim of 1,500.
  Without the mirroring pass the registers that capture the `cmd_` and
  `m_axi_rdata` inputs are clocked about 5 ps later at FF, against 1.5 ps
  for the reference register of the input budgets, so those paths lost
  3.4 to 3.8 ps of hold each (probes of r18). The later clocking helps the
  `cmd_` inputs' setup at SS, so moving it back trades one against the
  other (record *r16 and r17: a repeatable build*).
* Hold at FF is +7.6 ps, 2.6 ps over its goal of +5 ps (+6.1 ps on the
  frozen layout, whose integration budgets count from another reference
  register).
* Three mutants survive (22, 27 and 107 in so27's draw of the patched RTL;
  23, 28 and 107 in so26's draw of the frozen RTL), and no test catches
  them. `make eco-proofs` and `make mutant-proofs` prove for each, by
  k-induction on a miter of the unit against its mutated copy, that no
  port of the unit changes in any state reachable from reset, and prove
  the rules that each proof takes from the neighbouring units. Two
  assumptions are not proved: `scan_en` held at 0 (functional mode), and
  the APB side changing its request at most once in ten `core_clk` cycles,
  since it comes from `pclk` flops. The proof cases name the mutants by
  their mutation, since the draw's numbers move between runs.
* The ECO's first directed case is shaped: the failing line is answered
  20 cycles after its address and its last burst 300 cycles after. With
  the bench's in-order fabric answering after 27 cycles or more, no lookup
  falls inside the fill and the case would pass on the frozen RTL too. The
  cycle in which a failed line is evictable but not yet dropped, where a
  lookup must miss, has no directed case (record *r21*).
* The rtl check passes, but 8 of its 28,129 compare points
  (`backward_l[7]` of the horizontal filter's columns, among others) rest
  on 20,000 random cycles rather than a proof (so27's note).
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
| `make ci` | the checks of every landing: model tests, `signoff run --only lock,design,bench,coverage,mutants` of the frozen design and of the ECO, the flow through global placement and chain stitching, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make bench` | the twelve bench runs through the sign-off command |
| `make model-test` | the reference model's own tests |
| `make synth-count` | synthesis at 8 and at 4 columns, with cell counts |
| `make place` | synthesis, floorplan, grid, scan, global placement, chains, repair and detailed placement, each stage saved in `build/flow/` |
| `make gds` | the clock trees, global and detailed routing, the repair stage on the extracted routed database (sizing, buffering, hold and slew, with the touched nets rerouted), the final views with the last threshold swaps, and the GDS |
| `make signoff` | everything from a clean checkout to GDS, the bump plan's feed points, the hand-off views, the ECO's layout and views, the whole `signoff run` with `--record` of the frozen layout and then of the ECO, each followed by its own checks (`make own-checks`, `make eco-checks`) |
| `make eco-layout` | the ECO on the frozen final database: the patched copy of the RTL and bench (`make eco-source`), its synthesis as the equivalence reference (`make eco-synth`), `eco/held_lines.tcl`, the final stage and the GDS, in `build/eco/` |
| `make eco-handoff` | the hand-off views of the changed design into `build/eco/handoff/` |
| `make eco-checks` | the own checks on the changed final database and `make eco-proofs`, the mutant proofs on the patched RTL |
| `make handoff` | the hand-off views of the final database into `build/handoff/`: GDS, netlist, DEF, SPEF, the LEF abstract, Liberty models at SS, TT and FF, the integration SDC, and a comparison of each model with flat timing |
| `make views` | copies the LEF, Liberty and SDC views from `build/eco/handoff/` into `views/` and from `build/handoff/` into `views/frozen/`, which the two sign-off configurations' rebuilt checks compare with the ones just built, and rewrites the pin table `doc/pin_table.rst` from the abstract |
| `make analyses` | power by unit and class at TT, the savings of clock gating and isolation, IR drop per rail, and timing per mode and corner, into `build/analyses/` |
| `make own-checks` | the project's own checks on the final views: four-state reset simulation in Icarus, scan shift simulation of every chain, floorplan and scan targets on the placed and the final database, SLVT and gated-flop shares, idle and half-load power ratios, and `make mutant-proofs` |
| `make mutant-proofs` | proofs by induction (SymbiYosys) that each surviving mutant changes no port of its unit, with the rules taken from the neighbouring units proved in turn, and control mutants that must fail |
| `make own-cases` | each own check on its bad input, which it must fail |

The test command is `make ci`; `.ci/run` installs pytest (and `patch`
where it is missing) and calls it. On a clean clone with an empty home
folder it passed in about 8 minutes (ci17, commit 0d31315), beside a clean
`make signoff` and a sign-off run, and in about 10 minutes beside one
layout run before the ECO's function checks were added (ci14, commit
a974078). `make signoff` runs outside CI. On this machine it took 1 h 18
min from a clean clone for the frozen layout alone (r20): 57 min to the
hand-off views, 16 min of sign-off and 5 of own checks. With the ECO it
took 2 h 3 min (r22): 57 min to the frozen views, 19 for the ECO's copy,
synthesis, layout and views, then 16 and 17 min for the two sign-off runs
and 15 for the two sets of own checks. The
flow's thread count is pinned at eight in the Makefile, since the stage
stamps carry it.

To rebuild release 1.4: clone the repository with the specification's
locked limits in place (the lock check compares them), check out the
release commit f9cfc60, and run `make signoff`, which builds release
1.3's layout, signs it off, applies the ECO and signs the result off;
then `signoff run signoff/prattle_mc_eco.toml --release -j 8 --out
build/signoff/release_eco` for the release bars. Release 1.3 is commit
33fe365, whose `make signoff` builds the frozen layout alone. A stage
reruns only when the content of its inputs changes. Builds of one commit
gave the same databases and views on one machine at the pinned thread
count (r17), and clean builds on a second and a third machine of the same
kind gave them again (r18, r20); the flow runs no step known to depend on
the order of objects in memory since the mirroring pass was taken out.

Views, where they are built and by which command:

| view | committed | built into | generator |
|---|---|---|---|
| LEF abstract | `views/prattle_mc.lef` | `build/eco/handoff/` by `make eco-handoff` | `flow/abstract.tcl` |
| Liberty models, func, SS, TT, FF | `views/prattle_mc_ss.lib`, `_tt.lib`, `_ff.lib` | `build/eco/handoff/` | `flow/timing_model.tcl`, one session a corner |
| integration SDC | `views/prattle_mc.sdc` | `build/eco/handoff/` | `scripts/integration_sdc.tcl` from `flow/constraints/func.sdc` |
| the same views of release 1.3's frozen layout | `views/frozen/` | `build/handoff/` by `make handoff` | the same scripts |
| pin table | `doc/pin_table.rst` | written by `make views` | `scripts/pin_table.py` from the abstract |
| GDS, final netlist, DEF | not committed | `build/eco/handoff/prattle_mc.gds`, `.v`, `.def` | the final stage and KLayout |
| SPEF | not committed | `build/eco/handoff/prattle_mc.spef` | `flow/final_extract.tcl`; one SPEF serves every corner, since the kit has one set of extraction rules |
| model check | not committed | `build/eco/handoff/model_check.rpt` | `flow/model_check.tcl` |

*Prattle-MC integration notes* describe each view and what the SoC does
with it.

Tools the project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD and OpenSTA, Yosys with its
built-in slang frontend, OpenROAD-flow-scripts (`$FLOW_HOME`) with its
ASAP7 platform, Verilator 5, Icarus Verilog, Python 3 with pytest, and
KLayout for the pictures and the GDS. `build/` may be a link to a folder
with room for about 30 GB.
