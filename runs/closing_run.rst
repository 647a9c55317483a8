Closing run
===========

The closing run is run 30: ``make -k signoff SIGNOFF_FLAGS=--record`` from a
clean checkout of commit 7437dab with an empty build folder, 51 minutes on
the build machine at ``TOOL_THREADS`` = 8. It synthesized both levels, laid
them out to GDS, ran the sign-off command at ``dmc_sw`` and then at
``dmc_top``, and then the project's own checks. ``runs/signoff.csv`` is the
record that it wrote. The report lines of both levels stand in
``runs/signoff/closing_run.txt``::

    SIGNOFF PASS dmc_sw: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS dmc_top: 31 passed; not applicable: frozen, faults, record

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
   * - ``check-xreset``
     - PASS on the RTL and on both final netlists: no output unknown in 400
       pixel and 64 ring cycles after the resets
   * - ``check-isolation``
     - PASS on both final netlists with every net of ``u_sw`` forced
       unknown: nothing unknown after the resets, 30,597 output cycles
       (141,120 pixels) against the model without a mismatch, one frame of
       48 lines with 9 ring writes
   * - ``check-scan``
     - PASS: 12 chains of 502 to 503 flip-flops in ``dmc_sw``, 20 chains of
       341 to 576 over the top, each shifting in exactly its length
   * - ``check-tm2``
     - PASS: no shape on TopMetal2 in either GDS
   * - ``check-upf``
     - PASS on the synthesized and final netlists: 180 of 180 partition
       output bits clamped, enabled from ``iso_en`` through one inversion
   * - ``check-flat``
     - PASS: setup +0.078 ns (slow), hold +0.026 ns (fast), both levels flat
   * - ``check-clock-tree``
     - PASS: ``clk_pix`` 2.198 to 2.651 ns (skew 0.453 ns) at the slow
       corner, 0.923 to 1.233 ns (skew 0.310 ns) at the fast one
   * - ``check-idle-power``
     - PASS: 11.515 mW idle against 128.314 mW at full load, 9.0%
   * - ``check-bad``, ``check-own-bad``
     - every check failed on its faulty input with its own verdict

After the run, ``make views`` wrote the hand-off views from its final
databases and sign-off's parasitics and read them back: the LEF's 444 pins
match the DEF, the GDS has one top cell of 3,300 x 2,060 um, and the timing
models' 1,736 arcs a corner lie within +0.012 ns (slow), +0.004 ns (typical)
and +0.003 ns (fast) of flat timing. ``make views-check-bad`` failed on each
of its three faulty views. ``make layout-images`` drew the pictures in
``runs/``.

The floorplan check read the same layouts at 59.8% utilization placed and
61.5% final (``scripts/check_floorplan.py --stage 6_final``).

What came before
----------------

A first closing run at commit 57a9370 (run 29's flow) gave SIGNOFF PASS at
``dmc_sw`` and failed ``gatesim`` at the top: two of four random starts of
the final netlist's ``reload`` run saw ``plane_ready`` low during a load.
The clamps opened one cycle before the partition's first clock edge under
reset, so a request flip-flop that the simulation started at 1 reached the
plane store (``runs/rtl_freeze.rst``). Its own four-state checks could not
run, because ``make signoff`` had not yet written the final netlists that
they read, and the checks now wait for them. Run 30 followed both fixes.

Not run
-------

The release run (``signoff run --release`` from a clean checkout of a
release commit) was not made. The kit's extra DRC rules ran on the final
``dmc_sw`` GDS, whose DEF equals run 30's, and found no error in the
extended rule set; the off-grid check flagged 7,168 edges of Metal1 pin
shapes. On the top's GDS of run 30 they were still running when this record
was written.
