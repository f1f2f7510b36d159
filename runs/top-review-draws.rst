Review draws on the routed top
==============================

This record covers three checks made on the routed top of the ``make signoff`` at 9af583b (runs/top-make-signoff.rst), whose layout the later run from an empty folder built again (runs/make-signoff-empty.rst): the first ECO pass's closing report, more draws of the DRC windows, and another draw of mutants.

The first ECO pass's closing report
-----------------------------------

In that run the first ECO pass closed with hold at -4.1 ps at FF in its own session, and the second pass measured -0.1 ps in a new session, on the parasitics that the first pass had written. Both figures came out again in two OpenSTA sessions on the first pass's written database, kept from that run, each of which extracted the wires anew:

.. list-table::
   :header-rows: 1

   * - Order in the session
     - Reference register (FF arrival)
     - Hold, FF (ps)
   * - route stage's parasitics, constraints, then the new extraction
     - ``u_queue.g_entry[2].entry[27]_reg`` (171.0 ps)
     - -4.1
   * - new extraction, then constraints
     - ``g_bank[0].u_bank.merge_select[25]_reg`` (175.0 ps)
     - -0.1

The two extractions are the same file but for the date line. The port budgets take their reference register, the one nearest the mean clock arrival, when the constraints are read (``at_mean_arrival`` in ``constraints/veena_crg.budgets.sdc``). The first pass reads them on the route stage's parasitics, and its reroute then moves the clock arrivals, so its closing report times the input ports from a register 4.0 ps earlier than the one nearest the new mean. The worst hold path is such a port path::

    Startpoint: rs_data[7] (input port clocked by clk)
    Endpoint: u_reduced_input.beat_data[7]_reg
     171.0 ^ u_queue.g_entry[2].entry[27]_reg/CLK (SDFHx1_ASAP7_75t_R)      first session
     175.0 ^ g_bank[0].u_bank.merge_select[25]_reg/CLK (SDFHx1_ASAP7_75t_R)  second session

The second pass reads the constraints after the new parasitics, as sign-off does, and its figure stands. It ran for a real miss of 0.1 ps, and extraction in the routing session is not the cause of the difference. Reading the constraints again before the first pass's closing report would make that report match. It changes no cell or wire, but it is a change to ``flow/eco.tcl``, which would run both ECO passes again (about three hours), so it waits for the next change to the ECO.

Other draws of the DRC windows
------------------------------

The drc check runs the deck on 103 of the die's 512 windows of 10 um, and ``--seed`` draws others. Four more draws ran on the same GDS (``signoff run signoff/veena_crg.toml --only drc --seed N -j 4``, each about 17 minutes):

=======  =======  =================  ============================================
Draw     Windows  M4.W.3 markers     Place
=======  =======  =================  ============================================
default  103      66                 lane 2, from (83.19, 5.47) um of its origin
1        103      0
2        103      28                 lane 0, from (83.19, 5.47) um of its origin
3        103      0
4        103      0
=======  =======  =================  ============================================

No other rule outside the stock classes was broken in any draw. Together the five draws covered about 180 different windows (counted by the centre of each window's via shapes). The markers of draw 2 stand at the same place in lane 0 as those of the default draw in lane 2, on the pads of the supply stacks over the lane's context macro pins, so the tool row in ``signoff/pending`` covers them. The windows that no draw reached were not checked.

Another draw of mutants
-----------------------

The mutation check ran with ``--seed 7`` on both levels. At the top it left one survivor::

    survivor 110 (control): rtl/slot_verdicts.sv:53: g_bank[0].u_bank.u_verdicts.g_row[3].row_reset_n stuck at 1

Each row of the verdict table has its own reset stage, and the ``core_reset`` test carried a bad verdict across the reset in row 0 of bank 0 only. Commit d15f1d8 adds a check to that test: before the long reset it posts bad verdicts to one slot in each of the 16 rows of all five banks, and after the release it uses each slot again with a good packet and expects a good record. With the row 3 expectation turned to a bad record for one run, the test failed as it should::

    ERROR cycle 6483 ring 648: core_reset: slot 48 (bank 0 row 3), bad before the reset, gives status 0000, expected a good record

The draw of seed 7 then caught 30 of 30 and 20 of 20 at the top. The ten bench runs together took 2.6 s of simulation. The default draws gave the survivors listed in the README as before (top 8, 11 and 20; lane 20 and 102), and bench and coverage passed at both levels.

In the lane the draw of seed 7 caught 28 of 30 and 19 of 20, and none of its three survivors can be seen at a port, a counter or a memory write with traffic that the interface allows. The reasons were worked out from the RTL and the macro model, and no simulation beyond the mutation check has shown them.

- 9 (``u_ctx_ram``'s write clock inverted): the write enable, address and data come from flops on the rising edge, so the falling edge stores the same word half a cycle earlier. A read differs only at the edge of a write to the same address, where the context loop forwards the older stage's state and does not use the macro's output.
- 17 (the context macro also read on a chunk's second beat): the stage after the read is valid only on a chunk's first beat, so the extra read reaches only a stage that writes nothing and posts no verdict.
- 106 (a lost reset of ``older_framing_extra``): the lane's reset lasts at least eight cycles, and the second reset edge loads the register from ``write_framing_extra``, which the first edge cleared. Only a one-cycle reset, which the interface does not allow, would show it. Survivor 102 of the default draw has the same cause.
