Release run of 1.5
==================

Release 1.5 changes the function at five port rules of release 1.4 and steps
the revision field of ``ID`` to 2 (0xDC25). Both levels are laid out again
from synthesis at release 1.4's outline, pins and pin order.

Faults and mends
----------------

Each fault was found at the ports of release 1.4 (RTL of 5f2148d) and has a
directed test in ``dmc_tb`` (verification document, section Directed tests
at the ports). The five tests, run alone on release 1.4's RTL with the
testbench of c52465f and the model's revision set back to 1, each failed
(``tools/bench.py`` with the simulator, seed 1):

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Test
     - First failure on release 1.4's RTL
   * - ``supply_pulse``
     - ``pwr_sw_en still high 8 clk_pix cycles after pwr_sw_good fell,
       expected low (STATUS 0084)``, pulse over 1 rising edge
   * - ``supply_abort``
     - ``pwr_sw_en still high 16 clk_ring and 8 clk_pix cycles after the CTRL
       write took effect, expected low (STATUS 0084)``
   * - ``lost_commands``
     - ``pixel data of input cycle 14418 fits none of 1 histories``, line 0 of
       the frame after the load, ``LOAD`` written 1.25 ring cycles before
       ``rst_pix_n``
   * - ``down_commit``
     - ``STATUS reads 0045, domain_on 1 116 cycles after pwr_sw_good was
       good, expected 0 for PWR_DELAY = 3000 cycles``
   * - ``planes_valid``
     - ``STATUS reads 0047, planes_valid 0 in a value taken 124 cycles after
       the frame start, expected 1``, ``LOAD`` after the last line of a
       corrected frame

The causes, all read in the RTL of release 1.4:

- A good flag high over two ``clk_pix`` edges or less never released the
  fault reset synchronizer, so ``supply_good`` never rose, and SUPPLY had no
  other exit. SUPPLY now also watches the pin through ``u_pin_sync`` and
  ends the power-up on a pin seen high and then low.
- SUPPLY also had no exit for a cleared ``domain_req``. It now goes to DOWN.
- ``rst_pix_n`` reset only the pixel side of the transfer, so a command still
  pending in the ring arrived with the first transfer after the release (a
  ``LOAD`` about 21 cycles after it, restarting the word count in the middle
  of the load). ``cfg_sync`` now drops the commands of that transfer.
- After a power-down whose DOWN and OFF lasted one cycle each, no transfer
  with the take flag started, and SETTLE counted the old ``PWR_DELAY``. OFF
  now waits while the last transfer found a committed snapshot waiting.
- A line held its node-row buffers until the next line start, so after a
  ``LOAD`` between frames the decoder had one free buffer and decoded row 1
  only after the frame start. A line now holds them until its last column.

With the mended RTL all twelve runs of ``make bench`` pass, and ``make
bench-powerup`` gives the same 7 model-only differences as before.

The documents' new bounds (interface document, section Power switch and
others) were derived from the RTL and measured on the mended RTL with a
scratch testbench kept outside the repository, at ``LANES`` of 5:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Bound
     - From the RTL
     - Measured
   * - Fall of ``pwr_sw_good`` to ``pwr_sw_en`` low, SUPPLY to DRAIN
     - fourth ``clk_pix`` edge, fifth in a setup window
     - 4 edges in 80 of 80 trials; of 200 pulses, 42 that spanned no edge
       unseen, 158 seen at 4 edges
   * - Rise of ``pwr_sw_good`` to clamps open
     - edge ``PWR_DELAY`` + 6 (1 for ``PWR_DELAY`` of 0)
     - 7, 7, 8, 13, 70 and 262 edges for ``PWR_DELAY`` 0, 1, 2, 7, 64 and
       256 (120 trials)
   * - Node rows 0 and 1 ready
     - 381 cycles after the clamps open, 383 after the last load word
     - exactly 381 and 383; 400 to 436 with a ``COMMIT`` waiting; at most
       570 with frame starts during row 0
   * - Trigger to ``pwr_sw_en`` low
     - transfer 15, frame start 12, frame end 14, idle 4,110 edges
     - the same in 40 of 40 trials
   * - Shortest pacing
     - line 0 and the last band with blanking 194 cycles each
     - 194 passes and 193 fails, in both places
   * - Commands lost after the release of ``rst_pix_n``
     - idle cycle up to the third ``clk_ring`` edge
     - always lost up to edge 2, 22 of 45 at edge 3, always carried from
       edge 4 (450 trials)

Run 42
------

The layouts were built by ``make`` at eight threads in a clone of the
project, with the build folder kept from stage to stage, and the sign-off
command judged them there:

1. Commit a55156f: synthesis and layout of both levels, then ``make -k
   signoff SIGNOFF_FLAGS=--record``. ``dmc_sw`` gave SIGNOFF PASS (28
   checks). The top failed one item of ``constrained``: in the shift mode
   ``pwr_sw_good`` had no input delay, since ``u_pin_sync`` takes the pin
   into a flip-flop. ``check-isolation`` read ``ID`` with revision 1 and
   failed on the new revision. The run was stopped in the own checks.
2. Commit 5c51b7b held ``u_pin_sync``'s input high in test mode instead. The
   top's placement moved: global routing left 5,518 gcell edges over
   capacity near the plane store's return multiplexer, and detailed routing
   still had 761 violations after ten iterations (448 shorts on Metal5),
   where a55156f's top had routed clean in three minutes. The run was
   stopped.
3. Commit 9982017 takes a55156f's RTL again and bounds ``pwr_sw_good`` in
   the shift constraints, which the layout does not read. The top was
   synthesized and laid out again, with the flow's figures of step 1 (setup
   +0.127 ns, hold +0.122 ns after one closing round), and routed clean.
   ``dmc_sw`` was not laid out again. A make call with four threads redid
   its floorplan, power grid and part of its placement before it was
   stopped; the call at eight threads that followed redid the same three
   stages, and the placed database came out equal in content, so no later
   stage ran.
4. Commit 6352f28 commits step 1's sign-off record, whose figures belong to
   the same layouts. ``signoff run signoff/dmc_sw.toml --release``: SIGNOFF
   PASS, 29 checks, ``record`` 20 of 20 within the record (51 minutes beside
   the top's run). The top's first release run started before the
   partition's had ended, so its ``levels`` check found no run of
   ``dmc_sw``'s own, and ``drc`` and ``lvs`` then looked inside the
   partition, where the off-grid rule flags 8,192 pin edges of the kit's
   SRAM layouts; ``record`` found two more exceptions and four more excepted
   endpoints than at a55156f (the shift bound). Commit 80da1da renews those
   figures by a run of the ``exceptions`` and ``constrained`` checks with
   ``--record``.
5. Commit 80da1da: ``signoff run signoff/dmc_top.toml --release`` after the
   partition's run: SIGNOFF PASS, 32 checks, ``record`` 21 of 21 within the
   record (32 minutes).
6. ``make -k checks check-pins check-pins-bad layout-check-final
   spares-check-case ir-sum-bad bench-powerup-bad``, ``make check-own``,
   ``make views views-check-bad``, ``make equiv-final equiv-final-bad`` and
   ``make layout-images`` on the same build, and the commands of ``make
   ir-fast`` by hand, its two ``--only power,ir`` runs beside the top's
   release run and its two ``ir_sum`` lines after it. Every one passed but
   ``layout-check-final`` and ``spares-check-case`` (section Own checks).
   Flat timing over both levels +0.120 ns setup and +0.105 ns hold; clock
   trees within 2.600 ns and 0.444 ns skew (slow) and 1.144 ns and 0.264 ns
   (fast); idle power 9.4%; IR over both levels at 1.25 times peak 0.86%,
   1.19% and 1.40% (typical) and 0.85%, 1.18% and 1.39% (fast). Each mode's SDC read
   back unchanged, the top's timing models lie within 12, 5 and 3 ps of
   flat timing at the slow, typical and fast corners, and ``spares.csv``
   lists 1,260 spare and tie cells on VDD_SW and 757 on VDD_AON. The
   budgets' origin lies within 0.4 ps of the mean clock arrival at the slow
   corner, and 10.9 and 14.5 ps later (``clk_pix``) and 12.8 and 18.8 ps
   earlier (``clk_ring``) at the typical and fast corners. Both final
   netlists are equal to the RTL, and the top's differs from RTL whose
   revision reads 3.

The report lines of steps 4 and 5 stand in
``runs/signoff/release_run_1_5.txt``.

Own checks
----------

Every own check passed but the floorplan check on the final layouts
(``make layout-check-final``), which failed one rule::

    FAIL spare-mix: dmc_sw: cluster 50 spreads over 68.6 um, at most 60

Cluster 50's 20 cells lie from x = 1,013.8 um (``spare_sw_50_sdfrbpq_1_0``)
to x = 1,065.6 um plus the width of ``spare_sw_50_sdfrbpq_1_1``, at y =
1,202 to 1,210 um. The cause was not read. ``spares-check-case`` fails with
it, since its faulty copy of the layouts expects exactly its own three
failures and now finds spare-mix as well. The same script on the placed
levels (``make layout-check``, a CI step), run by hand on run 42's
``3_place`` databases, fails the same rule, so CI's layout step fails too.
All three are listed misses in ``signoff/pending``. Every
other rule of the floorplan check passed: utilization 62.6% over the top's
core, ``dmc_sw`` density 59.8%, spares 1.06% of ``dmc_sw`` (63 clusters,
largest distance 226.1 um) and 3.15% of the top (53 clusters, 239.6 um).

``make bench-powerup`` keeps its listed miss (7 of 19 trials differ from the
model, 0 break the rule), and ``bench-powerup-bad`` fails on its faulty
partition as it must (8 trials break the rule).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (run 42)
   * - ``build/pnr/dmc_sw/6_final.def``
     - ``635151a4da4494f98fc02c30fed2706e67e3990d36c5f977912ac6bc8046bcc8``
   * - ``build/pnr/dmc_top/6_final.def``
     - ``cfe73e30eaf11426b4c23e00182b4dae223ff2e6de8b6a18adc61e81c0c1b9d7``
   * - ``build/pnr/dmc_sw/6_final.v``
     - ``a57eef66ec20caa29a3bd4779553b3db7e8f3890fa49aaaf0d47d6c88fa96cb2``
   * - ``build/pnr/dmc_top/6_final.v``
     - ``6dbb4edec41a65e3cf27c5bcc7b7abda72a5a14fa3176fc5e1aae09271e7c22b``

The closing rounds, from ``runs/runs.csv`` (rows run_42):

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Setup, hold (flow)
   * - ``dmc_sw``
     - extracted route
     - -0.232, +0.063 ns
   * - ``dmc_sw``
     - rounds 1 and 2
     - +0.114, +0.104; +0.120, +0.105 ns
   * - ``dmc_top``
     - extracted route
     - -0.623, +0.083 ns
   * - ``dmc_top``
     - round 1
     - +0.127, +0.122 ns

The closing stage ended after two rounds at ``dmc_sw`` and one at the top.
Sign-off read ``dmc_sw`` at +0.121 ns and the top at +0.128 ns, within 1 ps
of the flow's last reading.

Against release 1.4
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (run 42)
     - Release 1.4 (run 41)
   * - Setup slack, ``dmc_sw``, top, flat
     - +0.121, +0.128, +0.120 ns
     - +0.118, +0.277, +0.159 ns
   * - Hold slack, ``dmc_sw``, top, flat
     - +0.105, +0.139, +0.105 ns
     - +0.113, +0.108, +0.109 ns
   * - Placed cells, ``dmc_sw`` and top
     - 94,715 and 19,715
     - 91,198 and 20,436
   * - Power at the workload's peak, typical corner (top with the
       partition, ``dmc_sw``)
     - 158.65 and 115.08 mW
     - 153.84 and 110.73 mW
   * - ``clk_pix`` skew, slow and fast
     - 0.444 and 0.264 ns
     - 0.449 and 0.270 ns
   * - Wire length, ``dmc_sw`` and top
     - 5.846 m and 3.374 m
     - 5.387 m and 3.307 m

The partition's RTL changed by one flip-flop, yet its layout came out with
3.9% more cells and 8.5% more wire than release 1.4's, and the top's
setup margin is half of release 1.4's; both are inside release 1.4's
targets, which count from release 1.3.

Not run
-------

The kit's extra DRC rules, the stricter antenna deck and the density rules
(``runs/drc_extra.rst`` holds release 1.4's), ``make timing-gap``, a CI dry
run, and a build from a clean checkout with an empty build folder.
