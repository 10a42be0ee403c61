Prattle-MC interface
====================

Prattle-MC is driven by a command source on the west, returns predicted rows
to reconstruction on the east, reads reference pictures through an AXI4 read
master and is configured over APB. The command, prediction and AXI ports are
synchronous to the rising edge of ``core_clk``, and the APB ports to the
rising edge of ``pclk``. On every valid and ready pair a transfer takes
place at a rising edge at which both are high. Once valid is high it stays
high, with its data stable, until the transfer. The exceptions are
``pred_valid`` and ``cmd_valid``, which fall at a core reset, and
``m_axi_arvalid``, which falls at a reset of the memory fabric.

The arithmetic, cache and timing behind these ports are given in
*Prattle-MC specification*.

Ports
-----

.. list-table:: Clocks and resets
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 943 ps
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to both clocks
   * - ``pclk``
     - in
     - 1
     - APB clock, 10 ns, asynchronous to ``core_clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous to both clocks
   * - ``m_axi_aresetn``
     - in
     - 1
     - reset of the memory fabric, active low, asynchronous to ``core_clk``

.. list-table:: Command port
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``cmd_valid``
     - in
     - 1
     - a command is offered
   * - ``cmd_ready``
     - out
     - 1
     - the slice accepts a command, from a flip-flop
   * - ``cmd_x``
     - in
     - 13
     - left column of the block, in samples
   * - ``cmd_y``
     - in
     - 13
     - top row of the block, in samples
   * - ``cmd_width_m1``
     - in
     - 4
     - block width / 4 - 1
   * - ``cmd_height_m1``
     - in
     - 4
     - block height / 4 - 1
   * - ``cmd_bi``
     - in
     - 1
     - 1 for bi-prediction, 0 for uni-prediction from the list-0 fields
   * - ``cmd_ref_slot``
     - in
     - 8
     - reference slot of each list
   * - ``cmd_mv``
     - in
     - 64
     - motion vector of each list, quarter samples
   * - ``cmd_log2_denom``
     - in
     - 6
     - weight denominators
   * - ``cmd_weight``
     - in
     - 54
     - weight of each list and component
   * - ``cmd_offset``
     - in
     - 72
     - offset of each list and component

.. list-table:: Prediction output
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``pred_valid``
     - out
     - 1
     - a row is offered, from a flip-flop
   * - ``pred_ready``
     - in
     - 1
     - reconstruction takes the row
   * - ``pred_data``
     - out
     - 12 x ``COLUMNS``
     - the samples of the row, 48 bits at the 4 columns built
   * - ``pred_last``
     - out
     - 1
     - the row is the last of its block

.. list-table:: AXI4 read master
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``m_axi_arvalid``
     - out
     - 1
     - a burst address is offered
   * - ``m_axi_arready``
     - in
     - 1
     - the fabric takes the address
   * - ``m_axi_araddr``
     - out
     - 40
     - byte address of the burst, 64-byte aligned
   * - ``m_axi_rvalid``
     - in
     - 1
     - a read beat is offered
   * - ``m_axi_rready``
     - out
     - 1
     - high outside core reset, from a flip-flop
   * - ``m_axi_rdata``
     - in
     - 256
     - the beat, 16 samples in 16-bit containers
   * - ``m_axi_rresp``
     - in
     - 2
     - response of the beat, 0 (OKAY) or an error
   * - ``m_axi_rlast``
     - in
     - 1
     - last beat of a burst, high on the second beat

.. list-table:: APB slave
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``apb_psel``
     - in
     - 1
     - the slice is selected
   * - ``apb_penable``
     - in
     - 1
     - access phase
   * - ``apb_pwrite``
     - in
     - 1
     - 1 for a write
   * - ``apb_paddr``
     - in
     - 12
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, 0 on a write and on an error
   * - ``apb_pready``
     - out
     - 1
     - the access ends
   * - ``apb_pslverr``
     - out
     - 1
     - the access ends with an error and has had no effect

.. list-table:: Scan
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and test enable of every clock gate, 0 in ``func``
   * - ``scan_in``
     - in
     - 16
     - chain inputs, chain 15 on ``pclk``, the rest on ``core_clk``
   * - ``scan_out``
     - out
     - 16
     - chain outputs

Commands
--------

One command describes one prediction block. It is accepted at an edge at
which ``cmd_valid`` and ``cmd_ready`` are both high, and the fields are
sampled at that edge.

.. list-table:: Command fields
   :header-rows: 1
   :widths: 26 24 50

   * - field
     - bits
     - meaning
   * - block position
     - ``cmd_x``, ``cmd_y``
     - unsigned, 0 to 8191, the same for every component
   * - block size
     - ``cmd_width_m1``, ``cmd_height_m1``
     - W = 4 (``cmd_width_m1`` + 1), H likewise, each from 4 to 64
   * - list-0 slot
     - ``cmd_ref_slot[3:0]``
     - decoded picture buffer entry 0 to 15
   * - list-1 slot
     - ``cmd_ref_slot[7:4]``
     - the same for list 1
   * - list-0 vector
     - ``cmd_mv[15:0]``, ``cmd_mv[31:16]``
     - x and y, signed, quarter samples
   * - list-1 vector
     - ``cmd_mv[47:32]``, ``cmd_mv[63:48]``
     - x and y, signed, quarter samples
   * - denominators
     - ``cmd_log2_denom[2:0]``, ``cmd_log2_denom[5:3]``
     - luma (component 0) and chroma (components 1 and 2), 0 to 7
   * - weight of list L, component C
     - ``cmd_weight[(3L + C) * 9 +: 9]``
     - signed
   * - offset of list L, component C
     - ``cmd_offset[(3L + C) * 12 +: 12]``
     - signed, high-precision, in units of the 12-bit sample

A uni-predicted command uses the list-0 fields, and its list-1 fields are
ignored. Default prediction is sent as the weight 1 << d and the offset 0
for the denominator d of each component. The slot selects one of the 16
base addresses and forms part of the cache tag, so both lists share one
table.

Output
------

Each row carries ``COLUMNS`` samples. Sample j, column x_tile + j of its
tile, is ``pred_data[12 j +: 12]``, unsigned. In a 4-wide tile at 8 columns
samples 4 to 7 are 0.

Blocks leave in the order of their commands, and the rows of two blocks
never interleave. Within a block the rows leave tile by tile in raster
order, then component 0, 1 and 2, then row from top to bottom. A block of W
x H samples gives 3 x H x ceil(W / ``COLUMNS``) rows. ``pred_last`` is high
on the last row of component 2 in the last tile and low on every other row.

``pred_valid`` stays high with the row stable until ``pred_ready`` takes it.

AXI read master
---------------

.. list-table:: Fixed fields, not ports
   :header-rows: 1
   :widths: 30 20 50

   * - field
     - value
     - meaning
   * - ARID
     - 0
     - one ID, so data returns in request order
   * - ARLEN
     - 1
     - two beats
   * - ARSIZE
     - 5
     - 32 bytes per beat
   * - ARBURST
     - 1
     - INCR
   * - ARLOCK, ARCACHE, ARPROT, ARQOS, ARREGION
     - 0
     -

A missing cache line is read as 12 bursts, one for each component c (0 to
2) and line row r (0 to 3). Each burst carries one 64-byte line row of one
component, the first beat holding columns 0 to 15 of the line and the
second columns 16 to 31. Sample i of a beat is ``m_axi_rdata[16 i +: 12]``,
and the upper four bits of each container are ignored. The address of the
burst for the line at (slot, line_x, line_y) is::

    (REF_BASE[slot] << 12) + c * (PLANE_PITCH << 12)
        + (4 * line_y + r) * (ROW_PITCH << 6) + 64 * line_x

taken modulo 2^40. A burst never crosses a 64-byte boundary, and so never a
4 KiB one.

The 12 bursts of a line are offered one after another, component 0 rows 0
to 3 first, then component 1 and component 2. The order between lines is
free, and a testbench must identify each line by its addresses. A line that
is held or being filled is never requested again, so two windows that share
a line cause one fill. ``m_axi_arvalid`` rises at most every other cycle,
since it stays low for at least one cycle after each address is taken. At
most ``BURSTS`` = 16 bursts (set in ``pmc_pkg``) are offered or outstanding
at once. An address, once offered, stays offered and stable until
``m_axi_arready`` takes it, through a core reset as well. Only
``m_axi_aresetn`` withdraws it.

A line is used only once all 24 beats of its 12 bursts have been written.
After a miss, the rows that need the line wait for its last burst, even
when their own line row has already arrived.

``m_axi_rready`` is high outside core reset, so the slice never stalls the
read data channel. It comes from a flip-flop and follows ``core_rst_n`` as
section *Resets* gives. A burst ends at the beat with ``m_axi_rlast``, which
the fabric raises on the second beat as ARLEN requires. Any
``m_axi_rresp`` other than 0 is an error. The line of an errored beat
serves the passes that were waiting for it, is invalidated when released
and sets ``STATUS.FILL_ERROR``. The rows predicted from it keep their
number, order and ``pred_last``, and only their samples are undefined.

Registers
---------

The APB slave follows the APB3 protocol. Every access crosses into the core
domain and back, so ``apb_pready`` comes some cycles after the access phase
begins, never more than 8 ``pclk`` cycles later. A testbench must not
depend on the exact count. A write has taken effect in the core domain when
its access ends. The slice decodes ``apb_paddr[11:2]``.

.. list-table:: Register map
   :header-rows: 1
   :widths: 16 26 14 44

   * - offset
     - name
     - access
     - purpose
   * - 0x000
     - ``CONTROL``
     - RW
     - enable and flush
   * - 0x004
     - ``STATUS``
     - RO, bit 3 W1C
     - state and sticky error
   * - 0x008
     - ``PICTURE_SIZE``
     - RW*
     - picture width and height
   * - 0x00C
     - ``ROW_PITCH``
     - RW*
     - distance between rows
   * - 0x010
     - ``PLANE_PITCH``
     - RW*
     - distance between component planes
   * - 0x014
     - ``MISS_STALL_CYCLES``
     - RO
     - cycles in which issue waited for a line
   * - 0x040 + 4n
     - ``REF_BASE[n]``, n = 0 to 15
     - RW*
     - base address of slot n

A write to an RW* register is accepted only while ``STATUS.ENABLE`` is 0
and ``STATUS.IDLE`` is 1. Otherwise it ends with ``apb_pslverr`` and has no
effect. A write to ``MISS_STALL_CYCLES`` ends with ``apb_pslverr`` and has
no effect. A write to ``STATUS`` never ends with an error, and only a 1 in
bit 3 has an effect. An access to any other offset ends with
``apb_pslverr`` and has no effect. Reads of mapped registers always succeed
outside core reset. ``apb_prdata`` is 0 at the end of every write and every
access that ends with an error. Bits not listed below read 0 and ignore
writes. Every reset value below is that after a core reset.

.. list-table:: CONTROL, 0x000
   :header-rows: 1
   :widths: 10 16 10 10 54

   * - bits
     - field
     - access
     - reset
     - meaning
   * - 0
     - ``ENABLE``
     - RW
     - 0
     - 1 lets ``cmd_ready`` rise. Clearing it lowers ``cmd_ready``, and the
       commands already accepted run to the end. Once they have finished
       and no burst is outstanding, every cache line is invalidated.
   * - 1
     - ``FLUSH``
     - W1S
     - 0
     - Writing 1 requests a flush. It reads 1 until the flush is applied.
       Writing 0 has no effect.

.. list-table:: STATUS, 0x004
   :header-rows: 1
   :widths: 10 16 10 10 54

   * - bits
     - field
     - access
     - reset
     - meaning
   * - 0
     - ``ENABLE``
     - RO
     - 0
     - copy of ``CONTROL.ENABLE``
   * - 1
     - ``FLUSH_PENDING``
     - RO
     - 0
     - a flush is requested and not yet applied
   * - 2
     - ``IDLE``
     - RO
     - see text
     - no accepted command is unfinished, the pipeline and output buffer are
       empty and no burst is outstanding
   * - 3
     - ``FILL_ERROR``
     - W1C
     - 0
     - a beat has returned an error since the bit was last cleared
   * - 4
     - ``DRAINING``
     - RO
     - 0
     - ``ENABLE`` is 0 and ``IDLE`` is 0

A command is finished when its last row has been taken at the ``pred_``
port. ``IDLE`` may lag the state that the table gives by up to 4
``core_clk`` edges, counted at the edge that performs the access, and the
slice counts as busy at every edge at which a core reset acts. ``DRAINING``
and the rule for RW* writes use ``IDLE`` as it reads.

``IDLE`` counts the bursts left from before a core reset, so it reads 1
after a reset only once they have returned. With no burst owed, an access
that the core performs at the first or second ``core_clk`` edge after the
last edge at which the reset acts reads ``IDLE`` 0, and one performed from
the third edge on reads 1. An RW* write performed at those two edges
therefore ends with ``apb_pslverr`` and has no effect, even after a
``core_rst_n`` pulse too short for the APB side to see. At power-on
``IDLE`` reads 1. A new fill error wins over a clear of ``FILL_ERROR`` at
the same edge, and the bit stays set.

.. list-table:: PICTURE_SIZE, 0x008
   :header-rows: 1
   :widths: 10 16 10 10 54

   * - bits
     - field
     - access
     - reset
     - meaning
   * - 12:0
     - ``WIDTH_M1``
     - RW*
     - 0
     - picture width - 1, in samples
   * - 28:16
     - ``HEIGHT_M1``
     - RW*
     - 0
     - picture height - 1, in samples

.. list-table:: ROW_PITCH, 0x00C
   :header-rows: 1
   :widths: 10 16 10 10 54

   * - bits
     - field
     - access
     - reset
     - meaning
   * - 9:0
     - ``ROW_PITCH``
     - RW*
     - 0
     - distance between rows of a plane, in 64-byte units

.. list-table:: PLANE_PITCH, 0x010
   :header-rows: 1
   :widths: 10 16 10 10 54

   * - bits
     - field
     - access
     - reset
     - meaning
   * - 27:0
     - ``PLANE_PITCH``
     - RW*
     - 0
     - distance between the planes of components, address bits 39:12

.. list-table:: MISS_STALL_CYCLES, 0x014
   :header-rows: 1
   :widths: 10 16 10 10 54

   * - bits
     - field
     - access
     - reset
     - meaning
   * - 31:0
     - ``COUNT``
     - RO
     - 0
     - cycles in which issue waited for a line that was not present,
       saturating at 0xFFFFFFFF

.. list-table:: REF_BASE[n], 0x040 + 4n
   :header-rows: 1
   :widths: 10 16 10 10 54

   * - bits
     - field
     - access
     - reset
     - meaning
   * - 27:0
     - ``BASE``
     - RW*
     - 0
     - address bits 39:12 of plane 0 of slot n

Software keeps these rules, which the slice does not check. The picture
width and height are multiples of 8, as in every HEVC stream. ``ROW_PITCH``
is at least the width divided by 32, rounded up, because the slice reads
whole 32-sample line rows. ``PLANE_PITCH`` covers ``ROW_PITCH`` x 64 x
height bytes.

A cache tag holds the slot and the line position, not the address. Once
``ENABLE`` is 0 and the slice is idle, every line is invalidated, no later
than one ``core_clk`` edge after ``IDLE`` rises, and no line is filled again
until ``ENABLE`` is set. That is before any RW* write can be accepted, so a
line fetched under an old base address, pitch or picture size is never used
after such a write. Software must still request a flush, or clear
``ENABLE``, after it stores a new picture at a base address already in use.

After a core reset, software waits until ``STATUS.IDLE`` reads 1, which
means that the bursts from before the reset have drained. It then writes the
RW* registers and finally sets ``CONTROL.ENABLE``. An RW* write made before
``IDLE`` reads 1 ends with ``apb_pslverr``.

Resets
------

The slice has three reset ports, all active low. Each is passed through a
synchronizer of two flip-flops in every clock domain that uses it, for its
assertion as well as its release, and no flip-flop of the slice has an
asynchronous reset. Both clocks must therefore run whenever a reset port is
low.

.. list-table:: Reset ports
   :header-rows: 1
   :widths: 18 24 38 20

   * - port
     - synchronized into
     - clears
     - held low for at least
   * - ``core_rst_n``
     - ``core_clk``, and ``pclk`` for the APB slave's answer
     - command queue, cache tags, pipeline, output buffer, configuration
       registers and ``ENABLE``
     - 4 ``core_clk`` cycles
   * - ``presetn``
     - ``pclk``
     - APB slave
     - 2 ``pclk`` cycles
   * - ``m_axi_aresetn``
     - ``core_clk``
     - count of outstanding bursts, the flag that discards their beats, and
       ``m_axi_arvalid``
     - 4 ``core_clk`` cycles

A pulse shorter than its minimum may be missed, or taken as a reset, and
the slice then behaves as in one of the two cases. When ``core_rst_n`` and
``presetn`` are low at the same time, they stay low together for at least 3
``pclk`` cycles (30 ns). At power-on all three ports are low together for at
least 3 ``pclk`` cycles. ``m_axi_aresetn`` falls only while ``core_rst_n`` is
low, and may rise before or after it.

In the domain that synchronizes a port, the reset acts at every rising edge
from the third after the port falls to the second after it rises. Registered
outputs take their reset values at the first of these edges and may leave
them from the third edge after the port rises, where ``m_axi_rready`` rises.
A port that changes within the setup or hold window of an edge may take
effect one edge later. The APB slave sees ``core_rst_n`` in the same way on
``pclk``, from the third ``pclk`` edge after it falls to the second after it
rises.

If ``m_axi_aresetn`` falls while ``core_rst_n`` is high, the bursts that the
fabric drops are never completed and the lines that wait for them are never
filled, so the slice stops issuing until the next core reset.

Where requests meet
-------------------

.. list-table:: Port state during a reset
   :header-rows: 1
   :widths: 24 38 38

   * - port
     - ``core_rst_n`` low
     - ``presetn`` low
   * - ``cmd_ready``
     - 0
     - unchanged
   * - ``pred_valid``
     - 0
     - unchanged
   * - ``m_axi_arvalid``
     - an address offered before the reset stays offered until
       ``m_axi_arready`` takes it, and no new address is offered
     - unchanged
   * - ``m_axi_rready``
     - 0
     - unchanged
   * - ``apb_pready``, ``apb_pslverr``
     - an access taken from the third ``pclk`` edge after the fall ends at
       once with both high and has no effect
     - 0
   * - ``apb_prdata``
     - 0 at the end of every access that ends with ``apb_pslverr``
     - 0

While ``m_axi_aresetn`` is low as well, ``m_axi_arvalid`` is 0. The states
above hold from the edge at which the reset acts, as section *Resets*
gives.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - fill beat and row read on one bank
     - A beat taken at edge e is written to its bank at edge e + 2. A row
       that would read that bank at edge e + 2 reads it one edge later.
       Both complete, and only the timing of the output rows changes.
   * - flush request and accepted commands
     - ``cmd_ready`` falls at the ``core_clk`` edge after the one that
       performs the write, which is the third after the ``pclk`` edge that
       takes the access. Only the commands accepted no later than that edge
       are predicted from the cache as it was. The flush is applied at the
       first edge after it at which no accepted command is unfinished and
       no burst is outstanding. ``FLUSH_PENDING`` then clears, and
       ``cmd_ready`` rises two edges after the flush if ``ENABLE`` is 1.
       The next command fetches every line anew. On an idle slice
       ``cmd_ready`` rises again long before the write ends, so such a
       command can be accepted while the write is still in flight.
   * - flush request and outstanding fills
     - The flush waits for every outstanding burst to return, and the
       returning beats are written before the lines are invalidated.
   * - ``ENABLE`` cleared and accepted commands
     - ``cmd_ready`` is low by the time the write ends. The accepted
       commands run to the end with their fills, and ``DRAINING`` reads 1
       until they have. Every line is then invalidated, and the fills of
       those commands are complete before it.
   * - RW* write after ``ENABLE`` is cleared, then ``ENABLE`` set
     - The write is accepted once ``IDLE`` reads 1, and every line is
       invalid by then. The next command fetches every line it reads, from
       the addresses that the registers give at that time, even where an
       earlier command read the same slot and position.
   * - two lines of one window row used at the same edge
     - Both count as used at that edge, and the line in the lower place of
       the cache counts as used first, so it is replaced before the other.
       The places and the order of use are given in *Prattle-MC
       specification*, section *Pinning and replacement*.
   * - ``ENABLE`` set while a flush is pending
     - ``cmd_ready`` stays low until the flush is applied.
   * - ``FLUSH`` written in the cycle a flush is applied
     - The write wins, so ``FLUSH_PENDING`` stays 1 and a second flush is
       applied once the slice is drained again. The testbench does not
       reach this cycle, so the outcome rests on the RTL alone.
   * - RW* write while ``ENABLE`` is 1 or ``IDLE`` is 0
     - The access ends with ``apb_pslverr`` and the register keeps its
       value. A read of the same register succeeds.
   * - APB access near a core reset
     - The outcome follows from the ``pclk`` edge that takes the access, as
       table *APB access around a core reset* gives.
   * - APB reset in mid-access
     - The write takes effect whole or not at all, and a read returns
       nothing. The core runs on.
   * - APB access in the first cycle after ``presetn`` rises
     - The access waits with ``apb_pready`` low until the slave leaves
       reset, then completes normally.
   * - core reset in mid-traffic
     - Queued commands and a partly sent block are dropped. Once released,
       ``cmd_ready`` stays low until ``ENABLE`` is written 1, and
       ``pred_valid`` stays low until a new block has rows.
   * - core reset with an address offered and not taken
     - The address stays offered, unchanged, through the reset and after
       it until ``m_axi_arready`` takes it, and its burst counts as one
       from before the reset.
   * - core reset with bursts outstanding
     - A burst is from before the reset when its address was offered
       before the reset ended, whether it was taken before, during or after
       the reset. Every beat of those bursts is taken once ``m_axi_rready``
       rises and discarded, its response ignored. No new address is offered and
       ``IDLE`` reads 0 until the last beat of the last of them has been
       taken. Beats of later bursts are used as usual.
   * - command offered in the first cycle after a core reset
     - It is not accepted, because ``ENABLE`` is 0.
   * - beat offered in the first cycle after a core reset
     - It waits until ``m_axi_rready`` rises. It is then taken, and
       discarded if it belongs to a burst from before the reset.
   * - both ``core_rst_n`` and ``presetn`` in mid-traffic
     - Each domain is reset as by its own port alone. The bursts
       outstanding are kept and discarded after the reset, as for a core
       reset alone.
   * - ``m_axi_aresetn`` during a core reset
     - ``m_axi_arvalid`` falls and the count of outstanding bursts and the
       discarding flag are cleared, at the third ``core_clk`` edge after
       ``m_axi_aresetn`` falls. ``m_axi_arvalid`` rises no earlier than the
       third edge after ``m_axi_aresetn`` rises. The fabric owes nothing
       after its own reset, so no beat is discarded and ``IDLE`` does not
       wait for any burst.
   * - power-on
     - All three resets are low together. Everything is cleared, and
       ``IDLE`` reads 1 once the resets have been released.
   * - error response
     - The beat is written and the waiting passes use it. The line is
       invalidated when released, ``FILL_ERROR`` is set and the rows of the
       block keep their number, order and ``pred_last``. Only the samples
       predicted from the line are undefined.
   * - back-pressure on ``pred_ready``
     - The offered row stays stable. Issue stops once the output buffer has
       no free entry beyond the rows in flight, and no row is lost or
       reordered. Fills and command acceptance go on.

APB access around a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB slave takes an access at the first ``pclk`` edge at which it samples
``apb_psel`` high and ``apb_penable`` low, the edge that ends the setup
phase. When the access directly follows one that the core answered, the
handshake of that one may still be coming to rest, and the access is then
taken at the first edge at which it has, at most two edges later. The slave
ends the access itself, at once, when ``core_rst_n`` was low at the ``pclk``
edge two edges before the taking edge. Otherwise it passes the access to the
core, which answers at the third ``core_clk`` edge after the taking edge.
The core performs the access when ``core_rst_n`` was high at the first
``core_clk`` edge after the taking edge, and otherwise ends it with
``apb_pslverr``.

In the table, edge n after a change of ``core_rst_n`` is the n-th rising
``pclk`` edge after it. A change within the setup or hold window of an edge
may be seen one edge later, as section *Resets* gives. No outcome is left
free, but the first row depends on the phase of ``core_clk`` at the taking
edge, which a testbench must then know.

.. list-table:: APB access around a core reset
   :header-rows: 1
   :widths: 30 70

   * - edge that takes the access
     - outcome
   * - before ``core_rst_n`` falls
     - Performed when a ``core_clk`` edge lies between the taking edge and
       the fall, which is always so when the fall comes one ``core_clk``
       period or more after it. The access ends normally, a read returns
       the value from before the reset, and a written register is then
       cleared by the reset with all the others. Otherwise the access ends
       with ``apb_pslverr``, reads 0 and has no effect.
   * - edge 1 or 2 after the fall
     - The core answers. The access ends with ``apb_pslverr`` after at
       least one wait state, reads 0 and has no effect, when ``core_rst_n``
       is still low at the first ``core_clk`` edge after the taking edge.
       When the reset has ended by then, the access is performed and a
       written value stays. An RW* write there follows the rule for
       ``IDLE`` after a reset, given under the ``STATUS`` table.
   * - from edge 3 after the fall to edge 2 after the rise
     - The access ends with ``apb_pslverr`` with no wait state, reads 0 and
       has no effect. When ``core_rst_n`` is low at no ``pclk`` edge, this
       range is empty and the APB side never sees the reset.
   * - edge 3 after the rise, or later
     - Performed normally, since the core has left its reset.
