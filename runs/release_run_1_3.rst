Release run of 1.3
==================

Release 1.3 is a metal-only change on release 1.2's routed layouts. A frame
start without a slot marker ends the rows-since-slot count, so that no row is
slot-corrected until the next slot, and ``ID`` reads the metal revision 1 in
bits 7 to 4. The RTL, model and testbench changes are patches in ``eco/``
on release 1.2's locked sources, and the layout change is made with release
1.2's spare cells by ``flow/eco_metal.tcl`` (integration notes, section
Metal-only change).

Its release run is run 40, made from a clean checkout of commit 643a8c1
with an empty build folder, at ``TOOL_THREADS`` = 8:

1. ``make -k signoff SIGNOFF_FLAGS=--record``: synthesis and layout of
   release 1.2 at both levels, the sign-off command at both levels, the
   fast-corner IR runs and the own checks with their faulty cases; then the
   patched sources and their synthesis, the metal-only stage at both levels,
   the partition's views, the sign-off command on ``dmc_sw_eco`` and
   ``dmc_top_eco``, the equivalence of the resynthesized netlists, the own
   checks on release 1.3's layouts and its fast-corner IR runs: 2 hours 32
   minutes, exit status 0. It wrote ``runs/signoff.csv`` anew with the four
   configurations.
2. ``signoff run --release`` on ``dmc_sw`` and ``dmc_top`` side by side,
   then on ``dmc_sw_eco`` and ``dmc_top_eco`` side by side, each with its own
   ``--out``, on the files of step 1: 46 minutes for both pairs, exit
   status 0 each.
3. ``make views`` and ``make views-check-bad`` (the hand-off is release
   1.3's), ``make equiv-final eco-equiv-final`` (each release's final
   netlists against its RTL) and ``make eco-equiv-final-bad`` (release 1.2's
   final netlists against release 1.3's RTL, which must differ): 5 minutes,
   exit status 0 each. Each mode's SDC read back unchanged, the top's timing
   models lie within 11 ps of flat timing at the slow corner (4 and 3 ps at
   the typical and fast corners), the budgets' origin within 8.5 ps of the
   mean clock arrival, and ``spares.csv`` lists 1,200 spare and tie cells on
   VDD_SW and 812 on VDD_AON, 4 of them used.

The commits after 643a8c1 change the pictures' framing, add the hand-off
deck targets of ``runs/drc_extra.rst``, and change documents and run records;
none is an input of the steps above.

The report lines of step 2 stand in ``runs/signoff/release_run_1_3.txt``::

    SIGNOFF PASS dmc_sw: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS dmc_top: 32 passed; not applicable: frozen, faults
    SIGNOFF PASS dmc_sw_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS dmc_top_eco: 33 passed; not applicable: faults

Release 1.2's final DEFs and netlists of this run equal those of its release
run (run 38) by SHA-256, so the change started from the released layouts:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (runs 38 and 40)
   * - ``build/pnr/dmc_sw/6_final.def``
     - ``a4d255ed7b2a220cd7300b5c2e4c53190ba00783e6ad2a6794c7e5ef57987306``
   * - ``build/pnr/dmc_top/6_final.def``
     - ``42d3b5268da5a4573c37197124cc6c468f5f80846472c93ffe001c7fe23dccbc``
   * - ``build/pnr/dmc_sw/6_final.v``
     - ``3e7b373c6ca2196cfbf5c28c34420df9eac5956f04b3f5366e77bb576fd6e3ae``
   * - ``build/pnr/dmc_top/6_final.v``
     - ``f9274f6b34fec3c794b7c916ed5a001c8e0108b2a84857736e53fb6746fdd282``

Release 1.3's final DEFs begin ``ed2e887537c39084`` (``dmc_sw``) and
``3174a59990084eac`` (top), and its final netlists ``3b70c84c3d09052e`` and
``e848c4c6cd855588``, the same as those of the development run on the main
build (run 39). The whole run took 3 hours 23 minutes.

The change
----------

A reader who had no part in the change worked eleven cases through the
patched RTL, with a small testbench of its own, while the change was being
mapped onto spares. The RTL agreed with the rule in every case; the faults
found lay in the model, the isolation check's own ``ID`` value, a failure
message and one sentence of the specification (design review document, rows
Release 1.3), and each was fixed before this run. The model's missing rule
was first seen as a failure of the full testbench on the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 12 30 28 30

   * - Level
     - Gates on spares
     - Pins of released cells moved
     - What it does
   * - ``dmc_sw``
     - ``slot_or_frame_n`` = NOR(in_slot, in_frame) on
       ``spare_sw_57_nor2_1_1``; ``slot_or_frame`` on
       ``spare_sw_57_inv_1_1``; ``rows_top_next``, an OR of bit 4's
       increment term and ``slot_or_frame``, on ``spare_sw_57_mux2_1_1``
     - the in_slot inputs of the next-state gates of ``slot_rows[0]`` to
       ``[3]``, the increment input of ``slot_rows[4]``'s gate, and the
       in_slot input of its clock gate's enable
     - a frame start without ``in_slot`` loads r = 16
   * - Top
     - ``read_value_4_n`` = address 0x00 ? 0 : read value bit 4 (inverted),
       on ``spare_aon_41_mux2_1_0``, its A1 on the cluster's tie
     - the read-value input of ``u_reg_ring.read_low[4]``'s next-state gate
     - ``ID`` reads 0xDC15

The stage took 33 s at ``dmc_sw`` and 34 s at the top, with no router
violation, no antenna, and no slew, load or fanout violation. Sign-off's
``frozen`` check counts 0 cells added, removed, moved or resized at both
levels, and 11 nets of ``dmc_sw`` and 91 of the top with new
wires. At ``dmc_sw`` these are the 10 nets that the change touched and one
neighbour. At the top the change touched 5 nets, and the router moved 86
neighbours to make room around the new 715 um route of ``net30017`` to the
spare's cluster; their length changed by a few microns each (the NETS
sections of both DEFs compared by a short script that is not part of the
project). The pictures show the new nets (``make eco-images``):

.. image:: dmc_sw_metal_eco.png
   :width: 640

.. image:: dmc_top_metal_eco.png
   :width: 480

Timing
------

.. list-table::
   :header-rows: 1

   * - Slack (sign-off)
     - Release 1.2 (run 38)
     - Release 1.3 (run 40)
     - Change
   * - ``dmc_sw`` setup
     - +0.0194 ns
     - +0.0187 ns
     - -0.8 ps
   * - ``dmc_sw`` hold
     - +0.1029 ns
     - +0.1036 ns
     - +0.7 ps
   * - Top setup
     - +0.1505 ns
     - +0.1520 ns
     - +1.5 ps
   * - Top hold
     - +0.1217 ns
     - +0.1217 ns
     - 0.0 ps
   * - Flat setup, both levels (own ``check-flat``)
     - +0.015 ns
     - +0.014 ns
     -
   * - Flat hold, both levels
     - +0.102 ns
     - +0.103 ns
     -

Every figure stays within 5 ps of release 1.2's, and none moves by more than
2 ps. The top's setup slack gains 1.5 ps where the router moved the 86
neighbours and the partition's views were written again from its changed
layout; the flat setup slack loses 1 ps, its hold gains 1 ps. The thin setup slack of ``dmc_sw`` is release 1.2's path from
``u_node_fetch.pending[0]`` to ``u_node_fetch.window[2][40]``, which no
touched net reaches; it is not recovered in metal and stays open.

The paths through the new nets, at the flow's extraction (slow corner for
setup, fast for hold; ``eco_metal_paths.rpt`` of each level):

.. list-table::
   :header-rows: 1

   * - Net
     - Endpoints
     - Worst setup
     - Worst hold
   * - ``eco_slot_or_frame_n``
     - ``slot_rows[0]`` to ``[4]``, ``clockgate$_23``
     - +1.152 ns (``slot_rows[4]``)
     - +0.518 ns (``slot_rows[2]``)
   * - ``eco_slot_or_frame``
     - ``slot_rows[0]`` to ``[4]`` but ``[2]``
     - +1.152 ns (``slot_rows[4]``)
     - +0.623 ns (``slot_rows[0]``)
   * - ``eco_rows_top_next``
     - ``slot_rows[4]``
     - +1.152 ns
     - +0.597 ns
   * - ``eco_read_value_4_n`` (top, ``clk_ring``)
     - ``u_reg_ring.read_low[4]``
     - +37.949 ns
     - +0.906 ns

Release 1.3 against release 1.2
-------------------------------

Both columns come from the same checks; release 1.2's are those of run 38,
which this run's release 1.2 part repeated to the digit.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.2 (run 38)
     - Release 1.3 (run 40)
     - Source
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0 at both levels
     - sign-off ``frozen``
   * - Nets with new wires, ``dmc_sw`` and top
     -
     - 11 and 91
     - sign-off ``nets_rerouted``
   * - Placed cells, cell area, ``dmc_sw``
     - 92,270, 1,277,535 um2
     - the same
     - sign-off
   * - Placed cells, cell area, top
     - 20,238, 428,770 um2
     - the same
     - sign-off
   * - Signal wire length, ``dmc_sw`` and top
     - 5,755,839 and 3,229,695 um
     - 5,757,133 and 3,230,390 um
     - sign-off ``wire_length_um``
   * - ``clk_pix`` insertion and skew, slow corner
     - 2.198 to 2.624 ns (0.426)
     - 2.199 to 2.624 ns (0.424)
     - own ``check-clock-tree``
   * - ``clk_pix`` insertion and skew, fast corner
     - 0.957 to 1.164 ns (0.208)
     - 0.957 to 1.164 ns (0.207)
     - own ``check-clock-tree``
   * - ``clk_ring`` insertion and skew, slow and fast corner
     - 1.170 to 1.557 ns (0.386), 0.495 to 0.733 ns (0.238)
     - the same
     - own ``check-clock-tree``
   * - Power at the workload's peak, typical corner
     - ``dmc_sw`` 114.23 mW, both levels 157.84 mW
     - the same
     - sign-off ``power``
   * - Power at the workload's peak, fast corner
     - ``dmc_sw`` 140.22 mW, both levels 192.64 mW
     - ``dmc_sw`` 140.23 mW, both levels 192.64 mW
     - sign-off ``power`` in ``make eco-ir-fast``
   * - Idle power
     - 9.0% (11.90 of 131.83 mW), no partition clock edge
     - the same
     - own ``check-idle-power``
   * - IR drop, typical corner, top (VDD_AON, VDD_SW, VSS)
     - 0.671%, 0.763%, 0.966%
     - the same
     - sign-off ``ir``
   * - IR drop, typical corner, ``dmc_sw`` (VDD_SW, VSS)
     - 0.103%, 0.108%
     - the same
     - sign-off ``ir``
   * - IR drop, fast corner, top and ``dmc_sw``
     - 0.667%, 0.774%, 0.976%; 0.095%, 0.098%
     - the same
     - sign-off ``ir`` at the fast corner
   * - Both levels at 1.25 times peak, typical and fast corner
     - 0.84%, 1.08%, 1.34%; 0.83%, 1.09%, 1.34%
     - the same
     - own ``ir_sum``
   * - Mutants and coverage, top
     - 27 of 30, 20 of 20; 99.5% and 98.1%
     - the same (98.15% of branches in both)
     - sign-off ``mutants``, ``coverage``
   * - Mutants and coverage, ``dmc_sw``
     - 30 of 30, 20 of 20; 100% and 100%
     - the same
     - sign-off ``mutants``, ``coverage``
   * - DRC, LVS, antennas
     - clean at both levels
     - clean at both levels
     - sign-off ``drc``, ``lvs``, ``antenna``

The coverage of the changed RTL matches release 1.2's to the first decimal at
both levels (top 99.50% of lines and 98.15% of branches), and ``dmc_sw``
keeps 100%, the new branch of ``frame_timing`` included.

Own checks on release 1.3's layouts
-----------------------------------

Every own check of step 1 passed on release 1.3's layouts, with release
1.3's design files where a check runs the testbench:

- floorplan and spare check with the committed lists of used spares: 0
  failures; 3 used spares in ``dmc_sw`` and 1 at the top, on their listed
  nets, every other spare tied; the unused spares reach every cell within
  225.7 um (``dmc_sw``) and 234.5 um (top), and every flip-flop a spare
  flip-flop of its clock within 211.4 um and 233.0 um, the same as all
  spares together
- the frame-start test on release 1.2's RTL and model fails as it must
  (``make eco-bench-old``)
- four-state resets on the RTL and both final netlists; isolation with every
  net of ``u_sw`` unknown (141,120 bypass pixels equal to the model, ``ID``
  checked at revision 1); supply-off runs with 153 always-on registers; scan
  shift through all 12 chains of ``dmc_sw`` (518 to 519) and the 20 of both
  levels; power intent on the synthesized and final netlists; no TopMetal2
  shape in either GDS; the top's outline, pins and pin order against release
  1.1's list
- flat timing +0.014 and +0.103 ns, clock trees at both corners, idle power
  9.0%, IR sums at both corners 1.34% at most
- the proof of release 1.3's final netlists against its RTL, and its
  refusal of release 1.2's netlists against the same RTL
  (``make eco-equiv-final``, ``make eco-equiv-final-bad``, step 3)

Hand-off decks
--------------

The kit's extra DRC rules, the stricter antenna deck and the density rules
ran on release 1.3's GDS files, which release 1.2's never had (records in
``runs/drc_extra.rst``, section Release 1.3).

CI
--

A CI dry run of commit 765cfbd (this record's commit) ran by ``.ci/run`` in a
clean clone with an empty build folder and an environment that held only
``PATH``, at ``TOOL_THREADS`` = 8 on an otherwise idle machine: all 10 steps
passed in 25 minutes, the metal-only stage, its spare check, the proof of its
netlists and the faulty cases among them, with the function checks of the
four configurations beside the layout. An earlier dry run of commit 3dc712e
at four threads, beside steps 1 and 2 of this run and the hand-off decks,
passed the same 10 steps in 33 minutes.

What was not run or stays open
------------------------------

- The thin setup slack of ``dmc_sw`` (+0.019 ns) stays, on release 1.2's
  path; metal alone does not recover it.
- The change names released nets and instances (``eco/*.change``), so it
  holds for release 1.2's netlists alone; a rebuilt layout needs it written
  again.
- The count of the top's rerouted neighbours (86) and their lengths were read
  from the two DEFs by a short script that is not part of the project;
  sign-off's ``nets_rerouted`` gives the total.
- The paths through the new nets are timed at the flow's extraction, not at
  sign-off's; sign-off's worst paths at both levels lie elsewhere.
