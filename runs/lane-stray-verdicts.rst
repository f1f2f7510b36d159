Verdicts that outlive a core reset
==================================

The core reset section of the Veena-CRG interface says that no verdict of a slot open at a reset is exchanged after it, so a slot that is used after the release without an ingress packet must complete with status ``NO_VERDICT`` (``cp_status`` 0100). Three lines of the reset branches in the lane's end check (``rtl/lane_end_check.sv``) were each removed in a copy of the RTL, and with each the ``core_reset`` run of the testbench at commit a744d85 still passed (bench seeds 1 to 3):

* ``verdict_valid <= 1'b0`` and ``vd_valid <= 1'b0``: the valid bit that a verdict holds at the reset's first edge stays set through the reset, and the lane posts a verdict to the slot of the stage's slot register just after the release. Its bad bit is reset, so the verdict is good.
* ``abandon_stage_valid <= '0``: the valid bits of the delay line that carries a verdict of a packet abandoned by a new start stay set through the reset and shift out after the release. The slot stages are loaded during the reset from the context memory's last read word, so the bad verdict goes to a slot that no packet near the reset named.

Before this change the end of ``core_reset`` read only ``LANEn_BAD`` after each reset. No test used a slot again without an ingress packet after such a reset, and no abandoned packet was in the lane's last stages when a reset took effect.

Check
-----

Each of the 15 resets of 8 cycles at the end of ``core_reset`` now has more traffic ahead of the failed packet of every lane, whose end beat is in cycle *E*. One packet is abandoned by a missing second beat, with its start beat in *E* - 7 and no beat after it. The first chunk of a 128-byte packet, which stays open, is sent in *E* - 5 and *E* - 4. A good 64-byte packet on the same context abandons it with its start beat in *E* - 3 and ends in *E* - 2. The first cycle with ``rst_n`` low moves from *E* - 2 to *E* + 12 over the 15 resets. A first layout of this traffic, with the abandoning start beat in *E* - 6, caught the abandon delay line's fault at three resets only, the first three, so the delay line's window could reach past the swept range. With the beat in *E* - 3 the fault is caught at five resets, and the resets on either side of them pass.

After the slot store sweep, every slot below ``SLOTS`` gets one segment of 60 to 64 bytes marked last, with no ingress packet, and every record must have status ``NO_VERDICT``. The reference model expects the same status. A verdict for a slot at or above ``SLOTS`` is not posted and only counts in ``LANEn_SLOT_RANGE``, so the four ``LANEn_SLOT_RANGE`` counters are read with ``LANEn_BAD`` and must read 0. That read is needed: with the abandon delay line's fault and bench seed 2, every stray verdict went to a slot at or above the 1,280 slots, and only the counters showed them.

Caught faults
-------------

Each fault was applied alone to a copy of the RTL outside the repository, and the bench was built with sign-off's Verilator command on that copy. The offset is the first cycle with ``rst_n`` low minus *E*, for the resets whose check failed.

.. list-table::
   :header-rows: 1

   * - Line removed from the reset branch
     - Before, seeds 1 to 3
     - After, seeds 1 to 5
     - Offsets
   * - ``verdict_valid <= 1'b0``
     - pass
     - fail, 24 errors, 12 records with status 0000
     - -2, 3, 5
   * - ``vd_valid <= 1'b0``
     - pass
     - fail, 24 errors, 12 records with status 0000
     - -1, 4, 6
   * - ``abandon_stage_valid <= '0``
     - pass
     - fail, 20 to 35 errors
     - -1 to 3
   * - ``verdict_failed <= 1'b0``
     - fail, 4 errors
     - fail, 4 errors, ``LANEn_BAD`` reads 1
     - 5
   * - ``first_valid``, ``second_valid`` or ``third_valid`` reset, each alone
     - fail, 4 errors (seed 1 only)
     - fail, 24 or 25 errors
     - two for each
   * - ``verdict_bad <= 1'b0`` or ``vd_bad <= 1'b0``
     - not run
     - pass
     - none

In every failing case the beat that decided the stray verdict came 5 cycles before the reset's first low cycle for ``verdict_valid``, 6 cycles before it for ``vd_valid``, and 2 to 6 cycles before it for the abandon delay line, where that beat is the abandoning start beat. With the abandon fault, seeds 1 and 3 to 5 showed both bad records and counts in ``LANEn_SLOT_RANGE``, and seed 2 only the counts. The ``verdict_bad`` and ``vd_bad`` faults passed the run, and by the RTL each of those bits is used only with its valid bit, which is reset. Lines of the first three faults, in that order, with bench seed 1::

    ERROR cycle 11335 ring 1133: core_reset: slot 87, used after the reset from cycle 8468, gives status 0000, expected status 0100
    ERROR cycle 14213 ring 1421: core_reset: slot 525, used after the reset from cycle 11346, gives status 0000, expected status 0100
    ERROR cycle 12497 ring 1249: core_reset: reset from cycle 11346: LANE1_SLOT_RANGE reads 1, expected 0
    ERROR cycle 14213 ring 1421: core_reset: slot 367, used after the reset from cycle 11346, gives status 0001, expected status 0100

On the unchanged RTL the run passes with bench seeds 1 to 5. In sign-off's bench check it now takes 57,017 cycles and 0.98 s of wall time, against 31,217 cycles and 0.48 s before, and the 11 runs of the check take 5.2 s together.

Checks run
----------

The RTL is unchanged. These runs used the new testbench on the build folder of runs/lane-reset-count.rst, whose netlists come from the same RTL:

=========================================================  =========  =============================================================
Run                                                        Level      Result
=========================================================  =========  =============================================================
``signoff run --only lock,design,bench,mutants,coverage``  veena_crg  pass, 15 of 15 bench items, survivors 8 and 20 as before
``signoff run --only lock,design,bench,mutants,coverage``  crg_lane   pass, 13 of 13 bench items, survivors 20, 104 and 105 as before
``signoff run --only gatesim``                             veena_crg  22 of 22 items pass, synthesized and final netlists
``signoff run --only gatesim``                             crg_lane   20 of 20 items pass, synthesized and final netlists
=========================================================  =========  =============================================================

The gate-level ``core_reset`` runs passed from three random starts and from all ones, with all 15 sweeps in each, in 2.6 to 7.7 s each on the top, with both levels' runs side by side. The power check, which simulates the workload run, did not run, and the change does not touch that run's code. The layout does not depend on the testbench, and no layout stage ran.
