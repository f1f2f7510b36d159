Lane supply pads on the context macro pins
==========================================

The top's drc check found 66 markers of M4.W.3 inside lane 2 in its default draw of windows, and 28 in lane 0 in the draw of ``--seed 2`` (runs/top-review-draws.rst)::

    fail rule/M4.W.3: 66 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (84.27, 44.83) in veena_crg, ...

The markers stood on the M4 pads of the lane's supply stacks, which drop from the M9 straps onto the context macro's M4 supply pins. pdngen drew each pad over the whole 96 nm height of the pin, so the lane's three-cut stack had a pad of 372 x 96 nm. The rule deck flags an M4 shape narrower than 481 nm whose vertical edges are an even multiple of 24 nm long. In the lane's own run the pins are drawn under the pads and the merged shape is the 8.17 um pin, which passes. The top's run draws the pins of its own macros only, so in a lane the pads stand alone. The top's own SRAM pads are 1,054 nm wide, beyond the rule's reach, and were never flagged.

Short pads
----------

Commit b994764 swaps the via of every stack on an SRAM supply pin whose height is an even number of 24 nm tracks for a via whose M4 pad keeps the pin's lower edge and ends one track below its upper edge. On the 96 nm pins the pad is 72 nm tall, an odd multiple of 24 nm, on the 24 nm grid and inside the pin. The V4 cuts stay on the pin's centre line, 12 nm inside the pad's top edge, 36 nm inside its bottom edge and 60 nm inside its ends, which meets V4.M4.EN.1 (11 nm on two opposite sides) and V4.AUX.1. The stacks that the dense grid copies along the pins take the new via from their template. The step stops if a cut would fall outside the short pad. With the track set to 48 nm for one trial run it did::

    [ERROR FLW-0006] VIA45_1_3_114_114 has a cut outside the short M4 pad at (85548, 30816)

In the lane the step shortens 74 of pdngen's stacks, and the copies bring the count to 555, as before the change. The top runs the same step and shortens 2,640 pads (1,054 x 72 nm) before its pin band takes some of them out. A run of the top's grid stage on its existing floorplan gave the same shapes as its build's ``pdn.odb`` except for those pads, and check_power_grid passed on both nets. The top has not been rebuilt with the change.

The rebuilt lane
----------------

``make lane-backend LEVEL=crg_lane THREADS=4 ROUTE_THREADS=4`` ran the lane again from its grid to its views, with the router on 4 threads where the earlier build had used 8. Every flow report but the layout picture is the same file as before. The router took the same path to the same result::

    [INFO DRT-0199]   Number of violations = 1955.
    [INFO DRT-0199]   Number of violations = 248.
    [INFO DRT-0199]   Number of violations = 181.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 47502 um.
    route: 0 routing violations

The final DEF differs from the earlier one only in the new via's definition and the order of the supply wires. The netlist, the abstract and the three timing views are the same files, so the top's timing is not touched. In the lane's GDS only the 555 via references changed.

``signoff run signoff/crg_lane.toml -j 4`` signs the lane off::

    pass drop/VDD: 0.41314 % (at most 0.5), 2.89 mV at u_context_u_ctx_ram_u_macro_clock_buffer0 (75.33, 29.16)
    pass drop/VSS: 0.39414 % (at most 0.5), 2.76 mV at u_context.u_ctx_ram.u_macro (82.112, 17.76)
    PASS  drc          3 of 3 items passed, 397 s
            note: 18038 markers lie in 20 rules that stock blocks break too, and are not judged
    SIGNOFF PASS crg_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The earlier lane's database gave the same drop (``--only ir`` on it) and the same 18,038 stock markers, each at the same place (``--only drc`` on its GDS and database).

The top's drc
-------------

The top was not routed again. Its GDS was streamed again by hand from its existing ``final.def`` with ``flow/gds.py``, which merged the new lane GDS, and it differs from the earlier GDS only in the lane cell's via references. ``signoff run signoff/veena_crg.toml --only drc -j 4`` then ran in three draws of windows:

=======  =======================  ===================  =============  ========
Draw     Windows over lane pads   M4.W.3 before        M4.W.3 after   Verdict
=======  =======================  ===================  =============  ========
default  lane 2, lane 1           66 (lane 2)          0              PASS
2        lane 0                   28 (lane 0)          0              PASS
1        none                     0                    0              PASS
=======  =======================  ===================  =============  ========

Each draw checked 103 of the 512 windows, and each reported the pending row as empty::

    note: nothing fails under the pending row veena_crg:drc in signoff 1.6d: remove the row if its fault is mended

The markers in stock classes were 80,046, 75,505 and 75,734. The largest classes in the default draw were V5.M6.AUX.2 (25,500), V7.M8.AUX.2 (12,435), M4.S.5 (11,081) and V2.M3.AUX.2 (10,831), and no marker fell outside the stock classes.

==============================  =================================  =================================
Figure                          Before                             After (b994764)
==============================  =================================  =================================
M4 pad on a lane macro pin      372 x 96 nm                        372 x 72 nm
Lane router                     0 violations, 47,502 um            0 violations, 47,502 um
Lane setup SS / hold FF         +28.0 / +10.9 ps                   +28.0 / +10.9 ps
Lane drop VDD / VSS             0.41314% / 0.39414%                0.41314% / 0.39414%
Lane drc                        PASS, 18,038 stock markers         PASS, 18,038 stock markers
Top drc, default draw           66 M4.W.3 markers                  PASS
Top drc, ``--seed 2``           28 M4.W.3 markers                  PASS
==============================  =================================  =================================

Not checked
-----------

Only drc ran on the top's streamed GDS. Lvs and the other checks that read it were not run again. The windows that none of the three draws reached were not checked, and only two of the four lanes had their pads in a drawn window. The top's own grid, placement and routing were not rebuilt with the shorter pads at its SRAMs, so ``make`` will run the top again from its grid stage.
