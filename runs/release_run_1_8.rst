Release run of 1.8
==================

Release 1.8 changes the same port rule as release 1.7 and steps the
revision field of ``ID`` to 4 (0xDC45). Both levels are laid out again from
synthesis at release 1.6's outline, pins and pin order. Release 1.7 was
never signed off at the top and is superseded.

Fault and mend
--------------

The sequencer takes a frame start from the ports, one edge before the
partition takes it from stage 0. On release 1.7 a frame start taken at the
edge that decodes node row 0 of a reload (194 edges after the last word)
left ``STATUS.planes_valid`` at 0, while the decoder went in step and lines
1 to 47 were corrected; frame starts 195 to 197 edges after the last word
set ``planes_valid`` but passed line 0 unchanged, since line 0's first node
pair is read only after the registered lookup of the new row. After a
power-up the same frames took the corrected path with line 0 unchanged.

``rows_ready`` now rises at the third edge after row 0 of a load is decoded,
when line 0's pair can be read, and the decoder keeps a copy one edge older,
the value that the sequencer read. A frame start taken with it low restarts
row 0, passes line 0 unchanged and clears ``rows_ready``; one taken with it
high finds the decoder in step and line 0's nodes read (commit 6bf71b0).

The testbench's ``first_frame`` test, chained after ``planes_valid`` in the
``reload`` run, sweeps the first frame start edge by edge: 184 to 202 edges
after the last word of a reload (line 47 whole, cut short or paused across
the load) and 182 to 200 edges after the clamps open at a power-up. It judges
every ``planes_valid`` value read during the frame against the frame's
corrected lines and the ``NOTREADY`` change.

.. list-table::
   :header-rows: 1

   * - Trials
     - RTL of 1de6694 (release 1.7)
     - RTL of 6bf71b0
   * - Reload, k = 194
     - lines 1 to 47 corrected, ``planes_valid`` 0: fails
     - no line corrected, ``planes_valid`` 0, ``NOTREADY`` +48
   * - Reload, k = 195 to 197
     - line 0 unchanged, ``planes_valid`` 1: fails
     - no line corrected, ``planes_valid`` 0, ``NOTREADY`` +48
   * - Reload, k = 198 to 202
     - all lines corrected, ``planes_valid`` 1
     - the same
   * - Power-up, k = 193 to 195
     - corrected path, line 0 unchanged, ``planes_valid`` 1: fails
     - bypass, ``planes_valid`` 0
   * - Power-up, k = 196 to 200
     - all lines corrected, ``planes_valid`` 1
     - the same

The reference model now follows the Power switch section's figures (196 and
198 edges). All twelve runs of ``make bench`` pass; ``make bench-powerup``
keeps its 7 model-only differences (listed miss). The ``reload`` run grew
from 6.1 to 20.4 ms of simulated time, and the twelve runs take 90 s in
sign-off's Verilator against 63 s before.

Closing ECO
-----------

The first layout of the new netlist came out of detailed routing with one
late clock branch in ``dmc_sw``. The trunk net from ``clkbuf_3_3__f_clk_pix``
to ``clkbuf_4_10__f_clk_pix`` crosses the node-row SRAM array and was routed
round it (2,582 um for a span of 1,508 um, 0.23 ns of wire), and the gated
capture registers of one node-row macro behind it reached 2.343 ns against a
median of 1.715 ns. At the clock tree step the estimate had put every sink
below 1.6 ns. The tree step listed 35 sinks whose net crosses a macro, against
15 in run 44. The closing ECO's raise step then put 3,915 buffers beside the
early leaf drivers, and its global route overflowed (GRT-0232)::

    clock raise: latest sink 2.343 ns, floor 1.993 ns, 3915 buffers inserted, 63 taken out again
    [ERROR GRT-0232] Routing congestion too high.

Three changes to the closing ECO (commit 19b66d6):

- The raise step raises a tree buffer or clock gate whose whole subtree is
  early as one, from the root down, while the subtree's latest sink stays
  within the clock's latest; the leaf drivers take what is left. The first
  round inserted 21 buffers.
- The clock tree's cells are locked while a round's new cells are
  legalized. In a trial without this, a leaf buffer that moved had the
  router take the trunk net again, 0.32 ns later, and the round left hold
  at -0.156 ns.
- A round before the last may leave up to 0.2 ns of hold for the next
  round's repair on extracted wires, and a round that takes setup from
  above the flow's target (+0.110 ns) to below it is dropped.

Run 45
------

1. ``make synth equiv layout`` at eight threads on the RTL of 6bf71b0 and
   the closing ECO of 19b66d6, from a copy of run 44's build folder. The
   stages' figures are the rows run_45 of ``runs/runs.csv``. ``dmc_sw``:
   setup -0.549 ns after detailed routing, -0.700 ns on sign-off's
   extraction, +0.130/+0.077 ns and +0.146/+0.097 ns (setup/hold) after two
   closing rounds; a third round, started for one slew near its limit, gave
   +0.066 ns and was dropped. Top: -0.733 ns, then +0.057/+0.136 and
   +0.170/+0.140 ns.
2. ``--only size,bench,placement,routing,power,slack,exceptions,constrained
   --record`` at both levels (9b03ca1, bd737c9). The top's power figure of
   such a run counts the top without the partition (45.45 mW), so run 43's
   158.01 mW was kept in the record.
3. ``signoff run --release``: ``dmc_sw`` on 9b03ca1 and ``dmc_top`` on
   bd737c9, whose sources and layouts are the same::

       SIGNOFF PASS dmc_sw: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
       SIGNOFF PASS dmc_top: 32 passed; not applicable: frozen, faults

4. The own checks of ``make -k signoff`` (``checks``, ``check-own``,
   ``check-pins``, ``check-pins-bad``, ``layout-check-final``,
   ``spares-check-case``, ``ir-fast``, ``ir-sum-bad``,
   ``bench-powerup-bad``), each with its faulty cases, and ``make views``,
   ``views-check-bad``, ``equiv-final``, ``equiv-final-bad`` and
   ``layout-images`` on these layouts, with ``scripts/spare_list.py
   --rst`` for ``doc/spare_cells.rst``. All passed: flat setup +0.146 ns
   in every mode and hold +0.097 ns, idle power 9.7%, IR over both levels at
   1.25 times peak at most 1.42% (typical) and 1.41% (fast), fast-corner
   power 194.69 mW with the partition and 140.09 mW for ``dmc_sw``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 44 (release 1.7)
     - Run 45 (release 1.8)
   * - ``dmc_sw`` setup / hold (sign-off)
     - +0.121 / +0.127 ns
     - +0.147 / +0.097 ns
   * - Top setup / hold (sign-off)
     - +0.125 / +0.131 ns
     - +0.170 / +0.140 ns
   * - Flat setup, worst mode / hold
     - +0.012 ns (``off``) / +0.126 ns
     - +0.146 ns (every mode) / +0.097 ns
   * - Placed cells, ``dmc_sw`` / top
     - 91,551 / 20,861
     - 94,074 / 21,098
   * - Cell area, ``dmc_sw`` / top
     - 1,273,680 / 436,369 um2
     - 1,291,807 / 437,089 um2
   * - Wire, ``dmc_sw`` / top
     - 5.590 / 3.133 m
     - 5.632 / 3.266 m
   * - Power, ``dmc_sw`` / top with partition
     - 113.59 / 159.54 mW
     - 114.15 / 159.60 mW
   * - ``clk_pix`` slow corner, insertion (skew)
     - 2.063 to 2.523 ns (0.460)
     - 2.486 to 2.951 ns (0.465)

The flat setup miss of release 1.7 in the ``off`` mode came from the own
check's timer, which takes inputs of a gate that carry one signal as
switching together: on that layout it applied that to two gates of a
decoder path in ``dmc_sw`` in the ``off`` mode only, and with it turned off
the mode read +0.120 ns, as ``func`` did. On run 45's layout every mode
reads +0.146 ns.

The clock tree of ``dmc_sw`` is later than run 44's by about 0.45 ns, since
the closing ECO raises the rest of the tree to the late branch behind the
SRAM array (section Closing ECO): ``clk_pix`` reaches 2.951 ns at the slow
corner, against the target of 3.0 ns.

During run 45 a make of the final equivalence was started with four
threads, which changed the text of the layout stages' stamps and began the
partition's layout again. It was stopped in detailed routing, before
anything of stage 5 or 6 was written; stages 1 to 4 of ``dmc_sw`` were made
again at eight threads, with the same figures, and the stamp of stage 5 was
written again for eight threads.

Not run on release 1.8's layouts: ``.ci/run``, the kit's extra DRC rules,
the stricter antenna deck, the density rules and ``make timing-gap``.
