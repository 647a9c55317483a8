Integration
===========

``dmc_top`` is delivered as one hard block in IHP SG13G2. It contains the
hardened partition ``dmc_sw`` (instance ``u_sw``) on the switched supply
VDD_SW, and everything else on VDD_AON, with VSS common to both. The current
outline is 3,140 x 1,960 um with the core 20 um inside the die. Signals and
the block's own grid use Metal1 to TopMetal1. TopMetal2 belongs to the chip,
and the block draws nothing on it. The ports, the pixel stream, the power
switch and the ring's register map are specified in the interface document,
and the arithmetic and the structure in the specification.

Hand-off views
--------------

``make views`` writes the views from the final databases of both levels into
``build/views/handoff/`` and reads the LEF, the GDS and the timing models back
(``scripts/check_views.py``). A corner is named as the kit's cell library
names it (``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``dmc_top.gds``
     - Layout of ``dmc_top`` with ``dmc_sw`` and the 24 SRAM macros merged in,
       one top cell
   * - LEF abstract
     - ``dmc_top.lef``
     - Outline, pins and obstructions of ``dmc_top``, with the supply pins
       VDD_AON, VDD_SW and VSS on TopMetal1 and no shape on TopMetal2
   * - Liberty
     - ``dmc_top_CORNER.lib``
     - Timing model of ``dmc_top`` in the functional mode at the slow
       (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C)
       corners
   * - Netlist
     - ``dmc_top.v``, ``dmc_sw.v``
     - Verilog netlist of both levels after routing, with the scan chains
       stitched
   * - SPEF
     - ``dmc_top_CORNER.spef``, ``dmc_sw_CORNER.spef``
     - Parasitics of both levels for each corner, from sign-off's extraction
       where it is newer than the level's final database, else from the
       flow's own
   * - SDC
     - ``dmc_top_*.sdc``, ``dmc_sw_*.sdc``
     - Copies of the constraints of the functional, domain-off and shift
       modes, with the input drivers in a file apart
   * - UPF
     - ``dmc_top.upf``, ``dmc_sw.upf``
     - Copies of the power intent of the block with both domains and of the
       partition alone
   * - Register map
     -
     - Interface document, section Register map

The constraints in ``constraints/`` take the port budgets against the mean
clock arrival through a procedure of the sign-off installation, so the copies
handed over must be written out by the flow with plain numbers.

The ring node number is the parameter ``RING_NODE`` (0x01) and the lane count
is ``LANES`` (4). Both are fixed in the layout, so a chip that needs another
node number needs a rebuilt block.

Timing model accuracy
~~~~~~~~~~~~~~~~~~~~~

Each corner's model is written by the router in a session of its own, from
the top's final database, the top's handed-over parasitics and the functional
constraints without the input drivers. The partition stands in it as its own
model, written again in the same way from the partition's handed-over
parasitics, so that both levels rest on the same extraction as the SPEF
files. The model holds the setup and hold constraints from every input with
a clock budget to its clock pin, the delays from the clock pins to every
output with a budget, and the shortest and longest path of each clock to a
register. The resets and the switch ports have arcs too, but no budget, and
are not checked.

The read-back times both final netlists flat with the handed-over SPEF files
and the same constraints, and reads both where the model's tables begin: zero
slew at the input and at the clock pin, and no load beyond the output pin's
own. Note that the model's setup and hold values carry the constraints' 5%
derates but no clock uncertainty, and its delays to the outputs and its clock
paths carry no derates, so flat timing is read the same way. The chip adds
its own uncertainty, derates and loads.

The two then differ only where the model abstracts:

- A path into or out of the partition, which only the scan chains 0 to 11
  have, runs in the model through the partition's Liberty tables. These are
  read at the slews that the top gives the partition's pins, between their
  points, where flat timing follows the partition's own cells.
- The model's late delays to the outputs lie a few picoseconds above flat
  timing, the top's own outputs included, while its early delays and its
  setup and hold values agree within 2.5 ps.

The largest differences, model less flat timing, from ``make views`` on the
final layouts of ``dmc_sw`` (run 20) and the top (run 24) with sign-off's
parasitics:

.. list-table::
   :header-rows: 1

   * - Arcs
     - Count
     - Slow (ps)
     - Typical (ps)
     - Fast (ps)
   * - Top's inputs, setup and hold
     - 948
     - +0.9
     - +1.6
     - +1.8
   * - Top's outputs, late delay
     - 344
     - +10.8
     - +3.7
     - +1.9
   * - Top's outputs, early delay
     - 344
     - -1.6
     - -0.4
     - -0.3
   * - Partition's scan inputs, setup and hold
     - 48
     - +2.3
     - +1.9
     - +1.3
   * - Partition's scan outputs, late and early delay
     - 48
     - +12.8
     - +4.5
     - +3.7
   * - Clock insertion, shortest and longest
     - 4
     - 0.0
     - 0.0
     - 0.0

The check allows 30 ps. That is more than twice the largest difference found
(12.8 ps at the slow corner), so that a later layout whose boundary slews fall
elsewhere in the partition's tables still passes, and it stays below the
constraints' hold uncertainty of 50 ps. A model on other parasitics than the
hand-off is caught: the first model of this hand-off took the partition's
views of the layout flow, whose extraction is the router's own and not
sign-off's, and 53 arcs of the partition's scan ports then differed from flat
timing by more than 30 ps, by up to 0.130 ns at the slow corner.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - North, west end
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``clk_ring``,
       ``rst_pix_n``, ``rst_ring_n``, ``ring_*``, ``plane_*``
     - Metal2
   * - North, middle
     - ``clk_pix``
     - TopMetal1
   * - West, north end
     - ``pix_i_*``
     - Metal3
   * - East, south end
     - ``pix_o_*``
     - Metal3
   * - South, east end
     - ``pwr_sw_en``, ``pwr_sw_good``
     - Metal2

The exact pin positions are those of the LEF abstract.

Supplies
--------

Every supply enters on TopMetal1 from above. The block's TopMetal1 straps run
north to south over the whole die with VDD_AON, VDD_SW and VSS interleaved,
and each tap is made on the strap of its net nearest to the planned point.

.. list-table::
   :header-rows: 1

   * - Net
     - Taps
     - Place
   * - VDD_AON
     - 4
     - Quarter points of the north and south edges (x = 785 and 2,355 um)
   * - VSS
     - 4
     - Quarter points of the north and south edges (x = 785 and 2,355 um)
   * - VDD_SW
     - 4
     - South edge only, at the odd eighth points of the width of ``dmc_sw``
       (x = 305, 875, 1,445 and 2,015 um), where the load switch's feed
       arrives

The layout flow reports the tap positions that it used in
``build/pnr/dmc_top/supply_taps.json``. The static IR drop inside the block is
held to 2% of each rail at 1.25 times peak power, measured from the taps, so
the chip's own drop up to the taps comes on top of it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Functional
     - Shift
     - Notes
   * - ``clk_pix``
     - 125 MHz
     - 25 MHz
     - Insertion delay 3.0 ns and skew 0.6 ns over every register and macro
       clock pin of both levels
   * - ``clk_ring``
     - 20 MHz
     - 25 MHz
     - Asynchronous to ``clk_pix``
   * - ``rst_pix_n``
     - async
     - async
     - Active low, released through a synchronizer inside the block
   * - ``rst_ring_n``
     - async
     - async
     - Active low, released through a synchronizer inside the block

Each reset acts on its own clock domain alone, and the minimum lengths are
given in the interface document (section Resets). Note that ``rst_pix_n`` also
turns the switched domain off, so ``pwr_sw_en`` falls while it is asserted.

``clk_ring`` must run, and ``rst_ring_n`` must stay released, whenever the
switched domain is on. The configuration copy that every frame makes at its
copy point waits for a transfer with the ring node, and without it node row 0
of the next frame is not decoded.

Power switch
------------

The load switch of VDD_SW is outside the block. ``pwr_sw_en`` comes from a
flip-flop and turns the switch on, and ``pwr_sw_good`` tells the block that
VDD_SW is within range. Neither has a timing relation to either clock.

The chip must meet the following:

- ``pwr_sw_good`` follows the supply itself. It rises only once VDD_SW is
  within range and falls as soon as it leaves it.
- While the domain is on, any fall of ``pwr_sw_good`` is a supply fault. The
  clamps close and the bypass is selected at once, and the domain stays off
  until a new ``CTRL`` write. A glitch on ``pwr_sw_good`` therefore costs the
  correction.
- The block waits ``PWR_DELAY`` cycles of ``clk_pix`` (256 after reset, about
  2 us) after ``pwr_sw_good`` before it releases the clamps. A switch that
  settles more slowly than that after its good indication needs a larger
  ``PWR_DELAY``.
- VDD_SW is removed only after ``pwr_sw_en`` has fallen. A removal while
  ``pwr_sw_en`` is high is seen only as a fault on ``pwr_sw_good``.
- In test mode ``pwr_sw_en`` is forced high, so VDD_SW must be present during
  scan.

Power-up and power-down are started by ``CTRL.domain_req`` and run as the
interface document describes (section Power switch). With the domain off,
every output of ``dmc_sw`` is held at 0 by AND clamps in the always-on region
and the pixels pass uncorrected with the same 12-cycle latency. The inputs of
``dmc_sw`` are not clamped.

UPF
---

``upf/dmc_top.upf`` declares the supply ports and nets VDD_AON, VDD_SW and
VSS, the domain PD_AON for the top and PD_SW for ``u_sw``, and one isolation
strategy for every output of ``u_sw`` (clamp value 0, enable ``iso_en`` active
high, location parent). The clamps are instantiated in the RTL
(``rtl/top/iso_clamp.sv``, kit cells ``sg13g2_and2_1``), so the strategy maps
onto existing cells and nothing is inserted. No register is retained. PD_SW
has the power states ON and OFF, and the power state table has the states RUN
(both supplies on) and SW_OFF (VDD_SW off). No power switch is declared,
because the switch is outside the chip. ``upf/dmc_sw.upf`` describes the
partition alone, with its supply ports VDD_SW and VSS and the same states.

The sequencer drives the clamp enable ``iso_en``, and one instantiated kit
inverter (``u_iso_enable.u_inv``, ``sg13g2_inv_1``) turns it into the clamps'
``iso_n``. Synthesis keeps that inverter as instantiated, and the layout
leaves it untouched with the clamps (``u_iso_*``), so the net ``iso_en`` stays
in the netlist of the top and the isolation strategy binds to it. The partition's supply pins are joined with ``-ports`` (``u_sw/VDD_SW``,
``u_sw/VSS``), because the router's ``read_upf`` refuses ``-pins``.
``check-upf`` reads both files with that command and then checks them against
the netlists of both levels: the supplies, the domain elements, every output
bit of ``u_sw`` reaching exactly one clamp through buffers, ``iso_en`` reaching
every clamp enable through buffers and the one inverter, and the names in the
power states. The synthesized netlists pass. The final netlists of the last
layout were made before ``iso_en`` was added and fail until the layout is
redone. No power-aware simulation or equivalence tool has read the files yet.

Test
----

The block has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Domain
   * - 0 to 11
     - ``dmc_sw``
     - ``clk_pix``
     - PD_SW
   * - 12 to 17
     - ``dmc_top``
     - ``clk_pix``
     - PD_AON
   * - 18 and 19
     - ``dmc_top``
     - ``clk_ring``
     - PD_AON

Each chain holds at most 600 flip-flops and stays inside one clock and one
domain, so no lockup latches are used and the two clocks may shift with any
phase. Shift runs both clocks at 25 MHz with ``scan_en`` and ``test_mode``
high. ``test_mode`` is static. It bypasses the reset synchronizers, forces
``pwr_sw_en`` high, makes the partition's reset follow ``rst_pix_n``, holds
the clamps open and opens every clock gate. In functional use ``scan_en`` and
``test_mode`` must be low.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max, min)
     - Output delay (max, min)
   * - ``pix_i_*``
     - ``clk_pix``
     - 3.2 ns, 0.2 ns
     -
   * - ``pix_o_*``
     - ``clk_pix``
     -
     - 4.4 ns, 0.0 ns
   * - ``plane_*``
     - ``clk_pix``
     - 3.6 ns, 0.2 ns
     - 3.6 ns, 0.0 ns
   * - ``ring_*``
     - ``clk_ring``
     - 20 ns, 0.2 ns
     - 20 ns, 0.0 ns

The budgets are taken from the mean arrival of the clock at the block's port
registers. Inputs are driven by ``sg13g2_buf_4`` and every output sees 10 fF.
The resets and ``pwr_*`` have no timing relation to a clock, and the scan
ports are timed in the shift mode only.

Delivery status
---------------

The views come from the layout flow, and none of the layout views exist yet.
``make layout`` floorplans, builds the power grid and places both levels, and
checks the placed levels against the floorplan. ``make views`` writes the
abstract LEF of ``dmc_sw`` and its Liberty models at the slow, typical and
fast corners into ``build/views/``, from the placed partition, for the top's
floorplan. No target yet routes either level, merges the GDS, extracts the
parasitics or writes the top's abstract, timing models, netlist or hand-off
constraints. The constraints of the functional and shift modes exist at both
levels, and the file of the domain-off mode is not written yet.
