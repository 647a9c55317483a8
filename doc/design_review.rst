Design review
=============

The table holds the faults that were shown by working concrete cases through
the design, first as planned and then as written in the specification and the
interface document, each with its severity, the fix that followed and the test
or run that covers it. The change of release 1.1 (rows marked Release 1.1) was
reviewed in the same way before its RTL was written, from the requirements,
the specification and a description of the change alone. The spare-cell plan
of release 1.2 (rows marked Release 1.2) was reviewed by working cases through
the physical design document's section Spare cells, with the RTL, the
synthesized netlists of both levels and early placements with spare cells,
before the flow's spare steps were final. Its rows give the fix as made.
The change of release 1.3 (rows marked Release 1.3) was reviewed by working
eleven cases through the patched RTL, with a small testbench of
``frame_timing``, the pre-slot store and the lanes against a reference of the
rule, and through the model and the testbench as they stood. The review ran
while the change was being mapped onto spare cells. It found no fault in the
RTL change, so the mapping stood, and its rows give the faults in the model,
the checks and the specification. The make targets named in those rows are
those of release 1.3's commit (643a8c1).

Release 1.4 changes no RTL. Its paths were read after synthesis, after
placement and at sign-off, on its own layouts (run 41):

- After synthesis the worst paths of ``dmc_sw`` run from
  ``u_frame_timing.s_fy`` and ``s_fx`` through the lanes' weighted sums to
  ``u_sum.round_q`` and ``sum_q``, about 40 cells deep, at -0.91 ns on the
  synthesis wire estimate (``build/syn/dmc_sw/paths.txt``).
- After placement the same family is the worst of the clock group at
  +0.394 ns, 38 to 42 cells deep (``3_place_paths.rpt``).
- At sign-off ``dmc_sw`` ends at +0.118 ns on the port path from ``in_line``
  to ``u_plane_decoder.group_slot[0]``, which spends 3.0 ns of the period in
  its input budget, and the path of release 1.3 from
  ``u_node_fetch.pending[0]`` has become ``u_node_fetch.window[1][57]`` at
  +0.161 ns. The top ends at +0.277 ns.

The slack that release 1.3 lacked was lost in the flow, whose extraction
misread the worst paths (physical design document, section Timing in the
flow and at sign-off), and the corrected flow meets the targets on the
unchanged RTL.

Three RTL changes were written and checked beside the layout work, on
release 1.3's sign-off report (``u_node_fetch.pending[0]`` to
``u_node_fetch.window[2][40]`` at +0.019 ns through nets of 392 and 424 fF
with a 2.1 ns slew, and 192 of the 200 worst endpoints in the lanes' sums
from ``s_fy`` and ``s_fx``): the column source of ``node_fetch`` and its
buffer choices held one-hot in registers of their own, written from the next
values of the registers that they follow, and each lane's weight digits
looked up from the stage 1 position and registered in the lane in place of
``s_fx`` and ``s_fy`` (236 more flip-flops, latency unchanged). With them the
testbench passed its twelve runs, the mutant bars held at both levels, the
equivalence checker proved ``node_fetch`` equal to release 1.3's from reset
at ``LANES`` = 5, and a lock-step simulation of the old and new lanes over
four seeds matched in every cycle, while a proof of the whole partition
against release 1.3's RTL gave no answer within 30 minutes. They were laid
out to placement only. Release 1.4 leaves them out, since the corrected flow
meets every target without them and the lanes' retiming has no proof at the
partition level.

The mutant run on the changed ``node_fetch`` found that ``parked`` held at 0
survives the testbench, on release 1.3's ``node_fetch`` too: no run continues
a line after a gap long enough to park its pair. This is a listed weakness of
the locked testbench.

.. list-table::
   :header-rows: 1
   :widths: 34 8 38 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - At power-up the decoder fills node rows 0 and 1 with requests that
       leave ``dmc_sw`` while the clamps are still closed, so the rows are
       built from a stale word or the sequencer never sees them ready.
     - high
     - RELEASE gives the partition one clock edge under reset, and the
       clamps open and ``rst_sw_n`` is released at the edge that leaves it,
       so every output still holds its reset value until the next edge. The corrected path is taken at the first frame start after
       node row 0 is ready.
     - Testbench run ``power`` (power-up, row fill and the first corrected
       frame against the reference model).
   * - In scan shift, data passing through the flip-flops of ``power_seq``
       pulses ``rst_sw_n`` and toggles ``pwr_sw_en``, which clears the chains
       of ``dmc_sw`` or cuts its supply in the middle of a shift.
     - high
     - ``test_mode`` forces ``pwr_sw_en`` high, makes ``rst_sw_n`` follow
       ``rst_pix_n``, holds ``iso_en`` low and opens the clock gates, through
       gates placed after the sequencer's flip-flops. The shift mode holds
       these values by case analysis.
     - Scan shift simulation through every chain of both levels, and timing
       sign-off in the shift mode.
   * - ``pwr_sw_good`` falls in the middle of a line. A synchronizer and the
       sequencer take three or four cycles, so 12 to 16 pixels, false markers
       and unknown plane-store requests leave the collapsing domain.
     - high
     - The fall sets the clamp enable and the bypass select at once, through
       flip-flops with an asynchronous set and a synchronized release. The
       output markers always come from the bypass delay. The sequencer then
       resets and stops the domain, drops the switch and records the error.
     - Testbench run ``fault``, and the four-state netlist simulation with
       the switched domain unknown and the clamps on.
   * - Utilization counted over the area that the macros leave free put
       ``dmc_sw`` at about 91% and the top at 22%, and a larger outline keeps
       that ratio.
     - high
     - Utilization is the cell and SRAM area of both levels over the top's
       core (62% gives 5.8 mm2). Each level is sized for its own content, the
       cell density of ``dmc_sw`` stays at about 65% or below, and the
       floorplan script reports both levels.
     - Trial placement of both levels, and the floorplan check in CI.
   * - The north band, with the hub and three macros of 784 um in one row,
       ran to x = 3,013 um and overlapped the east column from x = 2,350 um.
     - medium
     - The band takes the full width east of the hub, and the east column
       with its four macros lies under it.
     - Floorplan check in CI (no overlap, every macro inside its region).
   * - An always-on channel 60 um high would be 82 to 98% full with the
       bypass registers alone.
     - medium
     - The channel is about 100 um high, the bypass delay has 10 stages and
       its last stages are placed in the east column.
     - Placement density report of the always-on channel.
   * - The read budget of the 512x64 macro counted 0.1 ns of capture setup,
       where the scan flip-flop needs 0.29 ns, and left out the derate on a
       separate macro clock branch. Clock latencies of 2.4 and 2.9 ns, both
       inside the clock targets, give -0.12 ns.
     - medium
     - Each SRAM shares one clock leaf with its capture and input registers,
       with the macro pin 0.1 to 0.3 ns early. About 0.5 ns of margin
       remains.
     - Slow-corner timing of every SRAM read path after routing, recorded in
       runs/.
   * - The three rows of node-row buffers cannot all face one channel, and
       the buses of the third row cannot cross a macro row inside
       ``dmc_sw``.
     - medium
     - Two rows face the ``node_fetch`` channel and the third faces a second
       channel beside the lanes. ``node_fetch`` reaches both past the ends of
       the rows.
     - Global-route congestion map of ``dmc_sw``.
   * - With 12 bypass stages between the common input and output registers
       the bypass takes 14 cycles against the corrected path's 12, so a
       change of source drops or repeats two cycles.
     - medium
     - The bypass delay has 10 stages, and both depths come from the one
       parameter ``LATENCY``.
     - Every testbench run checks each output cycle against the model at a
       latency of 12, and ``power`` does so across the changes of source at
       frame starts.
   * - A configuration copied at the frame start arrives 16 to 23 cycles
       into line 0, after node row 0 of the new frame was decoded with the
       old range.
     - medium
     - The copy is made at the copy point, after the last node row that the
       frame needs. The decoder takes the new ranges when it starts node row
       0 of the next frame, and the lanes take their set at the frame start.
     - Testbench run ``config`` (ranges and slot tables changed in
       mid-frame, next frame against the model).
   * - Writing 16 decay values takes at least 3.2 us on the ring, so a frame
       start in between applies a table that is half new.
     - medium
     - A write to ``COMMIT`` takes a snapshot of the whole working set. Only
       snapshots are copied, and ``STATUS.commit_pending`` shows one that is
       waiting.
     - Testbench run ``config`` (decay values written across a frame start
       without a ``COMMIT``, then committed).
   * - A reload while the decoder reads catches up with it inside a row, so
       new deltas are added to old running codes, which can wrap.
     - medium
     - A ``LOAD`` command or a pixel reset makes every decoded row invalid.
       The decoder reads nothing until the new load has ended, lines pass
       uncorrected and counted meanwhile, and rows 0 and 1 are then decoded
       from the new load.
     - Testbench run ``reload`` (``LOAD`` during a corrected frame, a short
       load and a load past the end of the store).
   * - A ring reset in the middle of a ring frame can leave the node's byte
       count out of step for good.
     - medium
     - A cycle with ``ring_i_valid`` low ends a frame, and after its reset
       the node forwards and executes nothing until it has seen such a cycle.
     - Testbench run ``ring`` (ring reset in mid-frame, a frame in the
       first cycle after the reset, then a read and a write).
   * - A configuration committed while the switched domain is off never
       reaches the pixel clock domain, because the copy waited for the
       decoder to finish a frame. The next power-up then runs with the reset
       values of ``PWR_DELAY`` and ``FRAME_LINES``.
     - high
     - The transfer between the clocks runs all the time, and while the
       domain is off a snapshot is in force at most 16 ``clk_ring`` cycles
       after its ``COMMIT`` frame. Proposed: the specification names the
       sequencer states that count as off (OFF, SUPPLY, SETTLE and DOWN).
     - Testbench run ``power`` (configuration committed while the domain is
       off, first frame after the power-up against the model).
   * - After a plane reload the first corrected frame uses node row 0 from
       the old load with node row 1 from the new one.
     - medium
     - A ``LOAD`` makes every decoded row invalid, and row 0 is decoded
       from the new load before the frame start at which the lanes start to
       correct and ``STATUS.planes_valid`` is set. No line uses rows of two
       loads.
     - Testbench run ``reload`` (``LOAD`` during a corrected frame).
   * - The first slot after power-up is corrected with pre-slot gray levels
       that the SRAM held at power-up, since no line had been written there.
     - medium
     - A slot whose preceding line has not been written completely since the
       domain's reset sets r to 16, so the rows after it are not
       slot-corrected.
     - Testbench run ``power`` (power-up during a touch slot).
   * - Ring writes made after a ``COMMIT`` change the set that is waiting to
       be copied, so the pixel domain receives a set that was never
       committed.
     - medium
     - ``COMMIT`` takes a snapshot, and later writes reach only the next
       snapshot. A ``COMMIT`` that meets a transfer is snapshotted when that
       transfer ends, at most four ``clk_ring`` cycles later, while the next
       ring write cannot take effect in less than five.
     - Testbench run ``config`` (committed values written over before the
       copy, and commits in a burst around the copy point).
   * - A reset of the ring domain alone clears the domain request and so
       powers the switched domain down.
     - high
     - The domain request is held in the pixel clock domain and changes only
       on a completed ``CTRL`` write. A ring reset leaves the pixel domain's
       configuration, domain request and state as they were.
     - Testbench runs ``ring`` (corrected video across a ring reset) and
       ``resets`` (``rst_ring_n`` swept over the transfer of a ``CTRL``
       write).
   * - The root-gate enable, as specified, cannot meet the gap rule.
       ``busy`` covers the pipeline, the window fetch, the decoder, the copy
       and the pre-slot writes, so it falls about 12 cycles after the last
       pixel and the gate closes. A gap count in ``dmc_sw``, which decides
       ``line_skip`` and has no port for a gap flag, then stops below 24,
       and every line is passed uncorrected and counted.
     - medium
     - The specification now has ``busy`` stay high for 23 cycles after the
       last pixel of a line, which covers the gap count and the prefetch of
       the next window, and the partition's RTL does so.
     - Testbench runs ``workload`` (lines 24 cycles apart, all corrected)
       and ``markers`` (a line after 23 idle cycles passes unchanged).
   * - The east column's four macros fill x = 2,335 to 3,120 um and y = 385
       to 1,340 um, so the bypass (124 bits with four lanes, 154 with five)
       and the write, address and read-data buses of both macro pairs must
       pass down a 35 um corridor beside ``dmc_sw``. That is about 290 to
       450 nets against about 160 vertical tracks on Metal2 and Metal4. Over
       the macros Metal5 carries horizontal supply stripes, and the top
       routes no signal on TopMetal1.
     - high
     - ``dmc_sw`` is 2,240 um wide, which leaves a strip of 100 um beside
       the east column for the bypass and the macro buses, and the die is
       3,180 x 2,000 um (the physical design document).
     - Global-route congestion map of the top, and the floorplan check in CI
       for the corridor width.
   * - A copy point exists only while the decoder is in step. After
       ``PLANE_RANGE``, ``COMMIT`` and ``LOAD`` are written, the load stops
       the decoder before the frame's copy point, so the first frame from the
       new load is decoded with the old ranges (codes scaled up to four times
       wrong). With frames shorter than ``FRAME_LINES`` no copy point is ever
       reached, so no ``COMMIT`` arrives while the domain is on, including
       the one that would correct ``FRAME_LINES``.
     - medium
     - The decoder asks for a copy before node row 0 after the domain's
       reset and after every load, so a set committed before a ``LOAD``
       applies to the first frame of the new load. Frames shorter than
       ``FRAME_LINES`` still reach no copy point. This case is not fixed.
       The interface document (section Pixel stream) states it as an input
       rule: a source with shorter frames commits ``FRAME_LINES`` with the
       domain off, when a snapshot is in force at once.
     - Testbench run ``review``: a reload with a new ``PLANE_RANGE``
       committed before ``LOAD``, first frame of the new load against the
       model with the new ranges. Short frames after a ``COMMIT`` of
       ``FRAME_LINES`` (``STATUS.commit_pending`` still set), then the set in
       force once the domain is off (two full frames corrected after the
       next power-up). The input rule of the interface document (section
       Pixel stream) is asserted on the stimulus of every other run.
   * - A copy waits for a transfer that the ring side does not answer while
       ``rst_ring_n`` is held (or ``clk_ring`` stops). Node row 0 of the next
       frame is never decoded, every later line passes uncorrected, and
       ``busy`` holds the root gate open through the slots, which breaks the
       idle-power target.
     - medium
     - A copy point is answered at once when the last transfer found no
       committed snapshot waiting, and the ring reports none after its reset,
       so a ring that comes out of reset ends the wait. A ring held in reset
       while a snapshot was waiting still holds the decoder at the copy point
       until the ring runs again, and the integration notes require
       ``clk_ring`` to run while the domain is on.
     - Testbench run ``review``: ``rst_ring_n`` asserted with a committed
       snapshot waiting and held across the copy point for about 3,000
       cycles, then the register file at reset values, ``commit_pending``
       clear, and the next frame corrected from line 0 with the old set.
   * - ``rst_pix_n`` held for its minimum of 4 ``clk_pix`` cycles (32 ns) ends
       before ``reg_ring`` can see the request fall (100 to 150 ns). If
       ``cfg_sync`` took a ``CTRL`` write just before the reset, it restarts
       with its synchronizer at 0, raises a new request, sees the old
       acknowledge and takes the same mailbox again. The domain then powers
       up after a reset that leaves it off, and a ``LOAD`` or ``CLEAR`` is
       repeated.
     - medium
     - The minimum length of ``rst_pix_n`` is 40 ``clk_pix`` cycles
       (320 ns), longer than the ring side needs to see the request fall and
       drop its acknowledge.
     - Testbench run ``resets``: ``rst_pix_n`` for 40 cycles, asserted in
       each ``clk_pix`` cycle of the 63 after a ``CTRL`` write. A write taken
       before the reset is undone, one still in the ring is delivered after
       it, and ``pwr_sw_en`` never rises twice for one write.
   * - The description of the transfer is inexact. The crossing table has
       ``cfg_sync`` take the mailbox under the request that it drives itself,
       and lets the status change before ``reg_ring`` samples it (a
       ``NOTREADY`` of 0x00FF moving to 0x0100 can be read as 0x01FF). Its
       text clears each command flag only after the transfer is acknowledged,
       from a mailbox without reset, so a ring reset between the take and
       the clear leaves a ``LOAD`` set and it is delivered again. The repeated
       ``LOAD`` restarts the store at word 0 while the loader is past it.
     - medium
     - The specification now describes the transfer as built: commands move
       from their pending flags into the mailbox in the cycle in which
       ``reg_ring`` loads it. The mailbox,
       flags included, has no reset and is loaded once with no flags after a
       ring reset, and ``cfg_sync`` takes it when its synchronized
       acknowledge is high. The status is loaded with the request, held until
       the next one, and taken in the cycle that raises the acknowledge. A
       command that ``cfg_sync`` has taken before a ring reset is executed
       once, and any other is lost.
     - Testbench run ``resets`` sweeps ``rst_ring_n`` over eight ring cycles
       after a snapshot, a ``CTRL`` write and a ``LOAD`` write. A ``LOAD`` is
       taken once or lost, and ``plane_ready`` never rises again after the
       load it started. The clock-domain crossing check covers the
       qualifiers.
   * - Power-down waits for a frame start. If the stream stops in mid-frame,
       or frames are shorter than ``FRAME_LINES``, and ``domain_req`` is then
       cleared, the DRAIN state never ends and ``pwr_sw_en`` stays high.
       Reading "no frame is running" as an idle input instead would change
       the source inside a frame during a slot.
     - medium
     - A frame also counts as ended after 4,096 cycles without a valid input
       pixel, so DRAIN ends, and the interface states this limit.
     - Testbench run ``power``: the stream stops after line 20 of a frame
       and ``domain_req`` is cleared. ``pwr_sw_en`` falls exactly 4,110
       cycles after the edge that took the last pixel.
   * - The active set changes when a frame start enters stage 0, on the
       grounds that lines are 24 cycles apart. The gap rule only decides
       correction, so a frame start 5 cycles after the last pixel of a
       slot-corrected line gives that line's last pixels the new zone gains
       and decay values.
     - low
     - Not fixed. The interface document (section Pixel stream) now asks for
       at least 6 idle cycles before such a frame start and states the
       outcome when there are fewer. Panel timing leaves tens of cycles
       between lines.
     - Testbench run ``review``: a frame start 5 cycles after the last pixel
       of a line with r = 7, whose last cycles must carry either the old or
       the new slot set, and at least one the new. The input rule is
       asserted on the stimulus of every other run.
   * - When ``pwr_sw_good`` falls just before a clock edge, the clamp enable
       and the bypass select reach the output registers inside their setup
       window, so the next output cycle is a mixture and not the bypass that
       the interface promises.
     - low
     - The interface states that the data of that one output cycle can be
       mixed between the two sources, and that every later cycle comes from
       the bypass.
     - Testbench run ``fault``: a drop 0.05 to 1 ns before a ``clk_pix``
       edge in a corrected line. The output cycle of that edge is left out,
       and every later cycle is checked against the bypass.
   * - The pre-slot valid rule reads both per macro and per line. After a
       complete line, a line cut short by an early ``pix_i_line`` and then
       a slot, the store holds the front of one line and the rest of the
       line before it. Per macro it is valid, per line it is not.
     - low
     - The specification counts complete lines per line: a line before a
       slot is valid only if all 2,880 of its gray levels were written since
       the domain's reset. Otherwise r is set to 16.
     - Testbench run ``markers``, last case: a complete line, a line cut to
       100 to 400 cycles and a slot. It failed on the RTL, which kept a
       valid flag per macro (``preslot_store``); the flag is now cleared at
       each line start (RTL freeze record), and the run passes.
   * - The UPF names the clamp enable ``iso_en``, active high, as the
       specification does. The RTL of ``dmc_top`` carries only its complement
       ``iso_n``, and the synthesized netlist of the top keeps neither name,
       so no power-aware tool can bind the isolation strategy to the clamps.
     - medium
     - Fixed. The sequencer drives ``iso_en``, which synthesis keeps as the
       input of the instantiated kit inverter ``u_iso_enable.u_inv``
       (``sg13g2_inv_1``, ``dont_touch``), whose output ``iso_n`` enables
       every clamp.
     - ``check-upf`` on the synthesized and final netlists of both levels,
       which pass (closing run).
   * - The specification has no floorplan, power-grid, clock-tree or budget
       sections. The fixes of the utilization, band, channel, SRAM-leaf and
       node-row faults above, the IR-drop split (1.1% and 0.5%) and the
       insertion-delay split have no place in the project's documents.
     - medium
     - The physical design document gives the floorplan, the power grid,
       the clock tree and the budgets, derived from the macro sizes and the
       data flow.
     - Floorplan check in CI against the figures of those sections.
   * - Release 1.1, frame start in the cycle after a slot-row line: the
       interface table gives the new frame's line 0 the new set (Z and K[0]
       after a slot marker), but with a gap below 24 cycles that line is not
       ready, leaves unchanged and is counted in ``NOTREADY``. Line 1 (r = 1)
       is the first to use the new set.
     - medium
     - The interface document states that the new frame's first line is not
       ready after such a gap, and the first line that is corrected uses the
       new set.
     - Testbench run ``review``, directed test ``slot_frame``: slot marker on
       the new frame's first line at gap 0, every pixel against the
       reference model.
   * - Release 1.1, slot marker on the new frame's first line after an old
       line cut short: no outcome was given, and the specification's wording
       of a valid pre-slot line did not say when a line counts as complete,
       so lines 1 to 15 could be read as corrected against a mixed line.
     - medium
     - The interface document gives the outcome (r = 16, no slot correction
       until the next slot), and states that a line counts as complete when
       its last pixel is in stage 1 and that each gray level goes to the
       macro of its own line, so the copy does not depend on the gap.
     - Testbench run ``review``, directed test ``slot_frame``: complete and
       cut-short old lines at gap 0 with the slot on the frame start.
   * - Release 1.1, the bypass selected in the gap before the frame start
       (a request after the frame's last line): the documents did not say
       whether the old line's last cycles, still in the pipeline, leave from
       the corrected path.
     - medium
     - The interface document states that the source is chosen for each
       cycle in stage 0 and travels with it, and that the clamps close only
       after the last corrected cycle has left.
     - Testbench run ``review``, directed test ``slot_frame``: the domain
       request cleared so that the bypass is selected about 5 cycles into
       the gap.
   * - Release 1.1, ``rst_pix_n`` in the cycles between the old line and the
       frame start: "the first frame after the release uses the set that the
       reset leaves in force" was undefined, and that frame passes the
       bypass in any case.
     - medium
     - The interface document gives the outcome after the release: bypass
       until the planes are loaded and the domain is on, then the ring's
       last snapshot or the reset values.
     - Testbench run ``review``, directed test ``slot_frame``: a pixel reset
       of the minimum length in the gap.
   * - Release 1.1, index width: with the next-state r of 5 bits, r = 16
       reads ``decay[135:128]``, outside the 128-bit port, and gives an
       unknown value in four-state simulation for every pixel of an r = 16
       line.
     - low
     - The zone and r that select Z and K are 4 bits, so r = 16 reads K[0],
       which is never used (specification, section Pipeline).
     - Four-state reset check and the testbench runs on the patched RTL.
   * - Release 1.1, wording: the set was said to change "while the domain is
       off", which leaves out SUPPLY and SETTLE, and release 1.0 was said to
       read Z and K in stage 7, which would give 7 - g affected cycles.
     - low
     - The specification names the sequencer states, and release 1.0's read
       in the cycle in which the pixel is in stage 6 (6 - g cycles).
     - Directed test ``slot_frame`` on release 1.0's RTL: 6 - g wrong cycles
       for gaps 0 to 5, none at 6 and 7.
   * - Release 1.2, a pipeline stage for one control bit in a pixel lane of
       ``dmc_sw``, loaded on an enable through the spare mux, which must reset
       to 0 like ``valid`` and ``correct``. The plan gives a spare flip-flop
       the reset net of most flip-flops and calls it ``rst_sw_n``, but 5,669
       of the 6,098 flip-flops of the synthesized ``dmc_sw`` have no reset and
       hold their reset pin on the tie-high net, against 429 on ``rst_sw_n``.
       In the placed partition every spare flip-flop has its reset on a
       tie-high cell, one of which serves clusters 00, 01, 03 and 11. Built as
       the plan reads, the stage holds an unknown value through the edge under
       reset that RELEASE gives until its first enable, and where it feeds
       ``busy`` or ``rows_ready`` the unknown leaves through the clamps when
       they open. A register that must reset to 1, made by storing the
       complement between two spare inverters, fails in the same way. At the
       top the rule still finds the synchronized resets (377 against 303
       flip-flops for ``clk_ring``).
     - high
     - A spare flip-flop takes the reset tree of its clock that holds most
       flip-flops, counted through buffers, and a net driven by a tie cell is
       never counted (``rst_sw_n`` in ``dmc_sw``). It joins that tree at the
       reset pin net of its nearest flip-flop.
     - Floorplan check in CI (``spare-reset``: no spare flip-flop reset by a
       tie cell or by a net that resets no other flip-flop).
   * - Release 1.2, a fix in ``reg_ring`` that needs one more register, in
       the west hub, where ``reg_ring`` (680 flip-flops on ``clk_ring``)
       lies beside ``cfg_sync`` and ``pix_input`` (770 on ``clk_pix``). Each
       top cluster takes the clock of most flip-flops within its reach, so the
       plan bounds the distance to a cluster but not to a spare flip-flop of
       the clock that a fix needs. A placement of the top with 39 clusters
       gave 4 of them ``clk_ring``, and 300 of the 682 ring flip-flops lay
       more than 250 um from a spare flip-flop of their clock (943 um at
       most). A spare flip-flop of the other clock cannot serve, because a
       new clock wire takes it off its balanced tree and leaves its chain on
       two clocks without lockup latches. A gate more in the ring's address
       decode holds, since a spare gate serves either clock.
     - medium
     - A cluster holds a spare flip-flop for each clock that has flip-flops
       within 200 um of it, so every flip-flop has a spare flip-flop of its
       own clock within reach. A fix never moves a spare flip-flop to another
       clock.
     - Floorplan check (``spare-reach`` for each clock, ``spare-scan``), and
       the largest distances of the final layout in the release run record.
   * - Release 1.2, a fix at the far ends of the top's always-on region, and
       the figure of 250 um on the final layout. The planner reads the cells
       of the first global placement, before port buffers, repair, clock
       trees, hold buffers and the ECO rounds. At the top that placement left
       29 cells over the partition's outline, which no allowed place brings
       within 200 um, and the planner on that input had not ended after 25
       minutes. In the final ``dmc_sw`` every cell of the netlist lay within
       223 um of a cluster, but 18 repair buffers north of node row 0 lay up
       to 277 um away. A placement of the top left 60 cells of the netlist
       up to 318 um from a cluster, and 66 repair buffers up to 359 um. The
       plan does not say which cells the final figure counts, so the release
       run has no rule to judge it by. The top's count is set by the reach
       and not by 1%, about 40 clusters against the 13 planned.
     - medium
     - The top makes its clusters once placement and its repair are done.
       ``dmc_sw`` makes them after the first global placement with an aim of
       170 um, since clusters made later, alone or as a top-up, crowded its
       SRAM channels and global routing failed. The planner takes every port and the partition's
       pins, leaves out cells over the partition, and ends with an error
       where logic cannot be covered. The final figure counts every standard
       cell other than spares, ties, fillers, decap and diodes, repair and
       clock buffers included, to the centre of the nearest cluster. Every row
       counts as logic to come, every 20 um. The top's count is set by the
       reach, 57 clusters.
     - Floorplan check on the final layouts in ``make signoff``
       (``spare-reach``, at most 250 um), and the release run record.
   * - Release 1.2, a hold fix after tape-out with the spare
       ``sg13g2_buf_1``, which the plan names as the delay for hold. At the
       fast corner it takes 0.036 ns into a local load and 0.078 ns into
       23 fF (the kit's Liberty), so a fix of the 0.1 ns margin that the flow
       keeps at SRAM inputs needs a long wire to a far cluster and its
       inverters as well, and that wire costs about 0.4 ns of setup at the
       slow corner.
     - medium
     - Each cluster holds one ``sg13g2_dlygate4sd3_1`` (0.24 ns at the fast
       corner and 0.54 ns at the slow corner into 1 fF), with its input tied
       like the others. The four tie cells of a ``dmc_sw`` cluster hold its
       30 tied inputs.
     - Floorplan check in CI (each cluster's mix), and sign-off ``slack`` of
       the fixed layout.
   * - Release 1.2, a fix made the way release 1.1's change was, by the
       functional ECO, which placed new cells, tied constants with new tie
       cells, repaired with new buffers, cured antennas with new diodes and
       placed the fillers again. Each of these changes the base layers. The
       plan says that a fix joins spare cells in metal, but gives no way to
       make one and no check that the fixed layout keeps the release's
       cells, and sign-off's DRC and LVS pass a layout with new base layers.
     - medium
     - The plan states that a metal-only fix changes connections alone. It
       creates, removes, moves and resizes no instance (fillers and diodes
       included), takes constants from spare tie cells and cures antennas with
       jumpers. A check that compares the fixed layout with the release's
       instance by instance is not written yet.
     - Not covered.
   * - Release 1.2, a fix in the ``node_fetch`` channel or north of node row
       0 of ``dmc_sw``, served by a cluster on the other side of the row. The
       reach is a Manhattan distance, but no wire crosses a row of macros
       upright (they obstruct Metal1 to Metal4, and Metal5 runs east and
       west), so a leg goes round through a 20 um gap between macros, up to
       about 420 um longer than its Manhattan distance. In the placed
       partition 8 repair buffers north of row 0 had their nearest cluster
       across the row (191 to 201 um), and the nearest that no macro separates
       lay 256 to 266 um away.
     - low
     - Not changed. The reach stays a Manhattan distance, and the detour
       round a macro row is left to the fix's own timing.
     - Not covered: the floorplan check measures Manhattan distance.
   * - Release 1.2, a fix that takes one more signal out of ``dmc_sw``, or
       that reads an output of ``dmc_sw`` at the top. The new output needs a
       clamp in the always-on region, and the top's clusters hold no
       ``sg13g2_and2_1``. A spare ``nand2`` and ``inv`` give the function,
       but the isolation check and the power intent know the clamps as
       ``sg13g2_and2`` cells, and a top spare that reads a partition output
       ahead of its clamp turns unknown while VDD_SW is off.
     - low
     - Each top cluster holds one ``sg13g2_and2_1`` with both inputs tied,
       and the plan states that a top fix reads the partition's outputs
       behind the clamps and takes only spares of the top.
     - The four-state isolation check (``make check-isolation``) on the
       fixed netlists.
   * - Release 1.2, finding spares by name. Repair gave the 24 tie-high cells
       that it added for the spare flip-flops' resets in ``dmc_sw`` names
       such as ``spare_sw_01_sdfrbpq_1_1_51366``, which the spare prefix
       matches, so the spare list and the count take them for spares. The
       plan names the tie cells of both levels ``spare_sw_NN_tie_I`` (the
       top's are ``spare_aon_NN_tie_I``) and says that outputs stay open,
       where a spare flip-flop's output drives the next scan input. The list
       gives no spare flip-flop's clock, reset or place in its chain, which a
       fix at the top needs (a spare flip-flop that ends a chain must not
       become the first stage of a synchronizer).
     - low
     - The tie-high cells came from the reset fault above and are gone. Spares
       are still found by prefix, and the floorplan check fails on a cell
       that carries the prefix but is no spare (``spare-name``). The list of
       ``make views`` gives each spare flip-flop's clock, chain and place in
       the chain, and the plan names the top's tie cells and the flip-flops'
       outputs that feed their chain.
     - The spare list that ``make views`` writes for the integration notes,
       and the floorplan check in CI (``spare-name``, ``spare-count``).
   * - Release 1.2, the checks on a layout after a fix. A used spare keeps its
       name, so the floorplan check finds a spare input that is not tied and
       a cluster short of its mix, and the spare count per domain falls.
     - low
     - Not changed in release 1.2. Release 1.3's metal-only stage writes a
       list of the spares that it used, and the check reads it: a listed spare
       must sit on its listed nets and off its ties but for listed constants,
       an unlisted spare stays tied, and the reach of the unused spares is
       reported beside that of all spares.
     - ``make eco-layout-check`` on release 1.3's layouts, and its faulty
       case ``make spares-check-case`` (a used spare left off the list, a
       listed spare still on its tie).
   * - Release 1.3, a slot in the last row of a frame, then a frame start
       without a slot marker. The patched RTL loads r = 16 and leaves the
       first rows of the new frame uncorrected, but the reference model
       still carried r across the frame start and predicted a correction
       with K[1] and K[2]. The full testbench on the patched RTL failed on
       line 1 of such a frame.
     - high
     - The model's patch sets r to 16 at a line start with ``pix_i_frame``
       and without ``pix_i_slot``, for every line that reaches the
       partition, ready or not, as ``frame_timing`` does.
     - Testbench run ``frame_start``, which judges r from the pixels and
       fails on release 1.2's RTL and model (``make eco-bench-old``).
   * - Release 1.3, a read of ``ID`` at revision 1 in the four-state isolation
       check. Its own testbench holds the expected value 0xDC00 + ``LANES``,
       so the check on release 1.3's netlists would report a wrong ``ID``.
     - medium
     - The check takes the metal revision (``--revision``), and the checks on
       release 1.3's netlists give it 1.
     - ``make check-eco`` (isolation run on release 1.3's final netlists).
   * - Release 1.3, a failing read of ``ID`` in the testbench. The message
       gave the lane count from bits 7 to 0, which now hold the revision too,
       so a design with 5 lanes would be reported as one with 21.
     - low
     - Every ``ID`` read checks bits 7 to 4 against the model's revision
       first and names the metal revision, and the lane count comes from
       bits 3 to 0.
     - Every testbench run that reads ``ID``.
   * - Release 1.3, the decay value at a frame start without a slot marker.
       The specification said that a line with r = 16 reads K[0], but the
       line that ends the count reads the entry after the old count (K[1]
       after a slot in the last row).
     - low
     - The specification (section Pipeline) says which entry is read and
       that none of these values is used, since ``t_slot`` is low for that
       line.
     - Testbench run ``frame_start`` (no slot correction on such lines).
   * - Release 1.3, and earlier releases, a line that starts within the 12
       cycles after the partition can come on. The model counts it as
       unseen and drops it as a pre-slot line, while the RTL sees it whole
       when its release came first. If the next line is a frame start with a
       slot that opens the first corrected frame, the RTL corrects it with
       r = 0 and the model predicts r = 16. This was found by reading, and
       release 1.4 simulated it.
     - low
     - The RTL keeps the specification's rule, since a line reaches the
       partition from the edge that releases ``rst_sw_n``. The locked model
       is wrong in the 7 trials from 5 to 11 cycles after ``PWR_DELAY`` and
       stays so, as a listed miss with a row in ``signoff/pending``.
     - ``make bench-powerup`` (fails on the model, as listed),
       ``make bench-powerup-bad``.
