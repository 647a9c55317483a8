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
