Run r7: per-corner timing in the flow, hold at FF, and the slew of hold buffers
===============================================================================

Run r7 is the first whole sign-off from a clean checkout of commit 00ba96b, made by ``make signoff THREADS=8``.
It is the first run with the hold stage at FF and the flow's final timing one mode and corner a session.

Hold in the flow against sign-off
---------------------------------

In r5 the repair stage read +7.9 ps of hold at FF where sign-off read -3.7 ps. Two things caused it, and both
come from the way the SDC sets the port budgets. The SDC places them at the register nearest the mean clock
arrival, and it measures the arrivals when it is read.

* The repair stage read the SDC before it extracted the wires, so the arrivals were measured without wire load
  and the chosen register was another one than sign-off's.
* The stage had the slow and the fast corner loaded, and the register was chosen to suit both. Sign-off loads
  one corner a session and chooses for that corner alone.

On the r6 layout a test session with both corners and the SDC read after extraction still read FF hold 18.7 ps
below sign-off's, and the same session with FF alone agreed within 0.1 ps. We therefore changed the flow in
commit f5f658a. The stages on the routed design load one corner and extract before they read the SDC, hold is
repaired in a stage of its own at FF with 10 ps of margin beyond the 8 ps uncertainty, and the final timing
report runs one mode and corner a session on the extraction that sign-off makes. The layout tool's own
extraction gave about 1.4 times the net capacitance of sign-off's and read the worst SS setup path 80 ps low, so
OpenROAD makes the final extraction (see the tools notes).

The ten worst hold paths at FF in ``func``, from sign-off's report and from the flow's final report on the same
r7 layout, agree to 0.1 ps. TT (17.2 ps) and SS (29.9 ps) agree the same way, and so does SS setup (59.8 ps at
sign-off, 59.7 ps in the flow).

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Sign-off (ps)
     - Flow (ps)
   * - ``u_precoder.u_slots.g_slot[0].u_slot.g_group[4].group_q[32]$_DFF_P_``
     - ``u_precoder.u_slots.g_slot[1].u_slot.g_group[4].group_q[32]$_DFF_P_``
     - 11.4
     - 11.4
   * - ``u_ring.u_node.ring_out_write$_DFF_P_``
     - ``u_ring.u_node.in_hop[1]$_DFF_P_``
     - 11.4
     - 11.4
   * - ``u_mapper.u_walk.owner_groups[1][2]$_DFFE_PP_``
     - ``u_mapper.u_walk.owner_slot109[2][2]$_DFFE_PP_``
     - 11.6
     - 11.6
   * - ``u_mapper.u_writer.g_flags[0].flags[91]$_DFFE_PP_``
     - ``u_mapper.u_writer.g_flags[0].flags[123]$_DFFE_PP_``
     - 11.7
     - 11.7
   * - ``u_precoder.u_lane1.u_data.g_group[0].group_q[16]$_DFF_P_``
     - ``u_precoder.u_output.u_head.g_group[8].group_q[57]$_DFF_P_``
     - 11.7
     - 11.7
   * - ``u_mapper.u_walk.owner_before[2][5]$_DFFE_PP_``
     - ``u_mapper.u_walk.owner_before[1][3]$_DFFE_PP_``
     - 11.7
     - 11.7
   * - ``u_ring.u_node.g_carrier[1].g_register[5].value[22]$_DFF_P_``
     - ``u_ring.u_node.g_carrier[3].g_register[5].value[22]$_DFF_P_``
     - 11.7
     - 11.6
   * - ``u_ring.u_node.out_valid$_SDFF_PP0_``
     - ``u_ring.u_node.in_done$_DFF_P_``
     - 11.7
     - 11.7
   * - ``u_ring.u_node.in_write$_DFF_P_``
     - ``u_ring.u_node.ring_out_addr[5]$_DFF_P_``
     - 11.8
     - 11.8
   * - ``u_ring_reset.first_stage$_DFF_P_``
     - ``u_ring.u_node.in_addr[4]$_DFF_P_``
     - 11.8
     - 11.8

Every one of these paths ends at 11.4 to 11.8 ps, which is the 10 ps margin of the hold stage and what the new
route added to it. The real margin at FF is therefore 11.4 ps beyond the 8 ps uncertainty.

Worst paths
-----------

The five worst setup paths at SS in ``func`` all run inside the precoder, from the complex products of one
antenna group (``u_sums``) to its accumulated sum (``u_data``). They are limited by the adder tree of full
adders, whose outputs are all inverted in this kit.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Units
     - Slack (ps)
   * - ``u_precoder.u_lane1.u_sums.g_group[1].group_q[0]$_DFF_P_``
     - ``u_precoder.u_lane1.u_data.g_group[1].group_q[1]$_DFF_P_``
     - u_precoder to u_precoder
     - 59.8
   * - ``u_precoder.u_lane1.u_sums.g_group[1].group_q[0]$_DFF_P_``
     - ``u_precoder.u_lane1.u_data.g_group[1].group_q[10]$_DFF_P_``
     - u_precoder to u_precoder
     - 61.9
   * - ``u_precoder.u_lane0.u_sums.g_group[6].group_q[20]$_DFF_P_``
     - ``u_precoder.u_lane0.u_data.g_group[6].group_q[29]$_DFF_P_``
     - u_precoder to u_precoder
     - 64.1
   * - ``u_precoder.u_lane1.u_sums.g_group[1].group_q[0]$_DFF_P_``
     - ``u_precoder.u_lane1.u_data.g_group[1].group_q[13]$_DFF_P_``
     - u_precoder to u_precoder
     - 64.1
   * - ``u_precoder.u_lane0.u_sums.g_group[5].group_q[18]$_DFF_P_``
     - ``u_precoder.u_lane0.u_data.g_group[5].group_q[19]$_DFF_P_``
     - u_precoder to u_precoder
     - 67.3

The five worst hold paths at FF are short register-to-register paths in the precoder, the mapper and the ring
(shift of the beam slots, owner tables, flags and ring registers), each padded by the hold stage to its margin.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Units
     - Slack (ps)
   * - ``u_precoder.u_slots.g_slot[0].u_slot.g_group[4].group_q[32]$_DFF_P_``
     - ``u_precoder.u_slots.g_slot[1].u_slot.g_group[4].group_q[32]$_DFF_P_``
     - u_precoder to u_precoder
     - 11.4
   * - ``u_ring.u_node.ring_out_write$_DFF_P_``
     - ``u_ring.u_node.in_hop[1]$_DFF_P_``
     - u_ring to u_ring
     - 11.4
   * - ``u_mapper.u_walk.owner_groups[1][2]$_DFFE_PP_``
     - ``u_mapper.u_walk.owner_slot109[2][2]$_DFFE_PP_``
     - u_mapper to u_mapper
     - 11.6
   * - ``u_mapper.u_writer.g_flags[0].flags[91]$_DFFE_PP_``
     - ``u_mapper.u_writer.g_flags[0].flags[123]$_DFFE_PP_``
     - u_mapper to u_mapper
     - 11.7
   * - ``u_precoder.u_lane1.u_data.g_group[0].group_q[16]$_DFF_P_``
     - ``u_precoder.u_output.u_head.g_group[8].group_q[57]$_DFF_P_``
     - u_precoder to u_precoder
     - 11.7

Result
------

Sign-off ended SIGNOFF FAIL with 26 checks passed. ``slack`` passed at every mode and corner, and so did
``sdc`` with the new limits, ``goals`` (die 48,020.7 um2, width over height 1.285) and every check of function,
layout and decks. The failure:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 16 pins over; worst hold24796/A 0.3795 ns (at most 0.32), load_slew7332/Y 0.376 ns (at most 0.32)
           fail slew/shift/SS: 16 pins over; worst hold24796/A 0.3795 ns (at most 0.32), load_slew7332/Y 0.376 ns (at most 0.32)

The pins are slew buffers from placement (``load_slew*``, here HB1 cells) and the hold buffers behind them on
long M7 wires to the scan inputs. At FF their slew stays under the limit, so the hold stage at FF could not see
it. Of the own checks, scan shift, X check, clock tree (SS, TT, FF), SLVT share (1.5%), chains and banned cells
passed. The floorplan check failed on utilization 0.967, because it was given the filled database: it now reads
the routed database before the fill.

Next run
--------

The hold stage now runs ahead of the SS repair stage, so that the SS repair sees the hold buffers' slew. A first
try of that order (r8a, sign-off with ``--only electrical,slack`` on its layout) still failed on 22 pins, because the SS
repair did not see them either:

* the layout tool's repair takes a pin's own transition limit and not the library's default of 320 ps, which is
  the limit that sign-off applies here, and
* the extraction made before the constraints left some nets, these among them, without wire load in the
  scenes' timing.

The flow now sets the 320 ps default on the design in each mode and extracts once more after the scenes are
defined.

.. list-table::
   :header-rows: 1

   * - Figure
     - r5 (af2149b)
     - r7 (00ba96b)
   * - Setup at SS, func
     - +71.9 ps
     - +59.8 ps
   * - Hold at FF / TT / SS
     - -3.7 / -1.8 / +4.0 ps
     - +11.4 / +17.2 / +29.9 ps
   * - clk latency, skew (sign-off)
     - 283.9 ps, 34.2 ps
     - 282.8 ps, 33.2 ps
   * - Placed cells
     - 99,322
     - 102,057
   * - IR drop
     - 1.37%
     - 1.37%
   * - Pins over the slew limit at SS
     - 0
     - 16

With both, run r8b (``--only electrical,slack`` on its layout) passed ``electrical`` (13 of 13) and ``slack``
(36 of 36), with SS setup +65.7 ps and hold +11.3 ps at FF and +18.4 ps at TT.
