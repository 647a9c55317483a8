Routing, ECO and sign-off of both levels
========================================

Runs 9 to 17 took both levels from the netlists of ``make synth`` through
routing, the ECO stage and GDS, and ran the sign-off command on them,
``dmc_sw`` first. Slacks are the flow's own on extracted wires unless sign-off
is named. ``dmc_sw_route.png`` and ``dmc_top_route.png`` show the final
levels' Metal4 and Metal5 wiring (TopMetal1 too at the top), and
``dmc_top_grid.png`` the top's TopMetal1 straps.

First sign-off of ``dmc_sw`` (run 7 layout)
-------------------------------------------

The first whole run of ``dmc_sw`` failed two checks and was stopped while the
kit's extra rules were still running after 45 minutes (the main rules and the
extra rules that had finished found nothing)::

    FAIL  electrical   6 of 19 items passed
        fail slew/func/slow_1p08V_125C: 45 pins over; worst rebuffer67510/A 3.375 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 30 pins over; worst rebuffer67543/Y 499.3 fF (at most 300)
        fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_node_rows.g_buffer[2].g_bank[0].u_high.u_macro/A_DIN[23] 0.7188 ns (at most 0.38)
    FAIL  rtl          5 of 6 items passed
        fail registers: 64 of 6033 registers' next states differ from the RTL: u_plane_decoder.group[128], ...

Timing repair after the global route had strung buffers onto long nets whose
load the global route's estimate put far below the extracted one, and
nothing after it looked at slew or load again. The route stage now repairs
slew, load and fanout before timing, and the ECO stage reads the limits at both
corners on extracted wires and repairs them. The register difference came
from a change of ``plane_decoder``'s RTL after the netlist was made, so both
levels were synthesized again (run 9). The extra rules are now left out
(``[decks] extra_rules = false``), as a release of this size leaves them out.

ECO on nominal wires (run 10)
-----------------------------

A partial sign-off of the top (``--only timing,layout``, run 9) failed only
electrical::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst _17637_/B 2.678 ns (at most 2.507)
    fail port_buffers: 322 ports meet logic with no buffer or pad between: pix_i_data[0], ...

The flow's extraction had found no slew over its limit, because sign-off
reads the slow corner's wires with 1.12 times the nominal capacitance and the
fast corner's with 0.88 times. The extraction step now writes such a copy of
the SPEF for each corner, and every port gets a buffer after the first
placement. With those, ``dmc_sw``'s ECO in run 10 found -0.36 ns and left it,
because the repair session had read the nominal SPEF and found no setup
violation to repair::

    eco: setup -0.360 hold 0.065, 16 slew, load or fanout violations, 0 router violations, 0 antenna violations

The repair session now reads the same scaled SPEF files.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Extracted before ECO (setup, hold)
     - After ECO
   * - 9
     - ``dmc_sw``
     - -0.596, +0.058 ns (nominal wires)
     - +0.045, +0.111 ns
   * - 10
     - ``dmc_sw``
     - -0.360, +0.065 ns
     - -0.357, +0.123 ns
   * - 11
     - ``dmc_sw``
     - -0.208, +0.061 ns
     - +0.066, +0.130 ns
   * - 12
     - ``dmc_top``
     - +0.023, +0.097 ns, 3 limits
     - +0.103, +0.139 ns

The failing paths of run 11 ran from the input ``in_line`` (budget 3.0 ns
from the mean clock arrival) through a weak ``sg13g2_a22oi_1`` of 1.0 ns to
``u_node_rows.even_enable[2]``; the ECO sized them.

Sign-off of ``dmc_sw`` (run 11)
-------------------------------

The whole run (21 minutes, 28 checks) passed every check but the record of
figures, which had no row yet, and passed whole with ``--record``::

    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for dmc_sw: run once with --record, and commit it
    figures: ... power_mw=97.35 period_ns=8 setup_slack_ns=0.012222 hold_slack_ns=0.11784 ...

Sign-off's setup slack (+0.012 ns) lies 0.054 ns under the flow's (+0.066 ns).

Sign-off of the top (runs 12 to 14)
-----------------------------------

The top of run 12 passed 30 checks, the partition's run and the IR drop among
them, and failed one item::

    FAIL  electrical   27 of 28 items passed
        fail port_buffers: 12 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...
    PASS  ir           3 of 3 items passed
    PASS  levels       1 of 1 items passed

``scan_out[11:0]`` are driven by the kept clamps, and the buffer tool skips a
port behind a kept driver. The placement script now puts a
buffer there itself. Its first version moved the port onto the buffer's new
net, so the net that carried the port's name kept the clamp, and sign-off
found two drivers and a loop on each port (run 13)::

    fail loop: 12 combinational loops not listed under [[allow]] what = "loop": (port_buffer_0), ...
    fail drivers: 12 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...

The port now keeps its net and the clamp moves to the new one. Run 13 also took
the top's new netlist, in which the bypass stages sit behind clock gates
(13,642 cells before, 10,124 after). Run 14 passed whole with ``--record``::

    PASS  slack        69 of 69 items passed
    PASS  electrical   28 of 28 items passed
    PASS  ir           3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS dmc_top: 31 passed; not applicable: frozen, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dmc_sw`` (run 11)
     - ``dmc_top`` (run 14)
   * - Setup, hold slack
     - +0.012, +0.118 ns
     - +0.160, +0.091 ns
   * - IR drop, worst net
     - 0.16% (VSS)
     - 1.06% (VSS, limit 1.1%)
   * - Power
     - 97.4 mW
     - 137.7 mW
   * - Sign-off time
     - 21 minutes
     - 12 minutes

Not checked
-----------

The kit's extra DRC rules were left out of both runs. A stricter copy of the
kit's antenna deck, which counts no driver that only a higher metal joins,
found no antenna fault in the top's GDS of run 12 (33 minutes), so the diodes
at the partition's edge hold. The clock targets over both levels stay open
(``runs/clock_tree.rst``, ``signoff/pending``).
