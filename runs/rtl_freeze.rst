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

Any later change of the RTL needs a reason from a report, a review or a
failing test, and is recorded here.
