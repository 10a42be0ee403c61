r16 and r17: a repeatable build
===============================

Release 1.1 was built from stages of two sessions: r15 took r12's routed
database and ran the repair stage, the final stage and the hand-off views
again. A build of commit 664d3d6 from a clean checkout then failed
sign-off's rebuilt check, since its Liberty models and integration SDC
differed from the committed views. Its tree and global-route reports equal
r12's, but its repair stage began from other routed wires (-5.7 ps of
setup at SS before repair, against -4.1 ps in r15). These runs find the
stage that parts two builds of one commit, and show the fix.

Each stage was run twice from one input database at eight threads, and
what it wrote was compared byte for byte, then as DEF where the databases
differed.

Runs of single stages
---------------------

Both stages ran beside other runs, so the machine was busy while they ran.

.. list-table::
   :header-rows: 1

   * - stage
     - input
     - second run
     - result
   * - detailed routing
     - r12's ``global_route.odb``
     - ``flow/route.tcl`` at commit 664d3d6
     - ``route.odb`` equal to r12's byte for byte; the log equal line for
       line but for times and memory
   * - extraction and repair
     - r12's ``route.odb``
     - ``flow/extract.tcl`` and ``flow/eco.tcl`` at commit 664d3d6
     - ``eco.odb`` equal to r15's byte for byte; ``eco.rpt`` equal; the SPEF
       equal but for its ``*DATE`` line
   * - global routing
     - r16a's ``cts.odb``, twice
     - ``flow/global_route.tcl`` at commit b4c3915
     - the two ``global_route.odb`` equal byte for byte

Run r16: two clean builds of commit 0788fd6
-------------------------------------------

Two clones of commit 0788fd6 (r16a and r16b), each with the
specification's locked limits in place, ran ``make route`` side by side at
eight threads. Their stage databases were compared with each other and
with r12's, whose stage inputs are the same but for a comment in
``flow/floorplan.tcl``:

::

    stage          r16a          r16b          r12
    synthesis      83285dc548d1  83285dc548d1  83285dc548d1   (sha256 of 1_2_yosys.v)
    floorplan      688beeac7632  688beeac7632  688beeac7632
    pdn            23e945631d22  23e945631d22  23e945631d22
    scan           4bb08ce3dd2f  4bb08ce3dd2f  4bb08ce3dd2f
    global_place   294c773c6ea2  294c773c6ea2  294c773c6ea2
    chains         4ba664f27264  4ba664f27264  4ba664f27264
    place          c31cf1d7bb3c  c31cf1d7bb3c  c31cf1d7bb3c
    cts            a6268888a173  5d02cade7e1c  b49e7475f049
    global_route   1236004dee08  9c14ae6a150f  1b31b703078c

The tree stage is the first to differ. Its logs agree but for one line:

::

    r16a  [INFO DPL-0020] Mirrored 15444 instances
    r16b  [INFO DPL-0020] Mirrored 15445 instances

and the DEF of the two databases differs in one line:

::

    r16a  - hold8307 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 99306 2700 ) N ;
    r16b  - hold8307 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 99306 2700 ) FN ;

Cause
-----

``optimize_mirroring``, which the placement, tree and global-route stages
ran after legalization, builds its list of nets from a map keyed by the
nets' addresses in memory and sorts it by length with an unstable sort (as
read in OpenROAD's public source; the source of the installed build was
not read). Nets of equal length are therefore visited in an order that
changes from one run to the next. Each cell is mirrored when that does not
lengthen its nets as they stand at that moment, so a cell whose decision
depends on which neighbour was mirrored first ends up in either
orientation. One mirrored cell moves its pins by a few tens of
nanometres, which gives the global and detailed router other wires, and
every later stage, including the hand-off views, differs from then on. The
timing reports of the tree and global-route stages hide it, since one hold
buffer's pins change no figure to a tenth of a picosecond. The placement
stage happened to agree in all three builds.

Fix (commit d5d4ab3): the mirroring pass is left out of all three stages.
It gained 1.0 to 1.2% of HPWL in each. The thread count stays pinned at
eight in the Makefile.

Run r17: two builds of commit b4c3915
-------------------------------------

r16a and r16b were pulled to commit b4c3915, which also holds the new
closure margins (*r17: closure margins*, below), and ran ``make handoff``
side by side. Synthesis, floorplan, grid, scan, global placement and chain
stitching kept r16's databases, since their stamps matched; every later
stage ran again in both.

::

    stage or view                  r17a          r17b
    place                          864ece83c8e1  864ece83c8e1
    cts                            a892ee2c70bc  a892ee2c70bc
    global_route                   73c589438877  73c589438877
    route                          26edd23204c1  26edd23204c1
    eco                            b16c7711a106  b16c7711a106
    6_final.odb                    b6249fccab7e  b6249fccab7e
    6_final.v, 6_final.def         equal         equal
    6_final.spef                   equal but for its *DATE line
    prattle_mc.lef                 24e0013f056a  24e0013f056a
    prattle_mc_ss.lib              ab726bea24c2  ab726bea24c2
    prattle_mc_tt.lib              cf500a62c229  cf500a62c229
    prattle_mc_ff.lib              38d01f03e22a  38d01f03e22a
    prattle_mc.sdc                 d51559728ffd  d51559728ffd
    model_check.rpt                68bc493b0816  68bc493b0816
    prattle_mc.gds                 324 bytes differ, all in the date fields of the library and cell records

Every stage wrote the same database in both builds, and the hand-off views
that sign-off's rebuilt check compares are equal byte for byte. The views
of r17a were committed (commit 33f67ec), and r17b then ran sign-off on
them.

r17: closure margins
--------------------

Sign-off's goals are now +10 ps of setup at SS and +5 ps of hold at every
corner in both modes (``signoff/prattle_mc.toml``). In r15 the repair
stage worked to margins of 5 ps; extraction of its rerouted nets then took
more than 3.5 ps of setup at SS and 4.1 ps of hold at FF, and sign-off
read 0.7 ps more setup and 2.1 ps more hold than the final stage. The
repair stage now works to +15 ps of setup and +10 ps of hold, and the
final stage's threshold swaps go on until +12 ps at SS. Before the build,
these settings were tried on r12's routed database (run r16t, not signed
off): the final stage read +12.7 ps of setup at SS and +8.8 ps of hold at
FF, with 26 hold buffers in the repair stage, and sign-off's timing checks
alone read +16.2 ps and +8.8 ps.

Flow figures of r17 against r15, at SS unless marked:

.. list-table::
   :header-rows: 1

   * - figure
     - r15
     - r17
   * - tree stage: setup, hold buffers (shift, functional, ports)
     - -12.9 ps; 2,441 (529, 1,332, 580)
     - -13.0 ps; 2,441 (529, 1,332, 580)
   * - global-route stage: setup, hold at FF, hold buffers
     - +2.5 ps, +9.7 ps; 333 (69, 102, 162)
     - -5.3 ps, +10.0 ps; 610 (56, 139, 415)
   * - routed, before repair: setup, hold at FF
     - -4.1 ps, +0.9 ps
     - -4.2 ps, -17.9 ps
   * - repair stage: hold buffers, changed cells, rerouted nets
     - 2 (1, 1, 0); 1,116; 1,426
     - 31 (13, 12, 6); 1,154; 1,503
   * - final: setup, hold at SS, hold at FF
     - +4.7 ps, +5.2 ps, +1.8 ps
     - +13.4 ps, +22.1 ps, +9.5 ps
   * - final threshold swaps
     - 25
     - 39
   * - hold buffers in all
     - 2,776
     - 3,082
   * - insertion, skew
     - 360.6 ps, 90.1 ps
     - 363.5 ps, 101.8 ps
   * - port registers with the scan chain ends, from the mean
     - -22.7 to +37.7 ps
     - -22.6 to +29.8 ps
   * - worst clock-pin slew
     - 38.8 ps
     - 41.6 ps
   * - wire length after repair
     - 410,619 um
     - 415,440 um

The repair stage moved three port registers up their trees
(``config_ref_base[244]_reg`` at +40.8 ps, ``config_ref_base[301]_reg`` at
+41.0 ps and ``u_axi_read.g_entry[6].stored_row[1]_reg`` at +47.7 ps).

Without the mirroring pass the wires are 1.2% longer, and the
global-route stage added 610 hold buffers where r12's added 333, most of
them (415) on input port paths. With 31 more in the repair stage, the
build has 3,082 hold buffers, 11.0% over r15's 2,776, where the aim was to
stay within 5%. Of the 306 more, 277 come from the global-route stage and
29 from the repair stage, whose larger margin bought the hold above. The
only change ahead of the global-route stage is the missing mirroring pass.
A probe ran the global-route stage's steps up to its hold repair on the
tree databases of r17 and r12 (three threads, so its routes need not equal
the stage's) and counted the endpoints below the stage's 10 ps hold margin
at FF by where their worst path starts:

::

    start             r12   r17
    registers         165   168
    m_axi_rdata        23   192
    cmd_ ports        191   352
    other ports        13    28
    in all            392   740
    mean core_clk arrival at FF   240.2 ps   242.7 ps

The input port paths at FF lie close to the margin, so a few picoseconds
move hundreds of them across it.

Why they moved (probes of run r18, on a replaced machine): the probe above
is committed as ``runs/probes/global_route_hold.tcl``. It ran again on the
tree database of r18 (equal byte for byte to r17a's) and on r12p, commit
311584e rebuilt through the tree stage in a clean clone (its placement
equals r12's byte for byte; its tree database does not, since that commit
still runs the mirroring pass). It counted the same endpoints as the
earlier probe on each, so r12p stands in for r12 here:

::

    start                A     B        (A: r12p, B: r18)
    registers          165   168
    m_axi_rdata         23   192
    cmd_ ports         191   352
    other ports         13    28
    in all             392   740

A second probe (``runs/probes/port_hold.tcl``, placement parasitics on
the two tree databases) took every endpoint reached from the ``cmd_`` and
``m_axi_rdata`` ports, 746 in both, and compared each with itself. The
port paths are unchanged; the registers that capture them are clocked
about 5 ps later at FF in r17's tree, while the reference register of
the input budgets, chosen nearest the mean arrival, moved 1.5 ps:

::

    start          endpoints  capture reference   path  slack  A <10  B <10
    cmd_ ports           554     +4.9      +1.5   +0.1   -3.4     11     66
    m_axi_rdata          192     +5.2      +1.5   +0.0   -3.8      2     12

The shift is even across the capturing registers (+4.7 to +5.2 ps for
``u_cmd_queue.tail_word``, ``beat_data`` and the ``head_`` registers;
+3.4 to +4.7 ps for the ``u_address`` and ``tile_`` registers), so it
lies in the tree above their branches, not in any one branch. With an
input budget of ``-min 0`` against the reference register, each
picosecond by which a capturing register is clocked after that register
is a picosecond of hold that buffers must buy; the global-route stage's
hold buffers on port paths rose from 162 to 415. The same offset helps the setup of the
``cmd_`` inputs, which are the worst setup paths at SS, so clocking those
registers earlier trades setup at SS for hold at FF. No change was made
for release 1.2. ``runs/probes/hold_compare.py`` prints both tables from
the probes' outputs.

Sign-off so17 on r17b (commit 33f67ec)
--------------------------------------

r17b was pulled to commit 33f67ec, which holds r17a's views, and ``make
signoff`` ran there. No stage ran again, since no stage input had
changed. The whole run with ``--record``:

::

    PASS  rebuilt      5 of 5 items passed
      views/prattle_mc.lef       equals build/handoff/prattle_mc.lef
      views/prattle_mc_ff.lib    0 entries differ from build/handoff/prattle_mc_ff.lib
      views/prattle_mc_ss.lib    0 entries differ from build/handoff/prattle_mc_ss.lib
      views/prattle_mc_tt.lib    0 entries differ from build/handoff/prattle_mc_tt.lib
      views/prattle_mc.sdc       equals build/handoff/prattle_mc.sdc
    PASS  goals        7 of 7 items passed
      setup_slack_ns   0.01249 (at least 0.01)
      hold_slack_ns    0.009159 (at least 0.005)
    setup/func/SS   0.01249 ns, cmd_mv[11] to u_address.window_left_split[15]_reg/D
    hold/func/FF    0.009159 ns, scan_in[5] to u_core_reset.first_stage_n_reg/SI
    SIGNOFF PASS prattle_mc: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - so15 on r15
     - so17 on r17
   * - setup at SS, TT, FF (func)
     - +5.4, +167.2, +228.1 ps
     - +12.5, +144.2, +213.5 ps
   * - hold at SS, TT, FF (both modes)
     - +5.1, +5.4, +3.9 ps
     - +25.9, +16.5, +9.2 ps
   * - port registers from the mean at SS, TT, FF
     - 37.7, 31.9, 32.5 ps
     - 29.8, 31.3, 32.4 ps
   * - clock-pin slew at TT
     - 33.6 ps
     - 37.1 ps
   * - skew at SS
     - 90.1 ps
     - 101.8 ps
   * - power at TT, IR drop VDD and VSS
     - 49.7 mW, 0.94%, 1.03%
     - 49.8 mW, 0.92%, 1.00%
   * - cell area, cells
     - 7,934.8 um2, 52,753
     - 7,956.6 um2, 53,058
   * - wire length
     - 410,620 um
     - 415,440 um
   * - mutants (all, control)
     - 90%, 90%
     - 93.3%, 95%

Sign-off's setup at SS came out 0.9 ps below the flow's final figure
(+13.4 ps), where in r15 it was 0.7 ps above; its hold at FF came out
0.3 ps below (+9.5 ps), where in r15 it was 2.1 ps above.

Own checks own17 on r17b
------------------------

``make own-checks`` ran after so17, on the same build:

::

    reset_x_check: unknown control samples after release: 0 of 16212 (7 outputs over 2000 ns)
    scan_shift_check: chains returning their pattern: 16 of 16, longest 557 flops, 8430 scan flops
    check_floorplan: utilization 54.1% (placed), 55.9% (final); pass on both
    cell_report: 53058 cells, 7922 buffers, 8430 flops, 280 clock gates; slvt 0.5%; flops behind gates 97.0%
    power_ratios: idle over full load 14.2% (limit 15%); half_load over full load 57.5% (limit 60%)
    mutant proofs: 14 of 14 as expected

Not run on r17: ``make analyses`` (the analyses of record *r15 analyses:
power, gating, IR drop and timing* are of r15's database).

Release run so18 on r17b (commit e17dd9e)
-----------------------------------------

With so17's figures committed in ``runs/signoff.csv``, the release run
followed on the same build:

::

    PASS  rebuilt      5 of 5 items passed
    PASS  goals        7 of 7 items passed
    PASS  faults       13 of 13 items passed
    PASS  record       24 of 24 items passed
    SIGNOFF PASS prattle_mc: 31 passed; not applicable: frozen, antenna, levels

Not run: a whole build of the release commit from a clean checkout
followed by ``make signoff``. r17b was a clean clone of commit 0788fd6,
pulled to b4c3915 before its placement stage; its earlier stage databases
are those of the clean builds r16a and r16b, equal byte for byte.
