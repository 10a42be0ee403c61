r21: ECO for failed lines that are being filled or held
========================================================

*Prattle-MC interface*, section *AXI read master*, says that a line that
is held or being filled is never requested again, and *Prattle-MC
specification*, section *Errors*, that a fill whose beat returns an error
still serves the passes waiting for its line, which is invalidated when it
is released. The reference cache broke both. Its tag compare read
``tag_valid && !fill_failed && (tag == key)``, so a line stopped matching
at its first error beat, while its fill was still outstanding or another
tile still held it. The next lookup of that line missed, a second place
was allocated for a tag that was already in the cache, and the line's 12
bursts were offered again. The bench had never looked a failed line up
before its fill completed, and released it before another tile looked.

The RTL is frozen and release 1.3 (r20) is laid out, so the mend is an ECO
on r20's final database.

The mend
--------

The compare now reads ``!(fill_failed && evictable)`` in place of
``!fill_failed``, where ``evictable`` is no pin set and not filling. A
failed line therefore matches while it is being filled or held, and
misses only in the cycle after its last holder releases it, when the
release path drops it at the next edge. Dropping ``fill_failed`` from the
compare altogether was not taken: in that cycle a lookup would hit a line
whose data came from a failed fill just as it is invalidated, and the
tile would then hold an invalid line.

``eco/held_lines.patch`` carries the mend and the bench's new checks.
``make eco-source`` applies it to a copy of ``rtl/`` and ``tb/`` in
``build/eco/source``, which ``eco/design.json`` describes; the frozen RTL
and bench stay as they are.

Bench
-----

The bench allows twelve runs, so both directed cases are in the
``axi_faults`` run, ahead of its earlier sequence, which follows from a new
power-on:

* *Error line during its fill*: the block of 64 x 24 at (124, 8), slot 0,
  list-0 vector (80, 22), on a flushed 512 x 256 picture. Every fill of
  line (4, 4) of slot 0 answers ``m_axi_rresp`` = 2 on the first beat of
  its second burst. The line must never be requested while a fill of it
  is outstanding, must be filled once for each of the two tile rows that
  read it, the second time only after the first row's tiles have left the
  port, and every other line of the block must be fetched exactly once.
* *Error line held by a tile*: three tiles side by side (12 x 8 at 4
  columns) reading the same five lines of one line column, the fabric
  answering 6 cycles after each address and the first fill of each line
  failing on its first beat. Each of the five lines must be fetched
  exactly once (60 bursts).

Every run also checks that a line's 12 bursts come in order and that no
line is requested again before the last beat of its fill has returned.

In the first case the failing line's bursts are answered 20 cycles after
their addresses, and its last burst 300 cycles after, where the fault
case was first set up with 30 to 300 at random. With the bench's fabric, which answers in
order, the next tile's lookup came one or two edges before the error
beat whenever the answers took 27 cycles or more, and the frozen RTL then
requested nothing again during the fill. The case is therefore shaped so
that lookups fall between the error beat and the last beat.

On the frozen RTL, with the bench change alone:

::

    BENCH FAIL axi_faults: error line during its fill: slot 0 line (4, 4) requested again at edge 6250, with 22 of the 24 beats of its fill returned

and with the first case left out:

::

    BENCH FAIL axi_faults: error line held by a tile: slot 2 line (6, 22) requested again at edge 1732 after its fill had completed, with 20 rows of the block sent

With the mend, all twelve runs end in BENCH PASS and the bench figures
are unchanged (148, 74 and 20 cycles). The sign-off configuration of the
ECO plants both as faults (``eco/faults/frozen_compare.patch``, and
``frozen_compare_held.patch`` with the first case left out); each must
turn ``bench:run/test=axi_faults`` from pass to fail.

Layout change
-------------

``eco/held_lines.tcl`` reads r20's ``6_final.odb`` and its parasitics. For
each of the 16 lines it splits the loads of ``fill_failed``'s inverted
output by the registers that they reach. Loads that reach only that
line's ``fill_failed`` and ``tag_valid`` (the flag's own hold term and the
release path) keep the flag, an inverter is followed to its own loads, and
the remaining load, an input of the compare's OR4, now reads the masked
flag from a new NOR2 of the inverted flag and a new NAND3 of the inverted
pin and filling flags. The fillers are removed, all other cells are
locked while the 32 new cells (16 NAND3x1, 16 NOR2x1) are legalized, the
112 nets whose pins changed lose their wires, and global and detailed
routing run incrementally before the fillers go back.

::

    line 0: kept u_ref_cache.pin\[1\]\[0\]_reg/SI; _55662_/A1 (u_ref_cache.tag_valid\[0\]_reg); _55637_/A (u_ref_cache.fill_failed\[0\]_reg); _55638_/A1 (u_ref_cache.fill_failed\[0\]_reg)
    line 0: masked _44842_/B (true)
    ...
    changed cells 32, touched nets 112
    [INFO DRT-0199]   Number of violations = 0.

The first version of the script moved every load that reached other
registers, among them the inverter of the flag, whose second load is the
flag's own hold term. On a trial on the placed database of r20,
``signoff run --only equiv`` against the patched RTL's synthesis found 13
of the 16 ``fill_failed`` registers' next states different. Following
inverters to their loads made the same check pass (6 of 6).

The frozen final stage then ran on the changed database
(``make eco-layout``): no threshold swap was needed, setup +14.2 ps at SS
and hold +7.8 ps at FF, as in r20. The layout change took 644 s at eight
threads and the final stage 121 s.

Views
-----

``make eco-handoff`` built the views of the changed design. The LEF
equals r20's. The integration SDC names another reference register for
the port budgets (``u_output.pred_data[38]_reg`` in place of
``pred_data[29]``), since the registers' mean clock arrival moved. The
Liberty models differ by at most 0.05 ps in their arcs, and their area by
the 3.97 um2 of the new cells. ``views/`` now holds these views and
``views/frozen/`` r20's, and each sign-off configuration compares its own
set.

Sign-off so25
-------------

``signoff run signoff/prattle_mc_eco.toml --record`` at commit 51f331c,
on r21 in a clone that took r20's build (its stamps matched, so no frozen
stage ran again):

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  frozen       6 of 6 items passed, 116 s
    PASS  equiv        6 of 6 items passed, 160 s
    PASS  slack        36 of 36 items passed, 163 s
    PASS  bench        16 of 16 items passed, 236 s
    PASS  drc          3 of 3 items passed, 670 s
    PASS  mutants      2 of 2 items passed, 741 s
    PASS  rtl          7 of 7 items passed, 758 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       2 of 2 items passed, 50 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS prattle_mc_eco: 31 passed; not applicable: antenna, levels, record

The frozen check compared r21 with r20's ``6_final.odb``: ports, clock
tree, placement, pins, pin order and outline unchanged; 32 cells added,
none removed, resized or moved, 117 nets rerouted (the script took the
wires of 112, and the router moved five more). An earlier run of the same
configuration, so24, failed only in frozen, because it listed the fill
cells under ``except`` and they are not counted as changes; the entry was
removed.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - so22 on r20 (frozen)
     - so25 on r21 (ECO)
   * - setup at SS, TT, FF (func)
     - +14.2, +149.1, +212.4 ps
     - +14.2, +146.5, +213.9 ps
   * - hold at SS, TT, FF (both modes)
     - +24.3, +16.0, +6.1 ps
     - +24.3, +16.0, +7.6 ps
   * - port registers from the mean, worst corner
     - 33.8 ps
     - 33.9 ps
   * - clock-pin slew at TT, skew at SS
     - 36.2 ps, 105.1 ps
     - 36.2 ps, 105.1 ps
   * - power at TT, IR drop
     - 49.7 mW, 1.00%
     - 49.7 mW, 1.00%
   * - cell area, cells
     - 7,932.2 um2, 52,733
     - 7,936.2 um2, 52,765
   * - wire length
     - 414,131 um
     - 414,469 um
   * - mutants (all, control)
     - 93.3%, 95%
     - 93.3%, 95%

The worst setup path is r20's. Hold at FF is the same path
(``scan_in[4]`` to ``config_rdata[25]_reg/SI``), 1.5 ps better, since the
input budgets count from the register clocked nearest the mean and that
register is another one now. The mutants check drew the same three
survivors from the patched RTL, numbered 22, 27 and 108 (a function-only
run of the same configuration numbered the last 107). The rtl check's
note is unchanged: 8 of 28,129 compare points rest on 20,000 random
cycles.

Own checks own21
----------------

``make eco-checks`` on r21 after so25, the frozen design's own checks on
the changed final database and the mutant proofs on the patched RTL,
passed (exit status 0):

::

    reset_x_check: unknown control samples after release: 0 of 16212 (7 outputs over 2000 ns)
    scan_shift_check: chains returning their pattern: 16 of 16, longest 557 flops, 8430 scan flops
    check_floorplan: utilization 55.8% (final); pass
    cell_report: 52765 cells, 7597 buffers; slvt share of cells 0.4%; flops behind gates 97.0%
    power_ratios: idle over full load 14.2% (limit 15%); half_load over full load 57.6% (limit 60%)
    mutant proofs: 14 of 14 as expected

The proofs of ``eco/mutant_proofs.json`` are those of the frozen RTL with
the patched source's line numbers and texts: the survivors 22, 27 and 107
(the mutations that so25 numbered 22, 27 and 108) and their rules proved,
and the three control mutants failed as they must. Survivor 27 holds
``filling[1]`` at 0 inside ``evictable``, which the compare now reads;
its proof assumes that a line that is filling is pinned, which the
proved rule 27-cache gives, so ``evictable`` is the same in both copies.

What was run and what was not
-----------------------------

* The gatesim check ran the twelve runs, the two directed cases among
  them, on the patched RTL's synthesis and on r21's final netlist, and
  they passed.
* The first directed case is shaped: the failing line is answered after
  20 cycles and its last burst after 300. With a fabric that answers in
  order after 27 cycles or more, no lookup falls inside the fill, and the
  case would pass on the frozen RTL too.
* The cycle in which a failed line is already evictable but not yet
  dropped, where a lookup must miss, was argued from the RTL above and is
  covered by no directed case.
* The monitor of every run checks lines being filled. Held lines are
  checked only by the second case's burst counts.
* r21 took r20's build for the frozen stages. The whole of ``make
  signoff`` from a clean checkout of the ECO's commit, frozen design and
  ECO together, is run r22.

.. image:: images/r21_final_small.png
