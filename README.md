# Prattle-MC

Prattle-MC is the motion-compensation slice of an HEVC Main 4:4:4 12-bit
decoder. It takes one command per prediction block, fetches reference
samples through its own 16-line cache over an AXI4 read master,
interpolates them with the standard's 8-tap and 4-tap filters, applies
explicit weighted prediction and returns rows of 12-bit samples. It is
hardened flat on ASAP7 as the level `prattle_mc`, with six
`fakeram7_64x256` banks, clocked at 943 ps (`core_clk`, SS corner) and
configured over APB on `pclk`. It is built at 4 filter columns.

The design is described in `doc/specification.rst`, its ports and registers
in `doc/interface.rst`, what the SoC must provide in `doc/integration.rst`,
and the review of the plan in `doc/design_review.rst`. The runs that
produced the figures below are recorded in `runs/`.

![placed layout, run r03](runs/images/r03_place.png)

## Status

The design is not signed off. The RTL, its bench and the flow through
placement are in place, and a clock-tree stage has had a first run;
routing, GDS and the whole sign-off run have not been done yet.

The figures come from the runs named beside them: r01 to r04 are recorded
in `runs/`, ci1 is a run of the sign-off command on a clean clone of the
commit given, and cov1 a run in the work tree at that commit. Slack at
placement is with ideal clocks.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup at SS with OCV, `core_clk` 943 ps | 0 ps | +7.6 ps at placement, ideal clocks | r03, 5291e49 |
| hold at SS and at FF | 0 ps | +32.9 and +9.9 ps at placement, ideal clocks | r03, 5291e49 |
| port budgets (AXI 50%, command 40%, prediction 40%, APB 50%) | as set | in `flow/constraints/func.sdc`, passed `signoff run --early` | r03, 61b65a4 |
| outline | 3:2 at 54% of the core outside the keep-out | 230.04 x 153.36 um, 52.4% | r03, 5291e49 |
| keep-out, north-east | 20% x 25% | 46.0 x 38.3 um, blocked on M1 to M9 | r03, 5291e49 |
| pin edges, layers, chains | west, east, south; M1 to M7; 16 chains | passed `scripts/check_floorplan.py` | r03, 5291e49 |
| SLVT share of cells | at most 32% | 0.0% | r03, 5291e49 |
| flip-flops behind clock gates | at least 90% | 97.1% (synthesis) | r01, 53e3a6c |
| cells | about 50,000 | 49,813 logic cells at 4 columns | r01, 53e3a6c |
| bi-predicted 8x8 block, scaled to 8 columns | at most 90 cycles | 148 x 4 / 8 = 74 | ci1, ea7c193 |
| uni-predicted 8x8 block, scaled to 8 columns | at most 45 cycles | 74 x 4 / 8 = 37 | ci1, ea7c193 |
| first row after accept | at most 24 cycles | 20 | ci1, ea7c193 |
| bench, mutants | every run; 26 of 30 and 14 of 20 | 12 of 12 runs; 26 of 30 and 18 of 20 | ci1, ea7c193 |
| coverage | 90% of lines and branches | 100% and 100% | cov1, 61b65a4 |
| static IR drop | at most 2% per rail | not run | |
| idle power over full load | at most 15% | not run | |
| half-load power over full load | at most 60% | not run | |
| sign-off (`SIGNOFF PASS`) | whole run | not run: no routed database yet | |

The bench's twelve runs take 57 s together in the sign-off command's build
(run ci2), over the 40 s that the command asks for so that gate simulation
and mutants stay short. The two random runs take 27 s of it; the filter
columns' carry-save trees dominate the simulation time in Verilator.

A first clock-tree stage (`make cts`, run r04) meets hold at both corners
but misses setup by 74.5 ps at SS on the flow's own `scan_en` paths into
the `pclk` clock gates; it is not part of `make ci`.

Open: setup after the clock tree, routing, GDS, parasitics, the whole sign-off run,
IR drop, power and the project's own scripts for idle and half-load power,
the four-state simulation and the scan shift simulation. The outline is
set from the placed area of r02 and will be fixed at RTL freeze.

## Use

| command | what it does |
|---|---|
| `make ci` | the checks of every landing: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement and chain stitching, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make bench` | the twelve bench runs through the sign-off command |
| `make model-test` | the reference model's own tests |
| `make synth-count` | synthesis at 8 and at 4 columns, with cell counts |
| `make place` | synthesis, floorplan, grid, scan, global placement, chains, repair and detailed placement, each stage saved in `build/flow/` |
| `make cts` | the clock trees and the repair after them, on the placed database |

The test command is `make ci`; `.ci/run` installs pytest and calls it. On a
clean clone with an empty home folder it passed in 19 minutes on 15 cores
(runs ci2 on commit cc02b56 and ci3 on 65e59cf), with the function checks
running beside the flow.

Tools the project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD and OpenSTA, Yosys with its
built-in slang frontend, OpenROAD-flow-scripts (`$FLOW_HOME`) with its
ASAP7 platform, Verilator 5, Python 3 with pytest, and KLayout for the
pictures. `build/` may be a link to a folder with room for about 10 GB.
