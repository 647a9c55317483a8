Integration
===========

``dmc_top`` is delivered as one hard block in IHP SG13G2 with five pixel
lanes (``LANES`` = 5) and ring node number 0x01 (``RING_NODE``). Both are
fixed in the layout, so a chip that needs other values needs a rebuilt block.
The block contains the hardened partition ``dmc_sw`` (instance ``u_sw``) on
the switched supply VDD_SW, and everything else on VDD_AON, with VSS common to
both. VDD_SW is switched by a load switch outside the block. Signals and the
block's own grid use Metal1 to TopMetal1, and TopMetal2 is left to the chip.
The ports, the pixel stream, the power switch and the ring's register map are
specified in the interface document, and the arithmetic and the structure in
the specification.

Layout figures come from the final layouts of both levels in the release
run of release 1.0 (run 31) and from its sign-off runs, unless another
source is named. The floorplan, the outline and the pin positions have not
changed since run 24.

Releases
--------

Release 1.1 changes one outcome at the pixel ports: every pixel of a line is
corrected with the configuration set in force when its line started, whatever
the gap before the next frame start (interface document, section Pixel
stream). Release 1.0 needs at least 6 idle cycles after a line in the 16 rows
after a slot before a frame start. The change lies inside ``dmc_sw``: the
pins, the pin order and the outline of both levels, the top's cells and
wires, the ports' timing budgets and the register map are those of release
1.0.

Release 1.1 was an all-layer ECO on release 1.0's routed partition, since
release 1.0 holds no spare cells. Release 1.2 has release 1.1's function and
is laid out again from synthesis at the same top outline, pins and pin order,
with spare cells in both domains, so that a later fix can be made in metal
alone (section Spare cells). Release 1.0 is commit 1c6fe20, release 1.1
commit 1694f16 and release 1.2 commit e285ccb, each signed off at both levels
by its release run, and each builds from its own commit.

Release 1.3 is the first metal-only change on release 1.2's layouts (section
Metal-only change). At the pixel ports a frame start without ``pix_i_slot``
now ends the rows-since-slot count, so that no row is slot-corrected until
the next slot, and ``ID`` reads the metal revision 1 in bits 7 to 4 (0xDC15
with five lanes, against 0xDC05 before). Software tells the layouts apart by
that field, which every later change of the function steps. Cells, fill,
pins, pin order and outline of both levels are release 1.2's. Release 1.3 is
commit 643a8c1.

Release 1.4 is a base-layer revision with release 1.3's function. Its RTL
holds release 1.3's change, and both levels are laid out again from
synthesis at release 1.3's outline, pins and pin order to recover setup
margin at the pixel clock. ``ID`` stays 0xDC15, since the function is
unchanged (interface document, section Register map). The layouts hold new
spare cells, and none of release 1.3's spare assignments carries over.

Release 1.5 changes the function at five port rules, and ``ID`` reads the
revision 2 (0xDC25 with five lanes). A supply that falls again in SUPPLY ends
the power-up with ``STATUS.power_error`` set, clearing ``domain_req`` ends a
power-up that still waits for the supply, a ``CTRL``, ``LOAD`` or ``CLEAR``
in flight at ``rst_pix_n`` is lost with it, a power-up waits for a snapshot
committed before its ``CTRL`` write, and a line frees its node-row buffers
at its last column (interface document, sections Power switch, Resets and
Requests that meet). Both levels are laid out again from
synthesis at release 1.4's outline, pins and pin order, with new spare
cells. The hand-off views must be taken anew, and none of release 1.4's
spare assignments carries over.

Release 1.6 is a base-layer revision with release 1.5's function, and
``ID`` stays 0xDC25. Both levels are laid out again from release 1.5's
netlists at its outline, pins and pin order. The spare clusters stand clear
of the SRAM halos and of the rows of the SRAMs' capture registers, where
one of release 1.5's clusters in ``dmc_sw`` had been spread over 68.6 um;
the closing ECO takes out a clock raise buffer that cannot stand beside its
driver; and ``pwr_sw_good`` has an input delay of 0 on ``clk_pix`` beside its
bound (section Port budgets), which changes no timed path. The hand-off
views must be taken anew, and none of release 1.5's spare assignments
carries over.

Release 1.7, a candidate that was not signed off at the top, changed the
same port rule and reads the revision 3 (0xDC35 with five lanes). Its
decoder reported its rows ready once node row 0 of a load was decoded, but a
frame start taken at that edge, or in the three edges after it, was
corrected with ``STATUS.planes_valid`` at 0 or with line 0 unchanged.
Release 1.8 replaces it.

Release 1.8 changes the function at the same port rule, and ``ID`` reads the
revision 4 (0xDC45 with five lanes). The first frame after a power-up or a
load is corrected from line 0 on, with ``STATUS.planes_valid`` set, once its
frame start is taken at the 196th ``clk_pix`` edge after the clamps open or
the 198th after the edge that takes a load's last word, or later. An earlier
frame start passes its whole frame unchanged with ``STATUS.planes_valid`` at
0 (interface document, sections Power switch and Requests that meet). Both
levels are laid out again from synthesis at release 1.6's outline, pins and
pin order, with new spare cells. The hand-off views must be taken anew, and
none of release 1.7's spare assignments carries over.

Outline
-------

All coordinates are in um, with the origin at the lower left corner of the
block in its own orientation (R0), north up. The figures are those of the
top's final DEF (run 31).

.. list-table::
   :header-rows: 1

   * - Item
     - Lower left
     - Upper right
     - Size
   * - Die (``dmc_top``)
     - (0, 0)
     - (3,300.00, 2,060.00)
     - 3,300 x 2,060 (6.80 mm2)
   * - Core
     - (20.16, 22.68)
     - (3,279.84, 2,037.42)
     - about 20 um inside the die, on the site (0.48) and row (3.78) grid
   * - ``dmc_sw`` (``u_sw``, R0)
     - (20.16, 22.68)
     - (2,380.16, 1,402.68)
     - 2,360 x 1,380

``dmc_sw`` fills the south-west of the core. The always-on logic and ten
plane-store SRAMs lie along the north edge and in a column along the east
edge. The pixel input enters on the west edge, north of the partition, and
the corrected pixels leave on the east edge near its south end.

Hand-off views
--------------

``make views`` writes the views from the final databases of both levels into
``build/views/handoff/`` and reads them back, each constraint file on the
top's final database, and the LEF, the GDS and the timing models with
``scripts/check_views.py``. It never starts the layout flow. The
partition's own abstract and models, which the top's layout reads, are
written by ``make partition-views`` into ``build/views/``. A corner is named
as the kit's cell library names it (``slow_1p08V_125C``, ``typ_1p20V_25C``,
``fast_1p32V_m40C``).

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
     - ``dmc_top_func.sdc``, ``dmc_top_off.sdc``, ``dmc_top_shift.sdc``
     - Constraints of the functional, domain-off and shift modes, written by
       the router on the top's final database, input drivers included
   * - UPF
     - ``dmc_top.upf``, ``dmc_sw.upf``
     - Copies of the power intent of the block with both domains and of the
       partition alone
   * - Register map
     -
     - Interface document, section Register map

Constraints
~~~~~~~~~~~

The project's constraints count the port budgets from the mean clock arrival
at the top's registers through a procedure of the sign-off installation, so
they are not handed over. Each mode's SDC is instead written by the router
from the top's final database, after the file of input drivers and the mode's
own file have been read on the handed-over parasitics of the slow corner. The
written file holds plain SDC commands and numbers in the units of the kit's
libraries (ns, pF): clocks with their uncertainty, propagated clocks, the 5%
derates, case analysis, port delays, drivers, loads and the timing
exceptions.

The origin of the port budgets is the clock pin of one register of the top,
named with ``-reference_pin``. It is the register whose clock arrival lies
nearest to the mean over the top's registers of that clock, picked at the
slow corner; ``make views`` prints its distance from the mean at each
corner. The pins belong to the top's netlist, so the files are read with
the two netlists and the SPEF files of the hand-off.

``make views`` then reads each written file alone on the final database. It
must read without a message and be written out again unchanged.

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

On release 1.1's views (run 35, its release run) the largest differences are +0.011 ns at the
slow corner, +0.003 ns at the typical and +0.002 ns at the fast one, over the
same 1,736 arcs. The largest differences, model less flat timing, from ``make
views`` on the final layouts of release 1.0's release run (run 31) with
sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Arcs
     - Count
     - Slow (ps)
     - Typical (ps)
     - Fast (ps)
   * - Top's inputs, setup and hold
     - 948
     - +0.5
     - +0.8
     - +1.4
   * - Top's outputs, late delay
     - 344
     - +5.8
     - +2.6
     - +1.9
   * - Top's outputs, early delay
     - 344
     - -1.9
     - -0.4
     - -0.7
   * - Partition's scan inputs, setup and hold
     - 48
     - +1.7
     - +1.5
     - +1.0
   * - Partition's scan outputs, late and early delay
     - 48
     - +11.9
     - +3.9
     - +2.7
   * - Clock insertion, shortest and longest
     - 4
     - 0.0
     - +1.4
     - +0.9

The check allows 30 ps. That is more than twice the largest difference found
(12.8 ps at the slow corner in run 24, 11.9 ps in run 31), so that a later
layout whose boundary slews fall elsewhere in the partition's tables still
passes, and it stays below the constraints' hold uncertainty of 50 ps. A
model on other parasitics than the hand-off is caught: the first model of
this hand-off took the partition's views of the layout flow, whose
extraction is the router's own and not sign-off's, and 53 arcs of the
partition's scan ports then differed from flat timing by more than 30 ps,
by up to 0.130 ns at the slow corner.

Pins
----

Positions are pin centres along the edge, measured from the west end of the
north and south edges and from the south end of the west and east edges, as
placed in the top's final DEF (run 31, unchanged since run 24). The exact
positions are those of the LEF abstract. Signal pins are 0.2 x 0.72 um, on Metal2 at a pitch of 0.96 um
on the north and south edges and on Metal3 at a pitch of 0.84 um on the west
and east edges.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Edge
     - Layer
     - Position (um)
   * - Pixel input
     - ``pix_i_data[149:0]``, ``pix_i_frame``, ``pix_i_line``,
       ``pix_i_slot``, ``pix_i_valid``
     - west
     - Metal3
     - 1,422.96 to 1,551.48
   * - Pixel output
     - ``pix_o_data[149:0]``, ``pix_o_frame``, ``pix_o_line``,
       ``pix_o_slot``, ``pix_o_valid``
     - east
     - Metal3
     - 318.36 to 446.88
   * - Plane load port
     - ``plane_data[63:0]``, ``plane_last``, ``plane_ready``,
       ``plane_valid``
     - north
     - Metal2
     - 682.56 to 745.92
   * - Ring
     - ``ring_i_data[7:0]``, ``ring_i_valid``, ``ring_o_data[7:0]``,
       ``ring_o_valid``
     - north
     - Metal2
     - 373.44 to 389.76
   * - Clocks
     - ``clk_pix``
     - north
     - TopMetal1
     - 1,656.92 (pin 1.64 x 3.28 um)
   * -
     - ``clk_ring``
     - north
     - Metal2
     - 288.00
   * - Resets
     - ``rst_pix_n``, ``rst_ring_n``
     - north
     - Metal2
     - 288.96, 289.92
   * - Power switch
     - ``pwr_sw_en``, ``pwr_sw_good``
     - south
     - Metal2
     - 3,080.64, 3,081.60
   * - Test and scan
     - ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``, ``test_mode``
     - north
     - Metal2
     - 145.92 to 185.28

Port budgets
~~~~~~~~~~~~

A budget is the input or output delay outside the block, counted from the
clock's arrival at the reference register of the handed-over constraints
(section Constraints), which stands for the block's mean internal clock
arrival. An input must change no earlier than its minimum and settle no later
than its maximum input delay after that clock edge. An output leaves the chip
its maximum output delay before the next edge for the path from the port to
its capturing register, and its minimum output delay is the chip's hold
requirement. Every input is driven by ``sg13g2_buf_4`` and every output sees
10 fF in all modes.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Modes
     - Input (min, max)
     - Output (min, max)
   * - ``pix_i_*``
     - ``clk_pix``
     - all
     - 0.2, 3.2 ns
     -
   * - ``pix_o_*``
     - ``clk_pix``
     - all
     -
     - 0.0, 4.4 ns
   * - ``plane_*``
     - ``clk_pix``
     - all
     - 0.2, 3.6 ns
     - 0.0, 3.6 ns
   * - ``ring_*``
     - ``clk_ring``
     - all
     - 0.2, 20 ns
     - 0.0, 20 ns
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - ``clk_pix``
     - functional, domain off
     - 0.2, 2.0 ns
     - 0.0, 2.0 ns
   * - ``scan_in[19:18]``, ``scan_out[19:18]``
     - ``clk_ring``
     - functional, domain off
     - 0.2, 8.0 ns
     - 0.0, 8.0 ns
   * - ``scan_in``, ``scan_out``
     - both
     - shift
     - 0.2, 8.0 ns
     - 0.0, 8.0 ns

The other ports have no budget against a clock. ``rst_pix_n``, ``rst_ring_n``
and ``pwr_sw_good`` are bounded to 8.0 ns from the port, and ``pwr_sw_en`` to
8.0 ns from its flip-flop, without a hold check, in the functional and
domain-off modes. ``pwr_sw_good`` also has an input delay of 0 on
``clk_pix``, which only gives its synchronizer a clocked start: the bound
replaces the setup check. In shift the resets are bounded to 20 ns,
``pwr_sw_good`` keeps its bound and input delay, and ``pwr_sw_en``, held high
by ``test_mode``, has no path. ``scan_en`` and ``test_mode`` are held constant by case
analysis in every mode.

Supplies
--------

Every supply enters on TopMetal1 from above. The block's TopMetal1 straps run
north to south over the whole die at a pitch of 48 um for each net (6 um wide
for VDD_AON, 10 um for VDD_SW and 14 um for VSS), and they are the supply
pins of the LEF abstract. VDD_SW straps lie only over the width of
``dmc_sw``. The block obstructs Metal1 to TopMetal1 over its whole outline
and draws nothing on TopMetal2, so the chip routes over the block on
TopMetal2 only and reaches the straps with TopVia2.

Sign-off fed each net at the taps below, which are its power sources
(``signoff/dmc_top_power.toml``). The currents are those of sign-off's static
IR analysis of run 31 at the workload's peak window (typical corner, 1.2 V,
153.8 mW over both levels, of which ``dmc_sw`` 111.3 mW). Each tap's current
is the sum of the currents that leave its source box in sign-off's current
file of the net.

.. list-table::
   :header-rows: 1

   * - Net
     - x (um)
     - y (um)
     - Current (mA)
   * - VDD_AON
     - 846.80
     - 2,055.00
     - 14.3
   * -
     - 2,478.80
     - 2,055.00
     - 11.0
   * -
     - 846.80
     - 5.00
     - 1.1
   * -
     - 2,478.80
     - 5.00
     - 8.9
   * - VDD_SW
     - 334.80
     - 5.00
     - 23.0
   * -
     - 910.80
     - 5.00
     - 23.4
   * -
     - 1,486.80
     - 5.00
     - 23.4
   * -
     - 2,062.80
     - 5.00
     - 23.0
   * - VSS
     - 830.80
     - 2,055.00
     - 45.4
   * -
     - 2,462.80
     - 2,055.00
     - 30.1
   * -
     - 830.80
     - 5.00
     - 34.9
   * -
     - 2,462.80
     - 5.00
     - 17.7

The nets draw 35.3 mA (VDD_AON), 92.8 mA (VDD_SW) and 128.1 mA (VSS) in all.
VDD_SW is fed on the south edge only, where the load switch's output arrives.
The static drop inside the block is held to 1.6% of each rail at peak power
(2% at 1.25 times peak), measured from the taps. Sign-off found at most 1.10%
(VSS, top and ``dmc_sw`` of run 31 added), so the chip's own drop
up to the taps comes on top of that.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Functional
     - Shift
     - Insertion delay at the slow corner
   * - ``clk_pix``
     - north, TopMetal1, x = 1,656.92
     - 125 MHz
     - 25 MHz
     - 2.198 to 2.651 ns over the registers and SRAMs of both levels
       (0.923 to 1.233 ns at the fast corner), closing run
   * - ``clk_ring``
     - north, Metal2, x = 288.00
     - 20 MHz
     - 25 MHz
     - 1.289 to 1.502 ns over the top's registers (0.615 to 0.724 ns at
       the fast corner), closing run

The ``clk_pix`` figures are from ``make clock-report``, which times both final
netlists flat on sign-off's wires without derates. The ``clk_ring`` figures
are the shortest and longest clock tree paths of the slow corner's timing
model, read the same way. The two clocks are asynchronous to each other. The
timing models give both clocks' shortest and longest paths at each corner for
the chip's clock tree.

Resets
------

Both resets are active low, asserted asynchronously and released through a
synchronizer inside the block, and each acts on its own clock domain alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_pix_n``
     - 40 ``clk_pix`` cycles
     - Resets the pixel clock domain and turns the switched domain off, so
       ``pwr_sw_en`` is low while it is asserted. After release the planes
       count as not loaded and the configuration is taken again from the
       ring's last snapshot.
   * - ``rst_ring_n``
     - 4 ``clk_ring`` cycles
     - Resets the ring node and its registers. The release takes effect at
       the third ``clk_ring`` edge, and the node then waits for an idle ring
       cycle.

``clk_ring`` must run, and ``rst_ring_n`` must stay released, whenever the
switched domain is on. When the last transfer found a ``COMMIT`` waiting, the
copy point of the running frame waits for a transfer with the ring node, and
without one the frames that start after that copy point pass uncorrected.

Power switch
------------

``pwr_sw_en`` comes from a flip-flop on ``clk_pix`` and turns the load switch
on. ``pwr_sw_good`` tells the block that VDD_SW is within range. Neither has a
timing relation to a clock. Power-up and power-down are started by
``CTRL.domain_req`` over the ring.

.. list-table::
   :header-rows: 1

   * - Step
     - ``pwr_sw_en``
     - Clamps
     - Domain reset
     - Leaves when
   * - Off
     - low
     - closed
     - asserted
     - ``CTRL`` write sets ``domain_req``, and no committed snapshot waits in
       the ring
   * - Supply
     - high
     - closed
     - asserted
     - ``pwr_sw_good`` seen high. To Down at once if ``domain_req`` is
       cleared or the pin falls again
   * - Settle
     - high
     - closed
     - asserted
     - ``PWR_DELAY`` ``clk_pix`` cycles (256 after reset, 2.05 us)
   * - Release
     - high
     - closed, open at its end
     - asserted, with one partition clock edge
     - next cycle
   * - On
     - high
     - open
     - released
     - ``domain_req`` cleared, or ``pwr_sw_good`` falls
   * - Drain
     - high
     - open
     - released
     - bypass selected at a frame start and the pipeline empty
   * - Down
     - high
     - closed
     - asserted
     - next cycle, to Off

``pwr_sw_good`` reaches the sequencer on two paths. The fault reset
synchronizer (two stages, asserted at once by a fall of the pin) feeds a
two-flop synchronizer (two more stages), so the sequencer sees a good supply
four ``clk_pix`` edges after the pin rises. In Supply a plain two-flop
synchronizer of the pin (two stages) also shows a pin that rose and fell
again before the first path released. The clamps open after ``PWR_DELAY``
more cycles, at the edge that the interface document gives (section Power
switch). They close one cycle before ``pwr_sw_en`` falls. With the clamps
closed every output of ``dmc_sw`` is held at 0 and the pixels pass uncorrected
with the same 12-cycle latency. The chip must meet the following:

- ``pwr_sw_good`` follows the supply itself. It rises only once VDD_SW is
  within range and falls as soon as it leaves it.
- A switch that settles more slowly after its good indication than
  ``PWR_DELAY`` cycles needs a larger ``PWR_DELAY``.
- VDD_SW is removed only after ``pwr_sw_en`` has fallen.
- VDD_SW is present during scan, because ``test_mode`` forces ``pwr_sw_en``
  high.

A fall of ``pwr_sw_good`` in Settle, Release, On or Drain is a supply fault.
It closes the clamps and selects the bypass at once, through a flip-flop pair
with an asynchronous set, so the next output cycle already comes from the
bypass. The block then passes through Down to Off, drops ``pwr_sw_en`` and
sets ``STATUS.power_error``, and it powers up again only after a new ``CTRL``
write with ``domain_req`` set. A glitch on ``pwr_sw_good`` therefore costs the
correction until software restarts it. A pin seen high and then low again in
Supply ends the power-up in the same way, while a high pulse that spans no
rising edge of ``clk_pix`` may go unseen. A removal of VDD_SW while
``pwr_sw_en`` is high is seen only as such a fault.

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
in the netlist of the top and the isolation strategy binds to it. The
partition's supply pins are joined with ``-ports`` (``u_sw/VDD_SW``,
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

Every flip-flop is a scan flip-flop (``sg13g2_sdfrbpq_1``, a few ``_2`` in
``dmc_sw``). Each chain stays inside one clock and one power domain, so no
lockup latches are used and the two clocks may shift with any phase. Chain n
runs from ``scan_in[n]`` to ``scan_out[n]``, and ``scan_out[11:0]`` pass the
isolation clamps. The lengths are those of the chain files of the layouts
(``scan_chains.json``) of release 1.2's release run (run 38): 6,218
flip-flops in ``dmc_sw``, 120 of them spares, and 4,207 in the top, 71 of
them spares.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Domain
     - Clock
     - Length
   * - 0 to 11
     - ``dmc_sw``
     - PD_SW
     - ``clk_pix``
     - 519 (chains 5 and 11), 518 (the others)
   * - 12 to 17
     - ``dmc_top``
     - PD_AON
     - ``clk_pix``
     - 579 to 583, 600 (chain 17)
   * - 18 and 19
     - ``dmc_top``
     - PD_AON
     - ``clk_ring``
     - 351 and 347

The stitch ends every chain on a flip-flop with a reset, so every scan output
is known after reset (four-state reset check of the release run's final
netlists).

.. list-table::
   :header-rows: 1

   * - Setting
     - ``test_mode``
     - ``scan_en``
   * - Functional use
     - 0
     - 0
   * - Shift, both clocks at 25 MHz
     - 1
     - 1
   * - Capture
     - 1
     - 0

``test_mode`` is static during test. It bypasses the reset synchronizers, so
``rst_pix_n`` and ``rst_ring_n`` reach every flip-flop of their domain
directly and must be held released during shift. It also forces ``pwr_sw_en``
high, makes the partition's reset follow ``rst_pix_n``, holds the clamps open
and opens every clock gate.

Spare cells
-----------

Both levels hold clusters of spare cells for metal-only fixes, planned in the
physical design document (section Spare cells). ``make views`` writes the
list of every spare (``spares.csv`` among the hand-off views), and the
document Spare cell list gives it for release 1.2 (run 38): name, type,
place in the top's coordinates, level, supply domain and cluster, and for a
spare flip-flop its clock, scan chain and place in the chain. Spares of
``dmc_sw`` are named ``spare_sw_NN_TYPE_I`` and lie in the partition on
VDD_SW, spares of the top ``spare_aon_NN_TYPE_I`` in the always-on region on
VDD_AON, and a cluster's tie cells ``spare_sw_NN_tie_I`` or
``spare_aon_NN_tie_I``.

A fix made with them changes connections alone. It cuts a spare input from
its tie cell and joins it to the logic, takes the spare's open output to the
new load, and creates, removes, moves or resizes no instance, fillers and
antenna diodes included. An antenna is cured by routing alone, since a diode
is a cell. A fix at the top reads the partition's outputs behind the clamps
and uses only the top's spares, since a spare of ``dmc_sw`` is unknown while
VDD_SW is off. A spare flip-flop keeps its clock, reset and chain; its output
may take new loads beside the next scan input. Sign-off's ``frozen`` check,
with the base layers kept, compares a fixed layout with the release instance
by instance, and the spare list of ``make views`` gives each spare's use.

Metal-only change
-----------------

Release 1.3 was made with a stage of its own, which stays in its commit
(643a8c1) and has not been part of the flow since release 1.4, since its
change lists name release 1.2's nets. A later metal-only change on release
1.5's layouts takes the stage from that commit. The change is written at each level as a short
list of gates and moved pins on the nets of the released netlist
(``eco/dmc_sw.change``, ``eco/dmc_top.change``), after the changed RTL has
been reviewed and resynthesized. ``make eco-layout`` then runs
``flow/eco_metal.tcl`` on each level's final database of the release:

1. Each gate goes to the free spare of its type nearest the cells that it
   connects (the drivers of its inputs and the cells that its output feeds).
2. Between the two halves of an incremental global route, the spare's inputs
   leave their tie cell for the listed nets, its output takes a new net, and
   the listed pins of released cells move to that net. Inputs that stay
   constant keep their tie.
3. The wires of every net that gained or lost a pin are removed, and the
   router lays only those again (global, then detailed). No diode is
   added, so an antenna would have to be cured by routing, and the stage
   reports any that remains.
4. The stage writes the database, the DEF, the list of used spares
   (committed as ``eco/LEVEL_spares_used.csv``, which sign-off compares with
   the built one), the paths through every new net, and then the netlist,
   the GDS and the partition's views.

Release 1.3 made the change so, on release 1.2's databases as ``make``
rebuilds them. The figures are those of its release run (run 40), each level
at eight threads:

.. list-table::
   :header-rows: 1

   * - Level
     - Spares used (cluster)
     - Released pins moved
     - Nets routed again
     - Stage time
   * - ``dmc_sw``
     - ``sg13g2_nor2_1``, ``sg13g2_inv_1``, ``sg13g2_mux2_1`` (57)
     - 6
     - 10
     - 29 s
   * - ``dmc_top``
     - ``sg13g2_mux2_1`` (41)
     - 1
     - 5
     - 28 s

In ``dmc_sw`` the count's registers load on their clock gate at a line start,
so the change reads ``in_frame`` and ``in_slot`` from their buffer trees
beside ``frame_timing`` and replaces ``in_slot`` by ``in_slot | in_frame``
where the count's next state and its gate enable read it. An earlier try took
``in_frame`` from its input buffer at the edge, a ``sg13g2_buf_1``, whose
new 450 um branch slowed the other paths from that port by 0.7 ns; the tap
point was moved before the change was committed. At the top one mux forces
bit 4 of the read value at address 0x00. The router left no violation and no
antenna at either level, and no cell moved. The release record gives the
timing of the paths through the new nets.

Pixel stream rules
------------------

The source must keep the pixel stream rules of the interface document
(section Pixel stream). A line that is to be corrected needs a gap of at
least 24 invalid cycles before its ``pix_i_line`` and a line count below
``FRAME_LINES``. Lines shorter than 2,880 / ``LANES`` = 576 valid cycles are
corrected as long as line 0 and the last band with the blanking after it
each last at least 194 cycles, as that section gives. The frame timing rule
of that section's table (at least ``FRAME_LINES`` lines in the frame after a
``COMMIT``) is not enforced by the block and holds while the switched domain
is on. Release 1.0 has a second rule, at least 6 idle cycles between the last
pixel of a line in the 16 rows after a slot and the ``pix_i_line`` of a frame
start, which release 1.1 no longer needs.

``FRAME_LINES`` (48 to 1,080, 1,080 after reset) must equal the number of
lines in the source's frames. Lines at and after ``FRAME_LINES`` pass
uncorrected, and the power-down waits for a frame to reach ``FRAME_LINES``
lines or for 4,096 cycles without a valid pixel. A new ``FRAME_LINES`` takes
effect through ``COMMIT``. A source whose frames are shorter than the value
in force must commit the new value while the domain is off, where the
snapshot is in force at once.

Open items and limits
---------------------

The release runs of releases 1.0 to 1.5 (``runs/release_run.rst``,
``runs/release_run_1_1.rst``, ``runs/release_run_1_2.rst``,
``runs/release_run_1_3.rst``, ``runs/release_run_1_4.rst``,
``runs/release_run_1_5.rst``) signed off both levels with the release bars.
The limits that remain:

- The handed-over constraints count the port budgets from one register per
  clock, picked at the slow corner, while sign-off picks one per corner.
  ``make views`` measures the difference at each corner (its ``origin``
  lines). On the release run's layout and sign-off's parasitics the
  reference register's clock arrival lies within 9.6 ps of the mean over the
  top's registers and of the register nearest to that mean, at every corner
  and for both clocks; the largest is ``clk_pix`` at the fast corner, where
  the handed-over budgets start 9.6 ps later than sign-off's. On release
  1.1's views (run 35) the reference register lies within 2.0 ps of the mean
  at every corner, on release 1.2's (run 38) within 10.1 ps, and on release
  1.3's (run 40) within 8.5 ps, for ``clk_pix`` at the typical and fast
  corners. On release 1.4's views (run 41) it lies within 0.3 ps at the slow
  corner and 19.1 and 28.5 ps later for ``clk_pix`` at the typical and fast
  corners, where the register picked at the slow corner arrives that much
  later than the mean. On release 1.5's views (run 42) it lies within
  0.4 ps at the slow corner, 10.9 and 14.5 ps later for ``clk_pix`` and 12.8
  and 18.8 ps earlier for ``clk_ring`` at the typical and fast corners. On
  release 1.6's views (run 43) it lies within 0.2 ps at the slow corner, and
  9.1 and 15.9 ps earlier for ``clk_pix`` and 8.4 and 14.5 ps earlier for
  ``clk_ring`` at the typical and fast corners.
- The IR drop figures assume the supplies at the taps above. Other feed
  points on the straps have not been analysed.
- A fall of ``pwr_sw_good`` within the setup window of a ``clk_pix`` edge can
  mix the data of one output cycle between the corrected path and the bypass.
- The timing model differs from flat timing by up to 12 ps, on the late
  fall of ``scan_out[15]`` (release 1.6's views at the slow corner; 5 and 4
  ps at the typical and fast corners), and the read-back allows 30 ps.
- The pixel stream must keep the frame-timing rule of the interface document
  (section Pixel stream), which the block does not enforce, and for release
  1.0 the second rule that release 1.1 drops.
- The kit's extra DRC rules found no error in the block's drawing, on
  release 1.3's GDS too (``make drc-extra-eco`` of that commit). Their off-grid rule flags
  18,432 edges of Metal1 pin shapes over the top, all inside the kit's SRAM
  layouts, which it flags alone too. A stricter copy of the kit's antenna
  deck reports nothing on release 1.3's top (``make antenna-strict-eco`` of
  that commit, ``make antenna-strict`` since).
- The block holds no metal or active fill. Without it, Activ (32.0% in
  release 1.3) and Metal1 to Metal4 (18.4% to 28.1%) lie below the kit's
  global minimum of 35%, and TopMetal2 is empty (``make drc-density-eco``):
  fill and density are left to the chip.
- Release 1.3's change names nets and instances of release 1.2's netlists
  (``eco/*.change``), so it holds for release 1.2's layouts alone.
