Prattle-MC specification
========================

Prattle-MC is the motion-compensation slice of the post-production decode
SoC. It predicts the inter blocks of HEVC Main 4:4:4 12-bit streams. It takes
one command per prediction block, reads the reference samples through its
own cache, interpolates them with the standard's separable 8-tap and 4-tap
filters, applies explicit weighted prediction and returns rows of 12-bit
samples to reconstruction. The slice is built with 4 filter columns, and the
SoC carries six of them (it would carry four at 8 columns). Each covers its
share of worst-case bi-prediction at 8K60.

The slice is hardened flat on ASAP7 as the level ``prattle_mc`` and closed at
943 ps (1.06 GHz) at the SS corner. Its ports, command and output formats,
AXI master and registers are specified in *Prattle-MC interface*, and what
the SoC must provide is in *Prattle-MC integration notes*.

The separable filter organisation, the shift-and-add taps, the clipping at a
variable width and the reference cache of zero-padded sample containers
follow the H.264 design described in *Modelagem de Hardware para Codificação
de Vídeo e Arquitetura de Compensação de Movimento Segundo o Padrão
H.264/AVC*.

Design
------

The slice contains seven units. Only the command queue is control-heavy.
The rest is a datapath that moves one reference row per cycle and never
stalls.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - unit
     - modules
     - work
   * - command queue
     - ``pmc_cmd_queue``, ``pmc_sequencer``, ``pmc_address``
     - Accepts commands, cuts blocks into tiles and passes, computes
       reference rows with clamping at the picture edge, resolves cache
       lines and issues rows against output credits.
   * - reference cache
     - ``pmc_ref_cache``, ``pmc_axi_read``, ``pmc_bank``
     - Holds 16 lines under one tag set for all three components and fills
       them over the AXI read master.
   * - window aligner
     - ``pmc_aligner``
     - Selects the component's two banks and picks the window of the row,
       repeating edge samples.
   * - horizontal filter
     - ``pmc_hfilter``, ``pmc_hfilter_column``
     - One column per output sample, 8-tap or 4-tap sum or full-sample copy.
   * - vertical filter
     - ``pmc_vfilter``, ``pmc_vfilter_column``
     - Seven rows of history in flip-flops per column, 8-tap or 4-tap sum or
       pass-through.
   * - weighted prediction
     - ``pmc_weighted``, ``pmc_weighted_lane``
     - One multiplier per lane, list-0 hold for bi-prediction, rounding,
       offset and clipping to 12 bits.
   * - output and configuration
     - ``pmc_output``, ``pmc_apb``, ``pmc_config``
     - Output buffer and ``pred_`` port, APB slave on ``pclk`` with the
       registers held in the core domain.

The SRAMs, clock gates and synchronizers sit behind the wrappers
``pmc_bank``, ``pmc_clock_gate``, ``pmc_sync`` and ``pmc_reset_sync``.

Sizes
~~~~~

The sizing parameter is ``COLUMNS``, the number of filter columns, held in
``pmc_pkg``. The accepted values are 4 and 8, because a tile is ``COLUMNS``
samples wide and block widths are multiples of 4. Any other value would split
an 8-wide block into uneven strips. Throughput scales with ``COLUMNS``. The
slice is built at ``COLUMNS`` = 4.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - item
     - ``COLUMNS`` = 4, as built
     - ``COLUMNS`` = 8
   * - filter columns and weighted-prediction lanes
     - 4 of each
     - 8 of each
   * - window of a row (``COLUMNS`` + 7)
     - 11 samples
     - 15 samples
   * - output row, ``pred_data`` (12 x ``COLUMNS``)
     - 4 samples, 48 bits
     - 8 samples, 96 bits
   * - cache banks
     - six ``fakeram7_64x256``
     - the same
   * - cache capacity
     - 16 lines of 32 x 4 samples of each component
     - the same
   * - command queue
     - 2 entries of 239 bits
     - the same
   * - output buffer (``OUTPUT_DEPTH``)
     - 12 rows
     - 12 rows
   * - list-0 hold, 3 x 8 products of 24 bits per lane
     - 2,304 flip-flops
     - 4,608 flip-flops

``COLUMNS`` was chosen from the first synthesis of the whole RTL, run r01,
which counted both values. The rule was to take the value whose count of
logic cells lies nearer 50,000. The plan estimated 57,000 to 62,000 cells at
8 columns, about 12,000 flip-flops and about 9,000 um2, and put 4 columns at
about 0.6 of the 8-column count N. With that ratio, 4 columns win only when
N - 50,000 exceeds 50,000 - 0.6 N, that is above N = 62,500 cells.

.. list-table:: First synthesis, run r01
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - ``COLUMNS`` = 4
     - ``COLUMNS`` = 8
   * - logic cells, buffers and ties aside, whole top mapped as one module
     - 49,813
     - 81,139
   * - the same, datapath units mapped one by one
     - 44,575
     - 71,202
   * - flip-flops
     - 8,307
     - 12,848
   * - clock gates
     - 275
     - 428
   * - flip-flops behind clock gates
     - 97.1%
     - 98.1%
   * - cell area without banks, before scan
     - 6,671 um2
     - 10,747 um2

The estimate was wrong at 8 columns. A filter column with its lane takes
about 6,600 logic cells ((71,202 - 44,575) / 4), where the plan assumed about
3,500. The 8-column count lies above 62,500 in both mappings, so 4 columns
were taken by the plan's own rule, 187 cells from 50,000. The
specification's limits allow at most 100,000 cells.

Processing order
----------------

A block of W x H samples (W and H multiples of 4, from 4 to 64) is cut into
tiles of ``COLUMNS`` x 8 samples, taken in raster order. At 8 columns a width
with W mod 8 = 4 ends in a 4-wide tile and a height with H mod 8 = 4 ends in
a 4-tall tile. At 4 columns, as built, every tile is 4 wide.

Within a tile, a uni-predicted block runs one pass for each component from
list 0. A bi-predicted block runs the three list-0 passes and then the three
list-1 passes. A pass feeds the horizontal filter one reference row per
cycle, tile height plus 7 rows for component 0 and tile height plus 3 rows
for components 1 and 2. The pass length does not depend on the fractions.

.. list-table:: Cycles per 8 x 8 block, lines cached
   :header-rows: 1
   :widths: 40 20 20 20

   * - prediction
     - component 0, 8 columns
     - all components, 8 columns
     - all components, 4 columns
   * - uni-predicted
     - 15
     - 15 + 11 + 11 = 37
     - 74
   * - bi-predicted
     - 30
     - 74
     - 148

At 4 columns an 8-wide block is two tiles, so every count doubles. The
measured figures are given in section *Targets and measurement*.

The order is list-major because of the cache. One window covers up to 10
lines. The list-0 and list-1 windows of one tile can cover 20, which is more
than the 16 lines held. The three components share one tag set, so the three
passes of one list read the same lines and at most 10 must be held at once.
The cost is a hold buffer of 3 x 8 list-0 products in each weighted
prediction lane, one for each component and tile row.

Output rows leave on the last list's passes in the order tile, component,
row. The last row of the block is the last row of component 2 in the last
tile.

Arithmetic
----------

The arithmetic is that of ITU-T H.265, *High efficiency video coding*,
section 8.5.3.3.3 (fractional sample interpolation process) and section
8.5.3.3.4.3 (explicit weighted sample prediction process), at a bit depth of
12 for every component. Every output sample is bit-exact to the project's
reference model.

Positions
~~~~~~~~~

For each list, a tile at (x_tile, y_tile) reads from x_int = x_tile +
(mv_x >> 2) with fraction x_frac = mv_x & 3, and likewise in y, where ``>>``
is an arithmetic shift. All three components use the same integer position
and fraction. The window of a row covers columns x_int - 3 to
x_int + ``COLUMNS`` + 3 for every component. Component 0 reads tile height
plus 7 rows from y_int - 3, components 1 and 2 read tile height plus 3 rows
from y_int - 1. Each row and column is clamped to the picture before it is
read, so a window that leaves the picture repeats the edge samples.

Filters
~~~~~~~

Component 0 uses the standard's luma 8-tap filter. Components 1 and 2 use
its chroma 4-tap filter at the eighth positions 2, 4 and 6, which are the
quarter positions of a 4:4:4 stream.

.. list-table:: Filter coefficients
   :header-rows: 1
   :widths: 16 42 42

   * - fraction
     - 8-tap, samples x - 3 to x + 4
     - 4-tap, samples x - 1 to x + 2
   * - 1
     - -1, 4, -10, 58, 17, -5, 1, 0
     - -4, 54, 16, -2
   * - 2
     - -1, 4, -11, 40, 40, -11, 4, -1
     - -4, 36, 36, -4
   * - 3
     - 0, 1, -5, 17, 58, -10, 4, -1
     - -2, 16, 54, -4

Column j of the horizontal filter reads window samples s[j] to s[j + 7]. The
8-tap sum uses all eight, and the 4-tap sum uses s[j + 2] to s[j + 5], the
middle four taps of the column. A fractional position gives
h = sum >> 4. A full-sample position gives h = s[j + 3] << 2. The result is
stored as the offset intermediate h - 8192, as in the reference decoder, so
it fits in 16 signed bits (from -14,335 to 14,330).

The vertical filter keeps the last seven offset intermediates of its column.
For output row r of a pass it sums rows r to r + 7 with the 8-tap filter, or
the four newest rows r to r + 3 with the 4-tap filter, and shifts right by
6. A full-sample position passes row r + 3 (8-tap) or row r + 1 (4-tap)
through. Because the coefficients add up to 64 the offset survives the
shift exactly, and the result v is the standard's prediction sample less
8192. It lies between -25,085 and 25,079. The standard's sample v + 8192
reaches 33,271, so it is never formed in 16 bits.

Weighted prediction
~~~~~~~~~~~~~~~~~~~

Explicit weighted prediction is applied with high-precision offsets on and
extended precision off. The weight w is 9 bits signed and the offset o is 12
bits signed, both resolved upstream per list and component. With the
denominator d of the component (luma for component 0, chroma for 1 and 2)
the shift is s = d + 2.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - prediction
     - output sample
   * - uni-predicted
     - clip(((p0 w0 + 2^(s-1)) >> s) + o0)
   * - bi-predicted
     - clip((p0 w0 + p1 w1 + ((o0 + o1 + 1) << s)) >> (s + 1))

Here p is the standard's prediction sample and clip limits the result to 0
to 4095. Default prediction is the case w = 1 << d and o = 0, which gives
(p + 2) >> 2 and (p0 + p1 + 4) >> 3.

Each lane multiplies the 16-bit offset sample v by w and adds the rest as
one constant per pass, because p w = v w + 8192 w. The constants are
8192 w0 + 2^(s-1) + (o0 << s) for a uni-predicted pass and
8192 (w0 + w1) + ((o0 + o1 + 1) << s) for a list-1 pass. A list-0 pass of a
bi-predicted block stores v w0 in the hold buffer and emits nothing. Its
magnitude is at most 25,085 x 256 = 6,421,760, below 2^23, so the held
product takes 24 bits. The list-1 pass adds the held product to v w1 and
the constant, shifts by s + 1 and clips. The sums fit in 26 signed bits.

Reference cache
---------------

Memory layout
~~~~~~~~~~~~~

A reference picture is selected by its slot (0 to 15), the decoded picture
buffer entry that the command carries for each list. Each sample lies in a
16-bit little-endian container, with the 12 live bits at [11:0] and the
upper four bits zero. The sample of component c at column x and row y lies
at the byte address::

    (REF_BASE[slot] << 12) + c * (PLANE_PITCH << 12)
        + y * (ROW_PITCH << 6) + 2 * x

The registers are described in *Prattle-MC interface*, section *Registers*.

Lines and tags
~~~~~~~~~~~~~~

A line holds 32 columns by 4 rows of all three components. Lines are found
by one tag of 23 bits, {slot, y >> 2, x >> 5}, taken after clamping, shared
by the three components because they sit at the same positions in 4:4:4.
The 16 lines are fully associative.

A window of at most 15 columns (``COLUMNS`` + 7) and 15 rows covers at most
2 lines across and 5 line rows down, so at most 10 lines. The 4-tap passes
read a subset of the component-0 rows, so every pass of one list reads the
same lines.

Banks
~~~~~

Each component has two banks of 64 words of 16 samples. Bank 2c holds the
even words of component c (columns 0 to 15 of a line row) and bank 2c + 1
the odd words (columns 16 to 31). The word address is 4 x slot index + (row
mod 4), where the slot index is the line's place in the cache (0 to 15).
Any 15 adjacent columns lie in two adjacent 16-sample words, one even and
one odd, possibly of two different lines, so every row takes exactly one
read from each of the component's two banks. A clamped window is still a
contiguous run of at most 15 columns and keeps this property.

The wrapper ``pmc_bank`` drops the four container bits on read and writes
them as zero, so only 12 of each 16 bits leave a bank.

A bank is enabled only at an edge at which it is read for a row issued at
stage I or written with a fill beat. While no accepted command is
unfinished and no burst is outstanding, every bank therefore stays
disabled, except for the write of the last beat two edges after it was
taken. The banks then draw leakage alone.

Fills
~~~~~

A line is filled by 12 bursts of two 256-bit beats, one burst for each
component and line row, issued together in the order component 0, 1, 2 and
within each component row 0 to 3. The first beat goes to the even bank and
the second to the odd bank. A line counts as present once all 24 beats are
written, so after a miss a row waits for the whole line, even when its own
line row has already arrived. The read master offers at most one burst
every other cycle, which matches the two beats of a burst. Every burst uses
one AXI ID, so data returns in request order and a queue of the outstanding
bursts gives each beat its bank, word and line. The queue holds ``BURSTS`` =
16 entries, set in ``pmc_pkg``, and no more bursts are outstanding. The
bursts, their fixed fields and addresses are specified in *Prattle-MC
interface*.

A beat is registered at the port and written to its bank on the second edge
after capture. Stage A sees the registered beat's bank and holds back any
row that would read that bank at the same edge, for one cycle. The banks
are single-port, and without this rule the read or the write would be lost.
The AXI read data channel is never stalled, so a fill write always
proceeds.

Pinning and replacement
~~~~~~~~~~~~~~~~~~~~~~~

A line is held from its request, or from the lookup that finds it present,
until the last pass that reads it has issued its last row. A held line, or a
line with fills outstanding, is never chosen for replacement. Among the
others the least recently used line is replaced.

A missing line is given the lowest place whose line is invalid. Only when
every place holds a valid line is one replaced, the least recently used of
those that are neither held nor being filled.

A line is used when the sequencer resolves a window against the tags, once
for each tile and list and from the top line row down. In a line row that
spans two line columns, a present line is used before a missing one, which
is used when it is requested, and of two missing lines the left one is
requested first. Two present lines are used at the same edge. The line in
the lower place then counts as used first, so it is replaced before the
other.

The sequencer resolves the lines of the next pass while the current pass
runs. It requests missing lines only into free slots, which are invalid
lines or lines that are neither held nor being filled, so fills overlap work
and never evict a line still needed.

More than 16 lines
~~~~~~~~~~~~~~~~~~

When the two windows of a bi-predicted tile need more than 16 lines, the
list-1 lines that do not fit are requested when the last list-0 pass has
issued its last row and released its lines. The tile waits for them. It
takes both windows spanning two line columns and one of them spanning five
line rows. With vectors spread evenly that is about one bi-predicted tile in
fourteen at 4 columns, where the window is 11 samples wide, and one in seven
at 8. Every cycle in which issue waits for a line is counted in
``MISS_STALL_CYCLES``. The stated throughput holds for tiles whose lines
fit.

Flush and configuration
~~~~~~~~~~~~~~~~~~~~~~~

A flush invalidates every line. It is applied once the commands already
accepted have finished and no fill is outstanding. A tag holds the slot and
the line position, not the address, so a line must not outlive a change of
a base address, a pitch or the picture size. Those registers take writes
only while ``ENABLE`` is 0 and the slice is idle, and the sequencer applies
a flush at every edge at which both hold. Every line is therefore invalid
before such a write can be accepted, and the fills of the commands that ran
before are complete by then, so none can mark a line valid afterwards.
Software still requests a flush when it stores a new picture at a base
address already in use. A core reset also invalidates every line.

Errors
~~~~~~

A fill whose beat returns any response other than OKAY still serves the
passes that were waiting for its line. The line is invalidated when it is
released, so a later block fetches it again, and the sticky
``STATUS.FILL_ERROR`` bit is set. The slice never stops on an error. The
samples predicted from such a line are undefined, while the number, order
and marking of the output rows are unchanged.

Pipeline and latency
--------------------

The core pipeline is counted in ``core_clk`` edges from the edge that
accepts the command. A row issued at stage I reaches stage O 10 edges later
when it completes an output row. The table follows the first output row of
a uni-predicted 8-tap pass, which is completed by its eighth reference row,
issued at edge 10.

.. list-table::
   :header-rows: 1
   :widths: 12 10 22 56

   * - stage
     - edge
     - unit
     - work
   * - Q
     - 0
     - command queue
     - command registered at the accepting edge, with the window sums of
       its first group when the queue head is empty
   * - D
     - 1
     - command queue
     - tile and pass set-up, fractions, weights and isolation enables staged
   * - A
     - 2
     - command queue
     - row coordinates, clamp, line lookup, bank conflict check
   * - I
     - 3 to 10
     - reference cache
     - bank addresses and chip enables registered, one row per edge
   * - M
     - 11
     - bank
     - SRAM read
   * - L
     - 12
     - aligner
     - component select, window pick, edge replication
   * - H1, H2
     - 13, 14
     - horizontal filter
     - products, then sum and shift
   * - V1, V2
     - 15, 16
     - vertical filter
     - sum over the history, then shift
   * - W1, W2, W3
     - 17, 18, 19
     - weighted prediction
     - partial products and carry-save sum, then final add and list-0
       combine, then rounding, offset and clip
   * - O
     - 20
     - output
     - buffer write, ``pred_valid`` rises

``pred_valid`` of the first row is therefore set at edge 20, as the
testbench measures, and the bound in the specification's limits is 24. The
7 rows of history are inherent, so the four spare cycles are the budget for
any other stage that timing forces to split.

Three control paths that failed unplaced timing in run r01 are cut:

* The window sums of a group (block position plus tile offset plus the
  integer vector, for both ends of the window in x and y) are registered
  before the group is loaded at stage D. A command that arrives at an empty
  queue head brings the sums of its first group from the command port at
  stage Q, so the first row still issues at edge 3. For every later group
  the sums are formed in the cycle after the previous group load.
* The line address and each burst address are added in registered halves,
  the low 16 bits of the 64-byte address in one cycle and the carry into the
  upper bits in the next. A burst is held back while its carry is pending,
  which costs nothing because bursts leave at most every other cycle.
* ``MISS_STALL_CYCLES`` counts in two 16-bit halves, and its saturation is
  a registered flag set one count ahead, so no 32-bit compare drives its
  clock gate.

The datapath never stalls. The sequencer issues a row only when the lines
it reads are present, when no fill beat is due to write one of its banks at
the same edge, and, for a row that completes an output row, when the free
entries of the output buffer outnumber the output rows already in flight.
Back-pressure on ``pred_ready`` therefore stops issue and nothing else, and
no stall enable is broadcast to the columns.

The output buffer holds ``OUTPUT_DEPTH`` = 12 rows, the 10 stages from I to
O plus 2, so a stream with ``pred_ready`` held high never waits for a
credit. The last of the 12 entries is the output register that drives
``pred_data``.

Clock gating and operand isolation
----------------------------------

Every pipeline and data register is clocked through a ``pmc_clock_gate``
whose enable is the valid bit of the stage before it, in the same lane. The
hold buffer is gated by the write of a list-0 pass, the history by the row
valid bit and the configuration by its register write. Only control state,
valid bits, credits and synchronizers run on the free clock. Run r01 counts
97.1% of the flip-flops behind a gate, against at least 90% in the
specification's limits. The test enable of every gate is ``scan_en``.

Fractions, filter selection and weights travel with the row, one copy per
lane, so no broadcast reaches a column in the cycle that uses it.

Operand isolation holds the inputs of taps, lanes and multipliers that the
pass does not use at their last value:

* the outer four taps of the horizontal filter and the four oldest history
  rows of the vertical filter in a 4-tap pass,
* every product at a full-sample position,
* the upper four lanes, filters and multipliers included, in a 4-wide tile
  at 8 columns (at 4 columns every tile fills the lanes).

The isolation enables are decoded at stage D and registered in each lane
one stage ahead of the logic they hold, so they settle early in the cycle.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 44

   * - clock
     - period
     - source
     - domain
   * - ``core_clk``
     - 943 ps
     - port, south edge
     - everything but the APB slave
   * - ``pclk``
     - 10 ns, asynchronous
     - port, south edge
     - ``pmc_apb``

Each domain has its own reset port, ``core_rst_n`` and ``presetn``, and the
memory fabric's reset enters as ``m_axi_aresetn``, all active low.
``pmc_reset_sync`` passes a port through two plain flip-flops in the
destination domain, for assertion and release alike, so a reset acts from
the third edge after the port falls to the second after it rises. No
flip-flop has an asynchronous reset. Every flip-flop uses a synchronous
reset or none, and data registers have none. Both clocks must run while a
reset port is low, and the minimum time low of each port is given in
*Prattle-MC interface*, section *Resets*. The testbench holds
each port low for at least its minimum, sweeps ``core_rst_n`` pulses of the
minimum width against APB accesses in flight, and takes one access at each
``pclk`` edge around a longer core reset.

.. list-table:: Reset synchronizers
   :header-rows: 1
   :widths: 24 18 16 42

   * - instance
     - port
     - clock
     - used by
   * - ``u_core_reset``
     - ``core_rst_n``
     - ``core_clk``
     - every core unit
   * - ``u_apb_reset``
     - ``presetn``
     - ``pclk``
     - the APB slave
   * - ``u_core_reset_apb``
     - ``core_rst_n``
     - ``pclk``
     - the APB slave's immediate error answer
   * - ``u_axi_reset``
     - ``m_axi_aresetn``
     - ``core_clk``
     - the read master's address channel and burst count

A reset of the core domain alone clears the command queue, the cache tags,
the pipeline, the output buffer, the configuration registers and the enable
bit. The memory fabric is not reset with the slice and still answers every
read that left the port, so the read master's address channel and its count
of outstanding bursts lie outside the core reset. An address offered before
the reset stays offered until the fabric takes it, as AXI requires, and is
counted then. The core reset sets a discarding flag, which stays set until
the count is zero and no address is offered. While it is set the read
master offers no new address and takes every returning beat with
``m_axi_rready`` high and drops it. Data of the one ID returns in request
order, so every beat taken while the flag is set belongs to a burst from
before the reset. Only ``m_axi_aresetn`` clears the count, the flag and
``m_axi_arvalid``, because only a reset of the fabric cancels the reads it
owes. A reset of the APB domain alone leaves the core running on its
configuration, and a reset of both domains acts as the two resets alone.
What each port does during and after each reset is specified in
*Prattle-MC interface*, section *Where requests meet*.

APB accesses cross into the core domain by a four-phase handshake, the
request level passing through one ``pmc_sync`` into ``core_clk`` and the
acknowledge level through another into ``pclk``. Address, write data and
read data are held in registers without reset while their level is high, so
a reset of either side in mid-access cannot change them under the other
side. The core side answers every request exactly once, by raising the
acknowledge with its error bit and read data. It decides at that edge
whether the access is performed, and during a core reset it answers with an
error and performs nothing. The acknowledge and its data are not cleared by
the core reset, so an access performed just before the reset is still
answered as performed. The APB side answers with ``apb_pslverr`` on its own
only when it sees the core reset and has no request in flight, so no access
that was performed ends with an error and no access that ends with an error
was performed, whatever the phase of the core reset. A core reset pulse too
short for the APB side to see changes nothing in this, because the request
then simply meets the core in or after its reset.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and
both clocks run at 100 MHz. The design is fully scanned on 16 chains,
``scan_in[15:0]`` to ``scan_out[15:0]``. Chain 15 holds the ``pclk``
flip-flops alone, so no chain mixes clocks and no lockup latch is needed.
Chains 0 to 14 hold the ``core_clk`` flip-flops, balanced to within one
flip-flop, about 550 each for the 8,307 flip-flops of run r01. The RTL
declares the scan ports and ties ``scan_out`` low, and the flow swaps and
stitches the flip-flops. The reset synchronizers hold plain flip-flops and
are scanned like the rest.

Timing plan
-----------

The figures below are planned. At SS, 0.63 V and 100 C the period leaves
about 750 ps for logic and wire between two scan flip-flops.

.. list-table:: Register-to-register budget at SS
   :header-rows: 1
   :widths: 70 15 15

   * - item
     - ps
     - left
   * - ``core_clk`` period
     -
     - 943
   * - setup uncertainty
     - 28
     - 915
   * - scan flip-flop clock to output (``SDFHx1``, LVT, about 80 ps),
       with 5% derate
     - 84
     - 831
   * - setup of the capturing scan flip-flop
     - 25
     - 806
   * - clock derate, 5% late at launch and 5% early at capture over about
       150 ps of clock path not shared by the two flip-flops
     - 15
     - 791
   * - 5% derate on the logic and wire itself (791 / 1.05)
     - 38
     - about 750
   * - isolating AND2 in front of the logic, about 40 ps with its wire,
       derated
     - 45
     - about 705

Stages are planned against 750 ps, or 705 ps behind an isolation gate. The
longest are the horizontal and vertical sums, the multiplier, which is
split over W1 and W2, and the bank read through the aligner. A single-stage
multiplier with isolation would need about 775 ps.

The bank figures rest on the typical-only SRAM model and are estimates. A
bank is read in 218 ps from clock to data in that model, taken 10% slower
as 240 ps at SS. The banks need 50 ps of setup and 50 ps of hold at every
input. Their clock pins are taken from the tree about 60 ps ahead of the
flip-flops, which covers the 50 ps hold and the 8 ps hold uncertainty
without counting on any clock-to-output delay, rather than buffering some
1,600 inputs. The same advance gives the read path about 660 ps for the
component select in the channel, the route across the bank block and the
window pick, computed as (943 + 60 - 28 - 240 - 25 - 15) / 1.05.

A clock gate's enable is a flip-flop output of the stage before, with no
logic between, and the ``ICGx1`` setup is about 45 ps at SS. The clock
reaches the gate ahead of its flip-flops, which shortens this path but
leaves it far inside the period.

Synthesis maps for delay with LVT as the main flavour and SLVT where slack
needs it, within the limit of 32% of cells. Long paths are cut in the RTL
while the netlist is a trial, until placed timing at SS with scan, clock
gates, derates and uncertainty lies within about 5% of the period.

The port budgets in ``func`` are 50% of the period on ``m_axi_``, 40% on
``cmd_`` and ``pred_``, and 50% of the ``pclk`` period on ``apb_``. In
``shift`` every port has 40% of 10 ns. The command fields and the AXI read
data are captured in registers at the port, and ``cmd_ready``,
``pred_valid``, ``pred_data``, ``pred_last`` and the ``m_axi_`` outputs
come straight from flip-flops.

Paths between the two clocks and from the reset ports are bounded rather
than cut. Each crossing is limited to one ``core_clk`` period with the
clock latency left out, so a held bus always settles before the
synchronized level that qualifies it. Each reset port is limited to one
period of its own domain up to its synchronizers. Hold is met at SS and at
FF.

Floorplan
---------

The outline is set at RTL freeze from the placed cell and macro area at 54%
of the core area outside the keep-out, and fixed from then on.
``flow/floorplan.tcl`` derives it from the placed cell area of run r07, the
frozen RTL (7,461 um2 with scan, taps and repair buffers). The script grows
a 3:2 die in steps of 2.16 um of height, which keeps the banks' pins on M4
tracks, and takes the smallest outline whose utilization outside the
keep-out is at most 54%. The core is one step (2.16 um) inside the die.

.. list-table:: Outline
   :header-rows: 1
   :widths: 62 38

   * - item
     - figure
   * - standard cells, with scan, taps and buffers (run r07)
     - 7,461 um2
   * - six banks of 33.25 x 46.8 um
     - 9,337 um2
   * - die, 3:2
     - 226.80 x 151.20 um
   * - core outside the keep-out
     - 31,138 um2
   * - keep-out, north-east corner, 20% x 25% of the die
     - 45.36 x 37.80 um
   * - utilization outside the keep-out (run r09)
     - 53.9%

The build of run r19 reads 54.1% after placement and 55.8% at the final
database, which also holds the clock tree and the hold buffers. The
sign-off command counts the keep-out as core and reads a lower
utilization.

The project's own script measures utilization outside the keep-out. The
keep-out is reserved for the SoC's process and thermal monitor, and carries
a placement blockage and a routing blockage on every layer the block uses,
M8 and M9 included.

The six banks form a block in the north-west corner, flush with the north
edge, in two rows of three. Each column holds one component, with its even
bank in the north row and its odd bank in the south row. The two rows stand
one 2.16 um step apart, so the block reaches from the north edge of the core
(y = 149.04 um) down to about y = 53.3 um. A bank's pins all lie on one
46.8 um edge, on M4. The banks of component 0 are mirrored to face east and
those of component 1 face west, so the two columns face each other across a
shared channel, 14 um wide in the floorplan script. The banks of component 2
are mirrored to face east, toward the aligner. Over a bank only M5 to M7
carry signals, and M6 is the only horizontal one.

The component select is AND-OR gating placed in the shared channel on the
12 live bits of each sample, so 2 x 16 x 12 = 384 read bits leave the
channel. The fill bus carries only the 192 live bits of a beat. A column
about 18 um wide between the west edge and the bank block holds the AXI
read data register and drives the fill bus, which reaches the channels on
M6 over the banks. The aligner sits east of the bank block and completes
the select with the third column.

The lanes are horizontal bands below the keep-out, east of the aligner, one
for each column, so four bands at 4 columns. Each band runs west to east
through its horizontal column, vertical column and weighted-prediction lane
to the output buffer at the east edge. The command queue, cache tags, AXI
address channel, configuration and APB slave sit in the south-west, below
the banks. The floorplan script places the banks, the keep-out and the pins. The
units are not fenced, so their regions above are the intent that the data
flow gives, and the placer puts the logic by its connections.

.. list-table:: Pins
   :header-rows: 1
   :widths: 14 54 16 16

   * - edge
     - pins
     - count
     - layer
   * - west, north part
     - AXI read data channel, beside the read data column
     - 261
     - M4
   * - west, south part
     - ``cmd_`` and the AXI address channel
     - 283
     - M4
   * - east, below the keep-out
     - ``pred_``, 48 data bits at 4 columns
     - 51
     - M4
   * - south
     - ``apb_``, ``scan_``, clocks and resets, the clocks at the middle
     - 118
     - M5

Power grid
----------

Signals route on M1 to M7. The grid has the standard-cell rails on M1 and
M2, vertical straps on M5 and horizontal straps on M6 that also drop onto
the banks' power pins on M4, and a mesh on M8 and M9 that carries power
only.

The static drop is at most 2% of the 0.7 V typical supply, 14 mV, on each
rail, at the power of the full-load workload with each bank counted at 3 mW.
The 18 mW of the bank block over its 9,340 um2 is about 1.9 W/mm2, so the
drop peaks there. Fed at one point per bump at a 50 um pitch, the drop near
the bank block is estimated at about 3.2%. The grid is therefore fed as it
will be in the SoC:

* the bumps of each rail lie on a 50 um grid, VDD at (25 + 50 i, 25 + 50 j)
  um and VSS at (50 + 50 i, 50 + 50 j) um,
* each bump feeds the M9 straps of its rail that cross its pad footprint,
  about 16 um square, along the whole of that crossing,
* at least one bump of each rail lies over the bank block,
* the bumps that fall on the keep-out are the SoC's and are not used.

On the frozen outline this gives 14 VDD and 11 VSS bumps, as in the static
analysis of run r18. Six VDD and two VSS bumps are centred over the bank
block, and the pads of four more VSS bumps overlap its north and south
edges. The M9 straps are pitched so that at least two straps of each rail
cross every footprint. The static analysis of the routed design reads
1.00% at worst in the sign-off command (run r21) and 0.72% and 0.76% in
OpenROAD's solver (run r18).

Power plan
----------

Power is judged on the standard cells, at TT with the activity of
testbench runs on the final netlist with extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - load
     - testbench run
     - activity
   * - full
     - ``+test=workload``
     - a sustained stream of bi-predicted 8 x 8 blocks with their lines
       cached, one block every 148 cycles at 4 columns
   * - idle
     - ``+test=idle``
     - enable bit set, no commands, ``pred_ready`` high, clock running
   * - half
     - ``+test=half_load``
     - uni-predicted 8 x 8 blocks with their lines cached, one command every
       two block times (148 cycles at 4 columns), so the filters are busy
       half the time

Idle power must be at most 15% of full load and half-load power at most
60%. Idle power is the clock trunk down to the gates, the flip-flops that
are not gated and leakage, so it rests on the gated share and on the
flavour mix. Cells are swapped to slower flavours where slack allows,
because SLVT leakage weighs on the idle ratio. The share of flip-flops
behind a clock gate, at least 90%, is counted on the final netlist. The two
power ratios are planned until measured, and all three figures are reported
with the runs that produced them.

Targets and measurement
-----------------------

The testbench prints these lines, from which the goals of the
specification's limits are read. The measured figures are those of sign-off
run so3 (commit 919ce7a), in which every testbench run passes. The two
block-cycle figures scale to 74 and 37 at 8 columns, against 90 and 45.

.. list-table::
   :header-rows: 1
   :widths: 26 40 17 17

   * - line
     - meaning
     - measured
     - limit
   * - ``FIGURE bi_block_cycles N``
     - mean cycles between the last rows of consecutive bi-predicted 8 x 8
       blocks, all components, sustained, lines cached
       (``+test=workload``)
     - 148
     - 90 at 8 columns
   * - ``FIGURE uni_block_cycles N``
     - the same for uni-predicted blocks (``+test=uni_stream``)
     - 74
     - 45 at 8 columns
   * - ``FIGURE first_row_cycles N``
     - edges from the accepting edge of a uni-predicted command, lines
       cached and the slice idle, to the edge that sets ``pred_valid``
       (``+test=latency``)
     - 20
     - 24
   * - ``FIGURE filter_columns N``
     - the value of ``COLUMNS``
     - 4
     -

The block-cycle limits are scaled to 8 columns by N x ``COLUMNS`` / 8. A
cycle lost to a bank conflict with a fill beat is not a stall of the
stream, since with the lines cached no fill runs.
