RTL freeze
==========

The RTL of both levels is frozen at commit a6bbbec. The last changes before
the freeze each came from a report or a failing run:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Power sequencer: one partition clock edge under reset in RELEASE
     - Six testbench runs failed in the sign-off simulator: a reset that is
       low from power-up never reached the partition's flip-flops before the
       first corrected frame.
   * - Power sequencer: a frame ends after 4,096 cycles without a valid pixel
     - Design review: a power-down request during a stopped stream kept the
       drain state and the supply on.
   * - Plane decoder: fixed slices for the plane-word write
     - The mutant check's baseline failed: the flattened form of a variable
       part-select write lost the delta words of every node row in one
       simulator.
   * - Bypass delay: a clock gate for each data stage
     - The idle-power check read 16.0% of full load against 15%.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Top: the clamp enable ``iso_en`` (active high) is a kept net, the
       input of one kit inverter (``iso_enable``) that drives the clamps'
       ``iso_n``
     - Design review: the power intent names ``iso_en`` as the isolation
       signal, and the synthesized top kept neither ``iso_en`` nor
       ``iso_n``, so the isolation strategy bound to no net.

   * - Pre-slot store: a macro's line is valid only if the line that it
       took since its last line start was whole
     - Testbench run ``markers``: a slot right after a line cut short by an
       early ``pix_i_line`` was slot-corrected, because the valid flag of
       the macro stayed set from an earlier whole line.

   * - Node fetch: the registered lookup of the predicted line
       (``predict_ok``) is cleared at an edge with ``planes_loaded`` low
     - Testbench run ``reload``: after a ``LOAD`` with no line arriving, the
       partition clock stopped with a hit on the old load's row 0 (buffer 1)
       still registered. The first edge after the load prefetched that row,
       so line 0 of the next frame was corrected from the old load.

   * - Plane decoder: a frame start before row 0 of a new load is decoded
       restarts that row for the next frame (``first_row``)
     - Testbench runs ``review`` and ``reload``: a frame start while row 0 of
       a new load was decoded took the row as its own, as after an early
       frame start, and line 1 of that frame was corrected. The Interface
       document (section Requests that meet) keeps such a frame uncorrected.
       The last case of ``reload`` needs both changes.

   * - Power sequencer: the clamps open at the edge that leaves RELEASE,
       not at the one that enters it
     - Sign-off's gate-level runs of the final top from random start states:
       two of four starts of ``reload`` failed with ``plane_ready`` low
       during a load. The clamps opened one cycle before the partition's
       first clock edge under reset, so a request flip-flop that the
       simulation started at 1 reached the plane store. In silicon the held
       reset clears it, but the output was not defined by the design alone.

Any later change of the RTL needs a reason from a report, a review or a
failing test, and is recorded here.
