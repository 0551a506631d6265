Run r8: whole sign-off of both levels
=====================================

Run r8 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of commit f5e2995. It rebuilt the
frozen level from synthesis to GDS, signed it off with the project's own checks, then wrote the updated kit, ran
the kit-update ECO on the frozen routed database and signed off the ECO level. The frozen level's record is in
``runs/signoff.csv``, and the ECO level's run is described in "Kit-update ECO" (``runs/e1-kit-update-eco.rst``).

Frozen level
------------

The flow was that of r8b, with the hold stage at FF ahead of the repair stage at SS, the kit's default slew limit
set in every mode and the extraction repeated once the scenes exist.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1985 s
   PASS  slack        36 of 36 items passed, 1988 s
   PASS  sdc          23 of 23 items passed, 3127 s
   PASS  ir           2 of 2 items passed, 3193 s
   PASS  drc          3 of 3 items passed, 3655 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS epdcch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The own checks on the same layout all passed:

.. code-block:: text

   scan shift: PASS, 64 chains of up to 310 flops shifted for 374 cycles
   xcheck: PASS, no control output unknown after reset
   clock tree: PASS, clk within 350.0 ps and 80.0 ps skew at every corner
   vt share: PASS, 3902 of 101323 cells SLVT (3.9%, at most 25%)
   scan chains: PASS, 64 chains of 246 to 310 flops
   banned cells: PASS, no banned instance among 748580
   floorplan: PASS, utilization, keep-outs, pin sides, macro orientation, chains and layers

``lock`` is not applicable in a checkout without the locked limits beside it; the limits in ``signoff/`` are the
locked ones, unchanged.

Worst paths
-----------

The five worst setup paths at SS in ``func`` run inside the precoder's lane sums, between accumulator bits of one
antenna group (``u_data``). They are limited by the carry chain of full adders, whose outputs are all inverted in
this kit. The margin is 65.7 ps.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Units
     - Slack (ps)
   * - ``u_precoder.u_lane1.u_sums.g_group[1].group_q[34]$_DFF_P_``
     - ``u_precoder.u_lane1.u_data.g_group[1].group_q[40]$_DFF_P_``
     - u_precoder to u_precoder
     - 65.7
   * - ``u_precoder.u_lane1.u_sums.g_group[1].group_q[34]$_DFF_P_``
     - ``u_precoder.u_lane1.u_data.g_group[1].group_q[38]$_DFF_P_``
     - u_precoder to u_precoder
     - 65.9
   * - ``u_precoder.u_lane0.u_sums.g_group[1].group_q[19]$_DFF_P_``
     - ``u_precoder.u_lane0.u_data.g_group[1].group_q[29]$_DFF_P_``
     - u_precoder to u_precoder
     - 71.9
   * - ``u_precoder.u_lane1.u_sums.g_group[3].group_q[17]$_DFF_P_``
     - ``u_precoder.u_lane1.u_data.g_group[3].group_q[30]$_DFF_P_``
     - u_precoder to u_precoder
     - 72.5
   * - ``u_precoder.u_lane1.u_sums.g_group[3].group_q[17]$_DFF_P_``
     - ``u_precoder.u_lane1.u_data.g_group[3].group_q[29]$_DFF_P_``
     - u_precoder to u_precoder
     - 73.1

The five worst hold paths at FF run from a flop to the scan input of its neighbour in the chain, in the
precoder's output buffer and the mapper's emit queue. They are timed in both modes and end at the hold stage's
10 ps margin plus what the route added.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Units
     - Slack (ps)
   * - ``u_precoder.u_output.u_skid.g_group[4].group_q[54]$_DFF_P_``
     - ``u_precoder.u_output.u_skid.g_group[4].group_q[56]$_DFF_P_``
     - u_precoder to u_precoder
     - 11.3
   * - ``u_precoder.u_output.u_skid.g_group[4].group_q[6]$_DFF_P_``
     - ``u_precoder.u_output.u_skid.g_group[4].group_q[2]$_DFF_P_``
     - u_precoder to u_precoder
     - 11.4
   * - ``u_mapper.u_walk.u_emit.queue_mask[1][0]$_DFFE_PP_``
     - ``u_mapper.u_walk.u_emit.queue_kind[1][0]$_DFFE_PP_``
     - u_mapper to u_mapper
     - 11.5
   * - ``u_precoder.u_output.u_skid.g_group[0].group_q[15]$_DFF_P_``
     - ``u_precoder.u_output.u_skid.g_group[0].group_q[4]$_DFF_P_``
     - u_precoder to u_precoder
     - 11.5
   * - ``u_precoder.u_output.u_skid.g_group[6].group_q[51]$_DFF_P_``
     - ``u_precoder.u_beam_link.g_word[7].u_staging.g_group[0].group_q[7]$_DFF_P_``
     - u_precoder to u_precoder
     - 11.6

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r7 (00ba96b)
     - r8 (f5e2995)
   * - Setup, func, SS / TT / FF
     - +59.8 / +213.3 / +273.1 ps
     - +65.7 / +237.1 / +289.7 ps
   * - Hold, SS / TT / FF
     - +29.9 / +17.2 / +11.4 ps
     - +30.8 / +18.4 / +11.3 ps
   * - Pins over the slew limit
     - 16
     - 0
   * - clk insertion, skew (own check, SS / TT / FF)
     - passed
     - 304.2 / 229.9 / 189.6 ps, 51.8 / 40.7 / 36.7 ps
   * - Mean clock arrival, skew (sign-off)
     - 282.8 ps, 33.2 ps
     - 283.0 ps, 33.5 ps
   * - IR drop, power
     - 1.37%, 89.7 mW
     - 1.37% (9.6 mV), 89.6 mW (estimates)
   * - Placed cells, utilization
     - 102,057, 57.3%
     - 101,323, 57.2%
   * - Verdict
     - FAIL (electrical)
     - PASS

Nothing was left out of the run. The SRAM views are typical only, so paths through the memories, the power and the
IR drop are estimates, as sign-off notes.
