Physical design
===============

``dmc_top`` is laid out in two levels. ``dmc_sw`` is floorplanned, placed,
given its clock tree, routed and streamed to GDS as a block of its own, and
its abstract (LEF and one Liberty view a corner, written from the routed
database) then stands as instance ``u_sw`` in the top. Both levels run the
same stage scripts in ``flow/`` with their own settings
(``flow/settings_sw.tcl``, ``flow/settings_top.tcl``), each of which reads
the values that both levels share from ``flow/settings_common.tcl`` first.
The Python scripts read them through ``flow/settings.py``. The regions, macro
slots, pin spans and supply taps are computed by ``flow/floorplan.py`` from the
macro sizes in the kit's LEF files and the outlines below, and the layout
scripts find the instances that fill them by query (macros by cell and name
order, capture registers by their connection to the read pins, scan cells by
their clock, the clock root by name). Every stage saves its database and a
DEF, so that a stage can be redone alone.

The figures below come from the final layouts of ``runs/runs.csv``
(``LANES`` = 5, the netlists of ``make synth``): ``dmc_sw`` of run 20 and the
top of run 24, unless another run is named. Timing is at the slow corner for
setup and the fast corner for hold, with 5% derates. Once a level is routed
its wires are extracted with the kit's nominal rules, and the slow corner
reads them with 1.12 times the capacitance and the fast corner with 0.88
times, as sign-off does (``flow/spef_corners.py``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Database
     - Work
   * - Floorplan
     - ``floorplan.tcl``, ``scan_swap.tcl``
     - ``1_floorplan``
     - Outline, tracks, partition and macro slots, keep-outs, pins, scan cells
   * - Power grid
     - ``pdn_sw.tcl``, ``pdn_top.tcl``
     - ``2_pdn``
     - Rails, straps, SRAM and partition grids, supply taps of the top
   * - Placement
     - ``place.tcl``, ``scan_stitch.tcl``
     - ``3_place``
     - Clock root gate, chains, capture registers at the SRAM pins, timing
       repair
   * - Clock tree
     - ``cts.tcl``, ``balance.tcl``
     - ``4_cts``
     - Register tree, SRAM clocks on it, the top's balance to the partition,
       hold and setup repair
   * - Route
     - ``route.tcl``, ``boundary_diodes.tcl``
     - ``5_route``
     - Global route, repair, antenna diodes, fill cells, detailed route
   * - ECO
     - ``eco.tcl``, ``eco_fix.tcl``, ``balance.tcl``, ``extract.tcl``,
       ``rcx.tcl``
     - ``6_final``
     - Extraction by OpenROAD's extractor, then up to three repair rounds
       where slack, limits, SRAM input and clock slews, router violations,
       antennas or the balance of the levels call for one
   * - GDS
     - ``gds_merge.py``
     - ``6_final.gds``
     - KLayout stream of the final DEF with the cells' own layouts
   * - Views
     - ``views.tcl``
     - ``build/views/``
     - ``dmc_sw`` abstract, Liberty of each corner in a session of its own,
       mean register clock arrival

``make layout`` runs both levels to GDS, ``make route-check`` holds the final
databases to the routing targets, ``make clock-report`` times the clock of
both levels flat, and ``make layout-images`` draws the pictures in ``runs/``. ``flow/metrics.py`` collects each stage's slack, area,
run time and memory from the logs.

Outline and utilization
-----------------------

Utilization is the standard-cell area of both levels plus the SRAM area, over
the top's core area, with a target of 62%. The standard-cell density of
``dmc_sw`` is its own cell area over its core less the macros and their
keep-outs, with an upper bound of 65%.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Core area
   * - ``dmc_top``
     - 3,300 x 2,060
     - (20.16, 22.68) to (3,279.84, 2,037.42)
     - 6.567 mm2
   * - ``dmc_sw``
     - 2,360 x 1,380
     - (2.40, 3.78) to (2,357.28, 1,375.92)
     - 3.232 mm2

The core corners lie on the site (0.48 um) and row (3.78 um) grid. At five
lanes synthesis gives 1.119 mm2 of cells in ``dmc_sw`` and 0.347 mm2 in the
top, every flip-flop counted as a scan cell. In the trial layouts placement
added 6% to the partition's cells and 43% to the top's (repair buffers on the
long bypass and read paths), which gives about 1.18 and 0.50 mm2. With the
2.395 mm2 of the 24 SRAMs, 62% asks for 6.57 mm2 of core, which at 1.6:1 is
3,260 x 2,015 um of core and 3,300 x 2,060 um (6.80 mm2) of die. ``dmc_sw``
takes the core's width less the east column and a 100 um strip (2,360 um), and
its height less the north band and the always-on channel (1,380 um). The
placed figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Bound
   * - Die area
     - 6.80 mm2, 1.60:1
     - at most 6.8 mm2
   * - Utilization at placement (both levels)
     - 59.8% (1.172 + 0.360 mm2 of cells, 2.395 mm2 of SRAMs)
     - 62%, within 2.5 points
   * - Utilization of the final layouts
     - 61.5% (1.241 + 0.403 mm2 of cells)
     - 62%, within 2.5 points
   * - ``dmc_sw`` density at placement, final
     - 54.2%, 57.4%
     - at most 65%

The figures are those of the closing run (``runs/closing_run.rst``), from
``scripts/check_floorplan.py`` on the placed and the final DEFs
(``--stage 6_final``). The outline is the one that puts the final layouts at
62%, and the die area limit leaves it no room to grow. The clock trees, the
hold buffers and the ECO add 0.11 mm2 of cells after placement, 1.7 points,
so the placed figure lies below 62% by about that much while the final one
meets it. The floorplan check accepts 62% within 2.5 points
(``UTILIZATION_BAND``): the 1.7 points of that growth, with 0.8 points to
spare for its change from one layout to the next (1.8 points in run 29).

Regions
-------

.. list-table::
   :header-rows: 1

   * - Region
     - Box (um, top coordinates)
     - Contents
   * - West hub
     - (20.16, 1,574.74) to (756.40, 2,037.42)
     - ``pix_input``, ``reg_ring``, ``cfg_sync``, the loader, test control
   * - North band
     - (756.40, 1,564.74) to (3,279.84, 2,037.42)
     - Six plane-store macros in rows A and B, their capture and input
       registers in the 80 um pin channel
   * - Always-on channel
     - (20.16, 1,402.68) to (3,279.84, 1,564.74)
     - Clock root gate, ``bypass_delay``, request clamps
   * - East column
     - (2,479.84, 22.68) to (3,279.84, 1,402.68)
     - Four plane-store macros as two facing pairs; below 447.32 um the
       pixel clamps, ``out_select``, ``power_seq`` and the last bypass stages
   * - ``dmc_sw``
     - (20.16, 22.68) to (2,380.16, 1,402.68)
     - The partition

The band's height is two macro heights and the pin channel (2 x 191.34 + 80 =
462.68 um). Its width is three macros and two 80 um gaps (2,513.44 um), and the
hub takes the rest of the north edge (736 um). The gaps carry the captured
read data of row B's macros down to the always-on channel: with 30 um gaps the
top's global route was 238% full there (trial 5). The channel is 162 um tall,
above the 100 um that the bypass registers need. The east column is one macro
width and a 15.5 um margin (800 um), and its two pairs (2 x 462.68 + 20 um)
leave 425 um below them for the output logic and the east pixel pins. The 100
um strip between ``dmc_sw`` and the east column carries the bypass and the
corrected pixels (about 310 signals) down to the output registers.

Inside ``dmc_sw`` (block coordinates):

.. list-table::
   :header-rows: 1

   * - Region
     - Box (um)
     - Contents
   * - North-west corner
     - (2.40, 889.58) to (440.72, 1,375.92)
     - ``frame_timing`` and the partition's input registers
   * - Node rows
     - (440.72, 879.58) to (2,187.28, 1,355.92)
     - Three rows of four 256x32 macros; the ``node_fetch`` channel between
       rows 0 and 1
   * - North-east corner
     - (2,187.28, 889.58) to (2,357.28, 1,375.92)
     - ``plane_decoder``, under the request clamps of the top
   * - Lanes
     - (2.40, 205.12) to (2,357.28, 879.58)
     - Five pixel lanes from west to east, the second node channel along
       their north side
   * - Pre-slot store
     - (748.32, 3.78) to (2,357.28, 205.12)
     - Two 512x64 macros along the south edge

Macros
------

Every macro keeps a 10 um keep-out on all sides, written as the instance's
halo and as a hard placement blockage, and the partition keeps 10 um too.
Facing rows have an 80 um pin channel between them, which holds two rows of
capture registers for each macro (64 flip-flops of 16.8 um against a 784 um
pin edge) and the input registers. Macros side by side are 80 um apart in the
band and 20 um in ``dmc_sw``, and back-to-back rows and pairs 20 um. Pins face
their logic: R0 puts the pins at the bottom edge and MX at the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Slot
     - Cell
     - Lower left (um)
     - Orientation
   * - top
     - band A0, A1, A2
     - 512x64
     - (766.08, 1,846.08), (1,630.56, 1,846.08), (2,495.04, 1,846.08)
     - R0
   * - top
     - band B0, B1, B2
     - 512x64
     - (766.08, 1,574.74), (1,630.56, 1,574.74), (2,495.04, 1,574.74)
     - MX
   * - top
     - east 0 and 2
     - 512x64
     - (2,495.04, 1,211.34), (2,495.04, 728.66)
     - R0
   * - top
     - east 1 and 3
     - 512x64
     - (2,495.04, 940.00), (2,495.04, 457.32)
     - MX
   * - top
     - partition
     - ``dmc_sw``
     - (20.16, 22.68)
     - R0
   * - ``dmc_sw``
     - node row 0 (buffer 0)
     - 256x32
     - x = 450.72, 887.04, 1,323.84, 1,760.64; y = 1,227.14
     - R0
   * - ``dmc_sw``
     - node row 1 (buffer 1)
     - 256x32
     - same x; y = 1,028.36
     - MX
   * - ``dmc_sw``
     - node row 2 (buffer 2)
     - 256x32
     - same x; y = 889.58
     - R0
   * - ``dmc_sw``
     - pre-slot 0 and 1
     - 512x64
     - (757.92, 3.78), (1,562.40, 3.78)
     - MX

Each kind of macro takes its slots in the order of its instance names, so the
four macros of one node-row buffer lie in one row. After the first global
placement each SRAM's capture registers (the flip-flops whose D input is a
read data pin) are put beside their pins and held there while the rest is
placed, because the 512x64 read leaves about 0.5 ns for wire.

Pins
----

The top's pins follow the edges of the interface document. ``clk_pix`` is a
TopMetal1 pin of 1.64 x 3.28 um at x = 1,656.92 um on the north edge, on the
track nearest the middle that keeps TopMetal1's spacing of 1.64 um to the
straps on both sides (a VSS and a VDD_AON strap). The other pins are on Metal2
(north and south) and Metal3 (east and west).

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Edge
     - Span (um)
   * - top
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - north
     - 30 to 250
   * - top
     - ``clk_ring``, ``rst_pix_n``, ``rst_ring_n``
     - north
     - 260 to 290
   * - top
     - ``ring_*``
     - north
     - 300 to 390
   * - top
     - ``plane_*``
     - north
     - 400 to 746
   * - top
     - ``pix_i_*``
     - west
     - 1,423 to 2,027
   * - top
     - ``pix_o_*``
     - east
     - 23 to 447
   * - top
     - ``pwr_sw_en``, ``pwr_sw_good``
     - south
     - 3,080 to 3,180
   * - ``dmc_sw``
     - scan ports, ``test_mode``, ``rst_sw_n``
     - north
     - 10 to 150
   * - ``dmc_sw``
     - ``in_*``
     - north
     - 160 to 680
   * - ``dmc_sw``
     - configuration inputs, ``cfg_done``, ``planes_loaded``
     - north
     - 690 to 1,580
   * - ``dmc_sw``
     - ``clk_pix``
     - north
     - 1,615 to 1,655 (placed at 1,615.68)
   * - ``dmc_sw``
     - ``ps_rd_*``
     - north
     - 1,690 to 2,260
   * - ``dmc_sw``
     - ``cfg_req``, ``rows_ready``, ``line_skip``, ``busy``
     - north
     - 2,280 to 2,347
   * - ``dmc_sw``
     - ``out_data``
     - east
     - 10 to 410

The ``dmc_sw`` spans are in block coordinates, 20.16 um west of the top's.
``dmc_sw``'s ``clk_pix`` lies right under the top's ``clk_pix`` port, so that
the port, the root gate and the partition pin stand on one vertical line.

Clocking
--------

The insertion delay target of 3.0 ns and the skew of 0.6 ns hold over every
register and macro clock pin of both levels, from the ``clk_pix`` port. The
tree is built in three parts:

- ``dmc_sw`` builds its own register tree from its ``clk_pix`` pin.
- The top's root gate (``u_root_gate.u_cell``, ``sg13g2_slgcp_1``) is placed
  in the always-on channel on the first row above the partition's clock pin,
  before placement, and held there.
- The top's tree drives the root gate and its own registers, and is balanced
  to the partition's registers as its routed views give them.

Trees are built from ``sg13g2_buf_8`` and ``_16`` (``_16`` at the root)
with clusters of at most 8 sinks of at most 60 um, because the kit's fanout
limit of 8 holds on clock nets too. The tree builder gets a skew bound of
0.3 ns (``tools/tools.mk``), and no distance between buffers: with the
trial's 100 um (taken as 151 um) the partition's tree was 24 to 27 buffers
deep and 3.01 to 3.28 ns long, and without it 8 to 9 deep and 1.41 to 1.67 ns
(estimates at the clock tree stage, run 7). Clock nets are routed on Metal4
and Metal5 (TopMetal1 at the top, where ``clk_pix`` comes down between the
straps), and their upper half gets the tree builder's non-default rule of
double width and spacing. Routing the tree on Metal2 to Metal5 estimated 1.81
to 2.09 ns, on Metal4 and Metal5 1.21 to 1.49 ns. Leaving ``sg13g2_buf_4`` out
took the partition's tree on one placement from 1.90 to 2.05 ns and 9 to 11
levels to 1.33 to 1.46 ns and 7 to 9 levels (runs 11 and 15), because the
tree builder had put ``_4`` and ``_8`` on long nets of 0.25 to 0.30 pF whose
slews grew past 0.2 ns once routed.

**Sinks behind a macro.** The SRAMs obstruct Metal4, so an upright clock
wire cannot cross a row of them in ``dmc_sw``. In run 9 one leaf net of
``dmc_sw`` reached a clock gate on the far side of the node rows and came to
0.54 pF, which left six registers 0.5 ns behind the rest. After the tree is
built, every sink that no L-shaped path reaches from its driver without
crossing such a macro moves to the nearest net of its own branch (never past
a clock gate) that reaches it, arrives within 0.1 ns and has a load to spare,
within two cluster diameters. Wires may cross macros only on Metal5
(``CTS_CROSSING_LAYERS``): the SRAMs obstruct Metal4, ``dmc_sw`` obstructs
every layer up to Metal5, and TopMetal1 is the straps' own. The final runs
moved 11 sinks in ``dmc_sw`` and 8 at the top; 22 and 31 others, mostly the
trunk's own buffers and the leaves of gated branches, have no such net.

**SRAM clocks.** Each macro's clock pin is taken off the clock net while the
tree is built, so that the tree builder gives the SRAMs no tree of their own
that splits near the root. Afterwards each macro is hung on the tree net,
upstream of its capture registers and never below a clock gate, whose arrival
lies nearest to 0.2 ns (``CTS_SRAM_EARLY``) before the capture registers' mean
and that still has a load to spare under the fanout limit of 8. The capture
registers sit behind the clock gates of their read enable, so the nearest such
net is 0.35 to 0.45 ns early; while the macro's pin is over 0.1 ns earlier
than the target, it is fed through one more ``sg13g2_buf_4`` beside the net's
driver, three at most. The macros then arrive 0.08 to 0.27 ns before their
capture registers in ``dmc_sw`` and 0.02 to 0.18 ns at the top (estimates at
the clock tree stage, runs 20 and 24).

**Balance of the levels.** The top's tree builder balances its registers to
the partition's longest clock path (the view's ``max_clock_tree_path``) and
does so with a chain of single-fanout buffers on the top's trunk. Run 7 left
the top's registers at 2.91 to 3.31 ns, while the partition's registers lay
at 2.27 to 2.70 ns. The views stage therefore writes the mean clock arrival at
the partition's registers and macros (``build/views/dmc_sw_latency.txt``),
and after the top's tree is built buffers of the chain are taken out until the
top's mean register arrival, grown by what routing adds to the top's tree
(``CTS_ROUTE_GROWTH``), meets the pin arrival plus that mean. Routing added
8% to the partition's mean in run 7 and 14 to 22% to the top's in runs 16 to
23, so the growth taken at the clock tree stage (14%) only starts the
balance. The ECO stage measures both levels again on extracted wires and,
while the top runs over half a chain buffer late (``CLOCK_BALANCE_TOLERANCE``,
0.05 ns), takes out more chain buffers and routes their nets again. In run 24
the clock tree stage took out 3 of 5 chain buffers, the routed top then ran
0.32 ns late (2.45 against 2.13 ns), and the ECO took out the last two, which
left it 0.14 ns late (2.27 ns).

**Routed growth.** Routing grows the tree unevenly, so a tree balanced at the
clock tree stage does not stay balanced. Left to the router, the top's
trunks came out up to 2.4 times their span around the band's macros, and
the registers' arrivals grew by 0.07 to 0.56 ns against the estimate, with
a correlation of 0.19 between estimated and routed arrival
(``runs/clock_tree.rst``). Two steps answer it:

- Clock nets are routed first and held to 1.1 times their span plus 20 um
  (``CLOCK_ROUTE_STRETCH``, ``CLOCK_ROUTE_SLACK``), in the route stage and
  in every ECO round.
- The ECO stage evens out the routed tree on extracted wires. A tree
  buffer or clock gate whose whole subtree is early is raised first, as
  one, from the root down: it gets up to three ``sg13g2_buf_4`` beside it,
  ahead of its input, while the subtree's latest sink stays within the
  clock's latest. Then every leaf driver whose earliest sink still lies more
  than ``CLOCK_SPREAD`` before the clock's latest sink gets up to three
  beside it. A subtree with a load that is neither a tree cell nor a sink
  (the partition's clock pin at the top) is left to the top's balance step.
  Where one branch comes out late, as behind the SRAM array of release
  1.8's ``dmc_sw``, raising the leaf drivers alone took 3,915 buffers and
  overflowed the round's global route; raising subtrees took 21. ``CLOCK_SPREAD`` is 0.35 ns in ``dmc_sw`` and 0.45 ns at the
  top, where the latest sink includes the partition's (its pin arrival plus
  the latest register arrival of its views). The two values leave 0.15 ns
  of the 0.6 ns target for the growth of the top's own nets once routed
  again and for sign-off's heavier extraction. A buffer beside its driver
  adds no wire, so the arrival that the timer gives while the buffer is
  inserted holds once the net is routed again, which a move of a sink or a
  gate to another net does not. The buffers are legalized at once, and one
  that stands more than 25 um from its driver (``CLOCK_RAISE_REACH``) is
  taken out again: on release 1.6's ``dmc_sw`` the legalizer took one 174
  um away, across an SRAM row, and its wires made that SRAM's clock 0.85 ns
  later, a hold miss of 0.27 ns. The tree's own cells are locked while a
  round's new cells are legalized, so that the routed tree keeps its wires:
  a leaf buffer that moved had the router take a trunk net of release 1.8's
  ``dmc_sw`` again, 0.32 ns later.

``make clock-report`` times both final netlists flat in the static timer at
the slow corner, on the sign-off's wires and without derates, and writes the
range at every ``clk_pix`` register and SRAM clock pin
(``build/pnr/clock_report.txt``):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Run 24 (ns)
     - Run 29 (ns)
     - Closing run (ns)
   * - Top registers and SRAMs (3,464)
     - 1.85 to 2.58, mean 2.27
     - 2.25 to 2.70, mean 2.36
     - 2.16 to 2.51, mean 2.29
   * - ``dmc_sw`` registers and SRAMs (6,047 and 6,048)
     - 1.90 to 2.31, mean 2.15
     - 2.22 to 2.44, mean 2.31
     - 2.20 to 2.42, mean 2.29
   * - Both levels
     - 1.85 to 2.58 (skew 0.73)
     - 2.22 to 2.70 (skew 0.475)
     - 2.16 to 2.51 (skew 0.356)

The own clock-tree check (``make check-clock-tree``) times the same pins on
sign-off's netlists and parasitics at both corners. In the closing run it
gave 2.198 to 2.651 ns at the slow corner (skew 0.453 ns) and 0.923 to
1.233 ns at the fast one (skew 0.310 ns), so the targets hold with 0.35 ns
of insertion delay and 0.147 ns of skew to spare. Sign-off's extraction puts
the slow corner's skew about 0.1 ns above the flow's own report, which the
0.15 ns left by ``CLOCK_SPREAD`` covers. Before the routed growth was
answered the skew moved between 0.51 and 0.86 ns from layout to layout (runs
19 to 25).

``clk_ring`` has its own tree, 1.289 to 1.502 ns at the slow corner and
0.615 to 0.724 ns at the fast one (closing run, own clock-tree check).

Spare cells
-----------

From release 1.2 both levels hold spare cells, so that a fix after tape-out
can be made in the metal layers alone. A fix cuts a spare input from its tie
cell and joins it to the logic, and takes the spare's open output to the new
load. Every spare cell, tie cell, filler and decap keeps its place, so the
base layers stay those of the release.

Spares stand in clusters. A cluster of ``dmc_sw`` lies inside the partition
on VDD_SW, and a cluster of the top lies in the top's always-on region on
VDD_AON. No cluster stands in the other domain's region, in the partition's
10 um keep-out, or within a further 20 um channel round the partition at the
top, nor inside an SRAM's keep-out.

Release 1.1's change is the guide to what a fix needs: its patch added 104
flip-flops and 291 gates, of which 133 were ``sg13g2_a22oi_1``, 29 ``nand4``,
27 ``nor2``, 21 ``inv`` and 15 ``nand2``, the rest single digits (``xor2``,
``a21oi``, ``buf_1``, ``buf_2``). A cluster of ``dmc_sw`` holds 16 cells and
a cluster of the top 11, with one flip-flop more for each further clock within
its reach:

.. list-table::
   :header-rows: 1

   * - Cell
     - ``dmc_sw``
     - Top
     - Use in a fix
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - 1
     - a register, of the one kind that the design uses, with reset and scan
   * - ``sg13g2_mux2_1``
     - 2
     - 1
     - a select, or the hold path of a register that loads on an enable
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - 1 each
     - any function, with the inverters
   * - ``sg13g2_inv_1``
     - 2
     - 1
     - an inverted enable or output
   * - ``sg13g2_a22oi_1``
     - 1
     - 1
     - a two-way select of a data bit, the most common cell of release 1.1's
       patch
   * - ``sg13g2_a21oi_1``
     - 1
     -
     - a gated set or clear
   * - ``sg13g2_xor2_1``
     - 1
     - 1
     - a compare or a conditional inversion
   * - ``sg13g2_buf_1``, ``sg13g2_buf_4``
     - 1 each
     - 1 each
     - a short delay, and the driver of a long fix wire
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - 1
     - a hold fix (0.24 ns at the fast corner, where ``buf_1`` gives 0.04 ns)
   * - ``sg13g2_and2_1``
     -
     - 1
     - a clamp for a new output of the partition, of the kind that the
       isolation check and the power intent know

No clock gate is spared. A gate's output would have to take flip-flops off
the balanced tree by new clock wires, and a fix with two registers a cluster
loads on an enable through the spare mux at less risk. Release 1.1's two new
gates each served a bank of over 40 registers, far beyond what spares can
build.

Every spare input other than a flip-flop's clock, reset, scan enable and scan
data is tied low by an ``sg13g2_tielo`` of its own cluster, never by a supply
wire, so that a fix cuts a tie branch and the cell keeps its place. A tie cell
holds at most 8 inputs, the kit's fanout limit, so a cluster of ``dmc_sw``
has 4 of them for its 30 tied inputs and a cluster of the top 3 for its 20
or 21.
Outputs stay open, apart from a flip-flop's output, which feeds the next
scan input.

The reach comes from wire delay at the 8 ns cycle. A fix at distance d adds
about 2d of wire: from the logic to the spare's input and back from its
output. On the signal layers a wire has 0.17 fF and 2.1 ohm per um, so at
250 um a leg carries about 45 fF, and its own RC delay (11 ps) is small
beside the drive. An ``sg13g2_nand2_1`` at the slow corner takes about 0.2 ns
more into 45 fF than into a local load, so both legs cost about 0.4 ns, 5% of
the cycle, which a path needs in slack before it can take the fix. No logic
cell of the final layout may therefore lie farther than 250 um from a cluster
of its own domain, by Manhattan distance.

The count is about 1% of each level's cells, and at least what the reach
needs. Release 1.1's ``dmc_sw`` has about 90,400 placed cells, so it takes at
least 57 clusters of 16 (ceil(904 / 16)). The top's 18,600 cells would take
17 clusters of 11, but its always-on region is wide and its logic lies in
long channels along the band's SRAMs, the partition and the east column, so
that about 57 clusters are needed to bring every row within reach. The top's
cluster is therefore the smallest that holds every type, and its spares come
to about 3% of its cells, where those of ``dmc_sw`` come to about 1%.

The planner (``flow/spares.py``) takes the placed logic, every port and
every pin of the partition (moved out past the partition's keep-out and
channel), and a point every 20 um along every row outside the keep-outs. The
rows count because timing-driven placement, the clock tree and repair put
logic where the first placement left none: in trials that planned on the
logic alone, a cell in the strip north of the partition's top SRAM row and a
clock buffer in the top's channel north of the east column ended 262 and
282 um from a cluster. The planner picks, one after another, the place
outside the keep-outs that brings the most points not yet covered within its
aim, until all are covered, then adds places at the points farthest from the
rest up to the planned count. A cluster's cells stand in rows upward and to
the right of its place, in a footprint of a row's fill by its rows (33.6 by
11.3 um in ``dmc_sw``). That footprint is moved, by the least distance, out of
every macro's halo, of the three rows beyond an SRAM's halo on the side of
its read pins, where its capture registers stand, and into the core. In
release 1.5's ``dmc_sw`` (run 42) three clusters planned in the one row left
below the halo of the top SRAM row were spread by legalization along it, one
over 68.6 um. Keeping such places out of the planner instead moved 20
clusters into the channel between the two upper SRAM rows, and global
routing there left overflow and 1.07 ns of setup missed.

- ``dmc_sw`` makes its clusters after the first global placement, so that
  timing-driven placement spreads the logic round them, with an aim of
  210 um. Clusters made once placement was done, in the full SRAM channels,
  made global routing fail in two trials.
- The top makes its clusters once placement and its repair are done, with an
  aim of 220 um, so that each cluster's flip-flops take the clocks of the
  flip-flops as they will stay. The capture registers are held at the SRAM
  read pins while the spares are legalized; in a trial without that, the
  read path of one macro missed setup by 78 ps at sign-off.

The margin to the reach of 250 um covers the legalization of the clusters and
the 20 um grid of the planner.

Spare flip-flops are sinks of their domain's clock tree and balanced with the
rest. Each takes its clock's reset: the reset tree on most of that clock's
flip-flops, never a net driven by a tie cell (most of the partition's
flip-flops have no reset and hold their reset pin on a tie cell). The spares
join the tree at its root once repair has built it, and a second repair gives
them a tree of their own. On the shared tree they cost 0.13 ns of recovery
slack in ``dmc_sw`` at sign-off, and on the leaf nets of their nearest
flip-flops the wires grew long. A spare flip-flop takes the scan enable net
of the nearest flip-flop of its clock. Made after the first global placement,
it is stitched with the rest; made later, it enters the nearest flip-flop's
chain just ahead of it:

- In ``dmc_sw`` they hang on the partition's ``clk_pix`` pin, which the top's
  root gate stops during the idle window, so the idle window still sees no
  partition clock edge. Their reset is ``rst_sw_n``, and their chains are the
  partition's chains 0 to 11.
- In the top, a cluster holds a spare flip-flop for each clock, ``clk_pix``
  or ``clk_ring``, that has flip-flops within 200 um of it, with that clock's
  reset, and each joins a chain of its clock (12 to 17 for ``clk_pix``, 18 and 19 for ``clk_ring``). Every
  flip-flop so has a spare flip-flop of its own clock within reach. A fix
  never moves a spare flip-flop to the other clock.

Spares are legalized and then fixed (``FIRM``) within the placement stage,
before the clock tree. Every spare
cell other than a flip-flop, every tie cell and every tie net is kept
(``dont_touch``) from its creation, and the flip-flops from just after the
tree is built, because the tree builder refuses a kept sink. Repair, resizing
and the closing ECO stage therefore neither move, resize nor remove them.

Names let a script find them by query: ``spare_sw_NN_TYPE_I`` in ``dmc_sw``
and ``spare_aon_NN_TYPE_I`` in the top, where NN is the cluster, TYPE the
cell without its ``sg13g2_`` prefix (``sdfrbpq_1``, ``nand2_1``) and I the
copy. A cluster's tie cells are ``spare_sw_NN_tie_I`` and
``spare_aon_NN_tie_I``, and their nets carry the suffix ``_lo``, since a net
of a Verilog netlist may not share an instance's name. ``make views`` lists every spare with its type,
place, domain and cluster, and a spare flip-flop's clock, chain and place in
the chain, for the integration notes. The floorplan and scan check of CI holds the count, each
cluster's mix, region and supply, the tied inputs, the flip-flops' clocks,
resets and chains, and the reach of every logic cell to a cluster and of
every flip-flop to a spare flip-flop of its clock.

A fix after tape-out changes connections alone. It creates, removes, moves
and resizes no instance (fillers and antenna diodes included), takes
constants from the spare tie cells and cures antennas by routing. A top fix
reads the partition's outputs behind the clamps and uses only the top's
spares, since a spare of ``dmc_sw`` goes unknown while VDD_SW is off.
Release 1.3 is such a fix, made by ``flow/eco_metal.tcl`` (integration notes,
section Metal-only change). It writes the list of the spares that it used,
and the floorplan check then holds those spares to their listed nets and the
rest to their ties, and reports the reach of the unused spares beside that
of all of them.

Power grid
----------

``dmc_sw`` routes its signals and its grid on Metal1 to Metal5. Its Metal5
stripes run across the block to its edges and are its supply pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Nets
     - Width (um)
     - Pitch of a net (um)
     - Role
   * - ``dmc_sw``
     - Metal1
     - VDD_SW, VSS
     - 0.44
     - 3.78 (rows)
     - Cell rails
   * - ``dmc_sw``
     - Metal4
     - VDD_SW, VSS
     - 2.0
     - 40
     - Rails up to Metal5
   * - ``dmc_sw``
     - Metal5
     - VDD_SW, VSS
     - 6.0
     - 30
     - Block pins, crossing the SRAMs' Metal4 supply pins
   * - top
     - Metal1, Metal4
     - VDD_AON, VSS
     - 0.44, 2.0
     - 3.78, 40
     - Always-on cell rails
   * - top
     - Metal5
     - VDD_AON, VSS
     - 4.0
     - 30
     - Always-on regions, crossing the SRAMs' Metal4 pins
   * - top
     - TopMetal1
     - VDD_AON, VDD_SW, VSS
     - 6.0, 10.0, 14.0
     - 48
     - Straps north to south over the die, top pins

The TopMetal1 straps of VDD_AON, VDD_SW and VSS have their centres at 30.80,
46.80 and 62.80 um plus multiples of 48 um. Over ``dmc_sw`` the VDD_SW and VSS
straps join its Metal5 pins through TopVia1, and the VDD_AON straps pass over.
VDD_SW straps are kept only across the partition's width. TopMetal1 covers
62.5% of the area over ``dmc_sw`` and 41.7% elsewhere, inside the layer's
density window of 25% to 70%. TopMetal2 carries nothing.

The straps were 10 um wide each until run 19, whose sign-off at the peak
window of the workload (111.8 mW in ``dmc_sw``) found VSS 1.19% down against
the top's 1.1%, over the partition and in the always-on channel above it.
VDD_SW was 0.65% down with its four taps right under the partition, and VSS
has two a side, so its current crosses to them through the channel's Metal5.
The straps are now 6, 10 and 14 um for VDD_AON, VDD_SW and VSS, at the same
density. On the flow's own estimate (``flow/ir.tcl`` with the partition alone
at 112 mW) that took VSS from 18.9 to 15.3 mV and VDD_AON from 7.3 to 9.5 mV,
and left VDD_SW at 8.1 mV; 14 um against 16 um for VSS made no difference,
and VDD_SW at 8 um lost 1.5 mV.

The supplies enter at these taps, which are the ``power.sources`` of the top's
sign-off (``signoff/dmc_top_power.toml``, written by
``scripts/power_sources.py``). Each lies on the strap of its net nearest the
planned point: the quarter points of the die's width for VDD_AON and VSS, and
the odd eighth points of the partition's width for VDD_SW.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - x (um)
     - y (um)
   * - VDD_AON
     - TopMetal1
     - 846.80, 2,478.80
     - 5.00 and 2,055.00
   * - VSS
     - TopMetal1
     - 830.80, 2,462.80
     - 5.00 and 2,055.00
   * - VDD_SW
     - TopMetal1
     - 334.80, 910.80, 1,486.80, 2,062.80
     - 5.00

The static drop allowed at peak power is 1.6% (2% at 1.25 times peak), of
which the top takes 1.1% (13.2 mV at 1.2 V) and ``dmc_sw`` 0.5% (6.0 mV).
Sign-off's drop is taken at the workload's peak window (rows just after a
slot), at the typical corner (1.20 V, 25 C), the sign-off's power corner, and
at the fast corner (1.32 V, -40 C), where the power is highest
(``make ir-fast``, each level in a run of its own with ``power.corner`` set
there, and the partition counted at the top with its own run's power). The
sum of the two levels is the drop from a tap to a cell of the partition, and
the requirement holds it to 2% at 1.25 times peak power, where the drop
scales with the current. Release 1.2's release run (run 38), with ``dmc_sw``
at 114.2 mW and both levels at 157.8 mW at the typical corner, and 140.2 and
192.6 mW at the fast corner:

.. list-table::
   :header-rows: 1

   * - Corner, net
     - ``dmc_top``
     - ``dmc_sw``
     - Sum
     - Sum at 1.25 times peak
     - Bound
   * - Typical, VDD_AON
     - 0.671%
     -
     - 0.671%
     - 0.84%
     - 2%
   * - Typical, VDD_SW
     - 0.763%
     - 0.103%
     - 0.866%
     - 1.08%
     - 2%
   * - Typical, VSS
     - 0.966%
     - 0.108%
     - 1.074%
     - 1.34%
     - 2%
   * - Fast, VDD_AON
     - 0.667%
     -
     - 0.667%
     - 0.83%
     - 2%
   * - Fast, VDD_SW
     - 0.774%
     - 0.095%
     - 0.869%
     - 1.09%
     - 2%
   * - Fast, VSS
     - 0.976%
     - 0.098%
     - 1.074%
     - 1.34%
     - 2%

At the fast corner the drop is a share of 1.32 V, so the higher current
changes the share little: the worst sum stays 1.34% at 1.25 times peak, and
the grid needs no strengthening. The sign-off bounds of each level (1.1% at
the top and 0.5% in ``dmc_sw``) hold at peak power itself at both corners.

The top's worst VSS and VDD_SW drops lie over the middle of ``dmc_sw``, whose
current reaches the taps through its Metal5 pins and the TopMetal1 straps.
Inside ``dmc_sw`` every Metal5 stripe is fed, so its drop lies in the rails and
vias. At the top the only horizontal layer is Metal5, so the current of every
strap without a tap crosses to a tapped strap on Metal5, over ``dmc_sw`` on
its pins. The top's Metal5 stripes stay 4 um wide: at 8 um they left too
little of the only horizontal layer over the band's macros for the top's
signals (trial 5).

Routing
-------

Signals use Metal2 to Metal5 at both levels. The global router keeps 30% of
Metal2, 20% of Metal3 and 10% of Metal4 and Metal5 in reserve at the top, and
65%, 50% and 15% in ``dmc_sw``, whose cell pins crowd Metal2. After the global
route the timing is repaired on its estimate, antenna faults are cured with
``sg13g2_antennanp`` diodes and jumpers (10% below the LEF's ratios), the rows
are filled with ``sg13g2_fill_1`` to ``_8`` (decap cells break Metal1
spacing), and the detailed route runs. Up to two more rounds of diodes and
routing follow while an antenna fault is left.

The partition's abstract carries no antenna values, so the wires of the top
that reach into it are unchecked at the top. Before the top's global route a
diode is put just outside every input pin of ``u_sw`` and beside every gate
that an output of ``u_sw`` drives (695 diodes in run 24).

Every input and output port gets a buffer of its own after the first global
placement (``buffer_ports``), because sign-off wants a buffer at each port
that switches. The buffer tool leaves out outputs driven by a kept cell (the
clamps in front of ``scan_out[11:0]``), so those get an ``sg13g2_buf_4`` by
script, with the port keeping the net that carries its name.

The ECO stage extracts the routed level and reads its slack, slew, load and
fanout limits at both corners, the router's last violations and the antennas. Where all are
clean the routed database becomes ``6_final`` unchanged. Otherwise a second
session repairs limits and timing on the extracted wires, removes the wires of
every net whose pins were added, removed or moved, routes those again and
repeats diodes and routing until no antenna or router violation is left. The
check then runs again on the result, and up to three such rounds follow while
it finds more, because wires routed again can break a limit that the repair
met on its estimate. A slew or load within 10% of its limit (``LIMIT_MARGIN``)
counts as a miss there, and the repair keeps that margin, because sign-off's
extraction put one slew of run 18 1.3% over its limit where the flow's was
under it. An SRAM input over 0.5 ns of slew (``MACRO_INPUT_SLEW``, against the
SRAMs' 0.595 ns at the slow corner) gets an ``sg13g2_buf_4`` beside its pin,
because its slew came from the weak gates ahead of it (an ``sg13g2_o21ai_1``
behind a slow ``sg13g2_buf_1`` at a plane-store address pin in run 19), which
no resizing of the pin's own net reaches. Run 24 buffered one such pin at the
top, and its three rounds end with one SRAM input within 10% of its limit. An
SRAM clock pin over ``MACRO_INPUT_SLEW`` gets a stronger driver instead
(``MACRO_CLOCK_BUFFER``, an ``sg13g2_buf_16``), since the tree hangs a
macro's clock buffers beside the tree net that feeds them and the last net to
the pin can run far: in release 1.4's first layout the top's macro 1 reached
0.5957 ns at sign-off against its 0.5952 ns. The database and DEF are written
before any extraction, which drops the router's patches.

Release 1.4 stops the rounds once the flow reads +0.110 ns of setup
(``ECO_SETUP_TARGET``) and +0.060 ns of hold (``ECO_HOLD_TARGET``), which is
the release targets of +0.100 and +0.050 ns with the flow's largest residual
against sign-off on its worst endpoints (4.7 ps, section Timing in the flow
and at sign-off) on top. The repair aims at +0.12 ns
(``SETUP_SLACK_MARGIN``). A round is dropped when it leaves hold below
zero by more than 5 ps, or setup more than 5 ps below the lower of its
starting slack and ``ECO_SETUP_TARGET``. A round before the last may leave
up to 0.2 ns of hold (``ECO_HOLD_ALLOWANCE``) for the next one to repair on
extracted wires: in release 1.4's first layout the partition's first round
took setup from -0.040 to +0.114 ns and left -0.026 ns of hold at one SRAM
address pin, and in a trial of release 1.8 a round that raised whole
subtrees took setup from -0.736 to +0.118 ns and left -0.156 ns of hold on
scan inputs and SRAM enables. In release 1.8's ``dmc_sw`` a third round,
started for one slew near its limit, took setup from +0.146 to +0.066 ns and
was dropped. A dropped round ends the rounds, since the next one would
repeat it exactly.

.. list-table::
   :header-rows: 1

   * - Level
     - Global route (setup, hold)
     - Extracted before ECO
     - After ECO
     - Router violations
   * - ``dmc_sw``
     - +0.308, +0.099 ns
     - +0.027, +0.081 ns, 12 limits
     - +0.184, +0.109 ns (two rounds, 721 and 121 nets routed again)
     - 0
   * - ``dmc_top``
     - -0.182, +0.100 ns
     - +0.350, +0.095 ns, 7 limits, clock 0.32 ns late
     - +0.344, +0.141 ns (three rounds, 1,029, 123 and 14 nets routed again)
     - 0

The global route's estimate is no guide to the extracted slack here. In run 7
the top's estimate gave +0.42 ns where extraction found -0.56 ns on the
plane-store read multiplexer, whose weak gates drove up to 0.22 pF with slews
of 2 ns, and in run 11 ``dmc_sw``'s port paths from ``in_line`` lost 0.4 ns
the same way. The ECO round repaired both. The repair at the global route and
in the ECO aimed 0.05 ns past zero (``SETUP_SLACK_MARGIN``) up to release
1.3, and 0.12 ns since, and 0.1 ns past zero for hold, because IHP's SRAM
inputs need hold margin. The table above is of the closing run; release
1.4's figures are in its release record.

GDS
---

``flow/gds_merge.py`` streams the final DEF with KLayout, using the kit's
layer map (``sg13g2.map`` of the platform's ``sg13g2.lyt``), and reads the
kit's GDS of the standard cells and SRAMs (and, at the top, ``dmc_sw``'s own
GDS) over the LEF views, so that each component's master is its drawn layout.
It fails if any master has no layout. Pin shapes land on datatype 2 of their
metal and their labels on datatype 25, as the map gives them (Metal2 10/2 and
10/25, for example).

Scan
----

Every flip-flop is replaced by the scan cell of its drive strength
(``sg13g2_sdfrbpq_1``, or ``_2`` for the 27 ``sg13g2_dfrbpq_2`` that synthesis
chose in ``dmc_sw``) right after the floorplan, with its scan enable on
``scan_en``, since the grid must not exist yet. After the first global
placement the chains are stitched by location: each clock's flip-flops are cut
into strips of equal count from west to east, and each strip is walked
northwards in rows of 20 um, alternately east and west. A chain never ends on
the first stage of a synchronizer (a register named ``meta`` in ``sync_2ff``
and ``reset_sync``, or one fed from another clock). The tie that held each
scan output low is replaced by a buffer from the chain's last flip-flop.
Repair then builds the buffer tree of ``scan_en``. The chain order goes to
``build/pnr/LEVEL/scan_chains.json`` for the shift simulation.

.. list-table::
   :header-rows: 1

   * - Level
     - Domain
     - Clock
     - Chains
     - Flip-flops
     - Length
   * - ``dmc_sw``
     - PD_SW
     - ``clk_pix``
     - 0 to 11
     - 6,033
     - 502 to 503
   * - top
     - PD_AON
     - ``clk_pix``
     - 12 to 17
     - 3,454
     - 575 to 576
   * - top
     - PD_AON
     - ``clk_ring``
     - 18 to 19
     - 682
     - 341

A chain may hold at most 600 flip-flops. The scan outputs of ``dmc_sw`` reach
the top's ``scan_out[11:0]`` through the clamps of the RTL.

Cells kept as placed
--------------------

The isolation clamps (``u_iso_*``, ``sg13g2_and2_1``) and the instantiated
clock gate (``u_root_gate``) are marked ``dont_touch`` before placement, since
the netlist carries no attributes. The mark is kept in the database, so no
later repair resizes or moves them.

Floorplan check
---------------

``scripts/check_floorplan.py`` reads both placed DEFs, the chain files, the
flow's settings and ``flow/floorplan.py``, and fails on any of:

- utilization outside 59.5% to 64.5%, or ``dmc_sw`` density above 65%,
- a macro outside its slot or region, overlapping another, outside the core,
  or in another orientation than its slot's,
- a macro without its keep-out, or a cell inside one,
- a top pin on another edge or part of an edge than the interface document
  gives, or a ``dmc_sw`` pin outside its planned span,
- a signal layer above the flow's or the locked limit's top layer, or supply
  wiring above TopMetal1,
- a flip-flop that is not a scan cell or is on no chain, a chain on another
  clock or domain than planned, longer than 600, wired out of its recorded
  order, or ending on a synchronizer's first stage.

``make layout-check`` runs it on the placed levels, and first on the small
faulty layout in ``tests/cases/floorplan_bad``, where it must find each kind
of fault.

Sign-off
--------

``make signoff`` builds both levels to GDS and runs the sign-off command on
``dmc_sw``, then on the top, then the project's own checks. The kit's extra
DRC rules are left out at both levels (``[decks] extra_rules = false``), as a
release of over 10,000 cells leaves them out. Both levels pass (``dmc_sw`` of
run 20, the top of run 24):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dmc_sw``
     - ``dmc_top``
   * - Verdict
     - PASS, 28 checks
     - PASS, 31 checks
   * - Setup slack
     - +0.238 ns
     - +0.310 ns
   * - Hold slack
     - +0.093 ns
     - +0.123 ns
   * - Clock latency (own registers, slow corner)
     - 1.59 ns
     - 2.35 ns
   * - Clock skew (own registers)
     - 0.25 ns
     - 0.82 ns
   * - Power (workload's peak window, typical)
     - 111.8 mW
     - 154.2 mW
   * - Worst static drop
     - 0.16% (VSS)
     - 0.95% (VSS)
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean

Sign-off's clock figures count each level's own registers from its own clock
port, with derates, so they are not the insertion delay over both levels that
``make clock-report`` measures. The figures are recorded in
``runs/signoff.csv``, which each later run holds the layouts to.

Timing in the flow and at sign-off
----------------------------------

Every session that times a routed level (the ECO stage, the partition's
views, the route check and the hand-off SPEF) takes its parasitics from
``flow/extract.tcl``. OpenROAD's extractor reads the DEF that the router
writes, with the kit's rules (the same file that sign-off uses) and the via
resistances of the technology LEF (20 ohm for Via1 to Via4), and each corner
reads the result scaled as sign-off takes it. Up to release 1.3 the router
extracted its own database after the platform's ``setRC.tcl``, which leaves
2 ohm vias in it, and read 8.5% more capacitance per net than the kit's rules
give (24% more at the 90th percentile). ``EXTRACTOR=router`` still selects
that extraction.

``make timing-gap`` compares both with sign-off on routed layouts. It takes
sign-off's 200 worst setup endpoints of each level at the slow corner in mode
``func`` (the rows ``slack max setup`` of
``timing/func/slow_1p08V_125C/sta.tsv``), and the router times the worst path
to each of them three times with the ECO stage's constraints and corners
(``flow/timing_gap.tcl``): on the old extraction, on the new one and on
sign-off's SPEF. ``scripts/timing_gap.py`` splits each difference of slack,
the flow's minus sign-off's, into the parts below. Each part is the change
from the same endpoint's path on sign-off's SPEF, and a positive part makes
the flow's slack larger.

.. list-table::
   :header-rows: 1

   * - Part
     - Content
   * - Cell, wire
     - Cell and net delays of the data path, without their derate
   * - Derate
     - The share of those delays that the late derate of 1.05 adds
   * - Clock
     - Capture minus launch clock arrival, with the reconvergence pessimism
       (for an input port, its external delay counted from the reference
       register)
   * - Setup
     - Library setup time of the endpoint
   * - Remainder
     - The router's slack on sign-off's SPEF minus sign-off's own

The top is timed with the partition's Liberty view, as sign-off times it, so
paths inside ``dmc_sw`` are left out there. The layouts and reports are taken
as they stand from ``GAP_LAYOUT`` and ``GAP_SIGNOFF`` (by default
``build/pnr/{level}`` and ``build/signoff/{level}``), the partition's views
from ``GAP_VIEWS``. The table goes to ``build/timing_gap/timing_gap.csv``, the
sums of each path to ``timing_gap_paths.csv`` and the figures below to
``summary.txt``. The script fails when a section of a report is missing, a
line cannot be parsed or fewer than 200 endpoints are found in the router's
timer. ``make timing-gap-bad`` passes only when it refuses a sign-off report
that ends inside a row (``tests/cases/timing_gap_bad``).

Release 1.3's final layouts with their sign-off reports of run 40
(``dmc_sw_eco`` and ``dmc_top_eco``) give the following differences, in ps,
in 2 minutes at four threads. The first row of each level is the flow as it
was up to release 1.3 (router's extraction, constraints read before the
parasitics), the second the new extraction alone, the third the new
extraction with the constraints read again on it, which is the flow of
release 1.4.

.. list-table::
   :header-rows: 1

   * - Level
     - Flow
     - Median
     - Lowest
     - Highest
     - Within 10 ps
   * - ``dmc_sw``
     - release 1.3
     - -33.6
     - -98.9
     - +54.3
     - 29 of 200
   * - ``dmc_sw``
     - new extraction
     - -0.8
     - -31.7
     - +0.5
     - 199 of 200
   * - ``dmc_sw``
     - release 1.4
     - -0.8
     - -4.7
     - +0.5
     - 200 of 200
   * - ``dmc_top``
     - release 1.3
     - +6.5
     - -110.9
     - +44.4
     - 118 of 200
   * - ``dmc_top``
     - new extraction
     - -0.2
     - -85.0
     - +0.9
     - 196 of 200
   * - ``dmc_top``
     - release 1.4
     - -0.2
     - -3.1
     - +0.9
     - 200 of 200

**Old extraction.** On ``dmc_sw`` the router's heavier nets added a median
of 108 ps of cell delay to each path, while its wires, with 2 ohm vias, took
59 ps off. The clock part ranged from -41 to +62 ps, as the two extractions
time the branches of the tree differently. The parts nearly cancel, so the
error depends on the path. Sign-off's ten worst endpoints read 2 to 54 ps
kinder in the flow, while the median endpoint read 34 ps worse. At sign-off's
worst endpoint (``u_node_fetch.window[2][40]``, +18.7 ps) the flow read +62.8
ps, with 193.9 ps more cell delay, 196.2 ps less wire delay and 50.7 ps more
clock margin. On 34 endpoints of ``dmc_sw`` the old extraction found another
worst path than sign-off's SPEF, so their parts compare two paths.

**New extraction.** The cell, wire, clock and setup parts are zero to 0.01 ps
on all 400 paths, since the same extractor runs with the same rules and via
resistances on the same DEF. What is left is the router's timer. On paths
from a register it lies 4.7 ps below to 0.9 ps above sign-off. The largest of
these, at ``u_node_fetch.window[2][40]``, comes from the stages of
``max_cap75490`` (3.0 ps more in the router) and ``_074134_`` (2.1 ps), both
heavily loaded.

**Input ports.** With the new extraction alone, five endpoints read more than
10 ps apart, all behind an input port, with the whole difference in the
remainder:

.. list-table::
   :header-rows: 1

   * - Level
     - Endpoints
     - Port
     - Difference
     - Reference register of the flow
     - Reference register of sign-off
   * - ``dmc_sw``
     - ``u_node_rows.address[20]``
     - ``in_valid``
     - -31.7 ps
     - ``u_frame_timing.stage1_data[108]``, 1.915 ns
     - ``u_plane_decoder.read_count[4]``, 1.883 ns
   * - ``dmc_top``
     - ``u_plane_store.next_word[6]``, ``next_word[8]``, ``planes_loaded``,
       ``port_valid``
     - ``plane_valid``
     - -84.3 to -85.0 ps
     - ``u_plane_store.g_macro[8].u_sram.read_data[18]``, 2.587 ns
     - ``u_out_select.pix_o_data[144]``, 2.503 ns

A port's budget counts from the register nearest the mean clock arrival
(``at_mean_arrival`` in the constraints), picked when the constraints are
read. The ECO stage read them before the parasitics, so it picked that
register on arrivals without wires, whose mean at the top is 1.67 ns against
2.38 ns with them. ``flow/extract.tcl`` now reads the constraints again on
the extracted wires, and the parasitics once more for their loads. The flow
then stays within 10 ps of sign-off on all 400 endpoints.

On release 1.4's own layouts and sign-off reports (run 41) the flow reads
within 10 ps of sign-off on all 400 endpoints: median -0.6 ps at ``dmc_sw``
(-2.3 to +1.2 ps) and -0.7 ps at the top (-2.2 to +0.7 ps). The router's
own extraction would read them from -111.9 to +57.2 ps and from -200.9 to
+96.9 ps.

The closing ECO rounds aim 10 ps above the release target of +0.100 ns
(``ECO_SETUP_TARGET``), which covers the router's own timer (4.7 ps at most
on these paths). Output ports (``output setup``) and hold were not compared.
The output budgets count from the same register, and sign-off's output slack
is 0.73 ns or more at the top and 1.21 ns or more in ``dmc_sw``.

Route check
-----------

``flow/route_check.tcl`` reads each level's final database and fails on an
SDC line that matches nothing, an unconstrained endpoint, an illegal placement
or a macro that is not fixed, a supply pin on no net or a supply net that fails
the grid check, a signal net without wire, a router violation left by the last
route, or negative setup or hold slack on extracted wires, unless
``signoff/pending`` lists the level's check (``LEVEL:CHECK`` or
``LEVEL:CHECK:ITEM``). ``make ci-layout`` runs both levels through the ECO
stage, this check, the sign-off's early checks on each placed DEF and the
floorplan check.
