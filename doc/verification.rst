Verification
============

The testbench ``dmc_tb`` drives every port of ``dmc_top`` and checks every
output cycle against the reference model (``dmc_model_pkg``) at a latency of
12 cycles. Where the interface document leaves a choice open (the cycle in
which a command arrives, the frame at which the corrected path starts, the
snapshot that a copy takes), the model keeps one history for each outcome and
drops every history that an output contradicts. A run fails on the first
output that fits no history.

The same testbench serves both levels. At ``dmc_sw`` the top-level RTL is
part of the testbench, and the runs are the same.

Runs
----

Each run is selected by its plusarg, and ``+seed`` changes the random
stimulus and the phase and period of ``clk_ring`` (50 ns within 0.3%).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Plusargs
     - Drives and checks
   * - ``+test=workload``
     - Full-rate frames of 64 lines with full-scale planes and a slot every
       16 lines, then a slot pause with the domain on. Lane throughput and the
       windows of peak and idle power.
   * - ``+test=bypass``
     - Random lines of any shape with the domain off, plane loads, and
       ``rst_pix_n`` in the middle of a line and a load. Both resets at
       their minimum length, alone and together. A pixel in the third cycle
       after ``rst_pix_n``.
   * - ``+test=power``
     - Power-up during a slot, the first corrected frame, requests that change
       during a power-up or power-down, a set committed with the domain off.
       A stream stopped after line 20 of a frame, then ``domain_req``
       cleared: ``pwr_sw_en`` falls exactly 4,110 cycles after the edge that
       took the last pixel. Last, ``domain_req`` cleared while the power-up
       waits for a supply that never comes good (``supply_abort``).
   * - ``+test=fault``
     - ``pwr_sw_good`` dropped a quarter cycle after an edge in a corrected
       line, and during a power-up, with the bypass checked from the next
       output cycle. A drop 0.05 to 1 ns before an edge, with the output
       cycle of that edge left out of the comparison. Last, ``pwr_sw_good``
       high over 1, 2, 3 and 10 rising edges during a power-up, then lost
       (``supply_pulse``).
   * - ``+test=config``
     - Commits while the domain is off, ranges and slot tables changed in
       mid-frame, writes without a ``COMMIT``, commits in a burst around the
       copy point. Last, a ``PWR_DELAY`` committed during a power-down and
       then a ``CTRL`` write, and the same with the domain off
       (``down_commit``).
   * - ``+test=reload``
     - Power-up before the planes are loaded, ``LOAD`` during a corrected
       frame, a short load, a load past the end of the store, a frame of
       1,080 short lines that reads every plane-store macro, a ``LOAD``
       between frames with a frame start 100 cycles after the last word of
       the load, ``STATUS.planes_valid`` read throughout the frames after a
       reload, also after a last line cut short and with a frame start
       between node rows 0 and 1 of the load (``planes_valid``), and, last,
       the first frame after a reload and after a power-up with its start
       swept edge by edge (``first_frame``).
   * - ``+test=ring``
     - Register map, writes to every address, frames for other nodes and of
       the wrong length, ``rst_ring_n`` in mid-frame and a frame in the first
       cycle after it, corrected video across a ring reset, ``NOTREADY`` and
       ``CLEAR``.
   * - ``+test=resets``
     - ``rst_ring_n`` swept over eight ring cycles after a ``COMMIT``, a
       ``CTRL`` write and a ``LOAD`` write. ``rst_pix_n`` of 40 cycles
       asserted in each of the 63 ``clk_pix`` cycles after a ``CTRL`` write.
       ``rst_pix_n`` alone in corrected video with a ring read across it, and
       both resets at their minimum length, alone and together. Last,
       ``LOAD``, ``CTRL`` and ``CLEAR`` written just before or during
       ``rst_pix_n``, and a ``LOAD`` 30 ring cycles after its release
       (``lost_commands``).
   * - ``+test=markers``
     - Early and long lines, short gaps, holes, stray markers, lines past
       ``FRAME_LINES``, early frame starts, frames cut short while node rows
       are decoded (also after line 32, while row 0 of the next frame is
       decoded), and, last, a slot right after a line cut short.
   * - ``+test=config +seed=2``, ``+test=resets +seed=3``
     - The same runs with other stimulus and ring phases.
   * - ``+test=review``
     - Frames shorter than ``FRAME_LINES`` after a ``COMMIT`` (the set waits),
       the set in force once the domain is off, a frame start 5 cycles after
       a line with r = 7, a reload with a new ``PLANE_RANGE`` committed before
       ``LOAD``, ``rst_ring_n`` held across a copy point while a snapshot
       waits, and four ``LOAD`` commands after the copy point of a frame of
       64 lines, each followed by a frame start 240, 300, 360 and, last, 150
       cycles after the last word of the load.
   * - ``+test=frame_start``
     - Frame starts after a last line with r = 0 to 16, with and without
       ``pix_i_slot``, on ready lines and on lines that are not ready. The
       readiness and r of every line are read from its pixels and judged
       against the rows-since-slot rule (section Release 1.3). Only the
       patched copy of release 1.3 has it. There it also ends the
       ``markers`` run, after a power-down and a reload, since sign-off
       takes twelve runs at most.
   * - ``+test=supply_pulse``, ``+test=supply_abort``,
       ``+test=lost_commands``, ``+test=down_commit``,
       ``+test=planes_valid``, ``+test=first_frame``
     - The directed tests of the port rules alone (section Directed tests at
       the ports). Each also runs at the end of one of the twelve runs.

Every run checks, besides the pixel data, the output markers of each cycle,
zero data while ``pix_o_valid`` is low, the outputs during ``rst_pix_n``,
``plane_ready``, every ring byte and read, the ``STATUS`` bits that the
histories agree on, ``NOTREADY`` against the range that the histories allow,
and the rise and fall of ``pwr_sw_en`` against the commands and the supply.

The model does not copy a set at the first frame of a new load. The testbench
gives each history that has taken a ``LOAD`` the last snapshot committed
before it, as the specification (section Memories) requires.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requirement
     - Run and task
   * - ``rst_pix_n`` alone in mid-traffic
     - ``bypass`` (``run_bypass``: in a line and a plane load) and ``resets``
       (``run_resets``: in corrected video, with a ring read across it)
   * - ``rst_ring_n`` alone in mid-traffic
     - ``ring`` (``run_ring``: in a ring frame, and in corrected video)
   * - An access in the first cycle after each reset
     - ``ring`` (a ring frame in the first cycle after ``rst_ring_n``, which
       must be lost whole) and ``bypass`` (a pixel in the third cycle after
       ``rst_pix_n``, the first that the interface passes)
   * - Both resets at their minimum length, alone and together
     - ``bypass`` and ``resets`` (``pix_reset(40)`` and ``ring_reset(4)``,
       alone and forked together)
   * - From a random start state
     - The sign-off gate-level check, which runs every run from three random
       starts and from all ones
   * - In each cycle of a transfer between the clocks
     - ``resets``: ``rst_ring_n`` over a snapshot, a ``CTRL`` write and a
       ``LOAD`` write, and ``rst_pix_n`` over a ``CTRL`` write
   * - Commands that ``rst_pix_n`` cancels
     - ``resets`` (``run_lost_commands``: ``LOAD``, ``CTRL`` and ``CLEAR``
       1 to 2 ring cycles before ``rst_pix_n``, ``CTRL`` during it)
   * - ``rst_ring_n`` held across a copy point
     - ``review`` (``run_review``)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Line
     - Run
     - Meaning
   * - ``FIGURE latency_cycles``
     - every run
     - Largest distance from an input ``pix_i_line`` to its output line
   * - ``FIGURE lane_throughput_pct``
     - ``workload``
     - Pixels of corrected lines over lanes times cycles of those lines
   * - ``FIGURE peak_from_ns``, ``FIGURE peak_to_ns``
     - ``workload``
     - Output window of lines 16 to 20 of the second frame
   * - ``FIGURE idle_from_ns``, ``FIGURE idle_to_ns``
     - ``workload``
     - 2,000 cycles of slot pause with the domain on

Input rules
-----------

The stimulus asserts the two rules of the interface document (section Pixel
stream) on itself while the domain is on, and a run fails when it breaks one.
Only ``review`` waives them, each for the one case that shows its outcome.

.. list-table::
   :header-rows: 1

   * - Rule
     - Check
     - Broken in
   * - At least 6 idle cycles between the last pixel of a line with r below
       16 and a frame start
     - Idle cycles before each driven frame start, against the rows since the
       last driven slot
     - ``review``: 4 idle cycles, the last 2 cycles of the line must fit the
       old or the new slot set, and at least one the new
   * - The frame after a ``COMMIT`` has at least ``FRAME_LINES`` lines
     - Lines of each frame that started after a ``COMMIT`` with the domain on,
       until a frame reaches line 16 x (L - 1)
     - ``review``: frames of 48 lines with ``FRAME_LINES`` of 80, then
       ``STATUS.commit_pending`` read as 1

Supply off
----------

In the RTL the switched partition keeps its values while its supply is off,
so the testbench alone never sees what a powered-down domain gives. The own
check ``check-power-off`` runs the testbench in four states on the RTL of a
design file and forces every output of ``u_sw`` unknown at the partition
boundary from time zero, and from each fall of ``pwr_sw_en``, until
``rst_sw_n`` rises, the edge at which the clamps open. It takes the runs that
switch the domain off by command: ``power``, ``resets`` with seeds 1 and 3,
and ``review``.

After both resets have been released, a run fails when a top-level output or
an input pin of a plane-store macro is unknown at a falling edge of
``clk_pix``, or when a known bit of a register outside ``u_sw`` turns
unknown. The registers are taken from the design as Yosys elaborates it
(``read_slang``, ``proc``): every storage cell and memory of the flattened top
outside ``u_sw``, named after the variable that its output drives, with the
clock gates' latches and the macros' input pins. That is 153 registers of
4,147 bits, so a blocking assignment or a generate block neither hides a
register nor stops the check. A register without a reset may stay unknown
until it is first loaded. The testbench's own comparisons fail on an unknown
output as well, so the bypass pixels must also equal the model. Two faulty
cases fail in ``make check-bad``: the clamp-enable inverter's input tied low
(``power_off_open_clamp``) fails in the first checked cycle, and a register
declared in a generate block and written with a blocking assignment from an
unclamped partition output (``power_off_generate_flag``) fails on that
register. Both are written at test time by ``tests/cases/rtl_cases.py`` from
the RTL as it stands, each with its one fault. The text reading that the
check used up to release 1.1 passed the second case.

Listed misses
-------------

No run fails on the RTL. Three runs found faults that were then corrected in
the RTL (RTL freeze record, section Changes after the freeze):

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Run
     - Case
     - Fault found
   * - ``markers``
     - A slot right after a line cut short by an early ``pix_i_line``.
     - The slot was corrected from the incomplete line, because the pre-slot
       store kept the valid flag of an earlier whole line.
   * - ``reload``
     - A ``LOAD`` while no line arrives, right after a frame of 1,080 lines,
       and a frame start 100 cycles after the last word of the load.
     - Line 0 of that frame was corrected from the old load's row 0, which a
       lookup kept across the load prefetched once the load ended.
   * - ``review``
     - A ``LOAD`` after the copy point, and a frame start 150 cycles after
       the last word of the load, while row 0 of the new load is decoded.
     - Line 1 was corrected with the new load, because the decoder took the
       row as the new frame's own, as after an early frame start.

Mutant survivors
----------------

The figures below are those of the closing run (``runs/closing_run.rst``),
on the whole testbench and the corrected RTL. The survivors are top 11, 18
and 25 and ``dmc_sw`` 8.

.. list-table::
   :header-rows: 1

   * - Level
     - All mutants
     - Control logic
     - Lines
     - Branches
   * - ``dmc_top``
     - 27 of 30 caught (2 proved equivalent, 1 set aside)
     - 20 of 20
     - 977 of 982 (99.49%)
     - 416 of 424 (98.11%)
   * - ``dmc_sw``
     - 29 of 30 caught
     - 20 of 20 (2 more proved equivalent)
     - 539 of 539 (100%)
     - 227 of 227 (100%)

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Answer
   * - top 15, ``bypass_delay``: ``corrected[9]`` stuck at 0 in
       ``corrected_in_flight``
     - Killed by ``power``. DRAIN ends one cycle early, in the edge that
       takes the last corrected-path pixel into the output registers, so no
       pixel changes, but ``pwr_sw_en`` falls 4,109 cycles after the last
       pixel instead of 4,110.
   * - top 18, ``iso_clamp``: the clamp of ``scan_out[1]`` stuck closed
     - Cannot change an output of the RTL. ``dmc_sw`` ties its
       ``scan_out`` to 0 before stitching, so the clamp gives 0 whatever its
       enable. The proof cuts ``dmc_sw`` out of the top, which leaves the
       clamp input free. The stitched chains are covered by the scan shift
       simulation.
   * - top 25, ``iso_enable``: the input of the clamp-enable inverter stuck
       at 0, so every clamp stays open
     - Killed by the own check ``check-power-off`` (section Supply off), in
       its first checked cycle, where ``scan_out`` is unknown; the enables of
       the first plane-store macro and registers of ``cfg_sync`` and
       ``plane_store`` follow. Sign-off's runs cannot kill it. Their
       simulator has two states, their testbench may not reach inside
       ``dut``, and while the clamps are closed the partition is held in
       reset by ``rst_sw_n``, so its outputs sit at 0, the clamp value.
   * - top 11, ``cfg_sync``: ``answer_now`` stuck at 1 in ``copy``
     - Not killed, and no run that checks the ports against the interface
       document can kill it. Without ``copy``, a copy transfer that
       delivered a snapshot ends one ``clk_pix`` cycle later through
       ``answer_now``, and the ring is asked again only if the mailbox
       reports a waiting ``COMMIT``. For a request that takes a snapshot,
       that flag is set only by a ``COMMIT`` that executes in the very
       ``clk_ring`` cycle in which the ring loads the mailbox, because
       ``commit_deferred`` is clear after a cycle with the request low. The
       mutant then delivers that second snapshot at the same copy point,
       about one transfer (six ``clk_ring`` cycles) later. The RTL gives the
       same sets for a ``COMMIT`` one ``clk_ring`` cycle earlier, and both
       outcomes are allowed, since a ``COMMIT`` less than 8 ``clk_ring``
       cycles before the copy point may wait and the end of a copy is bound
       only by the lines of its frame. A sweep of the ``COMMIT`` in single
       ``clk_ring`` cycles with a fixed ring phase can place it in that
       cycle, but it would only see the step from "in force at the next
       frame" to "in force a frame later" move by one ``clk_ring`` cycle,
       and the mailbox load is not visible at the ports. The sweep was not
       built.
   * - dmc_sw 8, ``node_rows``: the valid term stuck at 1 at a frame start
     - Not killed by release 1.0's testbench, whose runs all pass on the RTL
       (section Listed misses). The drawn mutant changes buffer 0 alone. A
       frame start then marks buffer 0 valid if it is claimed for the next
       frame, written or not. In normal frames the claimed row is being
       decoded and the first line that reads it comes after it is written. A
       ``LOAD`` after the copy point leaves an old claim for the next frame
       in a buffer, and the ``review`` cases with a frame start 240 to 360
       cycles after the load reach the same change on buffer 2 only. After a
       load the decoder claims buffer 0 again for row 0 of the new load once
       the copy is answered, 6 cycles after the last word of the load when
       no ``COMMIT`` waits, and no run of release 1.0's testbench places a
       frame start in that window. Release 1.1's testbench does, and kills
       the mutant (section Release 1.1).

Release 1.1
-----------

Release 1.1 was verified with the testbench of release 1.0 patched for the
change and run on the patched RTL. From release 1.2 both are merged into
``tb/`` and ``rtl/``, and the testbench of every later release is this one.
The twelve runs keep their names and stimulus. The patch made these
changes:

- The stimulus no longer asserts the rule of 6 idle cycles before a frame
  start that follows a line with r below 16, and the waiver of ``review``
  that checked release 1.0's outcome is gone, so every such pixel is checked
  against the reference model like any other.
- The directed test ``slot_frame`` (``run_slot_frame``) runs inside
  ``review``, in place of that case, and alone with ``+test=slot_frame``.
- The reference model is unchanged. It computes each pixel from the set in
  force in the cycle in which the pixel enters, and the set changes only at a
  frame start, which is the outcome of release 1.1.
- The ring driver lets one frame onto the wire at a time, in the order the
  callers asked, and checks that the design received each frame as it was
  queued. The directed test sends frames from two branches at once, and in
  the sign-off simulator a read then merged with a write into a frame of five
  bytes, which the node forwards and does not execute, so the read gave 0.
  A waiting caller wakes on an event that the previous frame's caller
  raises. A first version waited on the count of frames served, and that
  level wait made every run three times slower in sign-off's simulator.
- The last case of ``review`` (``run_claim_window``) places frame starts in
  the window in which buffer 0 of the node-row buffers still holds a claim
  for the next frame from before a ``LOAD``. In frames of 49 lines the
  second frame after a power-up or a load decodes row 1 of the next frame
  into buffer 0, and line 16, which reads row 1 alone, shows an old row
  there. A ``LOAD`` in line 48 of that frame is followed by frame starts 2,
  3, 4 and 5 cycles after the last word of the load, each checked against
  the model on every output cycle of lines 0 to 16 (6,071 cycles). Once the
  load has ended, the decoder claims buffer 0 for row 0 of the new load 7
  cycles after the last word, and a frame start reaches the buffers 2
  cycles after it enters, so these four distances span the window. Only
  an old claim of row 1 or later can show, because line 0 is judged before
  the frame start and lines 1 to 15 also read row 1. The frames pass
  unchanged on the patched RTL, with nothing corrected from the old load.
  With the mutant ``dmc_sw`` 8 on buffer 0, line 16 of the first such frame
  is corrected with the old load's row 1 and fits no history.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Trials of ``slot_frame``
     - Stimulus and checks
   * - 48 frame starts behind a slot-row line
     - r = 0, 1 and 15 on the last line of a frame of 48 lines, that line
       full (2,880 / ``LANES`` valid cycles) or cut short (12 cycles and
       more), then 0 to 7 idle cycles before the next frame start. A
       ``COMMIT`` in each frame changes all 16 zone gains and all 16 decay
       values for the next frame. The model must show the watched line
       ready, with a valid pre-slot line, the trial's r and its own set, and
       the new set in force after the frame start. Every output cycle is
       compared with the model, and the run fails if fewer cycles of the
       watched lines were checked than they hold.
   * - Slot marker on the new frame's first line, gap 0
     - Old line with r = 0 or 15, complete or cut short. Line 0 must be not
       ready and counted once in ``NOTREADY``. Line 1 is slot-corrected with
       r = 1 and the new set after a complete old line, and has r = 16 after
       a cut one.
   * - Bypass selected in a gap of 5 cycles
     - ``domain_req`` cleared so that the sequencer leaves ON 3 cycles after
       the line's last pixel (``pwr_sw_en`` must fall 15 to 18 cycles after
       it). The old line leaves the corrected path with the old set, and no
       line of the new frame is corrected.
   * - ``rst_pix_n`` of 40 cycles in the gap
     - Outputs low while it is asserted, nothing from before it leaves
       later, and after a load and a power-up the first corrected frame uses
       the set committed before the reset.

On release 1.0's RTL the directed test fails at its first trial (r = 0, full
line, gap 0), on the sixth cycle before the end of the line, whose pixels come
out with the new frame's zone gain and decay value::

    BENCH FAIL pixel data of input cycle 15190 fits none of 1 histories; first:
    line 0 of frame at 15196 (corrected path, not ready, r=1, set 2, planes
    valid, frame of 48 lines, gap 0) (at 121616.0 ns, pixel cycle 15202, test
    slot_frame, seed 1)

A copy of the test that counted the wrong cycles instead of stopping found
6 - g of them for gaps g of 0 to 5 and none for 6 and 7, in every r and line
length. The same ``review`` run fails there, and the other eleven runs pass on
release 1.0's RTL with the patched testbench. On the patched RTL every run
passes, in the project's simulator and in sign-off's. The test alone takes
about 195,000 pixel cycles, and ``review`` grows from 438,000 to 566,000
cycles. With the level wait of the first ring driver the twelve runs took 46
to 48 s together in sign-off's simulator (run 33), over the 40 s that sign-off
asks for; with the event they take 15 s there (sign-off's bench check alone,
on the main build), against 22 s for release 1.0's testbench on release 1.0's
RTL. The failure on release 1.0's RTL above was seen again, the same cycle,
with the event-driven ring driver.

Sign-off of release 1.1 (candidate runs 33 and 34, before ``run_claim_window``)
gave the same mutant survivors as release 1.0: ``dmc_sw`` 29 of 30, the
node-row valid term surviving, and the top 27 of 30. With
``run_claim_window`` the release run of release 1.1 (run 35) gives:

.. list-table::
   :header-rows: 1

   * - Level
     - All mutants
     - Control logic
     - Lines
     - Branches
   * - ``dmc_top``
     - 27 of 30 caught (2 proved equivalent, 1 set aside)
     - 20 of 20
     - 987 of 992 (99.50%)
     - 424 of 432 (98.15%)
   * - ``dmc_sw``
     - 30 of 30 caught
     - 20 of 20 (2 more proved equivalent)
     - 549 of 549 (100%)
     - 235 of 235 (100%)

The survivors that remain are top 11, 18 and 25, answered in section Mutant
survivors. Top 25 is killed by ``check-power-off``, which sign-off's mutant
check does not run. The twelve runs take 16 to 17 s together in sign-off's
simulator (run 35), and ``review`` grows from 566,000 to 638,000 checked
output cycles.

Release 1.3
-----------

Release 1.3 is a metal-only change on the layouts of release 1.2. A frame
start without ``pix_i_slot`` sets r to 16, and ``ID`` holds the metal
revision 1 in bits 7 to 4 (interface document, sections Pixel stream and
Register map). Release 1.3 kept its changes to the RTL, the model and the
testbench as three patches on release 1.2's sources (commit 643a8c1), and
release 1.4 has them merged into ``rtl/``, ``model/`` and ``tb/``. The
testbench change is this:

- The reference model sets r to 16 at every line start with ``pix_i_frame``
  and without ``pix_i_slot`` among the lines that reach the partition, whether
  the line is ready or not, as ``frame_timing`` does. Its ``ID`` value holds
  revision 1.
- Every ring read of ``ID`` checks bits 7 to 4 against the model's revision
  and names the metal revision when they differ. The testbench takes the
  revision from the model, so the patched testbench also runs on release
  1.2's model, which expects revision 0.
- The directed test ``frame_start`` (``run_frame_start``) ends the
  ``markers`` run, after a power-down, a ``LOAD`` command and a reload of
  its planes, and runs alone with ``+test=frame_start``. Sign-off takes
  twelve runs at most, so the run list of release 1.3 stays that of release
  1.2.

The directed test loads planes that hold one code for each plane, so every
ready pixel gets the same gain and offset. The zone gains lie between 96 and
255, and the decay value rises by 8 to 18 from one r to the next. Every output
line is recorded with its input pixels, and the test finds which of these fit
the line: not ready, no slot correction, or slot correction with r = 0 to 15
and the gray levels of the last valid pre-slot line. Exactly one must fit, and
it must be the state that the test counts from its own stimulus by the rule
and the state that the model gave the line. The rule is judged on the pixels,
so the test does not depend on the model for it. All lines are compared with
the model as in any other run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Trials of ``frame_start``
     - Stimulus and expected outcome
   * - 17 frame starts after slots near the end of a frame
     - A slot on line 47, then on lines 46 down to 31, of frames of 48 lines,
       so that line 47 has r = 0 to 16. The next frame starts after 24 to 43
       idle cycles without ``pix_i_slot``, and its lines have r = 16 until
       its own slot. With the slot on line 31, r reaches 16 on line 47 itself.
   * - ``pix_i_slot`` on line 0 of a ready frame start
     - After a complete line with r = 3, line 0 has r = 0 with that line as
       the pre-slot line, and line 1 r = 1. After a cut line with r = 3, r
       is 16.
   * - Frame starts on lines that are not ready
     - Gaps of 5, 0 and 23 idle cycles after lines with r = 2, 7 and 13 and
       no ``pix_i_slot``. Line 0 leaves unchanged and line 1 has r = 16. A
       gap of 3 cycles with ``pix_i_slot`` after a complete line with r = 3
       gives an unchanged line 0 with r = 0 and a line 1 with r = 1.

The run drives 25 frames (1,200 lines) in 104,757 pixel cycles, and 154 of
its ready lines have an r that differs from a count carried across the frame
start. It fails when none does.

On release 1.2's RTL and model with only the testbench patch (``make
eco-bench-old`` of release 1.3, which requires the failure), the test fails at the first of
these lines, line 0 of the frame after the
slot on line 47::

    BENCH FAIL frame start rule: line 0 of frame 1 (no slot marker, 35 idle
    cycles after a complete line with r = 0): the output fits r = 1, the
    model has r = 1, the rule gives no slot correction (r = 16) (at
    908236.0 ns, pixel cycle 113529, test frame_start, seed 1)

A copy of the test that printed each fault instead of stopping reported all
154 lines, and each of them fitted exactly one r, the one that release 1.2's
model gave it. The patched testbench with the patched model fails on
release 1.2's RTL at the first read of ``ID`` (0xDC05, metal revision 0).

On the patched copy the twelve runs of the list and ``frame_start`` alone
pass in the project's simulator at both levels. ``frame_start`` takes 6 to
8 s alone, and ``markers`` with it 18 s with four threads. Sign-off's bench
check on release 1.3 runs the list in Verilator (release record).

Release 1.4
-----------

Release 1.4 has release 1.3's function, with the RTL, the model and the
testbench of release 1.3 merged into the sources.

Power-up line
~~~~~~~~~~~~~

The testbench ``dmc_powerup_tb`` (``make bench-powerup``) sweeps the start of
one whole line from 3 cycles before to 15 cycles after ``PWR_DELAY`` cycles
have passed from the rise of ``pwr_sw_good``, with a ``PWR_DELAY`` of 64.
After each power-up a frame of 48 lines follows 1,000 idle cycles later, with
``pix_i_slot`` on line 0. The watched line must leave unchanged through the
bypass. It becomes the pre-slot line of that slot only if its first cycle
entered stage 0 at or after the edge that released the partition's reset
(specification, sections Pixel arithmetic and Power domains and sequencing).
Lines 0 to 15 of the frame are then slot-corrected with r = 0 to 15, and
otherwise none of the frame's lines is slot-corrected. The planes hold one
code for each plane, so the testbench computes every output pixel itself and
requires exactly one outcome on each line. It also requires that no line
reaches the partition before ``PWR_DELAY`` has passed, that every line from 12
cycles on does, and that no line is missed after one that was seen. Every
output cycle is also compared with the reference model. The trials run from
the latest start to the earliest, so a line that misses the partition finds a
whole line of an earlier trial in the pre-slot store.

On the RTL the release comes 70 cycles after the rise of ``pwr_sw_good``, the
watched line reaches the partition from 5 cycles on, and the rule holds in all
19 trials. The model fails in the 7 trials from 5 to 11 cycles, because it
takes every line that starts fewer than 12 cycles after ``PWR_DELAY`` as
missed by the partition. This failure is a listed miss and a row of
``signoff/pending``. ``make bench-powerup-bad`` runs the
sweep on a copy of ``frame_timing.sv`` that takes every slot as valid, and
passes only when the sweep fails on the rule (8 trials, from 3 cycles before
to 4 after). The sweep takes about 8 s.

Directed tests at the ports
---------------------------

Each of these tests runs at the end of one of the twelve runs and also
alone by its plusarg. The rules are those of the interface document (sections Power
switch, Resets, Configuration set and Requests that meet).

.. list-table::
   :header-rows: 1
   :widths: 16 10 42 32

   * - Test
     - Run
     - Stimulus
     - Required outcome
   * - ``supply_pulse`` (``run_supply_pulse``)
     - ``fault``
     - With ``PWR_DELAY`` of 4 and the store loaded, a ``CTRL`` write starts
       a power-up and ``pwr_sw_good`` rises 40 cycles after ``pwr_sw_en``.
       It stays high over 1, 2, 3 or 10 rising ``clk_pix`` edges and then
       low for good. It rises 0.1, 0.5 or 0.9 of a cycle after an edge and
       falls 0.9, 0.5 or 0.1 of a cycle after the last edge that it spans
       (12 trials).
     - ``pwr_sw_en`` low 8 cycles after the fall, then ``STATUS`` with
       ``power_error`` set and ``seq_busy`` and ``domain_on`` clear. After
       a ``CLEAR`` a normal power-up reaches ON.
   * - ``supply_abort`` (``run_supply_abort``)
     - ``power``
     - ``CTRL`` = 1 with ``pwr_sw_good`` held low, and ``CTRL`` = 0 5,000
       cycles later.
     - ``pwr_sw_en`` low within 16 ``clk_ring`` and 8 ``clk_pix`` cycles of
       the edge at which the write takes effect. ``domain_on``, ``seq_busy``
       and ``power_error`` clear. A new ``CTRL`` = 1 with a good supply
       powers up and corrects a frame.
   * - ``lost_commands`` (``run_lost_commands``)
     - ``resets``
     - ``LOAD`` written 1.2 and 1.8 ring cycles before ``rst_pix_n`` of 40
       cycles, with a full load offered in every cycle from the release.
       ``CTRL`` = 1 written 1.1 to 2 ring cycles before ``rst_pix_n`` (4
       trials) and one whose ring frame ends during it. ``CLEAR`` = 3 written
       likewise. A ``LOAD`` that takes effect 30 ring cycles after a release,
       after 100 words without ``plane_last``.
     - Word n of the load at address n, so that every pixel of the frame
       after it fits the model, and ``plane_ready`` high through the load.
       ``pwr_sw_en`` low for 2,000 cycles after each release while ``CTRL``
       reads 0x0001. The late ``LOAD`` restarts the load from word 0.
   * - ``down_commit`` (``run_down_commit``)
     - ``config``
     - Frames of 48 lines with ``PWR_DELAY`` of 20. ``CTRL`` = 0 in line 4,
       then a new ``PWR_DELAY`` (3,000, 2,000 and 2,600 in three trials),
       ``COMMIT`` and ``CTRL`` = 1 from line 36, 38 or 40. Then a
       ``PWR_DELAY`` of 1,200 committed with the domain off, right before
       ``CTRL`` = 1.
     - ``STATUS`` read back to back after the new rise of ``pwr_sw_en``.
       ``domain_on`` reads 0 until ``PWR_DELAY`` cycles after the supply was
       good and 1 after it. The frame after each power-up is corrected.
   * - ``planes_valid`` (``run_planes_valid``)
     - ``reload``
     - A ``LOAD`` after the last line of a corrected frame of 48 lines, and
       one in the middle of line 10 of such a frame, each with a full load.
       Then two frames of 48 lines, the first 3,000 cycles or more after the
       load has ended. Next, three corrected frames whose line 47 is cut
       short to 1, 9 and 300 valid cycles with no input after it. A
       ``LOAD`` follows 100 cycles after the last valid cycle, with a load
       without stalls, and two frames of 48 lines start 3,800 cycles after
       the last word. Last, four ``LOAD`` commands after a full last line,
       each followed by a frame start 250, 275, 305 and 330 cycles after the
       edge that takes the last word of the load.
     - ``planes_valid`` 1 in every ``STATUS`` value taken 16 ring cycles or
       more after the first frame start, and both frames corrected with the
       new planes. For the ``LOAD`` in line 10, lines 0 to 10 corrected and
       ``NOTREADY`` 37 higher. After a line cut short, lines 0 to 46 of its
       frame and all 96 lines after the load corrected. For a frame start
       250 to 330 cycles after the load, at least 47 of its 48 lines
       corrected.
   * - ``first_frame`` (``run_first_frame``)
     - ``reload``
     - Frames of 48 full lines with ``FRAME_LINES`` of 48 and no ``COMMIT``
       waiting. For a reload, a corrected frame 800 idle cycles after the
       last, whose line 47 is whole, cut short or paused, in turn. ``LOAD``
       30 to 200 cycles after its last valid cycle, a full load without
       stalls from the rise of ``plane_ready``, and a frame whose
       ``pix_i_frame`` is taken k = 184 to 202 edges after the edge that
       takes the last word (19 trials). For a power-up, ``PWR_DELAY`` of 1 to
       40 committed with the domain off, ``pwr_sw_good`` rising 40 cycles
       after ``pwr_sw_en`` and a third of a cycle after an edge, and a frame
       taken k = 182 to 200 edges after the clamps open (19 trials).
       ``STATUS`` read back to back through the frame, ``NOTREADY`` before
       and after.
     - After a reload, for k of 198 or more all 48 lines corrected,
       ``planes_valid`` 1 and ``NOTREADY`` unchanged, and below that no line
       corrected, ``planes_valid`` 0 and ``NOTREADY`` 48 higher. After a
       power-up, for k of 196 or more the corrected path with all 48 lines
       corrected and ``planes_valid`` 1, and below that the bypass with
       ``planes_valid`` 0. ``NOTREADY`` unchanged in both.

A ``STATUS`` value is taken when byte 2 of the read arrives, two ring cycles
before the read ends, and may be 16 ring cycles old. The tests judge only
values taken 16 ring cycles or more after the event that they check, so a
value from the state before a power-down is never taken for the new one.

The trials after a line cut short and with a frame start 250 to 330 cycles
after a load fail on the RTL of commit 650d377, where the decoder reported
its rows ready only after node row 1. There the frame is corrected in full
while ``planes_valid`` reads 0, first in a value taken 105 to 138 cycles
after its start.

First frame after a reload or a power-up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``first_frame`` checks the point from which a frame start finds node row 0
and line 0's nodes ready (interface document, section Power switch). An
output line counts as corrected when any of its pixels differs from its
input, and every output cycle is also compared with the model, as in any
other run. The test judges the ``planes_valid`` values taken 16 ring cycles
or more after the frame start, about 760 in each frame. A trial fails when
``planes_valid`` reads 1 while a line of its frame leaves unchanged, when it
reads 0 while a line is corrected, or when the lines, the values or the
change of ``NOTREADY`` differ from the outcome in the table above. The faults
that the model, ``STATUS`` and ``NOTREADY`` show during a trial are held
until the trial has printed its line (k, the variant, the corrected lines,
the ``planes_valid`` values and the change of ``NOTREADY``), and the run then
fails on the first of them. ``+sweep_case=reload`` or ``+sweep_case=power``
with ``+sweep_k=K`` runs one trial alone.

The reload trials take the variants of line 47 in turn from k = 184: whole,
cut short (to 1 and 559 valid cycles, then to lengths drawn between them),
and paused after 500 to 560 valid cycles and finished 1 to 60 cycles after
the last word of the load. The power-up trials take ``PWR_DELAY`` = 1 +
(7 (k - 182) modulo 40), from 1 to 40.

The change of ``NOTREADY`` follows from the interface document (sections
Pixel stream and Requests that meet). Every line of the frame before the
``LOAD`` is ready when it starts, the cut line 47 included, and a line paused
across the load keeps the old load's rows to its last column, so none of
them is counted. The ``LOAD`` leaves lines unchanged from the next line
start, which is the trial's frame start. A frame taken before the point then
passes the corrected path with its 48 lines counted. After a power-up such
a frame passes the bypass, which counts no line.

Each trial was run alone on a copy with ``plane_decoder.sv``,
``frame_timing.sv``, ``dmc_sw.sv`` and ``reg_ring.sv`` of commit 1de6694
(release 1.7, revision 3) and the model at revision 3, through a design file
made by ``scripts/bench_design.py --replace``. The present RTL passes the
whole test in one run.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Trials
     - RTL of commit 1de6694
     - RTL of release 1.8
   * - Reload, k = 184 to 193
     - No line corrected, ``planes_valid`` 0, ``NOTREADY`` +48
     - The same
   * - Reload, k = 194
     - Lines 1 to 47 corrected, ``planes_valid`` 0, ``NOTREADY`` +1 (fails)
     - No line corrected, ``planes_valid`` 0, ``NOTREADY`` +48
   * - Reload, k = 195 to 197
     - Lines 1 to 47 corrected, ``planes_valid`` 1, ``NOTREADY`` +1 (fails)
     - No line corrected, ``planes_valid`` 0, ``NOTREADY`` +48
   * - Reload, k = 198 to 202
     - All 48 lines corrected, ``planes_valid`` 1, ``NOTREADY`` +0
     - The same
   * - Power-up, k = 182 to 192
     - Bypass, ``planes_valid`` 0
     - The same
   * - Power-up, k = 193 to 195
     - Corrected path, lines 1 to 47 corrected, ``planes_valid`` 1,
       ``NOTREADY`` +1 (fails)
     - Bypass, ``planes_valid`` 0
   * - Power-up, k = 196 to 200
     - All 48 lines corrected, ``planes_valid`` 1
     - The same

The whole test on the copy stops at its trial with k = 194, where the model
also rejects line 1::

    BENCH FAIL first frame rule: reload k=194, line 47 cut to 131 cycles,
    LOAD 123 cycles after its last pixel: planes_valid 0 in 764 reads while
    these lines are corrected: 1-47; trial: frame start 194 edges after the
    last word of a load, line 47 before the LOAD cut to 131 cycles (at
    5688442.4 ns, pixel cycle 711055, test first_frame, seed 1)

The model follows the same figures. Up to release 1.7 it let the first frame
start after a load go either way from the last word to 1,500 cycles
(``DECODE_BOUND``) later, and after a power-up from ``PWR_DELAY`` cycles after
the good supply to ``DECODE_BOUND`` after that. It now leaves a frame taken
fewer than 198 edges after the edge that takes the last word unchanged, with
its lines counted and ``planes_valid`` 0, and corrects one taken from 198
edges on. After a power-up it selects the corrected path from edge 196 after
the clamps open, and never earlier. The window that stays open is the one
that the interface document gives. The clamps open at edge D + 6 after the
rise of ``pwr_sw_good``, or D + 2 after the rise of ``pwr_sw_en`` when the
supply was already good, an edge later for a rise in the setup window, and
up to edge 23 after ``pwr_sw_en`` for a transfer. The model also takes one
edge earlier, because the testbench's switch rises exactly at an edge. A
``COMMIT`` waiting in the ring adds one transfer wait (68 cycles), and a
snapshot lost to a ring reset keeps the bound of ``DECODE_BOUND``. A frame
start before the point restarts row 0, and since the document gives no
figure for the new point, the next frame start may go either way until
``DECODE_BOUND`` after it. On a copy of ``plane_decoder.sv`` whose row 0
waits one edge longer before the rows count as ready, the reload trial with
k = 198 fails on the rule and on the model, while the model of release 1.7
accepts the unchanged frame. The twelve runs pass with the new model.
``make bench-powerup`` fails as before on the listed miss of section
Power-up line, in the 7 trials from 5 to 11 cycles, which the change does
not touch.

The test adds 1.78 million ``clk_pix`` cycles to ``reload``, whose simulated
time grows from 6.1 to 20.4 ms. With the project's simulator ``make bench``
took 5 min 43 s before the test and 6 min 34 s with it. In sign-off's
simulator the twelve runs take 90 s together, against 63 s before, and
``reload`` alone takes 46 s, against 17 s. Both totals are over the 40 s that
sign-off asks for.

The testbench and the model follow these rules as well:

- A ``CTRL``, ``LOAD`` or ``CLEAR`` write whose frame ends during
  ``rst_pix_n`` is lost, and the ``rst_pix_n`` sweep over a ``CTRL`` write
  (``resets``) fails on any rise of ``pwr_sw_en`` after the release. The
  interface leaves the outcome open for a write in the few ring cycles after
  the release, so the stimulus refuses a write within 30 ring cycles of it.
- After a power-down in whose power cycle a ``COMMIT`` was written,
  ``pwr_sw_en`` may rise again up to 20 ring cycles after it fell, since OFF
  waits for the snapshot. Otherwise the bound is 64 ``clk_pix`` cycles.
- The model ends a power-up at a request to go off that can have arrived
  before the sequencer saw the supply (no rise of ``pwr_sw_good``, or one at
  most 8 cycles before the request), and requires ``pwr_sw_en`` to fall
  within 32 cycles of the latest arrival of such a request when the supply
  never came good.
- ``STATUS.planes_valid`` is not judged while a ``LOAD`` waits for the next
  line start, where the model takes it.

Not covered:

- A ``CLEAR`` written before ``rst_pix_n`` cannot be told apart at the
  ports, because the reset itself clears ``power_error`` and ``NOTREADY``.
  The trial runs, and its reads pass on release 1.4's RTL as well.
- A command whose frame ends after the release of ``rst_pix_n`` and before
  the first transfer has started is not driven.
- The count of 11 corrected lines in the frame of the ``LOAD`` in line 10 has
  not been seen to fail. Every fault tried that changes it also changes
  pixels, which the model rejects first.
- ``STATUS.planes_valid`` between a ``LOAD`` and the next line start is not
  judged (above).
- ``RING_NODE`` other than 7'h01. The testbench instantiates ``dmc_top`` with
  its default parameters, as sign-off requires, so ``first_frame`` reaches
  the node at 0x01 in every trial.
- The point after a frame start that came before it. The interface document
  gives no figure for it, and ``first_frame`` places no frame start between
  the load or the power-up and its trial frame.
