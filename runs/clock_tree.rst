Clock trees of both levels at five lanes
========================================

Runs 7 and 8 took both levels of the five-lane RTL (``make synth``:
``dmc_sw`` 80,338 cells, 6,033 flip-flops, 581 clock gates; ``dmc_top`` 13,642
cells, 4,136 flip-flops) through the whole flow. They decided how the clock
trees are built. Arrivals are at the slow corner without derates unless
marked.

Depth of the partition's tree
-----------------------------

The trial's tree builder took the distance between buffers of 100 um as
151 um and strung buffers along every long wire: the partition's tree came out
24 to 27 buffers deep, with a latency of 3.01 to 3.28 ns and a skew of 0.27 ns
by the tool's own estimate.

The same placement was given trees with one change each, judged at the clock
tree stage (the tool's estimate, skew bound 0.3 ns):

.. list-table::
   :header-rows: 1

   * - Tree
     - Depth
     - Latency (ns)
   * - 100 um between buffers
     - 24 to 27
     - 3.01 to 3.28
   * - No distance
     - 8 to 9
     - 1.41 to 1.67
   * - No distance, clock on Metal2 to Metal5, double-width rule
     - 9 to 12
     - 1.81 to 2.09
   * - No distance, clock on Metal4 and Metal5
     - 7 to 8
     - 1.21 to 1.49

Metal4 and Metal5 have a quarter of Metal2's resistance in the kit's RC
values, so the trunks were moved there, and the distance was dropped. The
non-default rule made no difference to the estimate on Metal4 and Metal5 and
stays on the upper half of the tree for the router's sake. A cluster diameter
of 100 um in place of 60 um made the tree 0.3 ns longer.

SRAM clocks
-----------

With the macros' clock pins left on the net the tree builder could give them
a branch of their own. They are now taken off before the tree is built and
hung on the register tree afterwards. The first attempt found no net: the
walk up from the capture registers asked the database for each net's driver,
which it had not recorded, and the script now finds the driver among the
net's pins. The nearest nets lay 0.35 to 0.40 ns ahead of the capture
registers, which sit behind their read enable's clock gate, so a buffer now
follows the chosen net where it is over 0.1 ns early::

    sram clock: u_node_rows.g_buffer\[0\].g_bank\[0\].u_high.u_macro at 1.474 ns, captures 1.634 ns
    sram clock: u_preslot_store.g_macro\[1\].u_macro.u_macro at 1.473 ns, captures 1.623 ns

All 24 macros end 0.02 to 0.21 ns before their capture registers at the clock
tree stage.

Balance of the levels
---------------------

Run 7 routed both levels. On extracted wires the top's registers were late
against the partition's::

    clk_pix regs 3454 min 2.914822 p50 3.078909 max 3.314848
    u_sw/clk_pix slow 0.702495

with the partition's registers at 0.70 plus 1.57 to 2.00 ns from its views.
The top's tree builder had put a chain of nine single-fanout
``sg13g2_buf_4`` (0.13 ns each) on the top's trunk to match the view's longest
path, and routing then added about 8% to the top's tree, as it did inside the
partition (mean 1.80 to 1.96 ns). The views stage now writes the partition's
mean register arrival, and the clock tree stage takes out chain buffers until
the top's mean, grown by 8%, meets it::

    clock balance: top registers 2.868 ns, partition registers 2.547 ns
    clock balance: 4 of 9 chain buffers taken out, top registers now 2.369 ns

.. list-table::
   :header-rows: 1

   * - Sinks
     - Run 7 (ns)
     - Run 8 (ns)
   * - Top ``clk_pix`` registers
     - 2.91 to 3.31
     - 2.43 to 2.98
   * - Top SRAMs
     - 2.75 to 3.14
     - 2.33 to 2.71
   * - ``dmc_sw`` registers and SRAMs (estimate from the views)
     - 2.27 to 2.70
     - 2.32 to 2.75
   * - Both levels
     - 2.27 to 3.31
     - 2.32 to 2.98

Run 8 met the insertion delay on the estimate from the views (2.32 to 2.98
ns). The first flat timing of both levels on the sign-off's wires (``make
clock-report``, run 11, slow wires 12% heavier) gave 2.33 to 3.19 ns.

Sinks behind macros and buffer sizes (runs 9 to 17)
---------------------------------------------------

In run 9 six capture registers of ``dmc_sw`` arrived 0.5 ns after the rest.
Their clock gate sat under the node rows while its leaf buffer stood in the
``node_fetch`` channel above them, and the leaf net, which could not cross the
SRAMs upright on Metal4, came to 0.54 pF::

    clkbuf_leaf_59_clk_pix/X (sg13g2_buf_8)  fanout 6  0.542 pF  slew 0.317 ns  0.228 ns
    clockgate$_490/GCLK (sg13g2_slgcp_1)                                         0.795 ns

Sinks that no L-shaped path reaches from their driver now move to a nearby
net of their own branch with the same arrival. The first version took the
nearest such net at any distance and made the partition's tree 0.4 ns longer
(run 10); moves are now held within two cluster diameters. At the top the
check first took TopMetal1 as free above the SRAMs and moved nothing, while
leaf nets in the band came to 1.5 to 2.3 mm for 0.6 mm of bounding box;
only Metal5 now counts as a layer on which the tree crosses macros.

The tree builder had put ``sg13g2_buf_4`` and ``_8`` on long nets, whose slews
passed 0.2 ns once routed. Without ``_4`` the partition's tree on the same
placement went from 1.90 to 2.05 ns to 1.33 to 1.46 ns (clock tree stage,
runs 11 and 15). The SRAMs then hung 0.3 to 0.45 ns early on the faster tree,
so a macro now gets up to three ``sg13g2_buf_4`` in a row until it is within
0.1 ns of its target (0.08 to 0.27 ns early in run 16). Routing added 14% to
the top's mean arrival in run 16 against the 8% taken from the partition, so
run 17 balances with 14%.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Top (ns)
     - ``dmc_sw`` (ns)
     - Both (ns)
   * - 11
     - Balance of the levels, sinks moved at any distance
     - 2.40 to 3.19
     - 2.33 to 2.81
     - 2.33 to 3.19 (0.87)
   * - 12
     - Top without ``sg13g2_buf_4``
     - 2.38 to 3.06
     - 2.32 to 2.81
     - 2.32 to 3.06 (0.74)
   * - 14
     - Top's new netlist
     - 2.47 to 3.16
     - 2.44 to 2.92
     - 2.44 to 3.16 (0.72)
   * - 15
     - ``dmc_sw`` without ``sg13g2_buf_4``
     - 1.96 to 2.85
     - 1.74 to 2.35
     - 1.74 to 2.85 (1.11)
   * - 16
     - SRAM buffers in a row, crossing on Metal5 only
     - 1.98 to 2.71
     - 1.90 to 2.31
     - 1.90 to 2.71 (0.82)
   * - 17
     - Top balanced with 14% growth
     - 1.91 to 2.58
     - 1.90 to 2.31
     - 1.90 to 2.58 (0.68)
   * - 18
     - ECO in rounds (``dmc_sw`` as in run 16), top laid out again
     - 1.97 to 2.57
     - 1.90 to 2.31
     - 1.90 to 2.57 (0.67)
   * - 19
     - ECO with a 10% margin on slew and load, both levels laid out again
     - 2.00 to 2.51
     - 1.91 to 2.32
     - 1.91 to 2.51 (0.597)
   * - 20
     - Top's VSS straps widened
     - 1.89 to 2.48
     - 1.87 to 2.28
     - 1.87 to 2.48 (0.606)
   * - 21
     - SRAM target of 0.15 ns in ``dmc_sw`` (taken back)
     - 1.87 to 2.42
     - 1.87 to 2.65
     - 1.87 to 2.65 (0.78)
   * - 23
     - Top's clock pin clear of the wider VSS strap
     - 2.03 to 2.75
     - 1.90 to 2.31
     - 1.90 to 2.75 (0.86)
   * - 24
     - Balance of the routed top in the ECO stage
     - 1.85 to 2.58
     - 1.90 to 2.31
     - 1.85 to 2.58 (0.73)

The insertion delay meets 3.0 ns from run 15 on. The skew met 0.6 ns once,
in run 19. Moving the top's clock pin by 2.28 um in run 23 gave the top
another placement and tree, which routing then made 22% longer than
estimated, so that the top ran 0.30 ns late against the partition. From run
24 the ECO stage measures both levels on extracted wires and takes out more
chain buffers; there it took out the last two, but the top's own spread of
0.73 ns leaves the skew at 0.73 ns. The first sinks are the top's SRAMs, early
by design, and the last are registers such as ``cfg_sync``'s configuration
set behind its clock gates in the west hub.

Routed growth (runs 25 to 30)
-----------------------------

The top's tree of run 24 was built within 0.25 ns (1.84 to 2.09 ns at its
registers and SRAMs, estimate at the clock tree stage) and spread over
0.73 ns once routed. Per stage, routing grew the tree unevenly: the net of
``clkbuf_8_0__f_clk_pix`` (``sg13g2_buf_8``, three loads, 1,491 um between
its pins) was routed over 2,522 um, and the three ``sg13g2_buf_16`` behind it
went from 0.20 to 0.23 ns a stage to 0.41 to 0.50 ns. Over all clock nets of
the top the router laid 137 mm of wire for a span of 116 mm, with single nets
up to 2.4 times their span around the band's macros::

    clknet_8_0__f_clk_pix     3 loads  sg13g2_buf_8   span 1491 um  routed 2522 um
    clknet_leaf_5_clk_pix     3 loads  sg13g2_buf_16  span 1149 um  routed 2411 um
    clknet_leaf_22_clk_pix    8 loads  sg13g2_buf_8   span  523 um  routed 1242 um

Two changes followed, each at that cause:

- The clock nets are routed first and held to 1.1 times their span plus
  20 um (``flow/clock_routing.tcl``, in the route stage and in every ECO
  round). On run 24's tree alone this took the skew over both levels from
  0.73 to 0.52 ns. A bound of 1.0 times the span plus 10 um gave 0.56 ns.
- Routing still grows a register's clock by 0.07 to 0.56 ns against the
  estimate, with a correlation of 0.19 between the estimated and the routed
  arrival (run 25), so no balance at the clock tree stage can hold. The ECO
  stage therefore evens out the routed tree on extracted wires
  (``flow/clock_raise.tcl``): every leaf driver whose earliest sink lies more
  than ``CLOCK_SPREAD`` (0.45 ns at the top, 0.35 ns in ``dmc_sw``) before
  the latest sink of the clock gets up to three ``sg13g2_buf_4`` ahead of it.
  A buffer beside its driver adds no wire, so the estimate made while the
  buffers are inserted holds once the nets are routed again. At the top the
  latest sink includes the partition's, from its pin and its views.

A balance of each gated branch toward the partition's mean, which moved late
clock gates up the tree and delayed early ones, was tried on run 24's tree,
both in the ECO rounds and after global routing. It made the skew worse
(0.66 ns), since a gate moved up the tree takes a new wire that the timer did
not see, and it was taken out.

In run 27 the ECO's slew repair, asked for by five pins near their limits,
strung the partition's reset net into a chain of dozens of buffers and lost
1.0 ns of recovery slack over two rounds. A round that leaves slack worse
is now dropped, and the reset trees are kept out of load and slew repair
(run 29: partition setup +0.20 ns, electrical checks passed).

Arrivals at the slow corner without derates (``make clock-report``):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Top (ns)
     - ``dmc_sw`` (ns)
     - Both (ns)
   * - 24
     - As before
     - 1.85 to 2.58
     - 1.90 to 2.31
     - 1.85 to 2.58 (0.73)
   * - 24, routed again
     - Clock nets first, held near their span (run 24's placement and tree)
     - 1.85 to 2.37
     - 1.90 to 2.31
     - 1.85 to 2.37 (0.52)
   * - 25
     - New netlists (``iso_en``, pre-slot store), chains ending on reset
       flip-flops, clock nets held near their span
     - 1.92 to 2.48
     - 2.00 to 2.53
     - 1.92 to 2.53 (0.61)
   * - 26
     - Early leaf drivers raised in the ECO stage
     - 2.07 to 2.52
     - 2.20 to 2.53
     - 2.07 to 2.53 (0.47)
   * - 28
     - RTL of node fetch and plane decoder, worse ECO rounds dropped
     - 2.07 to 2.50
     - 2.23 to 2.46
     - 2.07 to 2.50 (0.43)
   * - 29
     - Reset trees kept out of load and slew repair
     - 2.25 to 2.70
     - 2.22 to 2.44
     - 2.22 to 2.70 (0.475)
   * - 30
     - Closing run (clamps open one edge later, from a clean checkout)
     - 2.16 to 2.51
     - 2.20 to 2.42
     - 2.16 to 2.51 (0.356)

The closing run's own clock-tree check, on sign-off's netlists and
parasitics (``make check-clock-tree``), every register and SRAM clock pin of
both levels included:

.. list-table::
   :header-rows: 1

   * - Corner
     - Top (ns)
     - ``dmc_sw`` (ns)
     - SRAMs (ns)
     - Insertion, skew (ns)
   * - Slow (1.08 V, 125 C)
     - 2.198 to 2.651
     - 2.363 to 2.630
     - 2.242 to 2.602
     - 2.651, 0.453
   * - Fast (1.32 V, -40 C)
     - 0.923 to 1.215
     - 1.086 to 1.233
     - 0.976 to 1.188
     - 1.233, 0.310

Sign-off's extraction puts the slow corner's skew 0.10 ns above the flow's
own clock report (0.356 ns), mostly in the partition's tree. The skew holds
0.6 ns with 0.147 ns to spare, and the insertion delay 3.0 ns with 0.35 ns.

Not checked
-----------

Runs 7 and 8 rest on the partition's views; from run 11 on both levels are
timed flat. The fast corner was measured only in the closing run. The
clock-raise step was judged on the slow corner alone.
