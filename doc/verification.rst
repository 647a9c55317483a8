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
       took the last pixel.
   * - ``+test=fault``
     - ``pwr_sw_good`` dropped a quarter cycle after an edge in a corrected
       line, and during a power-up, with the bypass checked from the next
       output cycle. A drop 0.05 to 1 ns before an edge, with the output
       cycle of that edge left out of the comparison.
   * - ``+test=config``
     - Commits while the domain is off, ranges and slot tables changed in
       mid-frame, writes without a ``COMMIT``, commits in a burst around the
       copy point.
   * - ``+test=reload``
     - Power-up before the planes are loaded, ``LOAD`` during a corrected
       frame, a short load, a load past the end of the store, a frame of
       1,080 short lines that reads every plane-store macro.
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
       both resets at their minimum length, alone and together.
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
       ``LOAD``, and ``rst_ring_n`` held across a copy point while a snapshot
       waits.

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

Listed misses
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Result on the RTL
   * - ``markers``
     - A complete line, a line cut to 100 to 400 cycles and a slot on the
       next line. The specification (section Pixel arithmetic) counts a
       pre-slot line as valid only if all 2,880 gray levels were written, so
       r must be 16.
     - Fails: line 11 is slot-corrected, with the same d on all three colors.
       ``preslot_store`` sets a valid flag per macro once it has taken a whole
       line and never clears it, so the cut line is taken as valid.

Mutant survivors
----------------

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
   * - top 11, ``cfg_sync``: ``answer_now`` stuck at 1 in ``copy``
     - Not killed. Without ``copy``, a copy transfer that took a snapshot
       ends one cycle later through ``answer_now``, and takes a second
       snapshot only if a ``COMMIT`` executes in the very ``clk_ring`` cycle
       in which the ring loads the mailbox of the copy transfer. The
       testbench cannot see that cycle, and the model accepts every snapshot
       that arrives between lines 16 x (L - 2) and 16 x (L - 1), which the
       interface allows.
   * - dmc_sw 8, ``node_rows``: the valid term stuck at 1 at a frame start
     - Not killed. A frame start then marks the buffer of the next frame's
       row 0 valid before the decoder has written it. ``markers`` starts
       frames 25 to 313 cycles after line 32 starts, where that row is
       claimed, and the probe of that run shows the frame starts inside the
       decode of the row. The decoder writes about one node a cycle and the
       window fetch needs one every 3.2 cycles, and the gap rule keeps line 0
       at least 24 cycles after the claim, so the fetch never reads an
       unwritten node. A copy delayed by the ring could move the claim next
       to a frame start, which no run does yet.
