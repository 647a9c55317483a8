Release 1.1: the functional ECO
===============================

Run 32 brought the change of release 1.1 into release 1.0's routed
``dmc_sw`` (``make eco-route``, ``flow/eco_function.tcl``), on the main
checkout with release 1.0's build, whose DEFs and netlists equal those of its
release run byte for byte. Each attempt below was judged at global route or
after the first detailed route, and the next one changed the RTL patch or the
placement of the new cells for the cause that it showed.

The change needs each pixel's zone gain and decay value read from the active
set while the pixel is in stage 0, and the two bytes carried to stage 7 in
place of the zone and row pipelines. The active set and its 256 port buffers
lie in the strip north of the twelve node-row buffers, 30 um high between the
buffers and the die edge, where release 1.0 read its tables too. The channels
between the buffers are 20 um wide, and the bottom row's pins face south.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Try
     - RTL and placement
     - Result and cause
   * - a
     - Tables read at the zone and rows of the next state, which the stage 0
       markers form; new cells at the mean of their nets, moved by the
       detailed placer
     - Routed clean. Setup -19.7 ns: the repair saw no wire on the new nets.
       With the new nets estimated from the placement, -4.7 ns after two
       repair rounds, from ``in_line`` through the next-state logic and the
       16:1 selects, with cells up to 400 um from where their nets pull them
   * - b
     - Two reads per byte, the markers picking at the end; starts moved out
       of the macros and of channels narrower than 90 um
     - Global route overflow up to 1,191% at the foot of the channel at
       (1296, 892.8): the moved cells sat south of the buffers and all 256
       table nets crossed the channel
   * - c
     - As b, channels narrower than 60 um closed, starts on the side of
       their neighbours
     - Overflow 380% along the north strip (1742, 1310.4): the 96 pipeline
       registers sat in the strip with the table reads
   * - d
     - Gain read at the zone that stage 1 will hold, formed from registers;
       decay read twice; pipelines placed east of the buffers (2190 to 2350
       um)
     - Overflow 183%, router clean after the antenna rounds. Setup -4.24 ns:
       synthesis had merged ``in_slot`` into the select of the decay table,
       so the port's path crossed the whole read
   * - e
     - As d, the three reads kept as nets
     - 424 cells; overflow 7,141 at the start of the incremental route and
       17,000 router violations; stopped
   * - f
     - Both gain candidates registered at stage 1 and picked at stage 2 with
       the registered line start; the decay value read at a line start and
       held from stage 2 behind a clock gate
     - The new gate took a net name of the released layout (``_000888_``),
       since both syntheses number their nets alike, and drove released
       registers: setup -0.39 ns, hold -0.90 ns. New outputs now get their
       own names, and the stage refuses a released name
   * - g
     - As f
     - Routed with no router or antenna violation after one repair round on
       the extracted wires: setup +0.146 ns, hold +0.129 ns (flow's
       extraction). A cell and its net of one name (``eco_tie_0``) stopped
       sign-off's netlist read; the tie nets were renamed
   * - h
     - As g, names of new flip-flops and nets with their brackets escaped
       as the database holds the released ones, a clock buffer behind each
       new gate, and repair rounds with 0.4 ns of setup and 20% load margin
     - Setup +0.174 ns, hold +0.129 ns on the flow's extraction, no router
       or antenna violation

Sign-off of the partition
-------------------------

The first sign-off runs of ``signoff/dmc_sw_eco.toml`` found these faults,
each fixed in the ECO stage or the testbench patch before the next run:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Sign-off's finding
     - Cause and fix
   * - ``parasitics``: 328 nets with no or partial parasitics
     - New flip-flops and nets were named with bare brackets, which the
       netlist writer read as bits of a bus; they now carry the escaped
       brackets of the released names
   * - ``clocks``: slew of 292 ps at the typical corner on the held decay
       registers
     - The new clock gate drove them alone; a clock buffer now stands among
       them
   * - ``frozen``: 235 released cells removed beyond the patterns allowed
     - The stage writes the list of removed cells, committed as
       ``signoff/dmc_sw_eco_frozen.toml`` and held equal to the built one
   * - ``slack``: setup -0.264 ns from the decay ports to the new stage 1
       registers
     - Repair rounds keep 0.4 ns of setup margin on the changed logic
   * - ``electrical``: 327 fF on a released flip-flop's output, against 300
     - The router had taken that net a new way; repair rounds now free
       released nets over their load or slew limit
   * - ``bench``: run ``review`` failed in the sign-off build (NOTREADY read
       0)
     - Two branches of the directed test queued ring frames at once, and a
       read merged with a write; the driver now sends one frame at a time
       and checks each as received

Run 33: the candidate
---------------------

Run 33 is the last ECO (``make eco-layout`` on the main build, whose release
1.0 DEFs and netlists equal those of release 1.0's release run byte for
byte), its two sign-off runs with ``--record`` and ``make check-eco``, all at
``TOOL_THREADS`` = 8. The two new clock gates join the tree on
``clknet_4_4__f_clk_pix``; the ECO stage ends at setup +0.190 ns and hold
+0.129 ns on the flow's extraction, with no router or antenna violation.
Sign-off's report lines (``runs/signoff/eco_run_33.txt``)::

    SIGNOFF PASS dmc_sw_eco: 31 passed; not applicable: levels, faults, record
    SIGNOFF OPEN dmc_top_eco (not signed off): 31 passed; open: frozen; not applicable: faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 31)
     - Release 1.1 (run 33)
   * - Setup slack, ``dmc_sw`` and top (sign-off, slow corner)
     - +0.204, +0.143 ns
     - +0.135, +0.143 ns
   * - Hold slack, ``dmc_sw`` and top
     - +0.108, +0.124 ns
     - +0.111, +0.124 ns
   * - Flat setup and hold over both levels (``check-flat``)
     - +0.078, +0.026 ns
     - +0.069, +0.052 ns
   * - ``clk_pix`` insertion and skew, both levels, slow corner
     - 2.198 to 2.651 ns, 0.453 ns
     - 2.198 to 2.662 ns, 0.464 ns
   * - ``clk_pix`` insertion and skew, both levels, fast corner
     - 0.923 to 1.233 ns, 0.310 ns
     - 0.923 to 1.248 ns, 0.325 ns
   * - Skew at ``dmc_sw`` alone (sign-off figure)
     - 0.266 ns
     - 0.404 ns
   * - Power at the peak, top and ``dmc_sw`` (typical corner)
     - 153.76, 111.34 mW
     - 154.27, 111.86 mW
   * - Idle power (``check-idle-power``)
     - 11.515 of 128.314 mW, 9.0%
     - 11.516 of 128.723 mW, 8.9%
   * - IR drop, top: VDD_AON, VDD_SW, VSS
     - 0.68%, 0.74%, 0.94%
     - 0.68%, 0.75%, 0.94%
   * - IR drop, ``dmc_sw``: VDD_SW, VSS
     - 0.10%, 0.16%
     - 0.10%, 0.16%
   * - IR drop over both levels at 1.25 times peak
     - 0.85%, 1.05%, 1.38%
     - 0.85%, 1.06%, 1.38%
   * - ``dmc_sw`` placed cells, cell area, utilization
     - 90,013, 1,241,296 um2, 66.1%
     - 90,409, 1,248,654 um2, 66.3%
   * - ``dmc_sw`` flip-flops, scan chains
     - 6,034, 502 to 503 a chain
     - 6,098, 478 to 545 a chain
   * - ``dmc_sw`` wire length
     - 5,585,967 um
     - 5,706,420 um
   * - Cells added, removed, moved, resized; nets routed again
     - 
     - 671, 275, 0, 0; 2,204 (sign-off ``frozen``)

Every own check passed on release 1.1's layouts: four-state reset on the RTL
and both final netlists, isolation with every net of ``u_sw`` unknown
(141,120 bypass pixels equal to the model), scan shift through all 32 chains
(12 in ``dmc_sw`` of 478 to 545 flip-flops), power intent on the synthesized
and final netlists, no TopMetal2 shape in either GDS, flat timing, the clock
trees at both corners, idle power, and ``eco-top-unchanged`` with its faulty
case. ``make views`` read back release 1.1's views: each mode's SDC written
again unchanged, the timing models within +0.011 ns (slow), +0.003 ns (typ)
and +0.002 ns (fast) of flat timing over 1,736 arcs, the budgets' origin
within 2.0 ps of the mean clock arrival at every corner; ``make
views-check-bad`` fails all three faulty views.

Release 1.0's final DEFs and netlists of the main build, whose floorplan,
power grid and placement stages of ``dmc_sw`` ran again in this session and
gave the same databases, equal release 1.0's release run byte for byte
(``cmp`` against the release run's files; SHA-256 beginning ``aa49de17``
and ``fa2a297c`` for the DEFs of ``dmc_sw`` and the top, ``6fd8d00d`` and
``d49fb5bb`` for their netlists). ``make signoff`` as a whole, release 1.0
and 1.1 together, was not run in this form; its parts ran one by one.

``signoff run signoff/dmc_sw_eco.toml --release`` on the same files then
gave SIGNOFF PASS dmc_sw_eco: 32 passed, its ``record`` check against the
committed figures included. ``--release`` on ``dmc_top_eco`` would refuse
the open row and was not run.

Not done in run 33: the release run from a clean checkout, and the kit's extra
DRC rules and density run on release 1.1's GDS. Both were made afterwards:
the release run is run 35 (``runs/release_run_1_1.rst``; run 34 was the
release run of the candidate 32ca024), and the kit's
rules ran on run 33's GDS (``runs/drc_extra.rst``, Release 1.1).
