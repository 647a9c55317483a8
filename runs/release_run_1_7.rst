Release run of 1.7
==================

Release 1.7 changes one port rule of release 1.6 and steps the revision
field of ``ID`` to 3 (0xDC35). Both levels are laid out again from
synthesis at release 1.6's outline, pins and pin order.

Fault and mend
--------------

After a ``LOAD`` the lanes corrected every frame that started once node row
0 of the new load was decoded, but the sequencer set ``STATUS.planes_valid``
only at a frame start with rows 0 and 1 decoded. Such a frame was corrected
in full while ``planes_valid`` read 0: a frame start 194 to 383 cycles after
the last word, and any frame after a line cut short before the ``LOAD``,
since that line keeps two node-row buffers until the next line start. The
decoder now reports its rows ready at row 0 (commit 8261228).

The testbench's ``planes_valid`` test gained reloads after a line cut short
to 1, 9 and 300 cycles and frame starts 250 to 330 cycles after the last
word. On the RTL of 650d377 each fails first with ``STATUS reads 0047,
planes_valid 0 in a value taken 105 to 138 cycles after the frame start``;
on the mended RTL all twelve runs of ``make bench`` pass, and ``make
bench-powerup`` keeps its 7 model-only differences. A scratch testbench
measured row 0 ready 192 cycles after the clamps open and 194 after the
edge that takes the last word (12 trials each).

Run 44
------

1. ``make all`` at eight threads on 8261228, from a copy of run 43's build
   folder: setup -1.846 ns at global route of ``dmc_sw`` and -0.598 ns on
   the extracted route, +0.120/+0.126 ns after two closing rounds; the top
   +0.126/+0.132 ns. The stages' figures are the rows run_44 of
   ``runs/runs.csv``.
2. ``--only placement,routing --record`` at both levels (531d292): the top's
   wire was 3.9% below the record.
3. ``make -k signoff SIGNOFF_FLAGS=--release`` on a0c8fa6: ``dmc_sw``
   SIGNOFF PASS, 29 checks; ``dmc_top`` SIGNOFF FAIL, 31 checks passed and
   ``record`` failed::

       fail excepted_endpoints: 8578, recorded as 8568 (within 0.02)

   Every own check with its faulty case passed.
4. ``--only exceptions,constrained --record`` at the top (84f7dd1), then
   ``signoff run signoff/dmc_top.toml --release`` on 84f7dd1, whose verdict
   is not recorded here.
5. ``.ci/run`` on a0c8fa6 in a fresh clone, empty build folder, no HOME:
   6 of 6 steps passed in 61 minutes, route check ``dmc_sw`` +0.120/+0.126
   ns and top +0.126/+0.132 ns.

Not run on release 1.7's layouts: ``make views``, ``make equiv-final-bad``,
``make layout-images``, the spare list, the extra DRC decks and ``make
timing-gap``. Flat setup over both levels is +0.012 ns in the ``off`` mode,
below the +0.100 ns target.
