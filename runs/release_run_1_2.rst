Release run of 1.2
==================

Release 1.2 is commit e285ccb (tag ``release-1.2``): release 1.1's RTL and
testbench laid out again from synthesis with spare cells in both domains.
Its release run is run 38, made from a clean checkout of that commit with an
empty build folder, on the build machine at ``TOOL_THREADS`` = 8:

1. ``make -k signoff SIGNOFF_FLAGS=--record``: synthesis and layout of both
   levels, the sign-off command at both levels, the fast-corner IR runs and
   the project's own checks with their faulty cases; 62
   minutes, exit status 0. It wrote ``runs/signoff.csv`` anew,
   now with the two configurations of the one release.
2. ``signoff run signoff/dmc_sw.toml --release`` and ``signoff run
   signoff/dmc_top.toml --release``, each with its own ``--out``, side by
   side on the files of step 1: 20 minutes, exit status 0 each.
3. ``make views`` and ``make views-check-bad`` on the final databases, and
   ``make equiv-final``, the project's own equivalence of both final
   netlists with the RTL, spares included: 2 minutes, exit status 0 each.
   Each mode's SDC read back unchanged, the timing models lie within 12 ps
   of flat timing, and the budgets' origin within 10.1 ps of the mean clock
   arrival; ``spares.csv`` lists 1,200 spare and tie cells on VDD_SW and 812
   on VDD_AON.

The report lines of step 2 stand in ``runs/signoff/release_run_1_2.txt``::

    SIGNOFF PASS dmc_sw: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS dmc_top: 32 passed; not applicable: frozen, faults

Both levels of release 1.2 are signed off. In step 1 the own checks all
passed: four-state reset, isolation with the bypass against the model, the
supply-off runs (153 always-on registers, 79 windows), scan shift through all
32 chains, power intent on the synthesized and final netlists, no TopMetal2
shape, flat timing, clock trees at both corners, idle power, the top's pins
against release 1.1's list, and the floorplan check on the final layouts;
each faulty case failed. The stage rows stand in ``runs/runs.csv`` (run_38).

Runs 36 and 37 came before it. Run 36 (commit 322c286) stopped in sign-off
of ``dmc_sw``: each spare tie cell shared its name with its net, which a
Verilog netlist does not allow, so sign-off's netlist reader refused the
final netlist and the extraction left 240 tie nets without parasitics. The
tie nets now carry the suffix ``_lo``. Run 37 (commit bd8f39d) passed every
check and gave SIGNOFF PASS at both levels with ``--release``, but its
fast-corner IR run of the top counted the partition as drawing nothing: a run
of some checks only does not take a hardened block's power from the block's
own run, so the top's VDD_SW showed no drop. The sum over both levels now
refuses a rail without drop, and ``make ir-fast`` writes the partition's
fast-corner power into the top's configuration (commit e285ccb). The layouts
of runs 37 and 38 are the same files (their DEFs and netlists are equal by SHA-256).

Release 1.2 against release 1.1
-------------------------------

Release 1.1's figures are those of its release run (run 35), on the layout
that its ECO made from release 1.0's. Both rows of each figure come from the
same checks.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.1 (run 35)
     - Release 1.2 (run 38)
     - Source
   * - Placed standard cells, ``dmc_sw`` and top
     - 90,408 and 17,934
     - 92,269 and 19,507, of which 1,200 and 812 spares with their ties
     - floorplan check, final layouts
   * - Cells without buffers and ties, both levels
     - 87,451
     - 87,451
     - sign-off ``size``
   * - Cell area, ``dmc_sw`` and top
     - 1,248,650 and 406,716 um2
     - 1,277,535 and 428,770 um2
     - sign-off ``cell_area_um2``
   * - Utilization over the top's core, density of ``dmc_sw``
     - 61.6%, 57.7%
     - 62.4%, 59.0% (band 59.5 to 64.5%, at most 65%)
     - floorplan check
   * - Setup and hold slack, ``dmc_sw``
     - +0.135 and +0.111 ns
     - +0.019 and +0.103 ns
     - sign-off ``slack``
   * - Setup and hold slack, top
     - +0.143 and +0.124 ns
     - +0.150 and +0.122 ns
     - sign-off ``slack``
   * - Flat slack over both levels
     - +0.069 and +0.052 ns
     - +0.015 and +0.102 ns
     - own ``check-flat``
   * - ``clk_pix`` insertion and skew, slow corner
     - 2.198 to 2.662 ns (0.464)
     - 2.198 to 2.624 ns (0.426)
     - own ``check-clock-tree``
   * - ``clk_pix`` insertion and skew, fast corner
     - 0.923 to 1.248 ns (0.325)
     - 0.957 to 1.164 ns (0.208)
     - own ``check-clock-tree``
   * - ``clk_ring`` insertion and skew, slow and fast corner
     - not recorded
     - 1.170 to 1.557 ns (0.386), 0.495 to 0.733 ns (0.238)
     - own ``check-clock-tree``
   * - Power at the workload's peak, typical corner
     - ``dmc_sw`` 111.86 mW, both levels 154.27 mW
     - ``dmc_sw`` 114.23 mW, both levels 157.84 mW
     - sign-off ``power``
   * - Power at the workload's peak, fast corner
     - not run
     - ``dmc_sw`` 140.22 mW, both levels 192.64 mW
     - sign-off ``power`` in ``make ir-fast``
   * - Idle power (domain on, during a slot)
     - 8.9% (11.5 of 128.7 mW)
     - 9.0% (11.90 of 131.83 mW), no partition clock edge
     - own ``check-idle-power``
   * - IR drop, typical corner, top (VDD_AON, VDD_SW, VSS)
     - 0.678%, 0.747%, 0.944%
     - 0.671%, 0.763%, 0.966%
     - sign-off ``ir``
   * - IR drop, typical corner, ``dmc_sw`` (VDD_SW, VSS)
     - 0.100%, 0.156%
     - 0.103%, 0.108%
     - sign-off ``ir``
   * - Both levels at 1.25 times peak, typical corner
     - 0.85%, 1.06%, 1.38%
     - 0.84%, 1.08%, 1.34%
     - own ``ir_sum`` on sign-off's drops
   * - IR drop, fast corner, top (VDD_AON, VDD_SW, VSS)
     - not run
     - 0.667%, 0.774%, 0.976%
     - sign-off ``ir`` with ``power.corner`` at the fast corner
   * - IR drop, fast corner, ``dmc_sw`` (VDD_SW, VSS)
     - not run
     - 0.095%, 0.098%
     - as above
   * - Both levels at 1.25 times peak, fast corner
     - not run
     - 0.83%, 1.09%, 1.34%
     - own ``ir_sum``
   * - Signal wire length, ``dmc_sw`` and top
     - 5.706 and 3.022 m
     - 5.756 and 3.230 m
     - sign-off ``wire_length_um``
   * - DRC, LVS, antennas
     - clean at both levels
     - clean at both levels
     - sign-off ``drc``, ``lvs``, ``antenna``

The partition's setup slack fell from +0.135 to +0.019 ns. Its worst path
runs from ``u_node_fetch.pending[0]`` to ``u_node_fetch.window[2][40]``. The
closing ECO stage stops once the flow reads 50 ps of setup (54 ps here), and
sign-off's extraction reads such paths 30 to 55 ps lower. Recovery, the
spares' own reset tree included, keeps 0.117 ns. Flat timing over both
levels keeps +0.015 ns.

Spares
------

.. list-table::
   :header-rows: 1

   * - Level and domain
     - Clusters
     - Spare cells and ties
     - Share of cells
     - Largest distance, any cell
     - Largest distance, flip-flop to a spare of its clock
   * - ``dmc_sw``, VDD_SW
     - 60
     - 960 and 240
     - 1.04% of 92,269
     - 225.7 um
     - 211.4 um (``clk_pix``)
   * - Top, VDD_AON
     - 57
     - 641 and 171
     - 3.29% of 19,507
     - 234.5 um
     - 233.0 um (``clk_pix``), 214.3 um (``clk_ring``)

``dmc_sw`` holds 120 spare flip-flops on ``clk_pix`` and the top 71, 55 on
``clk_pix`` and 16 on ``clk_ring``. Every one is in a scan chain of its
clock, and every chain shifted its length in the scan simulation. The
pictures ``runs/dmc_sw_spares.png`` and ``runs/dmc_top_spares.png`` show the
clusters (``make layout-images``).

Trials on the way
-----------------

Each trial rebuilt both levels from the floorplan (about 13 minutes) and was
judged by the floorplan check on the final layouts and sign-off's ``slack``
alone.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Trial
     - Result, and what followed
   * - Spares at the first global placement, resets on the net on most
       reset pins
     - In ``dmc_sw`` that net was the tie-high net of the flip-flops without
       reset. Resets are now taken from a net that no tie cell drives.
   * - The same at the top
     - The planner never ended: cells of the first placement lay over the
       partition, out of every cluster's reach. Such cells are left out, and
       the planner stops with an error where a cell cannot be covered.
   * - Spares once placement and repair are done, at both levels
     - Global routing of ``dmc_sw`` failed (GRT-0232) in its full SRAM
       channels. ``dmc_sw`` keeps its spares at the first placement.
   * - ``dmc_sw`` at 180 um, spares on the shared reset tree
     - Recovery slack -0.016 ns at sign-off, and one cell north of the top
       SRAM row 265 um from a cluster. Spare resets now hang on a buffer of
       their own at the tree's root.
   * - ``dmc_sw`` topped up after repair
     - Global routing failed again in the closing ECO stage.
   * - Top at 200 um once placement was done
     - A read path of one SRAM missed setup by 78 ps, since the legalized
       spares pushed capture registers from the read pins, and a clock buffer
       in the channel north of the east column lay 282 um from a cluster.
       Capture registers now hold their places, and the planner counts every
       row every 20 um.
   * - Spare resets on the leaf nets of their nearest flip-flops
     - Placement's recovery slack fell to -1.96 ns on long leaf wires.
   * - ECO rounds with a setup margin of 0.1 ns
     - 966 buffers in one round, and global routing failed. The margin
       stays 0.05 ns, and rounds go on until 50 ps of setup and 30 ps of
       hold.
   * - Spares late at the top with the row points
     - A chain took 601 flip-flops, one over its bound. A spare now enters
       the nearest chain with room.

Not run or not checked
----------------------

The kit's extra DRC rules, its density rules and the stricter antenna deck
were not run on release 1.2's GDS. No layout after a metal-only fix exists,
so the procedure in the integration notes is untried. CI was run on commit
1aa7e9d, whose code is release 1.2's: all 6 steps passed in 16 minutes in a
clean clone with only ``PATH`` in the environment.
