# Prattle-MC

Prattle-MC is the motion-compensation slice of an HEVC Main 4:4:4 12-bit
decoder. It takes one command per prediction block, fetches reference
samples through its own 16-line cache over an AXI4 read master,
interpolates them with the standard's 8-tap and 4-tap filters, applies
explicit weighted prediction and returns rows of 12-bit samples. It is
hardened flat on ASAP7 as the level `prattle_mc`, with six
`fakeram7_64x256` banks, clocked at 943 ps (`core_clk`, SS corner) and
configured over APB on `pclk`. It is built at 4 filter columns.

Version 1.0. The design is described in *Prattle-MC specification*, its
ports and registers in *Prattle-MC interface*, what the SoC must provide in
*Prattle-MC integration notes* (with *Prattle-MC pin table*), and the
review of the plan in *Prattle-MC design review*, all under `doc/`. What
release 1.0 contains and leaves out is in *Prattle-MC release notes*. The
runs that produced the figures below are recorded in `runs/`.

![routed layout, run r12: banks grey, cache and aligner orange, filters blue, lanes green, control magenta, clock tree red](runs/images/r12_final_small.png)

## Status

Release 1.0 is not signed off. Its figures come from run r12: the
committed flow built commit 311584e from synthesis to the hand-off views in
a clean clone, with the specification's locked limits in place. On that
database, `make signoff` at commit 28fa61e ran the whole sign-off (so12)
and the own checks (own12), and the release run so13 followed at commit
abce458. Release 1.0 is commit abce458, the commit of its release run;
the commits after it add only its records and documents.

* so12, `signoff run --record`: SIGNOFF FAIL, 29 checks passed, clocks
  failed on one item. The last flop of scan chain 0,
  `u_axi_read.g_entry[6].stored_row[1]_reg`, a port register only through
  `scan_out[0]`, is clocked 49.0 ps after the registers' mean at SS
  against 47.15 ps. Every other port register, and every corner but SS,
  is within the limit; clock-pin slew is 30.2 ps at TT against 60 ps. The
  miss is now listed in `signoff/pending`.
* so13, `signoff run --release`: SIGNOFF FAIL, 30 checks passed, record among them (24
  of 24 figures within 2% of so12's), and clocks failed on the same item.
  The release bars count a pending item as a failure, so 1.0 is released
  with this miss open.
* own12, `make own-checks`: every own check passes but the floorplan check
  on the final database, at 56.5% against 54% plus or minus 2 points.

The RTL is frozen at commit 9c39a49, and the outline is fixed at 226.80 x
151.20 um (34,292.16 um2), which the specification's limits hold as a goal.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS with OCV, `core_clk` 943 ps | 0 ps | +2.7 ps at SS, +146.7 ps at TT, +209.9 ps at FF in func; +5.44 ns in shift (+8.0 ps at SS in the flow's own extraction) | so12 |
| hold | 0 ps | +26.6 ps at SS, +12.0 ps at TT, +4.2 ps at FF | so12 |
| port budgets (AXI 50%, command 40%, prediction 40%, APB 50%) | as set | in `flow/constraints/func.sdc`; sdc, constrained and exceptions passed; every port group's slack is in the r12 timing record | so12 |
| port registers from the mean clock arrival | 5% of the period, 47.15 ps | 49.0 ps at SS on 1 of 887 (fails), 37.2 ps at TT, 30.0 ps at FF | so12 |
| clock-pin slew at TT | 60 ps | 30.2 ps | so12 |
| clock tree, `core_clk` at SS | aims: insertion 320 ps, skew 60 ps | 363.2 ps and 93.0 ps (aims missed) | r12 |
| hold buffers | aim: under 1,500 | 2,441 after the tree (529 on shift paths), 2,780 in all (aim missed) | r12 |
| outline | 3:2 at 54% of the core outside the keep-out | 226.80 x 151.20 um; 54.1% placed (passes), 56.5% at the final database (fails the own window of 54% plus or minus 2) | own12 |
| keep-out, north-east | 20% x 25% | 45.36 x 37.80 um, blocked on M1 to M9 | r12 |
| pin edges, layers, chains | west, east, south; M1 to M7; 16 chains | passed `scripts/check_floorplan.py` on the placed and final databases | own12 |
| SLVT share of cells | at most 32% | 0.3% | own12 |
| flip-flops behind clock gates | at least 90% | 97.0% | own12 |
| cells | about 50,000 | 48,271 placed, 52,757 final | r12, own12 |
| bi-predicted 8x8 block, scaled to 8 columns | at most 90 cycles | 148 x 4 / 8 = 74 | so12 |
| uni-predicted 8x8 block, scaled to 8 columns | at most 45 cycles | 74 x 4 / 8 = 37 | so12 |
| first row after accept | at most 24 cycles | 20 | so12 |
| bench, mutants, coverage | every run; 85% and 70% caught; 90% of lines and branches | 16 of 16 bench items; 90% and 85%; 100% and 100%; gatesim, equiv and rtl passed | so12 |
| planted faults of the design review | each caught | 13 of 13 | so12 |
| routing, DRC, LVS | no marker, no error | 0 router violations, drc and lvs passed | so12 |
| slew, capacitance | Liberty's limits | all pins within the limits; worst slew 290 ps against 320 ps | so12 |
| static IR drop, bump plan of the integration notes | at most 2% per rail | 0.94% on VDD, 1.03% on VSS; power 51.0 mW on the workload at TT | so12 |
| idle power over full load | at most 15% | 13.1% | own12 |
| half-load power over full load | at most 60% | 57.0% | own12 |
| scan shift, reset X | every chain, no unknown control output | 16 of 16 chains; 0 of 16,212 samples unknown | own12 |

The analyses of `make analyses` on r12's database are recorded in
`runs/`: power by unit and class, with what clock gating (58.2% of the
cells' power at full load) and isolation (1.4%) save; static IR drop per
rail, 0.75% and 0.79% in the project's own solver; timing per mode and
corner with each port group against its budget.

Open, each with its figure and cause:

* The clocks check's port-register skew at SS, 49.0 ps against 47.15 ps
  on the last flop of scan chain 0 (so12). The flow counts 860 port
  registers and leaves the scan ports out, where sign-off counts 887 with
  the chain ends, so the tree was never balanced for them. Counting the
  chain ends in the flow and ending each chain at an early-clocked flop
  has not been run. It is listed in `signoff/pending`.
* The final utilization of 56.5%, over the own window of 54% plus or
  minus 2 points (own12, listed in `signoff/pending`). The placed database
  reads 54.1%; the tree, the hold buffers and the repairs add 2.4 points.
  No attempt to cut that area has been run.
* The tree misses its aims of 320 ps of insertion and 60 ps of skew at SS,
  and the hold buffers exceed the aim of 1,500 (r12).
* Six mutants survive (so12's notes), among them a stuck bank chip enable
  and stuck reset synchronizer stages; the mutants check passes at 90% and
  85%, and no better test has been written for them yet.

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
clean clone with an empty home folder it passed in about 15 minutes on 15
cores (ci9, commit 0d10367), with the function checks running beside the
flow and a sign-off run beside both.
`make signoff` runs outside CI. In r12, alone on the machine at eight
threads, the flow took about 2 hours 20 minutes from a clean clone to the
hand-off views (detailed routing 47 minutes, the repair stage 34), and the
sign-off run so12 30 minutes more. The flow's thread count is pinned at
eight in the Makefile, since the stage stamps carry it.

To rebuild release 1.0: clone the repository with the specification's
locked limits in place (the lock check compares them), check out the
release commit, and run `make signoff`; then `signoff run signoff/prattle_mc.toml --release -j 10 --out
build/signoff/release` for the release bars. The build is repeatable at
the pinned thread count: a stage reruns only when the content of its inputs
changes.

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
