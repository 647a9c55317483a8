The kit's extra DRC rules
=========================

The sign-off configurations leave the kit's extra DRC rules out
(``decks.extra_rules = false``). ``make drc-extra`` runs the kit's whole
deck on each final GDS instead: every table of the front and back end, the
off-grid, angle and recommended rules and the extra rules, without density,
two tables at a time. The deck stops with exit status 1 on any marker, so
``make drc-extra`` runs each level whatever the other found.

dmc_sw
------

GDS of the final layout whose DEF equals the closing run's (run 30): 862
rules, 40,467,405 polygons, 77 minutes. No rule found an error in the
drawing. The off-grid rule ``metal1_pin_Offgrid`` (Metal1 pin shapes on the
5 nm grid) flagged 7,168 zero-length edge pairs, each of them inside an SRAM
of the kit:

.. list-table::
   :header-rows: 1

   * - Cell of the marker
     - Markers
     - Where
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 1,024
     - in the macro's own cell
   * - ``dmc_sw``
     - 6,144
     - inside the twelve ``RM_IHPSG13_1P_256x32_c2_bm_bist`` instances, 512
       each (marker points binned into the instances' outlines from the DEF)

The markers lie on pin-purpose shapes of the kit's macro layouts, which the
flow places unchanged; no marker lies outside a macro.

dmc_top
-------

GDS of the release run (run 31), with ``dmc_sw``'s layout inside it. The run
was made on the closing run's GDS, whose records differ from the release
run's only in their dates: 862 rules, 111 minutes (the extra rules alone
6,679 s), two tables at a time on seven cores. The extra rules found no
error. No rule found an error in the drawing. ``metal1_pin_Offgrid``
flagged 18,432 zero-length edge pairs, every one inside an SRAM of the kit:

.. list-table::
   :header-rows: 1

   * - Cell of the marker
     - Markers
     - Where
   * - ``dmc_top``
     - 10,240
     - inside the ten ``RM_IHPSG13_1P_512x64_c2_bm_bist`` instances of the
       top, 1,024 each
   * - ``dmc_sw``
     - 8,192
     - inside its twelve 256 x 32 instances (512 each) and its two 512 x 64
       instances (1,024 each)

The markers were binned into the macros' outlines from the final DEFs by a
short script, which is not part of the project.

The kit's SRAM layouts alone
----------------------------

The off-grid table of the same deck, run on each SRAM's GDS from the kit,
flags exactly these markers: 1,024 in ``RM_IHPSG13_1P_512x64_c2_bm_bist``
and 512 in ``RM_IHPSG13_1P_256x32_c2_bm_bist``. The flags belong to the
kit's macro layouts, which the flow places unchanged, and none lies in the
block's own drawing.

Density
-------

``make drc-density`` runs the kit's density rules on the top's final GDS,
which holds no metal or active fill. On the release run's GDS it took 13
minutes at eight threads and gave these figures, the same as a first run of
its command by hand at four threads:

.. list-table::
   :header-rows: 1

   * - Layer
     - Density
     - Window of the rules
   * - Activ
     - 31.81%
     - 35% to 55%
   * - GatPoly
     - 21.64%
     - at least 15%
   * - Metal1
     - 27.21%
     - 35% to 60%
   * - Metal2
     - 18.42%
     - 35% to 60%
   * - Metal3
     - 22.98%
     - 35% to 60%
   * - Metal4
     - 28.11%
     - 35% to 60%
   * - Metal5
     - 38.46%
     - 35% to 60%
   * - TopMetal1
     - 56.15%
     - 25% to 70%
   * - TopMetal2
     - 0.00%
     - 25% to 70%

Activ and Metal1 to Metal4 lie below their global minimum, and some 800 um
windows lie below the local minimum of 25% on Metal1 to Metal4 (4, 30, 18
and 7 windows). TopMetal2 is empty, as the block's routing rules require.
These are the rules that fill meets; the block hands its fill and density
to chip integration.

Release 1.1
-----------

``make -j3 drc-extra-eco`` and ``make drc-density-eco`` ran the same rules on
release 1.1's GDS of the main build (run 33's ECO). Those GDS files equal the
release runs' of 1.1 (runs 34 and 35) record for record apart from the dates of
their library and structure records (SHA-256 of each file with those dates
set to zero). The two levels ran side by side, two tables at a time each,
beside the release run:

.. list-table::
   :header-rows: 1

   * - GDS
     - Rules, time
     - Result
   * - ``dmc_sw``
     - 862, 87 minutes
     - no error in the drawing; 7,168 ``metal1_pin_Offgrid`` markers, 1,024
       in the 512 x 64 macro's own cell and 6,144 in ``dmc_sw``, inside the
       SRAM instances as in release 1.0
   * - ``dmc_top``
     - 862, 127 minutes
     - no error in the drawing, the extra rules included; 18,432
       ``metal1_pin_Offgrid`` markers, 10,240 in ``dmc_top`` and 8,192 in
       ``dmc_sw``, as in release 1.0
   * - Density, ``dmc_top``
     - 18 minutes at eight threads
     - Activ 31.82%, GatPoly 21.62%, Metal1 to Metal5 27.24, 18.47, 23.11,
       28.20 and 38.56%, TopMetal1 56.15%, TopMetal2 0%; the same windows
       under the local minimum as release 1.0 (4, 30, 18 and 7 on Metal1 to
       Metal4)

A stricter copy of the kit's antenna deck, in which a diode protects a
layer's ratio only when the layers up to that one already join it to the
gate, ran on the top's GDS of release 1.1 outside make (``klayout -b -r`` on
the copy, 30 minutes): it reported no item in any of its 31 rules. Release
1.0's GDS was last checked so at run 12.
