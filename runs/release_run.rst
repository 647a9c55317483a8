Release run
===========

Release 1.0 is commit 1c6fe20. Its release run is run 31, made from a clean
checkout of that commit with an empty build folder, on the build machine at
``TOOL_THREADS`` = 8:

1. ``make -k signoff SIGNOFF_FLAGS=--record``: synthesis, layout of both
   levels to GDS, the sign-off command at ``dmc_sw`` and then at
   ``dmc_top``, and the project's own checks with their seen-to-fail cases;
   51 minutes, exit status 0. It wrote ``runs/signoff.csv`` again, equal to
   the closing run's line for line.
2. ``signoff run signoff/dmc_sw.toml --release`` and ``signoff run
   signoff/dmc_top.toml --release``, each with its own ``--out``, on the
   files of step 1; 18 minutes side by side, exit status 0 each.
3. ``make views`` and ``make views-check-bad`` on the final databases of
   step 1.

The report lines of both levels stand in ``runs/signoff/release_run.txt``::

    SIGNOFF PASS dmc_sw: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS dmc_top: 32 passed; not applicable: frozen, faults

With ``--release`` the ``record`` check runs too: it compared the committed
``runs/signoff.csv`` with the run's figures and passed (20 items at
``dmc_sw``, 21 at ``dmc_top``). ``signoff/pending`` is empty.

Against the README
------------------

Every figure of the README's table was compared with the release run, and
each is equal to it:

.. list-table::
   :header-rows: 1

   * - Figure
     - README (closing run, 7437dab)
     - Release run (1c6fe20)
   * - Setup slack, top and ``dmc_sw`` (sign-off ``slack``)
     - +0.143, +0.204 ns
     - +0.14294, +0.20372 ns
   * - Hold slack, top and ``dmc_sw``
     - +0.124, +0.108 ns
     - +0.1243, +0.10774 ns
   * - Flat setup and hold (``check-flat``)
     - +0.078, +0.026 ns
     - +0.078, +0.026 ns
   * - Throughput, latency
     - 100%, 12 cycles
     - 100%, 12 cycles
   * - ``clk_pix`` insertion, slow corner
     - 2.198 to 2.651 ns, skew 0.453 ns
     - 2.198 to 2.651 ns, skew 0.453 ns
   * - ``clk_pix`` insertion, fast corner
     - 0.923 to 1.233 ns, skew 0.310 ns
     - 0.923 to 1.233 ns, skew 0.310 ns
   * - Idle power (``check-idle-power``)
     - 11.515 of 128.314 mW, 9.0%
     - 11.515 of 128.314 mW, 9.0%
   * - Power, top and ``dmc_sw`` (typical corner)
     - 153.8, 111.3 mW
     - 153.76, 111.34 mW
   * - Die area
     - 6.798 mm2
     - 6.798e+06 um2
   * - Isolation on the final netlists
     - nothing unknown, 141,120 pixels equal
     - nothing unknown, 141,120 pixels equal
   * - Scan chains
     - 12 in ``dmc_sw``, 20 over the top
     - 12 of 502 to 503, 20 of 341 to 576 flip-flops
   * - Mutants
     - top 27 of 30 and 20 of 20, ``dmc_sw`` 29 of 30 and 20 of 20
     - the same survivors: top 11, 18 and 25, ``dmc_sw`` 8

The IR-drop figures come from the same sign-off ``ir`` check, whose items
passed at both levels. The layouts are the closing run's: the DEFs and the
final and synthesized netlists of both levels are byte for byte the same,
and the GDS files differ only in their date records. The stage figures of
the layout flow stand as run 31 in ``runs/runs.csv`` and equal run 30's.

Hand-off views
--------------

``make views`` on the release run's databases and sign-off's parasitics:

- the three modes' constraints read back without a message and were written
  again unchanged;
- the LEF's 444 pins (441 signals, 3 supplies) match the DEF, and the GDS
  has one top cell, ``dmc_top``, of 3,300 x 2,060 um;
- the timing models' 1,736 arcs a corner lie within +0.012 ns (slow),
  +0.004 ns (typical) and +0.003 ns (fast) of flat timing, against 0.030 ns;
- the origin of the port budgets (the reference register picked at the slow
  corner, against the mean clock arrival over the top's registers):

  .. list-table::
     :header-rows: 1

     * - Corner
       - ``clk_pix``: reference - mean, - nearest
       - ``clk_ring``: reference - mean, - nearest
     * - slow
       - -0.2, -0.2 ps
       - -1.8, 0.0 ps
     * - typical
       - +2.0, +1.9 ps
       - -1.4, -0.9 ps
     * - fast
       - +9.6, +9.6 ps
       - -3.8, -1.8 ps

``make views-check-bad`` failed on each of its three faulty views (a pin on
the wrong edge, a second top cell, a setup arc 60 ps off).

Commits after the release
-------------------------

The commits after 1c6fe20 change documents and run records, and:

- one note of the flat-timing check, which had compared the older of the
  two netlists with both routed DEFs and so stood in every full run; it now
  compares each level with its own DEF. The verdicts of the checks are
  unchanged;
- ``make drc-extra``, which now runs each level whatever the other found and
  the kit's SRAMs alone, and the new ``make drc-density``
  (``runs/drc_extra.rst``). Neither is part of CI or sign-off.
