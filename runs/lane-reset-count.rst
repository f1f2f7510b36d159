A failed verdict across a core reset
====================================

The lane's end check loads a failed packet into ``verdict_failed`` one cycle before the event bit ``ev_bad``, which ``LANEn_BAD`` counts. With the reset of ``verdict_failed`` removed (``rtl/lane_end_check.sv``, the assignment ``verdict_failed <= 1'b0`` in the reset branch), the register keeps through the whole reset the value of its last edge before the reset. At the first edge after the release ``ev_bad`` takes that value, and ``LANEn_BAD`` counts a packet that the reset discarded. The core reset section of the Veena-CRG interface says that a core reset resets every counter, so a counter must read 0 after a reset with no traffic since. Every testbench run passed with this fault, because none had a failed packet in that stage when a reset took effect.

The ``core_reset`` test now ends with 15 resets of 8 cycles. Before each, a 64-byte packet with a bad CRC is sent on every lane, with its end beat from 12 cycles before to 2 cycles after the first cycle in which ``rst_n`` is low. After the slot store sweep, the four ``LANEn_BAD`` counters are read through the ring and must read 0. The last of those end beats is the last beat that a lane takes before its reset acts (edge *A + 2* in the interface's terms), and the first, by the stages of the RTL, reaches the counter before the reset acts, so the range puts a failed packet in every stage from the lane's input to the counter when the reset takes effect.

Caught fault
------------

The fault was applied to a copy of the RTL outside the repository, the bench was built with sign-off's Verilator command on that copy, and the ``core_reset`` run failed at the packet that ends 5 cycles before the reset, whose failed verdict is in ``verdict_failed`` at the last edge before the lanes enter reset::

    ERROR cycle 17077 ring 1707: core_reset: failed packet ending in cycle 16583, reset from cycle 16588: LANE0_BAD reads 1, expected 0
    ERROR cycle 17297 ring 1729: core_reset: failed packet ending in cycle 16583, reset from cycle 16588: LANE1_BAD reads 1, expected 0
    ERROR cycle 17517 ring 1751: core_reset: failed packet ending in cycle 16583, reset from cycle 16588: LANE2_BAD reads 1, expected 0
    ERROR cycle 17737 ring 1773: core_reset: failed packet ending in cycle 16583, reset from cycle 16588: LANE3_BAD reads 1, expected 0
    BENCH FAIL

On the unchanged RTL every counter reads 0 after all 15 resets, and the run takes 0.48 s of wall time against 0.35 s before.

Checks run
----------

The RTL is unchanged. These runs used the new testbench:

=========================================================  =========  ====================================================
Run                                                        Level      Result
=========================================================  =========  ====================================================
``signoff run --only lock,design,bench,mutants,coverage``  veena_crg  pass, survivors 8 and 20 as before
``signoff run --only lock,design,bench,mutants,coverage``  crg_lane   pass, survivors 20, 104 and 105 as before
``signoff run --only gatesim`` before the layout           veena_crg  11 runs pass on the synthesized netlist
``signoff run --only gatesim`` before the layout           crg_lane   10 runs pass on the synthesized netlist
``signoff run --only gatesim`` on the routed levels        veena_crg  22 of 22 items pass, synthesized and final netlists
``signoff run --only gatesim`` on the routed levels        crg_lane   20 of 20 items pass, synthesized and final netlists
=========================================================  =========  ====================================================

Every gate-level run passed from three random starts and from all ones. The first two gatesim runs had no routed database, so each reported its final netlist item as an error, and the top took the placed lane's abstract (``-D lane_views=build/crg_lane``). Both levels were then built by make at commit b43de38, in a build folder that started empty in the same session, to the top's GDS through the clock tree, routing, both ECO passes, the late stage and finish (00:19 to 02:54 UTC). The last two gatesim runs used those netlists and the routed lane's views. As in the build of runs/ingress-verdicts.rst, the top's detailed routing went from 33,425 violations to none, the ECO's first pass changed 1,212 cells and went from 19,842 violations to none, and its second pass changed 18 cells, routed again 4,178 nets that touch a pin outside their access points and went from 22,404 violations to none. The first pass routed again 3,071 such nets, where that record gives 3,073, and the difference was not looked into. The databases of the two builds were not compared. ``make layout-images`` drew both routed levels of the rebuild the same as the committed pictures, byte for byte, and the finish stage's timing report reads::

    slow: setup worst 4.3 ps, total 0.0 ps; hold worst 29.3 ps, total 0.0 ps
    fast: setup worst 259.1 ps, total 0.0 ps; hold worst 1.9 ps, total 0.0 ps

No other sign-off check or project script ran on this build.

The power check, which simulates the workload run, did not run, and the change does not touch that run's code. No other sign-off check reads the testbench, and the layout does not depend on it.

Not covered
-----------

The same copy of the RTL with the reset of ``verdict_valid`` removed instead, in the same reset branch, passed all eleven runs of this testbench. The check of runs/lane-stray-verdicts.rst catches it at the completion port.
