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

Release 1.3
-----------

Release 1.3 is a metal-only change on release 1.2's layouts. Its final GDS
files, which ``make eco-layout`` writes, are checked by three targets that
write under ``build/drc_extra_eco``:

.. list-table::
   :header-rows: 1

   * - Target
     - Rules
   * - ``drc-extra-eco``
     - ``drc-extra`` on the partition's and the top's GDS of release 1.3, and
       the off-grid table on the kit's SRAM layouts alone
   * - ``drc-density-eco``
     - ``drc-density`` on the top's GDS of release 1.3
   * - ``antenna-strict-eco``
     - the stricter antenna deck on the top's GDS of release 1.3, which
       holds the partition's layout

The stricter deck is a copy of the kit's antenna deck that
``scripts/antenna_strict.py`` writes into the build folder at each run. The
kit's deck looks for a diode once, with every layer up to TopMetal2
connected, and a gate whose net then has one is held to the limits with a
diode (Ant.e and Ant.f) on every layer. The copy looks for the diode again
after each layer is connected, so a layer's cumulative ratio is held to
those limits only when that layer and the ones below it already join the
diode to the gate. Every other line of the kit's deck is kept, so the copy
has the same 31 rules and rule values. The script stops with an error when
one of the lines that it replaces is missing from the kit's deck, and the
target fails on any item and on a report that is missing or lacks a rule.
On a small test layout with a 60 um² Metal1 plate on a 0.2 um² gate and a
diode that only Metal2 joins, the kit's deck reports nothing and the copy
reports one ``Ant.b_Metal1`` item at a ratio of 300. Release 1.1's copy was
made by hand. It set a layer's ratio to zero where the layers up to it joined
a diode, and held every ratio to the limits without a diode.

Runs
~~~~

``make -j4 drc-extra-eco antenna-strict-eco`` ran both levels, two tables at a
time each, beside the antenna deck. The two GDS files were marked old with
``-o``, so that make would not look at their stamps, and ``make -n`` had shown
no other command. Every run was held to six cores (``taskset``) on a machine
that other runs kept busy, with a load of 6 to 22 on 15 cores, so the times
are longer than release 1.1's.

The first run of the antenna deck went through all its rules in 62 minutes
but lost its report. KLayout took the relative report path as relative to the
layout's folder, could not write there and still exited with status 0, so the
target failed only at the count. The recipe now passes absolute paths and
removes an old report first, and the deck was run again by hand with the
recipe's commands beside the two levels. Density was run by hand with the
command of ``drc-density`` once the partition's tables had finished, at two
threads so that the runs kept to six cores.

Both GDS files were written again at 00:50, while the runs went on, by a new
run of the metal-only stage whose script had gained only a report line. The
sign-off reports made on this build before then list the first files with
the same DEFs (SHA-256 ``ed2e887537c39084`` and ``3174a59990084eac``) as the
second ones, and the GDS step writes the same records from the same DEF, as
a build of the partition in another folder showed. The two pairs therefore
differ only in the dates of their library and structure records. The first
files could not be hashed with those dates set to zero, because they were
overwritten:

.. list-table::
   :header-rows: 1

   * - GDS
     - First files (SHA-256)
     - Second files (SHA-256)
     - Second files, dates set to zero
   * - ``dmc_sw``
     - ``e652584798681451``
     - ``bce2a9f58d04c31d``
     - ``102914df13c3e92e``
   * - ``dmc_top``
     - ``13424876b2d27523``
     - ``7204cabfa2ac394b``
     - ``b00b415c8a9050af``

The extra rules of both levels, the first antenna run and the tables that
started before 00:50 read the first files. The later tables, the second
antenna run and density read the second ones. One table of each level
(``copperpillar`` and ``topmetal2filler``) started within the seconds of the
write, and it read a whole file, with the same polygon count as every other
run of its level (40,584,261 and 99,023,920).

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - GDS
     - Rules, time
     - Result
   * - ``dmc_sw``
     - 862, 109 minutes (the extra rules alone 6,543 s)
     - no error in the drawing, the extra rules included; 7,168
       ``metal1_pin_Offgrid`` markers
   * - ``dmc_top``
     - 862, 156 minutes (the extra rules alone 9,352 s)
     - no error in the drawing, the extra rules included; 18,432
       ``metal1_pin_Offgrid`` markers
   * - the kit's SRAM layouts alone
     - off-grid table, 12 and 9 seconds
     - 1,024 markers in ``RM_IHPSG13_1P_512x64_c2_bm_bist`` and 512 in
       ``RM_IHPSG13_1P_256x32_c2_bm_bist``, as before

The off-grid markers were binned into the SRAM instances' outlines from
release 1.3's final DEFs by the same kind of short script as before, which is
not part of the project. Every marker lies inside an SRAM of the kit, with
the counts of release 1.1:

.. list-table::
   :header-rows: 1

   * - GDS
     - Cell of the marker
     - Markers
     - Where
   * - ``dmc_sw``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 1,024
     - in the macro's own cell
   * - ``dmc_sw``
     - ``dmc_sw``
     - 6,144
     - inside the twelve 256 x 32 instances, 512 each
   * - ``dmc_top``
     - ``dmc_top``
     - 10,240
     - inside the ten 512 x 64 instances of the top, 1,024 each
   * - ``dmc_top``
     - ``dmc_sw``
     - 8,192
     - inside its twelve 256 x 32 instances (512 each) and its two 512 x 64
       instances (1,024 each)

The stricter antenna deck took 60 minutes and 13 GB on the top's GDS and
reported no item, so no ratio between 200 and 220 had to be judged:

.. list-table::
   :header-rows: 1

   * - Rules
     - Items
   * - ``Ant.a``, ``Ant.c``
     - 0
   * - ``Ant.b`` and ``Ant.e``, Metal1 to TopMetal2 (14 rules)
     - 0
   * - ``Ant.d`` and ``Ant.f``, Via1 to TopVia2 (12 rules)
     - 0
   * - ``Ant.g``, ``Ant.h``, ``Ant.i``
     - 0

Density took 23 minutes at two threads. The global figures moved by less
than half a point from release 1.1's, and the same rules are below their
minimum:

.. list-table::
   :header-rows: 1

   * - Layer
     - Release 1.3
     - Release 1.1
     - Window of the rules
   * - Activ
     - 31.95%
     - 31.82%
     - 35% to 55%
   * - GatPoly
     - 21.49%
     - 21.62%
     - at least 15%
   * - Metal1
     - 27.46%
     - 27.24%
     - 35% to 60%
   * - Metal2
     - 18.41%
     - 18.47%
     - 35% to 60%
   * - Metal3
     - 23.51%
     - 23.11%
     - 35% to 60%
   * - Metal4
     - 28.13%
     - 28.20%
     - 35% to 60%
   * - Metal5
     - 39.04%
     - 38.56%
     - 35% to 60%
   * - TopMetal1
     - 56.23%
     - 56.15%
     - 25% to 70%
   * - TopMetal2
     - 0.00%
     - 0.00%
     - 25% to 70%

The 800 um windows below the local minimum of 25% on Metal1 to Metal4 number
5, 28, 18 and 8 (release 1.1: 4, 30, 18 and 7). Release 1.2's layouts, on
which release 1.3 changes only metal, were never checked with these rules.
The shifts in Activ and GatPoly therefore belong to release 1.2, and those in
metal cannot be split here between release 1.2 and release 1.3's change.

Differences from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No rule found an error in the drawing at either level in either release, the
off-grid markers are the same in number and place, and the stricter antenna
deck reports nothing in both, though with the different copies described
above. Only the density figures and the counts of low windows moved.

Not run or not finished
~~~~~~~~~~~~~~~~~~~~~~~

Every run went to its end. The fixed recipe of ``antenna-strict-eco`` and
the target ``drc-density-eco`` did not run through make. Their commands ran
by hand and equal those that ``make -n`` prints for them (with
``TOOL_THREADS=2`` for density). The stricter antenna deck ran on the top's
GDS only, which holds the partition's layout, and not on the partition's GDS
alone. The small test layout of the antenna deck is not part of the project.

Release 1.4
-----------

Release 1.4 is laid out anew, so its GDS files are checked with the main
targets: ``drc-extra`` at both levels with the off-grid table on the kit's
SRAMs, ``antenna-strict`` and ``drc-density`` on the top. They ran with
``make -j4 -k`` and ``TOOL_THREADS`` = 2 from another checkout at commit
5f2148d, beside the release run, on the GDS files of a build of commit
a78715c whose DEFs equal those of the release run (run 41) by SHA-256
(``d4794003cdd26555`` and ``6722a97a5419cd74``). That checkout's make passed
an absolute ``DRC_EXTRA_DIR``, which the deck's run folder took as relative,
so the reports landed in a folder below the checkout, and the density target
failed at its closing ``grep`` after the deck had run, so make ended with
status 2; commit 4c7a299 gives
the run folder as an absolute path. The counts below were read from those
reports.

.. list-table::
   :header-rows: 1

   * - GDS
     - Run, time
     - Result
   * - ``dmc_sw``
     - ``drc-extra``, 134 minutes
     - no error in the drawing, the extra rules included; 7,168
       ``metal1_pin_Offgrid`` markers, as in release 1.3
   * - ``dmc_top``
     - ``drc-extra``, 186 minutes
     - no error in the drawing, the extra rules included; 18,432
       ``metal1_pin_Offgrid`` markers, as in release 1.3
   * - the kit's SRAM layouts alone
     - off-grid table, 17 and 11 seconds
     - 1,024 and 512 markers, as before
   * - ``dmc_top``
     - ``antenna-strict``, 70 minutes, 13 GB
     - 0 items in 31 rules
   * - ``dmc_top``
     - ``drc-density``, 31 minutes
     - Activ 31.90%, GatPoly 21.54%, Metal1 27.39%, Metal2 18.37%, Metal3
       23.48%, Metal4 27.90%, Metal5 38.48%, TopMetal1 56.31%, TopMetal2 0%;
       Activ and Metal1 to Metal4 below their minimum of 35%, TopMetal2
       below 25%, as before, since fill is left to the chip

The marker counts equal release 1.3's, whose markers were all found inside
the kit's SRAM instances; this run's markers were not binned again.

dmc_sw of release 1.6
---------------------

GDS of release 1.6's final layout (run 43), with the kit's deck as ``make
drc-extra-dmc_sw`` runs it (two tables at a time, without density), started
by hand on a copy of the GDS beside the release run: 862 rules, 40,479,136
polygons, 11,609 s on a loaded machine. No rule found an error in the
drawing. ``metal1_pin_Offgrid`` flagged 7,168 zero-length edge pairs, as on
release 1.0's layout: 1,024 in the ``RM_IHPSG13_1P_512x64_c2_bm_bist``
cell and 6,144 in ``dmc_sw``, every one of them inside the twelve
``RM_IHPSG13_1P_256x32_c2_bm_bist`` instances (marker points binned into
the instances' outlines from the final DEF). The top's GDS was not run for
release 1.6.
