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

Not checked
-----------

Runs 7 and 8 rest on the partition's views; from run 11 on both levels are
timed flat. The tree is built at the slow corner alone, and its spread at the
fast corner was not measured.
