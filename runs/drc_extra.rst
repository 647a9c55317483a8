The kit's extra DRC rules
=========================

The sign-off configurations leave the kit's extra DRC rules out
(``decks.extra_rules = false``). ``make drc-extra`` runs the kit's whole
deck on each final GDS instead: every table of the front and back end, the
off-grid, angle and recommended rules and the extra rules, without density,
two tables at a time.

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

Not finished when this record was written.
