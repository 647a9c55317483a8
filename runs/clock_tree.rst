Clock trees of both levels at five lanes
========================================

Runs 7 and 8 took both levels of the five-lane RTL (``make synth``:
``dmc_sw`` 80,338 cells, 6,033 flip-flops, 581 clock gates; ``dmc_top`` 13,642
cells, 4,136 flip-flops) through the whole flow. They decided how the clock
trees are built. Arrivals are at the slow corner without derates unless
marked.

Depth of the partition's tree
-----------------------------

The trial's tree builder took the distance between buffers of 100 um as 151 um
and strung buffers along every long wire::

    [WARNING CTS-0916] -distance_between_buffers is taken as 151.2 um. Less would only make the tree deep.
    [INFO CTS-0102]  Path depth 24 - 27
    [INFO CTS-0901]  Latency 3014.3 - 3282.3 ps, skew 268.0 ps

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

The insertion delay now meets 3.0 ns. The skew over both levels is 0.66 ns
against 0.6 ns: the top's own registers spread over 0.55 ns once routed
(2.43 to 2.98), in two groups about 0.25 ns apart, the later behind clock
gates, though the tree was built within 0.3 ns.

Not checked
-----------

The partition's share rests on its views and on its own extraction with the
driver of its constraints, not on flat timing of both levels.
