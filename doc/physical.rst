Physical design
===============

``dmc_top`` is laid out in two levels. ``dmc_sw`` is floorplanned, placed and
given its clock tree as a block of its own, and its abstract (LEF and one
Liberty view a corner) then stands as instance ``u_sw`` in the top. Both levels
run the same stage scripts in ``flow/`` with their own settings
(``flow/settings_sw.tcl``, ``flow/settings_top.tcl``). The regions, macro
slots, pin spans and supply taps are computed by ``flow/floorplan.py`` from the
macro sizes in the kit's LEF files and the outlines below, and the layout
scripts find the instances that fill them by query (macros by cell and name
order, capture registers by their connection to the read pins, scan cells by
their clock). Every stage saves its database and a DEF, so that a stage can be
redone alone.

All figures below come from the trial layout of the present RTL, synthesized
with the project's script at the slow corner. Run records and the stage table
are in ``runs/``.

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
     - 3,180 x 2,000
     - (20.16, 22.68) to (3,159.84, 1,976.94)
     - 6.136 mm2
   * - ``dmc_sw``
     - 2,240 x 1,320
     - (2.40, 3.78) to (2,237.28, 1,315.44)
     - 2.942 mm2

The core corners lie on the site (0.48 um) and row (3.78 um) grid, so the
top's core starts 20.16 um and 22.68 um inside the die. The trial placement
gave 0.968 mm2 of cells in ``dmc_sw`` and 0.451 mm2 in the top, scan cells and
repair buffers included, and the 24 SRAMs take 2.395 mm2. At 62% these need
6.15 mm2 of core, which at 1.6:1 is 3,140 x 1,960 um of core and 3,180 x 2,000
um (6.36 mm2) of die. The first outline of 3,140 x 1,960 um gave 64.1%. The
floorplan script's estimate from the synthesized netlists, with every
flip-flop counted as a scan cell, is 59.1% and a ``dmc_sw`` density of 49.1%;
placement adds the repair buffers. The placed figures are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Bound
   * - Utilization (both levels)
     - 62.1%
     - 57% to 67%
   * - ``dmc_sw`` density
     - 51.9% (0.968 of 1.864 mm2)
     - at most 65%

Regions
-------

.. list-table::
   :header-rows: 1

   * - Region
     - Box (um, top coordinates)
     - Contents
   * - West hub
     - (20.16, 1,514.26) to (636.40, 1,976.94)
     - ``pix_input``, ``reg_ring``, ``cfg_sync``, the loader, test control
   * - North band
     - (636.40, 1,504.26) to (3,159.84, 1,976.94)
     - Six plane-store macros in rows A and B, their capture and input
       registers in the 80 um pin channel
   * - Always-on channel
     - (20.16, 1,342.68) to (3,159.84, 1,504.26)
     - Clock root and root gate, ``bypass_delay``, request clamps
   * - East column
     - (2,359.84, 22.68) to (3,159.84, 1,342.68)
     - Four plane-store macros as two facing pairs; below 387.32 um the
       pixel clamps, ``out_select``, ``power_seq`` and the last bypass stages
   * - ``dmc_sw``
     - (20.16, 22.68) to (2,260.16, 1,342.68)
     - The partition

The band's height is two macro heights and the pin channel (2 x 191.34 + 80 =
462.68 um). Its width is three macros and two 80 um gaps (2,513.44 um), and the
hub takes the rest of the north edge (616 um). The gaps carry the captured
read data of row B's macros down to the always-on channel: with 30 um gaps the
top's global route was 238% full there. The channel is 161.6 um tall,
above the 100 um that the bypass registers need. The east column is one macro
width and a 15.5 um margin (800 um), and its two pairs (2 x 462.68 + 20 um)
leave 365 um below them for the output logic and the east pixel pins. The 100
um strip between ``dmc_sw`` and the east column carries the bypass and the
corrected pixels (about 250 signals) down to the output registers.

Inside ``dmc_sw`` (block coordinates):

.. list-table::
   :header-rows: 1

   * - Region
     - Box (um)
     - Contents
   * - North-west corner
     - (2.40, 829.10) to (320.72, 1,315.44)
     - ``frame_timing`` and the partition's input registers
   * - Node rows
     - (320.72, 819.10) to (2,067.28, 1,295.44)
     - Three rows of four 256x32 macros; the ``node_fetch`` channel between
       rows 0 and 1
   * - North-east corner
     - (2,067.28, 829.10) to (2,237.28, 1,315.44)
     - ``plane_decoder``, under the request clamps of the top
   * - Lanes
     - (2.40, 205.12) to (2,237.28, 819.10)
     - Four pixel lanes from west to east, the second node channel along
       their north side
   * - Pre-slot store
     - (628.32, 3.78) to (2,237.28, 205.12)
     - Two 512x64 macros along the south edge

Macros
------

Every macro keeps a 10 um keep-out on all sides, written as the instance's
halo and as a hard placement blockage, and the partition keeps 10 um too.
Facing rows have an 80 um pin channel between them, which holds two rows of capture
registers for each macro (64 flip-flops of 16.8 um against a 784 um pin edge)
and the input registers. Macros side by side are 80 um apart in the band and
20 um in ``dmc_sw``, and back-to-back rows and pairs 20 um. Pins face their logic: R0
puts the pins at the bottom edge and MX at the top.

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
     - (646.08, 1,785.60), (1,510.56, 1,785.60), (2,375.04, 1,785.60)
     - R0
   * - top
     - band B0, B1, B2
     - 512x64
     - (646.08, 1,514.26), (1,510.56, 1,514.26), (2,375.04, 1,514.26)
     - MX
   * - top
     - east 0 and 2
     - 512x64
     - (2,375.04, 1,151.34), (2,375.04, 668.66)
     - R0
   * - top
     - east 1 and 3
     - 512x64
     - (2,375.04, 880.00), (2,375.04, 397.32)
     - MX
   * - top
     - partition
     - ``dmc_sw``
     - (20.16, 22.68)
     - R0
   * - ``dmc_sw``
     - node row 0 (buffer 0)
     - 256x32
     - x = 330.72, 767.04, 1,203.84, 1,640.64; y = 1,166.66
     - R0
   * - ``dmc_sw``
     - node row 1 (buffer 1)
     - 256x32
     - same x; y = 967.88
     - MX
   * - ``dmc_sw``
     - node row 2 (buffer 2)
     - 256x32
     - same x; y = 829.10
     - R0
   * - ``dmc_sw``
     - pre-slot 0 and 1
     - 512x64
     - (637.92, 3.78), (1,442.40, 3.78)
     - MX

Each kind of macro takes its slots in the order of its instance names, so the
four macros of one node-row buffer lie in one row. After the first global
placement each SRAM's capture registers (the flip-flops whose D input is a
read data pin) are put beside their pins and held there while the rest is
placed, because the 512x64 read leaves about 0.6 ns for wire.

Pins
----

The top's pins follow the edges of the interface document. ``clk_pix`` is a
TopMetal1 pin at x = 1,590.80 um on the north edge, on the track in the
centre of the 6 um gap between a VDD_AON and a VDD_SW strap. The other pins
are on Metal2 (north and south) and Metal3 (east and west).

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
     - 400 to 626
   * - top
     - ``pix_i_*``
     - west
     - 1,363 to 1,967
   * - top
     - ``pix_o_*``
     - east
     - 23 to 387
   * - top
     - ``pwr_sw_en``, ``pwr_sw_good``
     - south
     - 2,960 to 3,060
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
     - 690 to 1,500
   * - ``dmc_sw``
     - ``clk_pix``
     - north
     - 1,530 to 1,570
   * - ``dmc_sw``
     - ``ps_rd_*``
     - north
     - 1,600 to 2,140
   * - ``dmc_sw``
     - ``cfg_req``, ``rows_ready``, ``line_skip``, ``busy``
     - north
     - 2,160 to 2,227
   * - ``dmc_sw``
     - ``out_data``
     - east
     - 10 to 410

The ``dmc_sw`` spans are in block coordinates, 20.16 um west of the top's.
The 124 east pixel pins of the top stand at a pitch of 2.9 um, because the
east column's macros take the east edge above 387 um.

Clocking
--------

``clk_pix`` drops on TopMetal1 from the north edge to the clock root in the
always-on channel. The root gate is placed in the channel (at x = 2,168 um in
the trial), and ``dmc_sw``'s own ``clk_pix`` pin lies under the middle of the
north edge (block x 1,530 to 1,570). Clock trees are built with clusters
of at most 8 sinks, because the kit's fanout limit of 8 holds on clock nets
too, from ``sg13g2_buf_4``, ``_8`` and ``_16``. The partition's views are
written from its database after the tree, so that the top sees the tree's
input capacitance at ``clk_pix`` and its insertion delay. The top routes
clock nets up to TopMetal1 and signals up to Metal5.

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
     - 10.0
     - 48
     - Straps north to south over the die, top pins

The TopMetal1 straps of VDD_AON, VDD_SW and VSS have their centres at 30.80,
46.80 and 62.80 um plus multiples of 48 um. Over ``dmc_sw`` the VDD_SW and VSS
straps join its Metal5 pins through TopVia1, and the VDD_AON straps pass over.
VDD_SW straps are kept only across the partition's width. TopMetal1 covers
62.5% of the area over ``dmc_sw`` and 41.7% elsewhere, inside the layer's
density window of 25% to 70%. TopMetal2 carries nothing.

The supplies enter at these taps, which are the ``power.sources`` of the top's
sign-off. Each lies on the strap of its net nearest the planned point: the
quarter points of the die's width for VDD_AON and VSS, and the odd eighth
points of the partition's width for VDD_SW.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - x (um)
     - y (um)
   * - VDD_AON
     - TopMetal1
     - 798.80, 2,382.80
     - 5.00 and 1,995.00
   * - VSS
     - TopMetal1
     - 782.80, 2,366.80
     - 5.00 and 1,995.00
   * - VDD_SW
     - TopMetal1
     - 286.80, 862.80, 1,438.80, 1,966.80
     - 5.00

The static drop allowed at peak power is 1.6% (2% at 1.25 times peak), of
which the top takes 1.1% (13.2 mV at 1.2 V) and ``dmc_sw`` 0.5% (6.0 mV).
Inside ``dmc_sw`` every Metal5 stripe is fed, so its drop lies in the rails and
vias: a rail between Metal4 straps 40 um apart drops under 0.1 mV. At the top
the only horizontal layer is Metal5, so the current of every strap without a
tap crosses to a tapped strap on Metal5, over ``dmc_sw`` on its pins. TopMetal1
was widened from 8 to 10 um after the first estimate. The top's Metal5
stripes stay 4 um wide: at 8 um they left too little of the only horizontal
layer over the band's macros for the top's signals (with the band's first
30 um gaps the global route was 296% full there, and 238% at 4 um). A vectorless estimate (``flow/ir.tcl``) at an activity of
0.3, with ``dmc_sw`` as one 132 mW load at its centre, gives 21.5 mV on
VDD_AON (1.79%), 9.4 mV on VDD_SW (0.78%) and 29.4 mV on VSS (2.45%); with
8 um Metal5 stripes it gave 1.17%, 0.78% and 1.93%. Both the activity and the
point load lie well above the workload's, but the VDD_AON and VSS figures
exceed the top's share, and the sign-off's IR check with the workload's
activity decides whether the grid needs wider stripes over the always-on cell
regions.

Scan
----

Every flip-flop is replaced by ``sg13g2_sdfrbpq_1`` right after the floorplan,
with its scan enable on ``scan_en``, since the grid must not exist yet. After
the first global placement the chains are stitched by location: each clock's
flip-flops are cut into strips of equal count from west to east, and each
strip is walked northwards in rows of 20 um, alternately east and west. A
chain never ends on the first stage of a synchronizer (a register named
``meta`` in ``sync_2ff`` and ``reset_sync``, or one fed from another clock).
The tie that held each scan output low is replaced by a buffer from the
chain's last flip-flop. Repair then builds the buffer tree of ``scan_en``. The
chain order goes to ``build/pnr/LEVEL/scan_chains.json`` for the shift
simulation.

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
     - 5,100
     - 425
   * - top
     - PD_AON
     - ``clk_pix``
     - 12 to 17
     - 3,081
     - 513 to 514
   * - top
     - PD_AON
     - ``clk_ring``
     - 18 to 19
     - 682
     - 341

A chain may hold at most 600 flip-flops. The scan outputs of ``dmc_sw`` reach
the top's ``scan_out[11:0]`` through the clamps of the RTL.

Floorplan check
---------------

``scripts/check_floorplan.py`` reads both placed DEFs, the chain files, the
flow's settings and ``flow/floorplan.py``, and fails on any of:

- utilization outside 57% to 67%, or ``dmc_sw`` density above 65%,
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
