Constraints
===========

``dmc_top`` is timed in three modes and ``dmc_sw`` in two. Each mode has its
own SDC file in ``constraints/``, and a file of input drivers is read ahead of
it. The drivers stand apart because the partition's timing views are written
without a driving cell.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``dmc_top``
     - ``dmc_sw``
     - ``clk_pix``
     - ``clk_ring``
     - ``scan_en``, ``test_mode``
   * - Functional
     - ``dmc_top_func.sdc``
     - ``dmc_sw_func.sdc``
     - 8.0 ns
     - 50 ns
     - 0, 0
   * - Domain off
     - ``dmc_top_off.sdc``
     - 
     - 8.0 ns
     - 50 ns
     - 0, 0
   * - Shift
     - ``dmc_top_shift.sdc``
     - ``dmc_sw_shift.sdc``
     - 40 ns
     - 40 ns
     - 1, 1

Every clock has 0.24 ns of setup and 0.05 ns of hold uncertainty, and cells
and nets are derated by 5% early and late. Each input is driven by
``sg13g2_buf_4`` and each output drives 10 fF. Port delays count from the
mean clock arrival at the registers (``at_mean_arrival``), so that they hold
after the clock tree is built.

Clocks and crossings
--------------------

``clk_pix`` and ``clk_ring`` are asynchronous in every mode. Paths between
them are bounded with ``set_max_delay -ignore_clock_latency`` to one pixel
period (8.0 ns), and their hold check is removed. The bound holds for every
crossing of the configuration transfer: the request and acknowledge each pass
a two-flop synchronizer, and the mailbox, snapshot and status words are held
while they are taken, at least two pixel periods after the synchronized edge.
The gated clock of ``dmc_sw`` is ``clk_pix`` behind the root gate and needs no
clock of its own.

The domain-off mode holds the clamp enables (the ``B`` pins of the
``sg13g2_and2_1`` cells in ``iso_clamp``) at 0, as the sequencer does from
OFF to SETTLE. Every output of ``dmc_sw`` then reaches the always-on logic as
a constant, so the mode times the bypass and the always-on logic alone.

Scan chains stay inside one clock. With ``scan_en`` held at 0 the timer still
checks the scan data pins of ``sg13g2_sdfrbpq``, whose checks carry no
condition, so the functional constraints give the layout's hold repair the
shift paths too.

Asynchronous ports
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional and domain off
     - Shift
   * - ``rst_pix_n``, ``rst_ring_n``
     - Reach only their reset synchronizers. Bounded to 8.0 ns, no hold.
     - Reach every flip-flop of their domain past the bypassed
       synchronizers, and are held released during shift. Bounded to 20 ns,
       no hold.
   * - ``pwr_sw_good``
     - Clears the fault reset synchronizer and feeds the sequencer's plain
       two-flop synchronizer. Bounded to 8.0 ns, no hold. An input delay of
       0 on ``clk_pix`` gives the synchronizer's first flip-flop a clocked
       start, without which the timer counts its D pin unconstrained; the
       bound replaces the clock's setup check.
     - Feeds the plain synchronizer alone, since ``test_mode`` holds the
       fault reset synchronizer released. Bounded to 8.0 ns, no hold, with
       the same input delay.
   * - ``pwr_sw_en``
     - Driven by a flip-flop. Bounded to 8.0 ns, no hold.
     - Held high by ``test_mode``, so no path

Port budgets of the top
-----------------------

The functional budgets are the specification's. In shift the functional
ports keep them. The scan ports, for which the specification gives none, have
2.0 ns on ``clk_pix`` in the functional modes (chains 0 to 17), 8.0 ns on
``clk_ring`` (chains 18 and 19) and 8.0 ns in shift, a fifth of the period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (min, max)
     - Output (min, max)
   * - ``pix_i_*``
     - ``clk_pix``
     - 0.2, 3.2 ns
     -
   * - ``pix_o_*``
     - ``clk_pix``
     -
     - 0.0, 4.4 ns
   * - ``plane_*``
     - ``clk_pix``
     - 0.2, 3.6 ns
     - 0.0, 3.6 ns
   * - ``ring_*``
     - ``clk_ring``
     - 0.2, 20 ns
     - 0.0, 20 ns
   * - ``scan_in``, ``scan_out``
     - both
     - 0.2, 2.0 ns (8.0 ns on ``clk_ring`` and in shift)
     - 0.0, 2.0 ns (8.0 ns on ``clk_ring`` and in shift)

Port budgets of the partition
-----------------------------

Every port of ``dmc_sw`` but the scan ports faces a register of the top, and
the top's clock tree is balanced to the partition's latency, so both sides
count from the same mean arrival. Of the 7.76 ns that a period leaves after
the setup uncertainty, each side gets a share that covers its own cells and
wires.

An input is launched by a top register: the stage-0 registers of
``pix_input`` (pixels and markers), the active and pending sets of
``cfg_sync``, the return register of the plane store, and the flip-flop of
``power_seq`` that drives ``rst_sw_n``. The top's part is the clock-to-output
delay of a scan flip-flop (about 0.5 ns at the slow corner) and a buffered
wire of up to 1 mm from the west hub or the always-on channel to the
partition's edge (about 1 ns), so the input delay is 3.0 ns. That leaves the
partition 4.76 ns for input buffers, the distribution of the configuration to
the lanes and the setup of its input registers, or for the reset tree and
recovery on ``rst_sw_n``.

An output leaves a register of ``dmc_sw`` and passes an AND clamp before it
reaches the top. The pixels go to the output select and the output registers
in the east column, the plane-store requests to the request register beside
the partition's north-east corner, and ``cfg_req`` to ``cfg_sync`` in the
west hub. ``busy`` and ``rows_ready`` reach the enable of the root gate,
whose clock pin is about 2 ns earlier than the partition's registers. The
longest of these top parts is the root-gate enable: clamp and logic (0.5 ns),
wire (0.3 ns), the early gate clock (2.0 ns) and its gating setup (0.1 ns),
2.9 ns in all. The output delay is 3.5 ns, which leaves the partition 4.26 ns
for clock-to-output and its output buffers.

In shift the scan ports come from and go to the top's scan ports at its
north-west corner, whose budget is 8.0 ns, across up to 4 ns of the top's
wiring, so the partition takes 12 ns at its scan ports.

.. list-table::
   :header-rows: 1

   * - Ports of ``dmc_sw``
     - Functional (min, max)
     - Shift (min, max)
   * - ``in_*``, ``frame_lines``, ``zone_gain``, ``decay``, ``next_range``,
       ``planes_loaded``, ``cfg_done``, ``ps_rd_valid``, ``ps_rd_data``,
       ``rst_sw_n``
     - input 0.2, 3.0 ns
     - input 0.2, 3.0 ns
   * - ``out_data``, ``line_skip``, ``ps_rd_req``, ``ps_rd_addr``,
       ``cfg_req``, ``rows_ready``, ``busy``
     - output 0.0, 3.5 ns
     - output 0.0, 3.5 ns
   * - ``scan_in``
     - input 0.2, 3.0 ns
     - input 0.2, 12 ns
   * - ``scan_out``
     - output 0.0, 3.5 ns
     - output 0.0, 12 ns

The minimum delays take the earliest arrival of a top register's output
(0.2 ns), and no hold requirement at the top's registers (0.0 ns). Sign-off
holds the partition's SDC to these figures through the port entries of
``signoff/dmc_sw.toml``.
