# Prattle-MC

Prattle-MC is the motion-compensation slice of an HEVC Main 4:4:4 12-bit
decoder. It takes one command per prediction block, fetches reference
samples through its own 16-line cache over an AXI4 read master,
interpolates them with the standard's 8-tap and 4-tap filters, applies
explicit weighted prediction and returns rows of 12-bit samples. It is
hardened flat on ASAP7 as the level `prattle_mc`, with six
`fakeram7_64x256` banks, clocked at 943 ps (`core_clk`, SS corner) and
configured over APB on `pclk`. It is built at 4 filter columns.

Version 1.1. The design is described in *Prattle-MC specification*, its
ports and registers in *Prattle-MC interface*, what the SoC must provide in
*Prattle-MC integration notes* (with *Prattle-MC pin table*), and the
review of the plan in *Prattle-MC design review*, all under `doc/`. What
each release contains and leaves out is in *Prattle-MC release notes*. The
runs that produced the figures below are recorded in `runs/`.

![routed layout, run r15: banks grey, cache and aligner orange, filters blue, lanes green, control magenta, clock tree red](runs/images/r15_final_small.png)

## Status

Release 1.1 is signed off: the whole sign-off run so15 ended in SIGNOFF
PASS. Its figures come from run r15. Run r12 built commit 311584e from
synthesis to the hand-off views in a clean clone with the specification's
locked limits in place; r15 took r12's routed database, whose stage inputs
are unchanged, and ran the repair stage, the final stage and the hand-off
views of commit 55cbdd5 in a clone of the same kind. On that database,
`make signoff` at commit fbdd408 ran the whole sign-off (so15) and the own
checks (own15), and the release run so16 followed at commit ef62b75.
Release 1.1 is commit ef62b75, the commit of its release run; the commits
after it add only its records and documents.

* so15, `signoff run --record`: SIGNOFF PASS, 30 checks passed.
* so16, `signoff run --release`: SIGNOFF PASS, 31 checks passed, record
  among them (24 of 24 figures within 2% of so15's).
* own15, `make own-checks`: every own check passes.

Release 1.0 (commit abce458, run r12) was not signed off. Its one miss, a
scan chain's last flop clocked 49.0 ps after the registers' mean at SS
against 47.15 ps, is closed in the repair stage: the flow now counts the
chain ends as port registers and moves a late one up its tree. The same
stage sizes the tree buffers down, which brought the final utilization
inside the own window, and reads the constraints after the routed
parasitics, so that its port budgets count from the register that sign-off
takes. The record *r13 to r15: closure in the repair stage* gives the runs.

The RTL is frozen at commit 9c39a49, and the outline is fixed at 226.80 x
151.20 um (34,292.16 um2), which the specification's limits hold as a goal.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS with OCV, `core_clk` 943 ps | 0 ps | +5.4 ps at SS, +167.2 ps at TT, +228.1 ps at FF in func; +5.44 ns in shift (+4.7 ps at SS in the flow's own extraction) | so15 |
| hold | 0 ps | +5.1 ps at SS, +5.4 ps at TT, +3.9 ps at FF | so15 |
| port budgets (AXI 50%, command 40%, prediction 40%, APB 50%) | as set | in `flow/constraints/func.sdc`; sdc, constrained and exceptions passed; every port group's slack is in the r15 analyses record | so15, r15 |
| port registers from the mean clock arrival | 5% of the period, 47.15 ps | 37.7 ps at SS, 31.9 ps at TT, 32.5 ps at FF, over 887 registers with the scan chain ends | so15 |
| clock-pin slew at TT | 60 ps | 33.6 ps | so15 |
| clock tree, `core_clk` at SS | aims: insertion 320 ps, skew 60 ps | 360.6 ps and 90.1 ps (aims missed) | r15 |
| hold buffers | aim: under 1,500 | 2,441 after the tree (529 on shift paths), 2,776 in all (aim missed) | r12, r15 |
| outline | 3:2 at 54% of the core outside the keep-out | 226.80 x 151.20 um; 54.1% placed, 55.8% at the final database, both inside the own window of 54% plus or minus 2 | own15 |
| keep-out, north-east | 20% x 25% | 45.36 x 37.80 um, blocked on M1 to M9 | r12 |
| pin edges, layers, chains | west, east, south; M1 to M7; 16 chains | passed `scripts/check_floorplan.py` on the placed and final databases | own15 |
| SLVT share of cells | at most 32% | 0.3% | own15 |
| flip-flops behind clock gates | at least 90% | 97.0% | own15 |
| cells | about 50,000 | 48,271 placed, 52,753 final | r12, own15 |
| bi-predicted 8x8 block, scaled to 8 columns | at most 90 cycles | 148 x 4 / 8 = 74 | so15 |
| uni-predicted 8x8 block, scaled to 8 columns | at most 45 cycles | 74 x 4 / 8 = 37 | so15 |
| first row after accept | at most 24 cycles | 20 | so15 |
| bench, mutants, coverage | every run; 85% and 70% caught; 90% of lines and branches | 16 of 16 bench items; 90% and 90%; 100% and 100%; gatesim, equiv and rtl passed | so15 |
| planted faults of the design review | each caught | 13 of 13 | so15 |
| routing, DRC, LVS | no marker, no error | 0 router violations, drc and lvs passed | so15 |
| slew, capacitance | Liberty's limits | all pins within the limits; worst slew 285 ps against 320 ps | so15 |
| static IR drop, bump plan of the integration notes | at most 2% per rail | 0.94% on VDD, 1.03% on VSS; power 49.7 mW on the workload at TT | so15 |
| idle power over full load | at most 15% | 14.2% | own15 |
| half-load power over full load | at most 60% | 57.6% | own15 |
| scan shift, reset X | every chain, no unknown control output | 16 of 16 chains; 0 of 16,212 samples unknown | own15 |

The analyses of `make analyses` on r15's database are recorded in
*r15 analyses: power, gating, IR drop and timing*: power by unit and class
at TT (33.6 mW at full load with the banks' typical-only 17.9 mW), what
clock gating (54.0% of the cells' power at full load) and isolation (1.6%)
save, static IR drop per rail (0.75% and 0.79% in OpenROAD's solver), and
timing per mode and corner with each port group against its budget.

Open, each with its figure and cause:

* The tree misses its aims of 320 ps of insertion and 60 ps of skew at SS
  (360.6 ps and 90.1 ps in r15), and the hold buffers exceed the aim of
  1,500 (2,776). The tree builder balances the 280 gated branches against
  the free ones with delay buffers (51 BUFx24 in r15), and the finer leaf
  clusters of r11 and r12 raised the hold buffers by about 500.
* Five mutants survive in so15's draw. None is answered by a test yet. By
  reading the RTL, three change no output in any reachable state (the
  context release bit, the filling bit in the eviction choice, and the
  row-first term of a filter column), one changes only a bank's chip
  enable while its data is unused (the bench can't see the bank's pins:
  the sign-off's design check refuses a bind into the bank model), and
  one changes which of two lines used at the same edge counts as older,
  which the specification leaves open. The mutants check passes at 90%
  and 90%.
* The rtl check passes, but 8 of its 28,129 compare points
  (`backward_l[7]` of the horizontal filter's columns, among others) rest
  on 20,000 random cycles rather than a proof (so15's note).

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
| `make own-checks` | the project's own checks on the final views: four-state reset simulation in Icarus, scan shift simulation of every chain, floorplan and scan targets on the placed and the final database, SLVT and gated-flop shares, idle and half-load power ratios |
| `make own-cases` | each own check on its bad input, which it must fail |

The test command is `make ci`; `.ci/run` installs pytest and calls it. On a
clean clone with an empty home folder it passed in about 19 minutes on 15
cores (ci11, commit 9288218), with the function checks running beside the
flow and a sign-off run beside both.
`make signoff` runs outside CI. In r12, alone on the machine at eight
threads, the flow took about 2 hours 20 minutes from a clean clone to the
hand-off views (detailed routing 47 minutes, the repair stage 34). In r15
the repair stage took 30 minutes and the final stage 5, and the sign-off
run so15 33 minutes more. The flow's thread count is pinned at eight in
the Makefile, since the stage stamps carry it.

To rebuild release 1.1: clone the repository with the specification's
locked limits in place (the lock check compares them), check out the
release commit, and run `make signoff`; then `signoff run
signoff/prattle_mc.toml --release -j 8 --out build/signoff/release` for the
release bars. The build is repeatable at the pinned thread count: a stage
reruns only when the content of its inputs changes, which is how r15 kept
r12's stages up to detailed routing.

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
