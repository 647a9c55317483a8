Changes made on routed layouts
==============================

Two releases changed the function on layouts that were already routed. Their
patches, stages and sign-off configurations are kept here as they stood at
the commit that ran them. Later releases were laid out again from synthesis
and need none of them, so no make target, CI step or sign-off run of the
current tree reads this folder.

.. list-table::
   :header-rows: 1

   * - Folder
     - Change
     - Runs at
   * - ``release_1_1/``
     - Functional ECO of release 1.1 on release 1.0's routed ``dmc_sw``
       (``make eco-route`` and ``flow/eco_function.tcl``, record
       ``runs/eco_1_1.rst``)
     - commit 1694f16 (tag ``release-1.1``)
   * - ``release_1_3/``
     - Metal-only change of release 1.3 on release 1.2's layouts, at both
       levels (``make eco-layout`` and ``flow/eco_metal.tcl``, record
       ``runs/release_run_1_3.rst``)
     - commit 643a8c1 (tag ``release-1.3``)

Each folder mirrors the paths of its commit (``eco/``, ``flow/``,
``scripts/``, ``signoff/``). To run a change, check out its commit in a
checkout of its own with an empty build folder; the files there are the
same as these.
