Prattle-MC integration notes
============================

Each Prattle-MC slice is a hard macro of the decode SoC, placed unrotated.
The vector derivation block abuts it on the west and feeds its command
port. Reconstruction abuts it on the east and takes its rows. The memory
fabric, across the die, serves its AXI read master, and the SoC's
configuration bus reaches its APB slave on the south edge. The slice is
built with 4 filter columns, so the SoC carries six of them. They share
nothing but the fabric, clocks, resets and supplies.

The ports and their behaviour are specified in *Prattle-MC interface*. This
note states what the neighbours and the SoC must do.

Outline and edges
-----------------

The outline is a 226.80 x 151.20 um rectangle (34,292.16 um2), fixed at RTL
freeze. The north-east corner, 45.36 x 37.80 um (20% of the width by 25% of
the height), is a keep-out on every layer. It is reserved for the SoC's
process and thermal monitor, which the SoC places, supplies and routes
there. The LEF abstract in ``views/`` leaves the keep-out free on every
layer, M8 and M9 included. Its bounding box still covers the corner, since
the kit's technology LEF has no overlap layer, so the SoC's placer must
accept the monitor inside the block's box.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - edge
     - ports
     - neighbour
   * - west
     - ``m_axi_`` read data at the north, ``cmd_``, the AXI address
       channel and ``m_axi_aresetn`` at the south
     - memory fabric and vector derivation block
   * - east
     - ``pred_``, below the keep-out
     - reconstruction
   * - south
     - ``apb_``, ``scan_``, ``core_clk``, ``pclk``, ``core_rst_n``,
       ``presetn``, with the clocks at the middle
     - configuration bus, clock and reset distribution, test

Signals of the slice use M1 to M7 and its power mesh uses M8 and M9. The
SoC routes no signal over the slice outside the keep-out.

Command source
--------------

The vector derivation block drives the command port on ``core_clk``. Its
outputs arrive at the slice within 40% of the period (377 ps), and it
samples ``cmd_ready`` with 40% of the period left. It keeps a command
offered and stable until accepted, and it resets its slice-facing port with
``core_rst_n``, so that a core reset drops the commands queued on both
sides.

It resolves each list's reference index to a decoded picture buffer slot
(0 to 15) and sends resolved weights and offsets for every list and
component. Default prediction is sent as the weight 1 << d and the offset 0.
The cache knows a line only by its slot and position. It drops every line
when ``CONTROL.ENABLE`` is cleared, which any change of a base address, a
pitch or the picture size needs anyway. When a new picture is stored at a
base address already in use, the SoC's control must request a flush
through ``CONTROL.FLUSH`` or clear ``ENABLE`` before the slot is used
again.

Reconstruction
--------------

Reconstruction takes rows on ``core_clk`` with the same 40% budgets. It may
hold ``pred_ready`` low for any time without loss. It resets its
slice-facing port with ``core_rst_n``, so that a core reset drops a partly
sent block on both sides.

Memory fabric
-------------

The fabric serves an AXI4 read master that uses one ID, two-beat INCR
bursts of 32-byte beats on 64-byte boundaries, and no lock, cache, protection,
QoS or region attributes. It returns the data of one ID in request order.
Its outputs arrive at the slice within 50% of the period, and it samples the
slice's outputs with 50% left.

The fabric is not reset with the slice. It answers every read that left the
port, including those outstanding when ``core_rst_n`` is asserted, and the
slice takes and discards them after its reset. An address offered when
``core_rst_n`` is asserted stays offered through the core reset until the
fabric takes it, as AXI requires, and its data is discarded in the same
way. ``m_axi_rready`` is low during a core reset and for two cycles after
``core_rst_n`` rises, so the fabric holds its beats until then.

The SoC drives ``m_axi_aresetn`` from the fabric's own reset, so that it is
low whenever the fabric is reset, and asserts it only while ``core_rst_n``
is asserted. It alone clears the slice's count of outstanding bursts and
lowers ``m_axi_arvalid``, because the fabric then drops every read it owes.
``m_axi_arvalid`` falls at the third ``core_clk`` edge after
``m_axi_aresetn`` falls, a delay that the fabric, being in reset, ignores.
It rises again no earlier than the third edge after ``m_axi_aresetn``
rises.

Reference pictures are stored as 16-bit little-endian containers with the
12 live bits at [11:0], one plane per component. Each plane's base is 4 KiB
aligned, and rows lie ``ROW_PITCH`` x 64 bytes apart. The slice reads whole
32-sample line rows, so each row must be readable up to the width rounded
up to 32 samples.

Configuration bus
-----------------

The APB slave runs on ``pclk`` (100 MHz) with 50% of the period for the
bus's outputs and 50% for the slave's. It follows APB3, inserts wait states
of up to 8 ``pclk`` cycles and answers errors with ``apb_pslverr``. An
access that ends with ``apb_pslverr`` has had no effect, whatever the phase
of a core reset. After a core reset, software waits until ``STATUS.IDLE``
reads 1, so that the bursts from before the reset have drained, then writes
the configuration and sets ``CONTROL.ENABLE``. Configuration writes are
refused while the slice is enabled or busy. An access that begins in the
first 3 ``pclk`` cycles after ``core_rst_n`` rises may end with
``apb_pslverr`` and no effect, because the slave sees the core reset through
a two-flop synchronizer. A poll of ``STATUS`` that ends with an error is
simply repeated.

Clocks and resets
-----------------

``core_clk`` (943 ps) and ``pclk`` (10 ns) enter at the middle of the south
edge and are asynchronous to each other. The command source, reconstruction
and the fabric's port toward the slice run on the same ``core_clk`` as the
slice, from the SoC's balanced tree.

``core_rst_n``, ``presetn`` and ``m_axi_aresetn`` are active low and may
change at any time. The slice synchronizes both their assertion and their
release through two flip-flops in each clock domain that uses them, so both
clocks must run while any of them is low. At other times ``pclk`` may stop.
The slice holds the APB request and its answer as levels, so a stopped
``pclk`` only delays the access in flight. The SoC holds the resets low for
at least these times:

* ``core_rst_n`` alone, 4 ``core_clk`` cycles,
* ``presetn`` alone, 2 ``pclk`` cycles,
* ``m_axi_aresetn``, 4 ``core_clk`` cycles, within a core reset,
* ``core_rst_n`` and ``presetn`` together, and all three at power-on, 3
  ``pclk`` cycles of overlap.

A shorter pulse may be missed. The same ``core_rst_n`` resets the
slice-facing ports of the command source and of reconstruction.

Power
-----

The slice's static drop limit of 2% per rail (14 mV at the 0.7 V typical
supply) is judged from the bumps to the cells, with each cache bank counted
at 3 mW. The SoC's own budget therefore covers only the package and the
bumps. The drop holds only with this bump plan, which is a requirement on
the SoC:

* the bumps of each rail lie on a 50 um grid over the slice, VDD at (25 +
  50 i, 25 + 50 j) um and VSS at (50 + 50 i, 50 + 50 j) um from the
  slice's south-west corner,
* each bump connects to the slice's M9 straps of its rail over the whole of
  its pad footprint, about 16 um square,
* at least one bump of each rail lies over the bank block, in the north-west
  of the slice,
* bumps over the keep-out are the SoC's own.

A different bump grid needs a new static analysis of the slice.

Power figures of release 1.4, at TT on the testbench's workload: the
sign-off power check reads 49.7 mW, and the static drop with this bump plan
is 1.00% at worst (sign-off run so27 on run r22). The
project's own analysis of r15, the build of release 1.1, reads 33.6 mW at full load, 26.9 mW at half
load and 20.1 mW idle, of which the six banks draw 17.9 mW from their
typical-only Liberty view, so the bank figures are estimates; the record
*r15 analyses: power, gating, IR drop and timing* breaks these down by
unit.

Scan and modes
--------------

The slice has two modes. In ``func``, ``scan_en`` is held at 0. In
``shift``, ``scan_en`` is 1 and both clocks run at 100 MHz, with 40% of the
period (4 ns) as the budget on every port, ``scan_en`` included. The
tester holds ``core_rst_n``, ``presetn`` and ``m_axi_aresetn`` high through
the shift, and may pulse the two clocks together.

Every flip-flop is a scan flip-flop on one of 16 chains, from
``scan_in[i]`` to ``scan_out[i]``. Lengths and ends are those of the chain
report of run r12, which the flow writes on every build
(``build/flow/reports/chains.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 50

   * - chains
     - clock
     - length
     - holds
   * - 0 to 14
     - ``core_clk``
     - 556 or 557 each, 8,347 in all
     - every ``core_clk`` flip-flop
   * - 15
     - ``pclk``
     - 83
     - the APB slave's flip-flops

No chain crosses a clock or a clock edge, so the slice has no lockup
latches. The chains are stitched after global placement: the flip-flops are
cut into 15 strips by x, and in each strip the flip-flops of one clock gate
follow one another, the gate groups joined in placement order. The 276
``core_clk`` gate groups make 752 runs in the chains, so most shift paths
stay inside one branch of the tree and need no hold buffer. Each clock
gate's test enable is ``scan_en``, so every gated branch runs in shift. In
``func`` the gates' test enables are constant, which sign-off holds by case
analysis; the flow itself times ``scan_en`` with 40% of each clock's period,
so that hold repair also sees the shift paths at the functional clock.

The project's own shift simulation loads and unloads a pattern through all
16 chains of the final netlist (``make own-scan-shift``). On release 1.4's
netlist (run own23 on r22) all 16 chains returned their pattern, 8,430 scan
flip-flops in all, the longest chain 557. *Prattle-MC release notes*,
section *Checks of 1.4*, lists it with the other checks.

Hand-off
--------

The views that the SoC integrates are committed under ``views/``, each
file saying that it is generated and by which script, and the sign-off run
proves that each equals the one rebuilt from the final database:

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - file
     - content
     - made by
   * - ``prattle_mc.lef``
     - LEF abstract: outline, every signal pin on its edge and layer,
       obstructions on M1 to M9 outside the keep-out, and the VDD and VSS
       pins on M9 under the bumps of the bump plan
     - ``flow/abstract.tcl``
   * - ``prattle_mc_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Liberty timing models of the block in ``func`` at SS, TT and FF,
       from the final routed database and its parasitics, one session a
       corner
     - ``flow/timing_model.tcl``
   * - ``prattle_mc.sdc``
     - the block's constraints for integration: clocks, port budgets,
       drivers and loads, asynchronous inputs
     - ``scripts/integration_sdc.tcl``

The pins of the abstract are listed by edge, in order and with their layers,
in *Prattle-MC pin table*, generated from the abstract by
``scripts/pin_table.py``.

``make handoff`` rebuilds all of them from a clean clone into
``build/handoff/``, with the views that are not committed: the GDS, the
final netlist, the SPEF of the final database and its DEF. ``make views``
copies the built views into ``views/`` and rewrites the pin table. The
model check (``build/handoff/model_check.rpt``) compares one
port-to-register and one register-to-port path of each model with the flat
timing of the final database.

The models count port budgets from the clock port. Inside the block the
budgets count from the mean clock arrival at the registers, about 360 ps
after the clock port at SS, so the SoC must allow for that insertion when it
balances its own tree to the slice's clock pins.
