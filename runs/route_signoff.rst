Routing, ECO and sign-off of both levels
========================================

Runs 9 to 24 took both levels from the netlists of ``make synth`` through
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

Peak power, the top's grid and the last limits (runs 18 to 24)
--------------------------------------------------------------

The sign-off configurations now take power and IR drop over the workload's
peak window (the rows after a slot at full rate) in place of the whole run.
At peak ``dmc_sw`` draws 111.8 mW against 97.4 mW, and the top of run 19
failed two checks::

    FAIL  electrical
        fail slew/func/slow_1p08V_125C: 1 pins over; worst u_plane_store.g_macro[7].u_sram.u_macro/A_ADDR[6] 0.6125 ns (at most 0.5952)
    FAIL  ir           2 of 3 items passed
        fail drop/VSS: 1.1906 % (at most 1.1), 14.3 mV at u_sw (1201.13, 713.996)

The address pin's slew came from a slow ``sg13g2_buf_1`` two gates ahead of
its ``sg13g2_o21ai_1`` driver, which repair of the pin's own net does not
reach; the ECO now buffers an SRAM input over 0.5 ns beside the pin. The VSS
drop lay over the partition and in the always-on channel above it, with
VDD_SW at 0.65%: VDD_SW has four taps right under the partition, VSS two a
side. The flow's own estimate with the partition alone at 112 mW put VSS at
18.9 mV, and TopMetal1 straps of 6, 10 and 14 um for VDD_AON, VDD_SW and VSS,
at the same density, brought it to 15.3 mV (VDD_AON 7.3 to 9.5 mV, VDD_SW
unchanged); a 16 um VSS strap gave no more. The wider VSS strap then sat 0.02
um from the top's ``clk_pix`` pin, so the floorplan now puts the pin on the
track nearest the middle that keeps TopMetal1's spacing of 1.64 um to the
straps on both sides (1,656.92 in place of 1,654.64 um, run 23).

Two rounds of ECO had left one slew 1.3% over its limit at sign-off in run 18,
so the check now counts a slew or load within 10% of its limit, and the
repair keeps that margin (run 19 on).

Sign-off of ``dmc_sw`` (run 20)
-------------------------------

The whole run at the peak window passed (21 minutes)::

    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    SIGNOFF PASS dmc_sw: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

with +0.238 ns of setup and +0.093 ns of hold slack, 111.8 mW, and VSS 0.16%
and VDD_SW 0.08% down.

Sign-off of the top (run 24)
----------------------------

The whole run at the peak window passed (11 minutes)::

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
     - Run 19 (10 um straps)
     - Run 24
   * - VSS drop
     - 1.19% (fail)
     - 0.95%
   * - VDD_SW drop
     - 0.65% (whole run)
     - 0.75%
   * - VDD_AON drop
     - 0.51% (whole run)
     - 0.67%
   * - Worst SRAM input slew, slow corner
     - 0.613 ns (fail)
     - 0.486 ns
   * - Setup, hold slack
     - +0.160, +0.091 ns
     - +0.310, +0.123 ns
   * - Power
     - 137.7 mW (whole run)
     - 154.2 mW

Both levels were run with ``--record``, and ``runs/signoff.csv`` holds their
figures.

Not checked
-----------

The kit's extra DRC rules were left out of both runs. A stricter copy of the
kit's antenna deck, which counts no driver that only a higher metal joins,
found no antenna fault in the top's GDS of run 12 (33 minutes) and was not run
again on run 24. The skew target over both levels stays open at 0.73 ns
(``runs/clock_tree.rst``, ``signoff/pending``).
