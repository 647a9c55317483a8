Trial placement of both levels
==============================

The trial placed both levels of the present RTL. Each level was synthesized
with the project's synthesis script and constraints at the slow corner
(``dmc_sw``: 64,299 cells, 5,100 registers; ``dmc_top`` with ``dmc_sw`` as a
black box: 12,468 cells, 3,763 registers), and the layout ran from the
``flow/`` scripts with ``make place`` and ``make cts``, the netlists given on
the command line. Timing is at the slow corner with 5% derates and 240 ps of
setup uncertainty, on estimated wires, with ideal clocks up to placement. The
stage figures are in ``runs.csv``; ``dmc_sw_place.png`` and
``dmc_top_place.png`` show the placed levels, and ``dmc_top_grid.png`` the
top's TopMetal1 straps.

Plane-store read multiplexer (trial 1)
--------------------------------------

The top missed by 5.1 ns. Its worst path ran from a plane-store select
register through the 10:1 read multiplexer to the return register, 48 cells
deep, and the placer had spread the multiplexer's gates over the die: an
``a22oi`` in the band's pin channel (2,608, 1,697), an ``and4`` in the
always-on channel (2,616, 1,429), then a ``nand3`` at the foot of the east
column (2,839, 352) and back up to the return register (2,784, 1,391)::

    u_plane_store.return_macro[1][0]$_DFF_PP0_ -> u_plane_store.read_data[39]$_DFFE_PP0P_
    -5.095   slack (VIOLATED)

A setup repair after the timing-driven placement moves and buffers such
gates. It took the top to -0.27 ns (trial 2).

SRAM capture registers and the placer's own repair (trial 3)
------------------------------------------------------------

The timing-driven placer's built-in repair added 176,576 um2 of buffers at
the top (+55.7%), from early iterations in which cells still lay far apart::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 176575.602 um^2 (+55.70%)

With that repair turned off (``-keep_resize_below_overflow 0``) the 512x64
read paths failed instead, because the placer had drawn the capture registers
towards the multiplexer and left up to 1.2 ns of wire behind the macro::

    u_plane_store.g_macro[6].u_sram.u_macro/A_DOUT[24] ... read_data[24]$_DFFE_PP_/D
    -0.772   slack (VIOLATED)

The flow now puts every capture register beside its read pin after the first
placement and holds it there while the rest is placed.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - ``dmc_sw`` WNS (ns)
     - ``dmc_top`` WNS (ns)
     - Top cell area (um2)
   * - 1
     - First flow
     - +0.155
     - -5.095
     - not recorded
   * - 2
     - Setup repair after placement
     - +0.404
     - -0.270
     - 557,039
   * - 3
     - Capture registers at the pins, placer's repair off
     - +0.201
     - +0.652
     - 432,823
   * - 4
     - Outline 3,180 x 2,000, ``dmc_sw`` 2,240 wide, wider straps
     - +0.659
     - +0.651
     - 434,930
   * - 5
     - Band gaps of 80 um, the top's Metal5 stripes back to 4 um
     - +0.659
     - +0.651
     - 450,508

Outline, partition width and block edge (trial 4)
-------------------------------------------------

At 3,140 x 1,960 um the placed utilization was 64.1%, so the outline grew to
3,180 x 2,000 um, which gives 61.9%. ``dmc_sw`` went from 2,280 to 2,240 um
wide to leave 100 um between it and the east column, where the bypass and the
corrected pixels come down to the output registers; its density is 51.9%.

The first detailed route of ``dmc_sw`` left 40 Metal2 spacing faults between
the north pins and the via stacks of the top row's VDD_SW rail::

    violation type: Metal Spacing
        srcs: net:in_data[16] net:VDD_SW
        bbox = (570.9200, 1319.2800) - (571.1000, 1319.3650) on Layer Metal2

The block's rows now stop one row short of its north and south edges (core
inset 3.78 um, 2.4 um at the sides), and the route ends with none.

Routing the top (trial 5)
-------------------------

The first global route of the top stopped with congestion over the band::

    [WARNING GRT-9012] 11% of the die asks for more than detailed routing can fill,
        up to 397% near (1411.2, 1670.4) um.
    [ERROR GRT-0116] Global routing finished with congestion.

Over the SRAMs only Metal5 runs horizontally, and the top's 8 um Metal5 supply
stripes took over half of it, while the captured read data of row B could
leave the band only through two 30 um gaps. Each step was tried at global
route alone:

.. list-table::
   :header-rows: 1

   * - Change
     - Die over capacity
     - Worst gcell
   * - 8 um stripes, 30 um gaps, adjustments 0.65 / 0.5 / 0.15
     - 11%
     - 397%
   * - Adjustments 0.3 / 0.2 / 0.1 on Metal2 / Metal3 / Metal4 and Metal5
     - 12%
     - 296%
   * - Metal5 stripes 4 um
     - 8%
     - 238%
   * - Band gaps 80 um
     - 5%
     - 143%

With the last set the top routed in 2 minutes 15 seconds with no violation
left. The narrower stripes cost IR drop (``doc/physical.rst``, section Power
grid).

Views of the partition
----------------------

With views written from the placed database, the top's tree saw the whole
clock net of ``dmc_sw`` as the input capacitance of ``u_sw/clk_pix``::

    u_sw/clk_pix      0.595    3.394   -2.799 (VIOLATED)

The views are now written from ``dmc_sw``'s database after its clock tree.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Run time
     - Memory (MB)
   * - ``dmc_sw``
     - place
     - +0.659
     - 0
     - -0.684 (ideal clock)
     - 18 s
     - 838
   * - ``dmc_sw``
     - clock tree
     - +0.568
     - 0
     - +0.111
     - 26 s
     - 884
   * - ``dmc_sw``
     - route
     - +0.455
     - 0
     - +0.137
     - 74 s
     - 1,261
   * - ``dmc_top``
     - place
     - +0.651
     - 0
     - -0.424 (ideal clock)
     - 13 s
     - 622
   * - ``dmc_top``
     - clock tree
     - +0.264
     - 0
     - +0.184
     - 24 s
     - 481
   * - ``dmc_top``
     - route
     - +0.257
     - 0
     - +0.183
     - 135 s
     - 1,251

Both routes end with no router violation. The floorplan, power-grid and view
stages take under 2 s each. The worst placed paths, with their depth in cells
(buffers among them):

.. list-table::
   :header-rows: 1

   * - Level
     - Slack (ns)
     - Depth
     - Start
     - End
   * - ``dmc_sw``
     - +0.659
     - 3 (0)
     - ``u_preslot_store.g_macro[0].u_macro.u_macro``
     - ``u_preslot_store.g_macro[0].u_macro.read_data[52]``
   * - ``dmc_sw``
     - +0.661
     - 41 (4)
     - ``u_frame_timing.s_fy[2]``
     - ``g_lane[0].u_lane.g_plane[0].u_sum.sum_q[3]``
   * - ``dmc_top``
     - +0.651
     - 3 (0)
     - ``u_plane_store.g_macro[6].u_sram.u_macro``
     - ``u_plane_store.g_macro[6].u_sram.read_data[63]``
   * - ``dmc_top``
     - +0.99 (reset)
     - 34 (30)
     - ``u_pix_reset.held``
     - ``u_bypass_delay.data[8][44]`` (reset pin)

The SRAM read paths now set the slack at both levels, as planned, and the
weighted sums of the lanes (41 cells from ``frame_timing``'s fraction
registers) come next. The top's reset reaches the far bypass registers through
30 buffers.

Tool-neutral commands (trial 6)
-------------------------------

Trial 6 dropped three options that only this router's commands take: the
bound on the trees' skew, the repair option that buffers ports under case
analysis, and the first placement's switch for routability. ``scan_en`` and
``test_mode`` now get their buffer trees from a repair with their case
analysis lifted (two and three loads left on the port nets). Without a skew
bound the tree builder spent skew on timing (``dmc_sw``: 2.13 to 3.08 ns,
945 ps of skew), and the slack after the tree fell to +0.267 ns in ``dmc_sw``
and +0.071 ns at the top; ``dmc_sw`` routed with +0.340 ns and no violation.
The top's detailed route of trial 6 had 227 violations left when this record
was written. A bound such as the earlier 0.3 ns can be passed to the tree
builder through ``PNR_CTS_ARGS``. Placing ``dmc_sw`` without the routability
switch gave +0.271 ns.

Open and unchecked
------------------

The clock insertion delay misses its 3.0 ns target. Inside ``dmc_sw`` the
tree spans 2.75 to 3.05 ns, against a budget of about 2.0 ns, and at the top
``clk_pix`` reaches the top's registers from 2.14 ns and ``dmc_sw``'s through
``u_sw`` at up to 5.36 ns::

    [INFO CTS-0901]  Latency 2750.5 - 3054.9 ps, skew 304.4 ps (dmc_sw)
    [INFO CTS-0901]  Latency 2138.9 - 5357.6 ps, skew 3218.6 ps (dmc_top, clk_pix)

The top's tree was not balanced to the partition's latency, and the skew
between the levels is unchecked by flat timing. The trees were built with the
stage's first settings and have not been tuned.

The IR estimate (``flow/ir.tcl``, activity 0.3, ``dmc_sw`` as one 132 mW
load at its centre) gives 1.79% on VDD_AON, 0.78% on VDD_SW and 2.45% on VSS,
against 1.1% at the top; with 8 um Metal5 stripes it was 1.17%, 0.78% and
1.93%, but the top did not route. The VSS figure follows mostly from the
point load; sign-off's drop with the workload's activity has not been run.

No sign-off check, flat timing across
the levels, or scan shift simulation has run on these layouts, and the
netlists were the trial's own, not those of ``make synth``.
