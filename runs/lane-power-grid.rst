Lane power grid
===============

The second pass's drop analysis (runs/lane-second-pass.rst) read 26.8% on VDD, far over the lane's 0.5%. Grid variants were compared without routing each one: every variant was built on the routed lane's own placement and solved with OpenROAD's ``analyze_power_grid``, using the kit's sheet and via resistances (M7 to M9 at 0.401 ohm a square, V8 at 6.3 ohm a cut), the per-instance power of the second pass's workload, and the same two M9 feed points a net as the lane's sign-off configuration. On the old grid this estimate gave 187.8 mV on VDD, as sign-off did, so the variants below are comparable. The exploration scripts are not part of the flow and are not committed.

The first rows use the macro at the 7.0 mW that the views then gave it. The last two use the specification's 1.5 mW, which the views give since commit a7bda22.

==========================================================  ==================  ==================
Variant (macro power)                                       VDD worst/avg (mV)  VSS worst/avg (mV)
==========================================================  ==================  ==================
old grid (7.0 mW)                                           187.8 / 14.7        191.3 / 17.5
macro stacks across the whole strap (7.0 mW)                183.0 / 14.7        185.8 / 17.5
and no macro halo (7.0 mW)                                  128.8 / 13.9        69.2 / 15.4
and M9 at 1.6 um (7.0 mW)                                   118.3 / 11.1        55.6 / 8.4
M8 strap on every rail, M9 1.6 um, no halo (7.0 mW)         16.9 / 2.7          15.2 / 3.0
same, three-cut macro stacks (7.0 mW)                       19.9 / 2.7          17.6 / 3.0
old grid (1.5 mW)                                           43.6 / 6.3          44.8 / 7.7
M8 strap on every rail, three-cut stacks (1.5 mW)           4.9 / 1.3           6.8 / 1.5
==========================================================  ==================  ==================

The old grid fails for two reasons. pdngen cut the core's M8 straps over the macro grid's area, so the two M9 straps over the context macro met the rest of the grid through one M8 strap north of the macro. And the 0.12 um M8 straps, the only horizontal supply layer, were too thin to spread current from the feed points. The rails run horizontally like M8, so an M8 strap can only be widened by laying it on a rail of its own net. pdngen builds no stack through its own M8 straps and no via between parallel shapes, so the flow now draws those straps itself after pdngen (commit 405311d).

Two routed trials of the new grid, run before the grid was taken into the flow, gave 0 router violations and the same timing as the second pass (slow setup +17.2 ps, fast hold +11.1 ps). Their sign-off DRC (``--only grid,routing,drc``) showed four rule classes from the grid: M7.W.2 from macro stacks as wide as the strap, M9.L.1 from V8 cuts outside the M9 straps, and M8.L.1 and M8.S.1 from pads half under a strap. The committed grid uses three-cut macro stacks, keeps the V8 cuts inside the M9 straps and cuts each strap clear of any pad that it does not wholly cover. A fresh route of the committed grid is the lane's third pass.

Even with the best grid, the estimate stays above 0.5% on VSS. With the resistance of one layer set to zero at a time, the macro's corner kept 8 to 13 mV at 7.0 mW, because the macro lies 20 to 25 um east of the nearest feed point and M8 is the only horizontal layer. A further gain needs a floorplan choice (the macro nearer a feed point) rather than a grid change.

Stacks along the macro pins and at the rail ends
------------------------------------------------

The lane's whole sign-off run on the grid above (lane built at d10212c) read 0.683% on VDD, 4.78 mV at the context macro, and 0.923% on VSS, 6.46 mV at the macro's clock driver, against the lane's 0.5%. A solve of the grid's own resistance network, which reproduced both figures exactly, split the drops as follows.

- VDD at the macro: 2.58 mV to reach the M9 straps over the macro from the feed point 21 um away, 1.58 mV through the stacks onto the macro's pins (about half of it in each stack's single V5 cut), and 0.62 mV along the M4 pin. The drop solver draws the macro's current from the middle of each supply pin (x 82.11 um), and the nearest VDD stacks stood 1.5 to 3.4 um away under the M9 straps.
- VSS at the clock driver: 1.66 mV to the M9 strap, 1.5 mV across the one rail stack at x 72.2 um, and 3.26 mV along the 3.1 um of M1 and M2 rail from that stack to the driver.

An earlier variant with four more stacks beside each stack under the M9 straps read 0.511% VDD, because it did not shorten the M4 pin to the middle. The grid now does three things in the lane only (``dense_grid`` in flow/crg_lane/backend.tcl, commit bdf9207):

- stacks every 0.33 um along each macro supply pin between the M9 straps, each rising on an M7 bar to the nearest M8 strap of its net within 0.3 um,
- copies of a rail's nearest stack 0.3 and 0.9 um in from each rail end, where no stack stands within 0.25 um, which also serves the clock port buffer in the south-east corner,
- M8 straps 0.23 um wide instead of 0.2 (VDD read 0.44% without this).

The top keeps the plain grid, and its ``pdn.odb`` came out byte-identical with the change.

=====================================  ==========================  ==========================
Whole lane sign-off run                Before (lane of d10212c)    After (bdf9207)
=====================================  ==========================  ==========================
Verdict                                SIGNOFF OPEN (ir)           SIGNOFF PASS, 28 passed
Drop VDD                               0.683%, 4.78 mV             0.413%, 2.89 mV
Drop VSS                               0.923%, 6.46 mV             0.394%, 2.76 mV
Setup at SS                            +18.4 ps                    +22.1 ps
Hold at FF                             +12.1 ps                    +10.3 ps
DRC markers in stock classes           12,985                      18,137
Router                                 0 violations, 3 iterations  0 violations, 4 iterations
=====================================  ==========================  ==========================

From ``signoff run signoff/crg_lane.toml`` (the lane built at b01f03f with the grid change, whose later commits change only the top's placement)::

    pass drop/VDD: 0.413 % (at most 0.5), 2.89 mV at u_context_u_ctx_ram_u_macro_clock_buffer0 (75.33, 29.16)
    pass drop/VSS: 0.39371 % (at most 0.5), 2.76 mV at u_context.u_ctx_ram.u_macro (82.112, 17.76)
    PASS  drc          3 of 3 items passed, 468 s
            note: 18137 markers lie in 20 rules that stock blocks break too, and are not judged
    SIGNOFF PASS crg_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The extra stacks raise the markers in the stock via-width classes (V7.M8.AUX.2 from 3,938 to 6,167, V5.M6.AUX.2 from 2,239 to 3,318, V4.M5 and V6.M7 from 74 to 555) and in M4.S.5 (152 to 224) and M5.S.5 (10 to 34). No new class appears. The top has not yet been built on this lane, so the lane's drop seen from the top is not measured.
