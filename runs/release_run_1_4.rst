Release run of 1.4
==================

Release 1.4 is a base-layer revision with release 1.3's function. Release
1.3's change is merged into the RTL, the model and the testbench, and both
levels are laid out again from synthesis at release 1.3's outline, pins and
pin order. The flow takes its parasitics from OpenROAD's extractor with the
kit's rules and the technology LEF's via resistances, and reads its
constraints again on the extracted wires (physical design document, section
Timing in the flow and at sign-off). No RTL was changed for timing (design
review document, Release 1.4).

Its release run is run 41, made from a clean checkout of commit 5f2148d
with an empty build folder, at ``TOOL_THREADS`` = 8:

1. ``make -k signoff SIGNOFF_FLAGS=--record``: synthesis and layout of both
   levels, the sign-off command at both levels, the fast-corner IR runs and
   the own checks with their faulty cases: 1 hour 52 minutes, exit status 2.
   Every step passed but ``check-isolation`` (below). It wrote
   ``runs/signoff.csv`` anew. The kit's DRC decks of ``runs/drc_extra.rst``
   ran beside it on another checkout.
2. ``signoff run --release`` on ``dmc_sw`` and ``dmc_top`` side by side,
   each with its own ``--out``, on the files of step 1: 40 minutes (beside the decks and a CI trial), exit
   status 0 each.
3. ``make views`` and ``make views-check-bad``, ``make equiv-final`` (both
   final netlists against the RTL, spares included) and ``make
   equiv-final-bad`` (the top's final netlist against RTL whose revision
   reads 2, which must differ): exit status 0 each. Each mode's SDC read
   back unchanged, the top's timing models lie within 14 ps of flat timing at
   the slow corner (6 and 4 ps at the typical and fast corners), and
   ``spares.csv`` lists 1,160 spare and tie cells on VDD_SW and 804 on
   VDD_AON. The budgets' origin lies within 0.3 ps of the mean clock arrival
   at the slow corner for both clocks, and 19.1 and 28.5 ps later than it for
   ``clk_pix`` at the typical and fast corners.
4. ``make bench-powerup``: fails on the locked model in the 7 trials from 5
   to 11 cycles, as listed in ``signoff/pending``, and keeps the
   specification's rule in all 19.
5. ``make timing-gap`` on the layouts and sign-off reports of step 1: exit
   status 0, 400 rows. The flow's timing lies within 10 ps of sign-off's on
   all 400 endpoints (median -0.6 ps at ``dmc_sw``, from -2.3 to +1.2 ps,
   and -0.7 ps at the top, from -2.2 to +0.7 ps). The router's own
   extraction, as the flow took it up to release 1.3, reads the same
   endpoints from -111.9 to +57.2 ps at ``dmc_sw`` (3 of 200 within 10 ps)
   and from -200.9 to +96.9 ps at the top (106 of 200).

The report lines of step 2 stand in ``runs/signoff/release_run_1_4.txt``::

    SIGNOFF PASS dmc_sw: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS dmc_top: 32 passed; not applicable: frozen, faults

Isolation check
---------------

``check-isolation`` failed in step 1 on three registers of the plane store,
``u_plane_store.g_macro[3].u_sram.read_data[32]`` to ``[34]``::

    FAIL xsim_isolation: dmc_top/6_final.v + dmc_sw/6_final.v: 3 unknown
    after the resets (3 registers), first
    u_plane_store.g_macro[3].u_sram.read_data[32]$_DFFE_PP_ at 304.0 ns

These registers have no reset. Their ``RESET_B`` pins sit on a tie-high
that load repair had buffered (``load_slew33747``, an ``sg13g2_buf_2``
behind ``sg13g2_tiehi _12423_``), and the check took a reset pin as tied
only when a tie cell drove it directly. It therefore held the registers to
a reset that they never get, and flagged them when they were first read
from a macro that had not yet been written. A simulation of the same
netlists with the registers' pins printed showed ``RESET_B`` at 1 and the
outputs unknown from the start, as for the same bits of every other macro.
Commit 4c7a299 makes the check follow buffers back to a tie cell. The check
at that commit, run on netlists written from the same final databases (equal
by SHA-256 to run 41's), passed: nothing unknown after the resets, 141,120
bypass pixels equal to the model. The check's faulty cases still fail, and
the rule for a buffered tie has no faulty case of its own.

Layouts
-------

The DEFs of run 41 equal those of two earlier builds of the same flow on
this machine, so the run repeats exactly at eight threads:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (run 41)
   * - ``build/pnr/dmc_sw/6_final.def``
     - ``d4794003cdd26555c483bf8b4371340ba9a786c3ea4bb58fb10c2f0e068a0ca8``
   * - ``build/pnr/dmc_top/6_final.def``
     - ``6722a97a5419cd741b7c0364cf12c9ec7079e8f6858c3c654bf84d539bd0db15``
   * - ``build/pnr/dmc_sw/6_final.v``
     - ``bac2f58288843ae05734961e0e244fb9c640d12da52b8cef669fd982c06f5daf``
   * - ``build/pnr/dmc_top/6_final.v``
     - ``6baf501821188104e9e300f651defa49089c66594df2896c2abf15aaaaa0eb62``

The layout pictures in ``runs/`` and the decks of ``runs/drc_extra.rst`` were
made from a build of commit a78715c just before the release run, whose DEFs
equal these.

The closing rounds, from ``runs/runs.csv`` (rows run_41):

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Setup, hold (flow)
     - Nets routed again
   * - ``dmc_sw``
     - extracted route
     - -0.040, +0.055 ns, 13 limits
     -
   * - ``dmc_sw``
     - rounds 1 to 3
     - +0.114, -0.026; +0.118, +0.108; +0.118, +0.108 ns
     - 916, 142, 36
   * - ``dmc_top``
     - extracted route
     - -0.427, +0.079 ns, 8 limits
     -
   * - ``dmc_top``
     - rounds 1 to 3
     - +0.015, +0.111; +0.278, +0.108; +0.277, +0.109 ns
     - 1,228, 115, 20

The partition's first round left 26 ps of hold at an SRAM address pin,
which the second round repaired (physical design document, section
Routing). The top's first round gave its macro 1 clock pin a stronger
driver. Sign-off read ``dmc_sw`` at +0.118 ns and the top at +0.277 ns,
within 1 ps of the flow's last reading at each level.

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 41)
     - Release 1.3 (run 40)
   * - Setup slack, ``dmc_sw``, top, flat
     - +0.118, +0.277, +0.159 ns
     - +0.019, +0.152, +0.014 ns
   * - Hold slack, ``dmc_sw``, top, flat
     - +0.113, +0.108, +0.109 ns
     - +0.104, +0.122, +0.103 ns
   * - Flow minus sign-off on the 200 worst setup endpoints of each level
     - ``dmc_sw`` median -0.6 ps (-2.3 to +1.2), top -0.7 ps (-2.2 to
       +0.7)
     - ``dmc_sw`` median -33.6 ps (-98.9 to +54.3), top +6.5 ps (-110.9 to
       +44.4)
   * - Placed cells, ``dmc_sw`` and top
     - 91,198 and 20,436
     - 92,270 and 20,238
   * - Power at the workload's peak, typical corner (top with the
       partition, ``dmc_sw``)
     - 153.84 and 110.73 mW
     - 157.84 and 114.23 mW
   * - Idle power
     - 9.6%
     - 9.0%
   * - Static IR over both levels at 1.25 times peak, typical and fast, worst
       rail (VSS)
     - 1.37% and 1.36%
     - 1.34% and 1.34%
   * - ``clk_pix`` skew, slow and fast
     - 0.449 and 0.270 ns
     - 0.424 and 0.207 ns
   * - Wire length, ``dmc_sw`` and top
     - 5.387 m and 3.307 m
     - 5.757 m and 3.230 m

The commits after 5f2148d fix the isolation check, correct the deck
targets' run folder, require OpenROAD in CI, and add documents, pictures
and run records; none changes a layout.
