Specification
=============

``dmc_top`` corrects the pixel stream of a 2,880 x 1,080 TDDI source driver at
60 Hz. Each pixel is scaled and offset by gain and offset planes that are
interpolated bilinearly from a node grid of 16 pixels, and the rows that follow
a touch-sense slot are then corrected for the charge that the source outputs
lost during the slot. The block runs at 125 MHz in IHP SG13G2 and has two power
domains: the always-on top and the switched partition ``dmc_sw``. The ports,
the register ring and the order of events that meet are given in the interface
document. This document gives the arithmetic, the memory formats, the pipeline
and the structure that the layout follows. It describes release 1.5.

Pixel arithmetic
----------------

Node column j lies at x = 16j (j = 0 to 180) and node row i at y = 16i (i = 0
to 68). For a pixel at column x of line y, with jx = x / 16, fx = x mod 16,
iy = y / 16 and fy = y mod 16, the four nodes are (iy, jx), (iy, jx+1),
(iy+1, jx) and (iy+1, jx+1), with the weights

.. list-table::
   :header-rows: 1

   * - Node
     - Weight
   * - (iy, jx)
     - (16 - fx)(16 - fy)
   * - (iy, jx + 1)
     - fx (16 - fy)
   * - (iy + 1, jx)
     - (16 - fx) fy
   * - (iy + 1, jx + 1)
     - fx fy

The weights add up to 256. Where fy is 0 the row iy + 1 terms are taken as
zero without reading the row. Each node holds six signed 10-bit values n_p,
for p = 0 to 5 in the order gain R, gain G, gain B, offset R, offset G and
offset B. The interpolated value of plane p is

    v_p = (sum of weight x n_p over the four nodes + 128) >>> 8

where >>> is an arithmetic shift (rounding towards minus infinity). v_p lies
in -512 to 511. For color c with input value p_c (10 bits, unsigned), gain
G = v_c and offset O = v_(c+3):

    a_c = clamp((p_c x (2048 + G) + 128 x O + 1024) >>> 11, 0, 1023)

so that the gain is 1 + G / 2048 and the offset O / 16, rounded to the
nearest step. The gray level of the pixel is

    g = (a_R + 2 a_G + a_B) >> 4

an 8-bit value. In the rows after a slot, with r below 16, the pre-slot gray
level q of the same column, the zone z = x / 180 (0 to 15), the zone gain
Z[z] and the decay value K[r] (8-bit unsigned register values):

    d = ((q - g) x Z[z] x K[r]) >>> 12

    out_c = clamp(a_c + d, 0, 1023)

and otherwise out_c = a_c. The same d is added to all three colors. The
gray level g that ``dmc_sw`` forms for every line that passes it is stored as
the line's pre-slot gray level, before the slot correction, whichever source
the output selects. A line that ``dmc_sw`` corrects while the output takes the
bypass (a frame that started just before the rows were ready) stores the g of
its corrected a_c. Storing g in place of the gray level of the output saves a
second gray sum at the end of the pipeline, and the two differ only in the 16
rows after a slot, which are never the last row before the next slot unless
slots come less than 16 rows apart.

A line that is not ready (interface document, section Pixel stream) leaves
with out_c = p_c. Its gray level is still stored.

Slot correction needs a valid pre-slot line. The pre-slot store holds a valid
line once a complete line (all 2,880 gray levels, counted per line) has been
written into it since the domain's reset. A slot whose preceding line is not valid in the
store sets r to 16, so that the rows after it are not slot-corrected. This
covers a power-up during a slot, when the store still holds whatever the
macros powered up with.

A frame start without a slot marker also sets r to 16 (interface document,
section Pixel stream). The lines of the vertical blanking never pass
``dmc_sw``, so a count carried across the frame start would correct the first
rows of a frame with the previous frame's pre-slot line and a decay value
K[r] for an r that is short by the whole blanking.

Plane format
------------

The plane store holds 5,120 words of 64 bits. Node row i (0 to 68) takes the
69 words from 69i to 69i + 68. Word 0 of a row holds the six codes of node 0,
each an 8-bit two's-complement number, plane p in bits 8p + 7 to 8p. Bits 63
to 48 of word 0 are ignored. Words 1 to 68 hold a stream of 4-bit
two's-complement deltas: for node j (1 to 180) and plane p, the delta lies at
stream bit 24(j - 1) + 4p, where stream bit s is bit s mod 64 of word
1 + s / 64. Bits 63 to 32 of word 68 are ignored.

The code of node j is the code of node j - 1 plus the delta, modulo 256. The
node value is the code, sign-extended to 10 bits and shifted left by the
plane's range (``PLANE_RANGE``, 0 to 2). Word w of the store lies in macro
w / 512, at address w mod 512.

Pipeline
--------

A pixel is captured at the west edge by the input registers and leaves from
the output registers at the east edge 12 cycles after it arrived. The bypass
and the corrected path share both. The bypass delay between them has 10
stages, as deep as the corrected path through ``dmc_sw``, so that the output
keeps its timing when the source changes. Both depths come from the one
parameter ``LATENCY`` (12). The requirements allow 14 cycles, so two stages
are kept for repairs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Level
     - Work
   * - 0
     - top
     - Input registers (``pix_input``), markers masked with valid
   * - 1
     - ``dmc_sw``
     - Partition input registers, column, line and slot counts
   * - 2 to 3
     - ``dmc_sw``
     - Node selection, weights, six carry-save weighted sums
   * - 4 to 5
     - ``dmc_sw``
     - Gain multiply, offset add, rounding and clamp
   * - 6 to 9
     - ``dmc_sw``
     - Gray level, pre-slot gray level aligned, slot correction multiply, add
       and clamp
   * - 10
     - ``dmc_sw``
     - Partition output registers
   * - 11
     - top
     - Clamps, source select, output registers

The zone gain Z[z] and the decay value K[r] of a pixel are taken from the
active set in the cycle in which the pixel is in stage 0, with the zone and r
that it gets in stage 1, and travel with it as 16 bits to the slot correction
multiply. The zone and r are 4 bits there, so pixels past the line's end
read a zone of 0 to 15 and a line with r = 16 reads K[0]. At a frame start
without a slot marker the line reads the entry after the count that it ends.
None of these values is used. The active
set changes only in the cycle in which a frame start enters stage 0, or while
the sequencer is in OFF, DOWN, SUPPLY or SETTLE with ``dmc_sw`` in reset, so
every pixel of a line gets the set that was in force when the line started.
Release 1.0 took Z and K from the active set in the cycle in which the pixel
was in stage 6, from a zone and an r that travelled with it, so that 6 - g of
the last cycles of a line took the new frame's values when a frame start came
g idle cycles after it (g below 6).

Node values depend only on position, so ``node_fetch`` reads the node window
ahead of the pixels. The window for a line's first pixels is read during the
gap before it (24 cycles are enough for any ``LANES``). The window holds three
node columns (two where ``LANES`` divides 16) of the two node rows in use, and moves on by one node column
every 16 / ``LANES`` cycles. With ``LANES`` of 3 or 5, the lanes of one cycle
can straddle a node column, and each lane selects its own pair from the
window.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Store
     - Macros
     - Organisation
     - Access
   * - Plane store (top)
     - 10 x RM_IHPSG13_1P_512x64_c2_bm_bist
     - 5,120 x 64 coded words
     - The loader writes in order from word 0; the decoder reads in order
   * - Node-row buffers (``dmc_sw``)
     - 12 x RM_IHPSG13_1P_256x32_c2_bm_bist
     - Three buffers, each two banks (even and odd node columns) of 64-bit
       node words, each bank two macros wide
     - The decoder writes one buffer while ``node_fetch`` reads the other two
   * - Pre-slot store (``dmc_sw``)
     - 2 x RM_IHPSG13_1P_512x64_c2_bm_bist
     - 360 words of eight gray levels, byte b of word w for column 8w + b
     - One macro is written with the current line and the other is read as
       the line before the slot. The roles change at each slot.

A node word holds the six 10-bit values, plane p in bits 10p + 9 to 10p, and
bits 63 to 60 are written as zero. The even bank holds node columns 0, 2, ...,
180 (91 words), the odd bank 1, 3, ..., 179 (90 words).

The decoder keeps two node rows ahead of the lines. During the lines of node
band i (lines 16i to 16i + 15, which use rows i and i + 1) it decodes row
i + 2 into the third buffer. At a frame start the rows of the previous frame's
last band are no longer needed: line 0 uses row 0 alone, which was decoded
before the frame start, and rows 1 and 2 are decoded during line 0. After the
last row that a frame needs, the decoder asks for the configuration copy, and
once it is done it decodes node row 0 of the next frame with the new ranges
into the buffer that the band before last has freed.

Before it decodes node row 0 after the domain's reset or after a load, the
decoder asks for the configuration copy as at the copy point, so that a set
committed before a ``LOAD`` applies to the first frame of the new load. A
``LOAD`` command or a reset of the pixel domain makes every decoded row
invalid. Once the new load has ended the decoder decodes row 0 of the next
frame, because a frame start needs row 0 alone, and reports the rows ready
at the third edge after that, once line 0's first node pair can be read
(interface document, section Power switch). The sequencer takes a frame
start from the ports, one edge before the partition takes it from stage 0,
so it reads ``rows_ready`` one edge older than the partition could. The
partition keeps that older value and judges each frame start by it: a frame
start that the sequencer took with ``rows_ready`` low restarts row 0 and
passes its line 0 unchanged, and one taken with ``rows_ready`` high finds
the decoder in step and line 0's nodes read. The corrected path is selected
after a power-up, and ``STATUS.planes_valid`` is set, at the first frame
start taken with ``rows_ready`` high, which is the frame start at which the
lanes start to correct, from line 0 on. A line holds its two buffers until its
last column (2,880 / ``LANES`` valid cycles) has passed stage 1, or until the
next line start if it is cut short. A line still running when the load ends
keeps its buffers, with the old load's rows, to its last column, so the
decoder puts row 0 into the third buffer and waits for them with row 1. While
the store is not loaded the decoder reads nothing.

The loader and the decoder can meet on a plane-store macro only in the few
cycles after a ``LOAD`` command, while reads that were already issued
complete. The decoder then wins and ``plane_ready`` is low for that cycle.

Every SRAM sits behind a wrapper (``sram_512x64``, ``sram_256x32``) that ties
``A_DLY`` high, the BIST inputs low and the bit mask high, and captures the
read data in flip-flops in the next cycle, with no logic between the macro and
them. A read therefore takes two cycles from the address register to the
captured data, and a multiplexer or a long wire comes a cycle later. At the
slow corner the 512x64 macro gives read data 6.4 to 6.6 ns after its clock
and the 256x32 macro 5.1 to 5.3 ns.

The plane-store read path is: the decoder's address register in ``dmc_sw``,
the clamp, a top-level request register, the macro, the capture registers, a
10:1 multiplexer and a return register. A request that ``dmc_sw``'s
registers hold after clock edge n returns, with a valid flag, from the top's
return register after edge n + 4.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
     - Domain
   * - ``clk_pix``
     - 8.0 ns
     - 40 ns
     - Pixel path, plane store, ``cfg_sync``, ``power_seq``, ``dmc_sw``
   * - ``clk_ring``
     - 50 ns
     - 40 ns
     - Ring node and register file

The two clocks are asynchronous. The top's clock tree feeds the plane store,
the always-on registers and the root clock gate of ``dmc_sw`` (a
``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper). The root gate opens
while ``dmc_sw`` has work, and closes during a slot, when no line arrives,
and while the domain is off. Its enable, in the ON and DRAIN states, is

    ``in_valid`` (stage 0) OR ``busy`` OR (``planes_loaded`` XOR ``rows_ready``)

where ``busy`` covers pixels in the pipeline, the node-window fetch, decoder
work, a pending configuration copy and pre-slot writes. It stays high for 23
cycles after the last pixel of a line, so that the partition counts the gap
that the 24-cycle rule needs and prefetches the next line's window. The last term wakes
the partition when a load has ended and rows must be decoded, and when a
``LOAD`` command has made its rows invalid, because a partition without a
clock would miss both. Synthesis adds clock gates for the registers of each
unit.

Each reset is asserted asynchronously and released through a two-stage
``reset_sync`` in its own clock. ``rst_sw_n``, the reset of ``dmc_sw``, comes
from a flip-flop of ``power_seq``.

Crossings between the clocks:

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - Transfer request
     - ``cfg_sync`` (``clk_pix``)
     - ``reg_ring`` (``clk_ring``)
     - Two-flop synchronizer of a four-phase handshake
   * - Transfer acknowledge
     - ``reg_ring``
     - ``cfg_sync``
     - Two-flop synchronizer
   * - Ring mailbox (snapshot, ``CTRL``, commands)
     - ``reg_ring``
     - ``cfg_sync``
     - Held while the synchronized request is high, taken under the
       synchronized acknowledge
   * - Status
     - ``cfg_sync``
     - ``reg_ring``
     - Held while the request is high, taken under the synchronized request
   * - ``pwr_sw_good``
     - outside
     - ``power_seq``
     - ``reset_sync`` ``u_fault_sync`` (two stages, asserted at once by a
       fall, which also clears the clamp and source flops), then ``sync_2ff``
       ``u_good_sync`` (two more stages), so that a good supply is seen four
       ``clk_pix`` edges after the pin rises. SUPPLY also watches the pin
       through ``sync_2ff`` ``u_pin_sync`` (two stages).

The transfer runs continuously, one round trip in about six ``clk_ring``
cycles. The pixel side raises its request together with its status and two
flags: whether it takes a snapshot now, and whether it holds a set taken since
its own reset. It takes a snapshot while the sequencer is in OFF or DOWN, and
while ``dmc_sw`` waits at its copy point (``cfg_req``). The ring side loads
its mailbox when it sees the request and holds it until it sees the request
fall. The mailbox carries the ``CTRL`` value with a flag if ``CTRL`` was
written, flags for ``LOAD`` and ``CLEAR`` commands, the snapshot with a flag if
one is delivered, a flag that a committed snapshot is waiting and a flag that
the ring has held no snapshot since its reset. Command flags move into the
mailbox when it is loaded, so a command taken by the pixel side runs exactly
once, and one still held by the ring node is lost with a ring reset. The
pixel side drops the commands of the first transfer after its own reset,
since they were written before or during that reset. With ``rst_pix_n`` a
command is therefore lost unless the pixel side took it before the reset, or
the ring node executed it after loading the mailbox of that first transfer.
A ``COMMIT`` is snapshotted only while the ring sees no request, which delays
it by at most three ``clk_ring`` cycles, and the next write to the working set
needs at least five.

The mailbox registers have no reset. They are filled once after a ring reset,
without any flag, so they are never unknown and never deliver reset values.
After ``rst_pix_n`` the pixel side asks for the last snapshot until one
arrives or the ring reports that it holds none. A copy point is answered at
once when the last transfer found nothing committed. When the last transfer
found a ``COMMIT`` waiting, the copy point waits for the ring, so while
``rst_ring_n`` is held or ``clk_ring`` is stopped, the frames that start
after the next copy point pass uncorrected.

Power domains and sequencing
----------------------------

PD_SW (supply VDD_SW) contains all of ``dmc_sw``. PD_AON (VDD_AON) contains
the rest. Every output of ``dmc_sw`` passes an AND clamp (``sg13g2_and2_1``,
``dont_touch``) in the always-on region, which holds it at 0 while
``iso_en`` is high. Inputs of ``dmc_sw`` are not clamped. The UPF file
describes both domains, the isolation strategy and the power states.

``power_seq`` states:

.. list-table::
   :header-rows: 1

   * - State
     - ``pwr_sw_en``
     - ``iso_en``
     - ``rst_sw_n``
     - Root gate
     - Leaves when
   * - OFF
     - 0
     - 1
     - 0
     - closed
     - ``domain_req`` set, and the last transfer found no committed snapshot
       waiting (``snapshot_waiting`` low)
   * - SUPPLY
     - 1
     - 1
     - 0
     - closed
     - ``supply_good`` high, to SETTLE. ``domain_req`` cleared, or the pin
       seen high and then low again, to DOWN at once
   * - SETTLE
     - 1
     - 1
     - 0
     - closed
     - ``PWR_DELAY`` cycles, and no transfer with the take flag running
   * - RELEASE
     - 1
     - 1
     - 0
     - one edge
     - next cycle
   * - ON
     - 1
     - 0
     - 1
     - by activity
     - ``domain_req`` cleared, or ``pwr_sw_good`` falls
   * - DRAIN
     - 1
     - 0
     - 1
     - by activity
     - bypass selected and the pipeline empty
   * - DOWN
     - 1
     - 1
     - 0
     - closed
     - next cycle, to OFF

The clamps open, and ``rst_sw_n`` is released, at the edge that leaves
RELEASE, after the one partition clock edge under reset that RELEASE gives.
The partition's outputs keep their reset values until its next edge.

The fall of ``pwr_sw_good`` in SETTLE, RELEASE, ON or DRAIN sets ``iso_en``
and the bypass select at once, through a flip-flop pair with an asynchronous
set and a synchronized release, because a synchronizer would let three or four
cycles of a collapsing supply reach the outputs and the plane-store requests.
The sequencer then passes through DOWN to OFF and records the error. A pulse
that ends before ``u_fault_sync`` has released never reaches ``supply_good``,
so SUPPLY also watches ``u_pin_sync`` and takes a pin seen high and then low
again as a failed supply, with the same error.

Test
----

Every flip-flop is a scan flip-flop (``sg13g2_sdfrbpq_1``), swapped in after
the floorplan and stitched by placement after the first global placement.
Each chain stays inside one power domain and one clock, so no lockup latches
are needed. The scan ports of ``dmc_sw`` are declared in its RTL with the
outputs tied low before stitching, and its scan outputs pass the clamps like
every other output.

``test_mode`` bypasses the reset synchronizers, forces ``pwr_sw_en`` high,
makes ``rst_sw_n`` follow ``rst_pix_n``, holds ``iso_en`` low and opens the
clock gates' test enables. These gates sit after the sequencer's flip-flops,
because shifting through ``power_seq`` would otherwise reset and power off
``dmc_sw`` in the middle of its own chains. The shift mode runs both clocks at
25 MHz with ``scan_en`` and ``test_mode`` high, held by case analysis.

Partition boundary
------------------

``dmc_sw`` is instance ``u_sw`` of ``dmc_top``. All its ports are on
``clk_pix`` (its gated clock), apart from the scan ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_pix``
     - in
     - 1
     - Gated pixel clock from the root gate
   * - ``rst_sw_n``
     - in
     - 1
     - Domain reset, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - Test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12 each
     - Scan chains 0 to 11
   * - ``in_valid``, ``in_line``, ``in_frame``, ``in_slot``
     - in
     - 1 each
     - From the top's input registers (stage 0), markers masked with valid
   * - ``in_data``
     - in
     - 30 x ``LANES``
     - From the top's input registers
   * - ``frame_lines``
     - in
     - 11
     - Active set, clamped to 48 to 1,080 by ``cfg_sync``
   * - ``zone_gain``, ``decay``
     - in
     - 128 each
     - Active set, entry k in bits 8k + 7 to 8k
   * - ``next_range``
     - in
     - 12
     - Ranges of the pending set, taken by the decoder at node row 0
   * - ``planes_loaded``
     - in
     - 1
     - The plane store holds a complete load
   * - ``cfg_done``
     - in
     - 1
     - One-cycle pulse: the copy that ``cfg_req`` asked for has ended
   * - ``ps_rd_valid``, ``ps_rd_data``
     - in
     - 1, 64
     - Plane-store read data, four cycles after the request
   * - ``out_data``
     - out
     - 30 x ``LANES``
     - Corrected pixels, stage 10 registers, zero where the stage holds no
       valid pixel
   * - ``ps_rd_req``, ``ps_rd_addr``
     - out
     - 1, 13
     - Plane-store read request and word address
   * - ``cfg_req``
     - out
     - 1
     - The decoder waits at the copy point, until ``cfg_done``
   * - ``rows_ready``
     - out
     - 1
     - Node row 0 of the current load has been decoded and line 0's first
       node pair can be read from it: high from the third edge after row 0 is
       decoded, until a load or a frame start taken while it was low
   * - ``line_skip``
     - out
     - 1
     - One-cycle pulse for each line that passes uncorrected
   * - ``busy``
     - out
     - 1
     - The partition has work: the root gate stays open

The active set (``frame_lines``, ``zone_gain``, ``decay``) changes only in the
cycle in which a frame start enters stage 0, or while the sequencer is in OFF,
DOWN, SUPPLY or SETTLE with ``dmc_sw`` in reset. Pixels
of the previous line can still be in stages 1 to 10 then, since a frame start
may follow a line's last pixel in the next cycle. ``zone_gain`` and ``decay``
are read only for the pixel in stage 0 (section Pipeline), so those pixels
keep the zone gains and decay values of their own line.
