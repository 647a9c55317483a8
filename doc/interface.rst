Interface
=========

This document gives what is seen at the ports of ``dmc_top`` and in the
registers of its ring node. The arithmetic that turns an input pixel into a
corrected one is in the specification (sections Pixel arithmetic and Plane
format). Times are in cycles of the clock named for each port.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Default
     - Range
     - Meaning
   * - ``LANES``
     - 5
     - 2 to 5
     - Pixels per cycle. A line takes 2,880 / ``LANES`` cycles (rounded up).
   * - ``RING_NODE``
     - 7'h01
     - 7'h00 to 7'h7f
     - Node number of the block on the register ring.

``LANES`` is set at the top. ``dmc_sw`` takes it from its own default, so the
two defaults are kept equal. The scan port width ``SCAN_CHAINS`` is 20: chains
0 to 11 lie in ``dmc_sw``, 12 to 17 on ``clk_pix`` at the top and 18 to 19 on
``clk_ring``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_pix``
     - in
     - 1
     -
     - north, middle
     - Pixel clock, 125 MHz (25 MHz in shift)
   * - ``clk_ring``
     - in
     - 1
     -
     - north, west end
     - Ring clock, 20 MHz, asynchronous to ``clk_pix`` (25 MHz in shift)
   * - ``rst_pix_n``
     - in
     - 1
     - async
     - north, west end
     - Reset of the pixel clock domain, active low
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - north, west end
     - Reset of the ring clock domain, active low
   * - ``pix_i_data``
     - in
     - 30 x ``LANES``
     - ``clk_pix``
     - west
     - Input pixels, lane l in bits 30l+29 to 30l
   * - ``pix_i_valid``
     - in
     - 1
     - ``clk_pix``
     - west
     - The cycle carries pixels
   * - ``pix_i_line``
     - in
     - 1
     - ``clk_pix``
     - west
     - First cycle of a line
   * - ``pix_i_frame``
     - in
     - 1
     - ``clk_pix``
     - west
     - First cycle of a frame
   * - ``pix_i_slot``
     - in
     - 1
     - ``clk_pix``
     - west
     - First cycle of the first line after a touch-sense slot
   * - ``pix_o_data``
     - out
     - 30 x ``LANES``
     - ``clk_pix``
     - east
     - Output pixels
   * - ``pix_o_valid``, ``pix_o_line``, ``pix_o_frame``, ``pix_o_slot``
     - out
     - 1 each
     - ``clk_pix``
     - east
     - The input markers, 12 cycles later
   * - ``plane_valid``
     - in
     - 1
     - ``clk_pix``
     - north
     - The loader offers a plane-store word
   * - ``plane_ready``
     - out
     - 1
     - ``clk_pix``
     - north
     - The block takes the word offered in this cycle
   * - ``plane_data``
     - in
     - 64
     - ``clk_pix``
     - north
     - Plane-store word
   * - ``plane_last``
     - in
     - 1
     - ``clk_pix``
     - north
     - The word offered is the last of a load
   * - ``ring_i_valid``
     - in
     - 1
     - ``clk_ring``
     - north
     - A ring byte arrives; low ends a ring frame
   * - ``ring_i_data``
     - in
     - 8
     - ``clk_ring``
     - north
     - Ring byte
   * - ``ring_o_valid``
     - out
     - 1
     - ``clk_ring``
     - north
     - A ring byte leaves
   * - ``ring_o_data``
     - out
     - 8
     - ``clk_ring``
     - north
     - Ring byte
   * - ``pwr_sw_en``
     - out
     - 1
     - async
     - south, east end
     - Turns on the external load switch of VDD_SW
   * - ``pwr_sw_good``
     - in
     - 1
     - async
     - south, east end
     - VDD_SW is within range
   * - ``scan_en``
     - in
     - 1
     - both
     - north, west end
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - north, west end
     - Test mode (see the specification, section Test)
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     - both
     - north, west end
     - Scan chain inputs
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - both
     - north, west end
     - Scan chain outputs

In functional use ``scan_en`` and ``test_mode`` are low. All outputs are driven
by flip-flops, except ``scan_out`` in test mode.

Pixel stream
------------

A line is 2,880 pixels. Lane l carries pixel x = ``LANES`` x c + l in the c-th
cycle with ``pix_i_valid`` high since the line began, so a line is 2,880 /
``LANES`` cycles with ``pix_i_valid`` high, normally consecutive. A pixel holds
R in bits 29 to 20, G in bits 19 to 10 and B in bits 9 to 0, each 10 bits
unsigned.

The markers are read only in a cycle with ``pix_i_valid`` high:

- ``pix_i_line`` starts a line. The column count restarts at 0 and the line
  count advances by one.
- ``pix_i_frame`` goes with ``pix_i_line`` and starts a frame. The line count
  restarts at 0. Without ``pix_i_slot`` the frame start also sets r to 16,
  whether its line is ready or not, so that no line is slot-corrected until
  the next slot.
- ``pix_i_slot`` goes with ``pix_i_line`` and says that a touch-sense slot lay
  before this line. Its rows-since-slot count r is 0, and r advances by one at
  each later line, up to 16.

``pix_i_frame`` or ``pix_i_slot`` without ``pix_i_line``, and any marker while
``pix_i_valid`` is low, are ignored. Pixels with x of 2,880 or more (a line
that is too long) pass uncorrected.

Every input cycle appears at the output exactly 12 cycles later, whatever the
configuration and state: ``pix_o_valid``, ``pix_o_line``, ``pix_o_frame`` and
``pix_o_slot`` equal ``pix_i_valid`` and ``pix_i_valid`` AND each marker of 12
cycles before. While ``pix_o_valid`` is low, ``pix_o_data`` is zero. While
``pix_o_valid`` is high, ``pix_o_data`` is either the input data unchanged (the
bypass) or the corrected pixels. The source changes only on the output cycle
that carries ``pix_o_frame``, except after a supply fault, and at a power-down
that finds no frame running (section Power switch). The corrected path selects
itself at a frame start once the switched domain is on and node row 0 is
decoded and ready (section Power switch), and the bypass is selected at a frame start after the ring asks for the
domain to go off.

A line that comes through the corrected path is corrected only if it is ready:

- the plane store holds a complete load and the decoder has been in step since
  a frame start (``STATUS.planes_valid``),
- the line count is below ``FRAME_LINES``,
- at least 24 cycles with ``pix_i_valid`` low lie between the last pixel of
  the previous line and this line's ``pix_i_line``, and
- the node rows that the line needs have been decoded.

Any other line leaves unchanged (gain 1, offset 0, no slot correction), and
``NOTREADY`` counts it. The sustained rate is one pixel per lane in every cycle
of a line, with lines of 2,880 / ``LANES`` cycles and 24-cycle gaps.

Shorter lines are corrected as well, as long as the decoder keeps its two node
rows ahead. It takes 189 cycles for a node row, and a frame start leaves only
row 0 decoded. Every line's node rows are therefore decoded in time when two
spans of the frame last at least 194 cycles each:

- line 0, from its ``pix_i_line`` to that of line 1, and
- the lines from line 16 x (L - 1) on, with the blanking after them, up to
  the next frame start (L as in section Configuration set).

Between these, any line with at least one valid cycle and its 24-cycle gap is
covered, because a band of 16 lines then lasts at least 400 cycles.

Every pixel of a line is corrected with the configuration set that was in
force when the line started (section Configuration set), whatever the gap
before the next frame start. This holds down to a frame start in the cycle
right after the line's last pixel, and for lines that a frame start cuts
short. A frame start less than 24 idle cycles after the last pixel of a line
starts a line that is not ready, so the new frame's first line then leaves
unchanged and ``NOTREADY`` counts it. The cases that meet at such a frame
start have these outcomes:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A ``COMMIT`` whose set is in force from this frame start
     - The last line of the old frame keeps the old set to its last pixel.
       The first line of the new frame that is corrected uses the new set.
   * - ``pix_i_slot`` on the new frame's first line
     - That line has r = 0 and the next line r = 1, with the new frame's
       Z and K. The pre-slot line is the old frame's last line if all 2,880
       of its pixels came, and otherwise r is set to 16 and no line is
       slot-corrected until the next slot. The old frame's last line keeps
       its own r and set.
   * - The pre-slot store
     - Each line's gray levels g are stored before the slot correction and
       do not depend on the set. A line counts as complete when its last
       pixel is in stage 1, and each gray level is written to the macro that
       its own line was assigned, so the copy is the same for any gap.
   * - The line before the frame start is not corrected (not ready, outside
       the frame, or in the bypass)
     - It leaves unchanged, as for any other line that is not corrected.
   * - The bypass is selected at this frame start or in the gap before it
       (the domain goes off)
     - The source is chosen for each cycle in stage 0 and travels with it,
       and the clamps close only after the last corrected cycle has left.
       The old line leaves the corrected path with the old set, and the new
       frame passes the bypass.
   * - ``rst_pix_n`` asserted in these cycles
     - The outputs are low while it is asserted, and no cycle that was in the
       pipeline when it was asserted leaves later. After the release every
       cycle passes the bypass until the planes are loaded and the domain is
       on again. The first corrected frame then uses the ring's last
       snapshot, or the reset values if the ring has been reset since that
       snapshot.

Release 1.0 (commit 1c6fe20) differs in one point. It needs at least 6 cycles
with ``pix_i_valid`` low after the last pixel of a line that lies in the 16
rows after a slot (r below 16) and before the ``pix_i_line`` of a frame start.
When that rule is broken, up to 6 of the last cycles of the line, fewer the
longer the gap, are slot-corrected with the zone gains and decay values of the
new frame.

Releases 1.0 to 1.2 also carry r across a frame start without ``pix_i_slot``.
After a slot in the last 15 rows of a frame, the first rows of the next frame
are then slot-corrected with the previous frame's pre-slot line and the decay
value of an r that leaves out the lines of the vertical blanking.

One rule on the frame timing applies while the switched domain is on. The
block does not enforce it, and the table gives the outcome when it is broken.

.. list-table::
   :header-rows: 1

   * - Rule
     - Outcome when broken
   * - After a ``COMMIT``, the next frame that starts has at least
       ``FRAME_LINES`` lines.
     - A frame shorter than ``FRAME_LINES`` may end before its copy point, and
       the committed set then waits, with ``STATUS.commit_pending`` set, for a
       frame that reaches one. A source whose frames are shorter than
       ``FRAME_LINES`` must commit a new ``FRAME_LINES`` while the domain is
       off, where the snapshot is in force at once.

Plane load port
---------------

The port is a valid/ready channel on ``clk_pix``. A word is taken in a cycle
with ``plane_valid`` and ``plane_ready`` both high. The loader must hold
``plane_valid``, ``plane_data`` and ``plane_last`` until the word is taken.

After ``rst_pix_n`` and after a ring ``LOAD`` command, the block takes words
into the plane store in order, from word 0. A taken word with ``plane_last``
high ends the load: the plane store then counts as loaded, and ``plane_ready``
stays low until the next ``LOAD`` command or reset. Words beyond word 5,119 are
taken and dropped. A load shorter than 5,120 words leaves the rest of the store
as it was.

``plane_ready`` is low while ``rst_pix_n`` is asserted and can go low for any
cycle in which the decoder reads the macro that the next word goes to. The
decoder reads the store only while it counts as loaded, so this happens only
in the few cycles after a ``LOAD`` command.

Ring
----

The ring carries bytes on ``clk_ring``. A ring frame is a run of cycles with
``ring_i_valid`` high, ended by a cycle with it low. A well-formed frame has
four bytes:

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Content
   * - 0
     - 7
     - 1 for a write, 0 for a read
   * - 0
     - 6 to 0
     - Node number
   * - 1
     - 7 to 0
     - Register address
   * - 2
     - 7 to 0
     - Data bits 15 to 8
   * - 3
     - 7 to 0
     - Data bits 7 to 0

Every byte leaves on ``ring_o_valid`` and ``ring_o_data`` exactly one cycle
after it arrived, so the ring is never stalled. A read whose node number is
``RING_NODE`` leaves with bytes 2 and 3 replaced by the register's value at
the address in byte 1. A write whose node number is ``RING_NODE`` leaves
unchanged and takes effect in the cycle after the frame's idle cycle. A frame
with more or fewer than four bytes is forwarded, and it is never executed as a
write. In a read to ``RING_NODE``, bytes 2 and 3 are replaced whatever the
frame's length. Reads have no side effects.

The release of ``rst_ring_n`` takes effect at the third ``clk_ring`` edge
after it, through the reset synchronizer. From then on the node forwards
nothing and executes nothing until it has seen one cycle with
``ring_i_valid`` low, so a reset in the middle of a frame never misaligns the
byte count. A frame that begins before that idle cycle is lost whole. While ``rst_ring_n`` is
asserted ``ring_o_valid`` is low.

Register map
~~~~~~~~~~~~

Registers are 16 bits. Unused bits read 0. Write-only registers read 0.
Addresses not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - read
     - 0xDC20 + ``LANES``
     - Block code, revision and lane count (see below)
   * - 0x01
     - ``CTRL``
     - read, write
     - 0x0000
     - Bit 0 ``domain_req``: the switched domain should be on
   * - 0x02
     - ``LOAD``
     - write
     -
     - Any write starts a plane reload
   * - 0x03
     - ``COMMIT``
     - write
     -
     - Any write commits the configuration set
   * - 0x04
     - ``STATUS``
     - read
     - 0x0000
     - See below
   * - 0x05
     - ``NOTREADY``
     - read
     - 0x0000
     - Lines passed uncorrected by the corrected path, saturating at 0xFFFF
   * - 0x06
     - ``CLEAR``
     - write
     -
     - Bit 0 clears ``STATUS.power_error``, bit 1 clears ``NOTREADY``
   * - 0x10
     - ``FRAME_LINES``
     - read, write
     - 1,080
     - Bits 10 to 0: lines in a frame, 48 to 1,080 (others are taken as the
       nearest end)
   * - 0x11
     - ``PLANE_RANGE``
     - read, write
     - 0x0000
     - Two bits a plane: gain R (1 to 0), gain G, gain B, offset R, offset G,
       offset B (11 to 10). Left shift of the decoded code, 0 to 2 (3 is
       taken as 2).
   * - 0x12
     - ``PWR_DELAY``
     - read, write
     - 256
     - ``clk_pix`` cycles from a good supply to the release of the clamps
   * - 0x20 to 0x2F
     - ``ZONE_GAIN[0..15]``
     - read, write
     - 0x0000
     - Bits 7 to 0: zone gain Z, unsigned
   * - 0x30 to 0x3F
     - ``DECAY[0..15]``
     - read, write
     - 0x0000
     - Bits 7 to 0: decay value K for r = 0 to 15, unsigned

``ID`` fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Content
   * - 15 to 8
     - ``block``
     - 0xDC
   * - 7 to 4
     - ``revision``
     - Revision of the function. A change of the function steps it, whether
       it is made in the metal layers alone or in all layers. A base-layer
       revision that keeps the function keeps it, so software reads the same
       ``ID`` from every release with one function.
   * - 3 to 0
     - ``lanes``
     - ``LANES``

.. list-table::
   :header-rows: 1

   * - Release
     - ``revision``
     - ``ID`` with ``LANES`` of 5
   * - 1.0 to 1.2
     - 0
     - 0xDC05
   * - 1.3 (metal-only change)
     - 1
     - 0xDC15
   * - 1.4 (base-layer revision of 1.3's function)
     - 1
     - 0xDC15
   * - 1.5
     - 2
     - 0xDC25
   * - 1.6 (base-layer revision of 1.5's function)
     - 2
     - 0xDC25
   * - 1.7 (candidate, superseded by 1.8)
     - 3
     - 0xDC35
   * - 1.8 (this release)
     - 4
     - 0xDC45

``STATUS`` bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``domain_on``
     - The sequencer is in ON or DRAIN (clamps released, domain out of reset)
   * - 1
     - ``corrected``
     - The output selects the corrected path
   * - 2
     - ``planes_loaded``
     - The plane store holds a complete load
   * - 3
     - ``planes_valid``
     - The decoder is in step with the frames and holds rows of the current
       load. Set at the frame start at which the lanes start to correct after
       a power-up or a load, and 0 through any first frame after these whose
       lines are not corrected (section Power switch)
   * - 4
     - ``commit_pending``
     - A committed set has not yet been copied to the pixel clock domain.
       After ``rst_pix_n``, while the pixel side takes the last snapshot
       again, the bit is set for as long as the transfer that carries that
       copy runs, and not during the reset.
   * - 5
     - ``power_error``
     - ``pwr_sw_good`` fell during a power-up or while the domain was on
       (sticky, section Power switch)
   * - 6
     - ``supply_good``
     - ``pwr_sw_good`` as synchronized
   * - 7
     - ``seq_busy``
     - A power-up or power-down is in progress

Bits 0 to 3, 5 to 7 and ``NOTREADY`` come from the pixel clock domain and are
at most 16 ``clk_ring`` cycles old when read.

Configuration set
~~~~~~~~~~~~~~~~~

``FRAME_LINES``, ``PLANE_RANGE``, ``PWR_DELAY``, ``ZONE_GAIN`` and ``DECAY``
form the configuration set. A write changes only the ring's working copy,
which reads back at once. ``FRAME_LINES`` and ``PLANE_RANGE`` read back as
written, not as taken (48 to 1,080, a range of 3 as 2). A write to ``COMMIT``
takes a snapshot of the whole working set, and only snapshots reach the pixel
clock domain, always whole:

- While the domain is off (sequencer states OFF and DOWN), a snapshot is in
  force at most 16 ``clk_ring`` cycles after the idle cycle that ends the
  ``COMMIT`` frame. A ``COMMIT`` during a power-up waits for the first copy
  point.
- While the domain is on, the snapshot is copied once per frame, at the copy
  point, which comes when the decoder has decoded the last node row that the
  frame needs. It is in force from the next frame start: the decoder decodes
  node row 0 of the next frame with the new ranges, and every line of that
  frame uses the whole new set. A snapshot taken after the copy point waits
  for the next one, and ``STATUS.commit_pending`` shows it. The copy point of
  a frame of n lines comes after line 16 x (L - 2) begins, where L is the last
  node row that the frame needs (L = ceil((n - 1) / 16)), and before line
  16 x (L - 1) begins. A ``COMMIT`` less than 8 ``clk_ring`` cycles before
  the copy point may wait for the next one.
- After ``rst_pix_n`` the pixel clock domain starts from the reset values and
  takes the last snapshot again, as while the domain is off, unless the ring
  has been reset since that snapshot.
- A second ``COMMIT`` while a copy is running waits for its end, so a copy
  never mixes two snapshots.

``CTRL``, ``LOAD`` and ``CLEAR`` are carried to the pixel clock domain by the
same transfer, in the order written, at most 16 ``clk_ring`` cycles after the
frame's idle cycle. Only a completed write changes the domain request. A
``COMMIT`` written before a ``CTRL`` write is in force before the power-up
that the ``CTRL`` write starts.

The transfer between the clock domains runs continuously. A step that has to
wait for the next transfer (a transfer wait) waits at most 9 ``clk_ring``
cycles plus 10 ``clk_pix`` cycles.

Power switch
------------

``pwr_sw_en`` goes high when the transfer that carries a ``CTRL`` write setting
``domain_req`` reaches the pixel clock domain while the domain is off. The
sequencer leaves OFF only when the last transfer found no committed snapshot
waiting in the ring. A power-down can pass DOWN and OFF within one transfer,
and if that transfer found a snapshot waiting, the power-up waits in OFF for
the next transfer, which takes it. ``pwr_sw_en`` then rises up to one transfer
wait (section Configuration set) after the sequencer has entered OFF.

The sequencer sees ``pwr_sw_good`` through the fault reset synchronizer (two
stages) and a two-flop synchronizer behind it, so a rise is seen at the fourth
``clk_pix`` edge after it. ``PWR_DELAY`` cycles later the domain's clock
gives one edge with its reset still asserted, and at the next edge the clamps
open and the reset is released:

.. list-table::
   :header-rows: 1

   * - Case
     - Clamps open and domain reset released
   * - ``pwr_sw_good`` rises while the sequencer is in SUPPLY
     - At ``clk_pix`` edge D + 6 after the rise, counting the first edge after
       it as edge 1
   * - ``pwr_sw_good`` is still high when the sequencer enters SUPPLY (a
       power-up requested during a power-down)
     - At edge D + 2 after the edge that raises ``pwr_sw_en``

D is ``PWR_DELAY``, or 1 where ``PWR_DELAY`` is 0. A rise within the setup
window of an edge can add one edge. The release also waits for a transfer
that began in DOWN or OFF to end, which can hold it until edge 23 after the
one that raises ``pwr_sw_en``, so this matters only where ``PWR_DELAY`` is
below 21. The input cycle that the ports take at the edge of the release is
the first that ``dmc_sw`` counts, so the first line that it sees is the first
whose ``pix_i_line`` is taken at that edge or later.

The decoder then decodes node row 0, which is all that a frame start needs,
since row 1 is decoded during line 0 (section Pixel stream), and reads line
0's first node pair from it. With the planes loaded, rows and line 0 are ready
for a frame start whose ``pix_i_frame`` is taken at the 196th ``clk_pix``
edge after the clamps open or later, and, for a load that ends while the
domain is on, at the 198th edge after the edge that takes the last word or
later. A ``COMMIT`` waiting in the ring adds up to one transfer wait for the
configuration copy that comes first. Every frame start taken before that
point restarts row 0, and the point then comes again once row 0 has been
decoded anew and its first pair read.

The first frame start taken at or after that point selects the corrected
path after a power-up and sets ``STATUS.planes_valid``, and its lines are
corrected from line 0 on, as after any other frame start. A frame start taken
before that point takes the bypass after a power-up; after a load it passes
the corrected path with every line of its frame unchanged and counted by
``NOTREADY``. In both cases ``STATUS.planes_valid`` reads 0 through that
frame. So through the first frame after a power-up or a load,
``STATUS.planes_valid`` reads 1 exactly when the frame's lines are corrected.
Its line 0 still leaves unchanged where the rules of section Pixel stream say
so for any frame: a gap under 24 idle cycles before the frame start, or node
rows not decoded in time, as after a frame start that comes before
``FRAME_LINES`` lines of the previous frame.

When ``domain_req`` is cleared with the domain on, the bypass is selected at
the next frame start, or at once if no frame is running through the corrected
path. A frame counts as ended once ``FRAME_LINES`` lines have started and the
latest line has had 2,880 / ``LANES`` valid cycles, or once 4,096 cycles have
passed without a valid input pixel. Then the clamps close, the domain's reset
and its clock stop are asserted, and ``pwr_sw_en`` goes low one cycle later.
After the event that ends the corrected path, ``pwr_sw_en`` is low at these
``clk_pix`` edges at the latest:

.. list-table::
   :header-rows: 1

   * - Event
     - ``pwr_sw_en`` low
   * - The transfer that carries the ``CTRL`` write, with no frame running
     - 15 edges after the transfer reaches the pixel clock domain
   * - A frame start
     - 12 edges after the edge that takes ``pix_i_frame``
   * - The end of the frame
     - 15 edges after the edge that takes the last valid cycle of the
       frame's latest line
   * - 4,096 cycles without a valid input pixel
     - 4,111 edges after the edge that takes the last valid cycle

Clearing ``domain_req`` while the sequencer waits in SUPPLY for
``pwr_sw_good`` ends the power-up at once. The sequencer passes DOWN to OFF,
``pwr_sw_en`` goes low and ``STATUS.power_error`` stays clear. From SETTLE on,
and during a power-down, a changed request is acted on once the running
sequence has ended.

If ``pwr_sw_good`` falls in SETTLE, RELEASE, ON or DRAIN, the clamps close and
the bypass is selected at once, without a synchronizer, so the next output
cycle already comes from the bypass. A fall within the setup window of a
``clk_pix`` edge can leave the data of that one output cycle mixed between the
two sources. The block then asserts the domain's reset, stops its clock, drops
``pwr_sw_en`` and sets ``STATUS.power_error``. In SUPPLY the sequencer also
watches the pin through a plain two-flop synchronizer, and a pin seen high and
then low again there ends the power-up in the same way, through DOWN to OFF
with ``STATUS.power_error`` set. A high pulse that spans no rising edge of
``clk_pix`` may go unseen. In each of these states ``pwr_sw_en`` is low at the
fourth ``clk_pix`` edge after the fall, or at the fifth if the fall meets the
setup window of an edge. The block powers up again only after a new ``CTRL``
write with ``domain_req`` set.

Resets
------

Each reset acts on its own clock domain alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - While asserted
     - After release
   * - ``rst_pix_n``
     - 40 ``clk_pix`` cycles
     - ``pix_o_*`` low, ``plane_ready`` low, ``pwr_sw_en`` low, the domain
       in reset and clamped
     - The domain is off, the planes count as not loaded, and the loader
       takes words from word 0. The configuration is reloaded from the ring's
       last snapshot. Pixels pass through the bypass from the third cycle.
       A ``CTRL``, ``LOAD`` or ``CLEAR`` write that the pixel clock domain
       has not taken when the reset is asserted is lost. So is one whose
       frame's idle cycle comes up to the second ``clk_ring`` edge after the
       release, and one at the third edge can be, depending on the phase of
       the release. From the fourth edge on a write is carried. The ring's
       registers keep the values written, so ``CTRL`` reads back as written
       while the domain stays off.
   * - ``rst_ring_n``
     - 4 ``clk_ring`` cycles
     - ``ring_o_valid`` low, ring registers at reset values
     - The node waits for an idle cycle. The pixel clock domain keeps its
       configuration, its domain request and its state, and no configuration
       is copied until a new ``COMMIT``. If the last transfer found a
       ``COMMIT`` waiting, the next copy point waits for the ring, so while
       ``rst_ring_n`` is held or ``clk_ring`` is stopped, the frames that
       start after that copy point pass uncorrected.

Both resets are asserted asynchronously and released through a synchronizer.
Neither port takes a transfer while the logic behind it is in reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Loader and decoder on one plane-store macro in one cycle
     - The decoder's read goes first and ``plane_ready`` is low for that
       cycle. No word is lost, doubled or misplaced.
   * - Ring write to the working set during a copy
     - The copy carries the last snapshot. The write goes into the next
       snapshot only after a ``COMMIT``.
   * - ``COMMIT`` during a copy
     - The new snapshot is taken when the copy ends, and reaches the pixel
       domain at the next copy point (or at once while the domain is off).
   * - ``COMMIT`` and a frame start that meet
     - The snapshot is in force from the frame after the next copy point.
       Whether a commit between the copy point and the frame start waits a
       whole frame is fixed by the copy point given above.
   * - ``rst_ring_n`` during a ring frame
     - The frame is lost. After release the node waits for an idle cycle.
   * - ``rst_ring_n`` during a copy
     - The pixel domain keeps its set, or takes the whole snapshot that was
       being copied. It never takes part of one.
   * - ``rst_pix_n`` during a plane load
     - The load is lost. After release the loader starts again from word 0.
   * - ``rst_pix_n`` with a ``CTRL``, ``LOAD`` or ``CLEAR`` write in flight
     - The command is lost unless the pixel clock domain took it before the
       reset (section Resets gives the window after the release). A lost
       ``CTRL`` leaves the domain off with ``CTRL`` reading as written, so
       software writes it again. A lost ``LOAD`` or ``CLEAR`` has no effect
       beyond that of the reset itself, which restarts the load from word 0
       and clears ``NOTREADY`` and ``STATUS.power_error``.
   * - ``rst_pix_n`` with a ``COMMIT`` in flight
     - The snapshot is kept in the ring, and the pixel side takes it as the
       last snapshot after the release.
   * - ``LOAD`` while the corrected path runs
     - From the next line on, lines pass uncorrected (and are counted) until
       the new load ends with ``plane_last`` and node row 0 of a frame has been
       decoded from it. Corrected lines start again, from line 0, at the first
       frame start taken 198 or more edges after the edge that takes the last
       word, and ``STATUS.planes_valid`` is set at the same frame start
       (section Power switch). No line uses rows of both loads. A line still
       running when the load ends (one paused across the load) keeps the old
       load's rows to its last column, or to the next line start if it does
       not go on. Row 0 of the new load is decoded into the buffer that such
       a line leaves free, and row 1 only after the line has freed its own.
   * - ``pix_i_line`` before the previous line's last pixel
     - The new line starts. It is corrected only if the 24-cycle gap rule
       holds.
   * - ``pix_i_frame`` before ``FRAME_LINES`` lines
     - The frame starts. Its lines pass uncorrected until node rows 0 and 1 of
       the new frame are decoded, then corrected as normal.
   * - A frame start while the decoder waits at the copy point
     - That frame passes uncorrected, and the next one is corrected from
       line 0, so no frame mixes two configuration sets.
   * - More than ``FRAME_LINES`` lines in a frame
     - Lines at and after ``FRAME_LINES`` pass uncorrected and are counted.
       Once a power-down has selected the bypass, they pass it uncounted.
   * - ``domain_req`` cleared while the sequencer waits for ``pwr_sw_good``
       (SUPPLY)
     - The power-up ends at once with the domain off, ``pwr_sw_en`` low and
       ``STATUS.power_error`` clear.
   * - ``domain_req`` set during a power-down, or cleared during a power-up
       from SETTLE on
     - The running sequence ends first, then the new request is followed.
   * - ``pwr_sw_good`` falling during a power-up, in SUPPLY after it was seen
       high or later
     - The power-up ends at once with the domain off and
       ``STATUS.power_error`` set.
