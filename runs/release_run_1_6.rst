Release run of 1.6
==================

Release 1.6 is a base-layer revision with release 1.5's function: the RTL,
the synthesized netlists and ``ID`` (0xDC25) are release 1.5's. Both levels
are laid out again from those netlists at release 1.5's outline, pins and
pin order.

What release 1.5 missed
-----------------------

CI failed on release 1.5 (80da1da) in two steps, both read from its log and
then on run 42's layouts:

- The route check of the top found one unconstrained endpoint,
  ``u_power_seq.u_pin_sync.meta`` (D), in the functional constraints.
  ``pwr_sw_good`` had a ``set_max_delay`` bound and no input delay, so the
  timer gave the synchronizer's first flip-flop no clocked start and counted
  its D pin unconstrained, although the bound timed the path (7.43 ns of
  slack on run 42's top). Commit 709815d adds ``set_input_delay 0.0 -clock
  clk_pix`` on the pin in the functional, domain-off and shift constraints;
  the bound still replaces the clock's setup check and the hold check stays
  false. A sign-off run of ``constrained``, ``crossings``, ``exceptions``,
  ``sdc`` and ``slack`` on run 42's top with these constraints passed, and
  ``crossings`` still takes the pin as the declared crossing.
- The floorplan check of the placed levels, and with it the faulty case of
  the spare check, found cluster 50 of ``dmc_sw`` spread over 68.6 um (at
  most 60). Clusters 50, 51 and 52 were planned at y = 1,210 um, in the one
  row left between the halo of the top SRAM row (from y = 1,217.1 um) and
  the rows that those SRAMs' capture registers take; the legalizer spread
  them along that row (68.6, 53.8 and 52.3 um).

Runs
----

Each layout was built by ``make`` at eight threads in the project's own
checkout, from a copy of run 42's build folder, so that synthesis was not
run again (its inputs are unchanged); every layout stage ran again.

1. Commit 4ffdf61 kept every planner place whose cluster footprint met a
   keep-out, the core's edge or the capture rows out of the planner. With
   no place left in the strip north of the top SRAM row, the planner made
   70 clusters, 20 of them in the channel between the two upper SRAM rows.
   Setup was +0.299 ns after placement and +0.646 ns after the tree, but the
   incremental global route left overflow near (1,713, 1,224) um, setup was
   -0.683 ns at global route and -1.071 ns on the extracted route (run 42:
   -0.232 ns), with 1.5 ns gate delays on input paths detoured round the
   channel. The run was stopped in the closing stage.
2. Commit 8d01445 keeps the planner as it was, which gives run 42's 63
   places, and moves each cluster's footprint (33.6 by 11.3 um) by the
   least distance out of every macro's halo, of the three rows beyond an
   SRAM's halo on the side of its read pins, and into the core. Clusters 50
   to 52 start at y = 1,190.7 um. The placed ``dmc_sw`` had its widest
   cluster at 50.9 um and setup +0.138 ns (run 42: +0.010 ns); the tree
   +0.164 ns, global route -0.358 ns, the extracted route -0.208 ns. The
   first closing round ended at setup +0.122 ns but hold -0.269 ns at the
   slow corner, from ``u_node_rows.data_in[50]`` to ``A_DIN[18]`` of
   ``u_node_rows.g_buffer[0].g_bank[1].u_high``, so the round was dropped
   and the routed database, at -0.208 ns, stood. The round, run again by
   hand on a copy of that database with its candidate kept, showed the
   cause: of the 13 clock raise buffers, ``clock_raise_buffer_1``, meant to
   delay that SRAM's clock chain at (1,533, 1,183) um, had been legalized
   at (1,541, 1,357) um, across the SRAM row, and its wires made the SRAM's
   clock 0.85 ns later (1.437 to 2.286 ns).
3. Commit 880361e legalizes the raise buffers at once and takes out any that
   stands more than 25 um from its leaf driver. The same round on the same
   copy took 1 of 12 buffers out and ended at setup +0.122 ns and hold
   +0.099 ns. Since the setting lies in the common settings, every stage of
   ``dmc_sw`` ran again and came out as in step 2 up to the closing stage,
   whose three rounds gave +0.122/+0.099, +0.123/+0.100 and +0.123/+0.100
   ns. The views were written from that database, and the top was laid out
   from its floorplan on: setup +0.657 ns after placement, +0.514 ns after
   the tree, -0.470 ns at global route, -1.769 ns on the extracted route, and
   +0.035/+0.086, +0.090/+0.087 and +0.158/+0.087 ns after its three
   closing rounds. ``make ci-layout`` (route check, sign-off's early checks
   and the floorplan check of the placed levels) passed.

Sign-off
--------

4. ``signoff run signoff/dmc_sw.toml --release`` on 880361e's successor
   3510726 (a document only): 28 checks passed and ``record`` failed on one
   figure, the wire length of 5.569 m against run 42's 5.846 m (within
   0.117 m). The record was renewed by ``--only`` runs with ``--record``: at
   ``dmc_sw`` ``placement``, ``routing`` and ``slack``; at the top
   ``placement``, ``routing``, ``slack``, ``power``, ``constrained`` and
   ``exceptions``, in a second clone of the same commit on the same build
   folder, whose ``dmc_top`` rows were taken into the project's file. The
   partition's power stays run 42's 115.08 mW in the record (run 43: 114.66
   mW). Commit 6a9d872 holds the renewed record.
5. Commit 6a9d872: ``signoff run signoff/dmc_sw.toml --release``: SIGNOFF
   PASS, 29 checks, ``record`` 20 of 20 (53 minutes); then
   ``signoff run signoff/dmc_top.toml --release``: SIGNOFF PASS, 32 checks,
   ``record`` 21 of 21 (27 minutes).
6. On the same build, at eight threads: ``make ci-layout`` (after step 3),
   ``make -k equiv-final check-pins layout-check-final check-bad
   check-own-bad-timing floorplan-check-case check-pins-bad ir-sum-bad
   spares-check-case equiv-final-bad bench-powerup-bad timing-gap-bad``,
   ``make -k checks``, ``make layout-images``, ``make -k check-own views
   views-check-bad``, and the commands of ``make ir-fast`` by hand (its two
   ``--only power,ir`` runs at four threads beside the partition's release
   run, its two ``ir_sum`` lines after the top's). Every one passed.

Figures of those runs:

- Setup +0.122 ns at ``dmc_sw``, +0.156 ns at the top and +0.122 ns flat;
  hold +0.100, +0.108 and +0.087 ns.
- Placed cells 92,061 and 20,401; cell area 1,276,392 and 433,154 um2;
  wire 5.569 and 3.260 m; utilization 62.4% over the top's core and
  ``dmc_sw`` density 59.0%.
- Power at the workload's peak, typical corner: 158.01 mW for the top with
  the partition, 114.66 mW for ``dmc_sw``; fast corner 192.95 and 140.85
  mW. Idle power 9.2% (12.19 of 131.99 mW), with no partition clock edge in
  the idle window.
- IR drop, typical corner: top 0.68% (VDD_AON), 0.77% (VDD_SW), 0.97%
  (VSS), ``dmc_sw`` 0.08% and 0.12%; over both levels at 1.25 times peak
  0.85%, 1.05% and 1.36%. Fast corner: top 0.67%, 0.78% and 0.98%,
  ``dmc_sw`` 0.07% and 0.11%, over both levels 0.84%, 1.06% and 1.36%.
- ``clk_pix`` over both levels: 2.007 to 2.465 ns (skew 0.459 ns) at the
  slow corner, 0.844 to 1.110 ns (0.265 ns) at the fast corner.
- Spares: ``dmc_sw`` 63 clusters, 1,008 spares (1.09%), largest distance
  225.4 um, widest cluster 50.9 um; top 54 clusters, 609 spares (3.10%),
  242.2 um, widest 50.4 um. ``spares.csv`` lists 1,260 spare and tie cells
  on VDD_SW and 771 on VDD_AON.
- Views: each mode's SDC read back unchanged; the top's timing models lie
  within 12, 5 and 4 ps of flat timing at the slow, typical and fast
  corners. The budgets' origin lies within 0.2 ps of the mean clock arrival
  at the slow corner, and 9.1 and 15.9 ps before it for ``clk_pix``, 8.4
  and 14.5 ps before it for ``clk_ring``, at the typical and fast corners.
- Mutants: top 27 of 30 and 20 of 20, ``dmc_sw`` 30 of 30 and 20 of 20;
  coverage 99.5% and 98.2% at the top, 100% and 100% in ``dmc_sw``.
- Both final netlists are equal to the RTL, and the top's differs from RTL
  whose revision reads 3.

The report lines of steps 4 and 5 stand in
``runs/signoff/release_run_1_6.txt``.

Against release 1.5
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (run 43)
     - Release 1.5 (run 42)
   * - Setup slack, ``dmc_sw``, top, flat
     - +0.122, +0.156, +0.122 ns
     - +0.121, +0.128, +0.120 ns
   * - Hold slack, ``dmc_sw``, top, flat
     - +0.100, +0.108, +0.087 ns
     - +0.105, +0.139, +0.105 ns
   * - Placed cells, ``dmc_sw`` and top
     - 92,061 and 20,401
     - 94,715 and 19,715
   * - Power at the workload's peak, typical corner (top with the
       partition, ``dmc_sw``)
     - 158.01 and 114.66 mW
     - 158.65 and 115.08 mW
   * - ``clk_pix`` skew, slow and fast
     - 0.459 and 0.265 ns
     - 0.444 and 0.264 ns
   * - Wire length, ``dmc_sw`` and top
     - 5.569 m and 3.260 m
     - 5.846 m and 3.374 m

The same netlists with the same 63 cluster places came out with 2.8% fewer
cells and 4.7% less wire in ``dmc_sw``; the top holds 686 more placed cells
(3.5%) and one more spare cluster, and its hold margin is 31 ps smaller.
Both stay inside release 1.4's targets, which count from release 1.3.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (run 43)
   * - ``build/pnr/dmc_sw/6_final.def``
     - ``3a8ad23a5691d5d256f12c80ad8759531359166d7a3e55fcd081f146bc6338c6``
   * - ``build/pnr/dmc_top/6_final.def``
     - ``7e6c6ff015f2cd23dee2e569e16b5593a5cb60edcd4f51efc65ab4a2d643d7d9``
   * - ``build/pnr/dmc_sw/6_final.v``
     - ``1db5479529c102bd5ddf9ffa6ac1138dc7b39694a98126a3cecc64312a49320d``
   * - ``build/pnr/dmc_top/6_final.v``
     - ``8938687df6cb23d191b9874c6712369d6194d9a17ab025fbf41a9dedc3b47c83``

The stages' figures are the rows run_43 of ``runs/runs.csv``.

Not run
-------

The kit's extra DRC rules on the top's GDS, the stricter antenna deck, the
density rules and ``make timing-gap``. The extra rules on ``dmc_sw``'s GDS
ran by hand and found no error in the drawing (``runs/drc_extra.rst``).

CI dry run
----------

``.ci/run`` of commit 6a9d872 in a fresh clone with an empty build folder
and no HOME, at eight threads, beside the top's views and own checks:
6 steps passed, 0 failed, exit status 0, in about 70 minutes. Synthesis and
the layouts came out with the figures above (route check ``dmc_sw`` +0.123
and +0.100 ns, top +0.158 and +0.087 ns). ``lock`` was not applicable in
that clone, which has no lock folder beside it; it passed in the release
run.
