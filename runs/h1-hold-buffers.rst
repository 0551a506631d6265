Run h1: where the hold buffers of the released layout come from
===============================================================

The released layout of run r8 (release 1.0, commit f5e2995) carries 17,306 hold buffers (``hold*``: HB1 13,228,
HB2 1,493, HB3 619, HB4 1,966). The other 428 HB cells of the routed DEF are not hold buffers: 370 come from the
repair stage (``rebuffer*``), 44 from the scan-enable tree, 11 from placement (``load_slew*``) and 3 are scan-input
port buffers. Run h1 reads the hold paths of that layout at FF and finds out which ends the buffers serve and why
those ends are short. It is an analysis only, so the released layouts, the flow, the constraints and the RTL stay
as they are.

What was run
------------

``scripts/hold_analysis.tcl`` loads the FF Liberty, the routed database ``final.odb`` of r8, the sign-off
extraction and one mode of the SDC, as the flow's timing stage does (``set ::clock_tree_built 1`` before the SDC,
the 320 ps default slew). It ran once for ``func`` and once for ``shift`` (``HOLD_MODE``), with OpenROAD on four
threads. In shift it frees ``scan_en`` and holds the flops' SE pins instead, as the flow does, because with
``scan_en`` held the timer passes no clock through the clock gates. It writes the worst hold path of each edge into
every SI, D, SRAM input and output port, the worst path through every hold buffer that drives logic, and the
netlist around the buffers and the clock tree. ``scripts/hold_analysis.py`` reads these with ``scan_chains.txt``
and gives every figure below. Both scripts take their inputs from ``HOLD_INPUTS`` and stop on a missing file or an
unparsed line.

The ``FF.spef`` kept beside the released copy is not the extraction of this layout. It names 30,379 nets and
instances that ``final.odb`` lacks, being the sign-off extraction of an earlier layout, and the Tcl script refuses
it. The sign-off extraction of the released layout, from the sign-off run r8b on the same DEF, is identical to the
flow's ``final.spef`` except for its date line, and that file was read. With it both modes read 11.33 ps of hold
at FF, as sign-off does (11.325 ps).

The input folder held ``final.odb`` and ``scan_chains.txt`` of the released copy and that extraction as
``FF.spef``. Each OpenROAD session took about six minutes, and the two ran side by side.

.. code-block:: text

   HOLD_INPUTS=build/hold-analysis/inputs HOLD_MODE=func openroad -exit -no_splash -threads 4 scripts/hold_analysis.tcl
   HOLD_INPUTS=build/hold-analysis/inputs HOLD_MODE=shift openroad -exit -no_splash -threads 4 scripts/hold_analysis.tcl
   HOLD_INPUTS=build/hold-analysis/inputs python3 scripts/hold_analysis.py

.. code-block:: text

   hold analysis: func FF, worst hold 11.33 ps
   hold analysis: shift FF, worst hold 11.33 ps
   hold analysis: 41910 ends and 969 buffers on logic reported in build/hold-analysis/func

Where the buffers are
---------------------

We take a chain as a set of connected hold buffers and sort it by the pins that it drives.

.. list-table::
   :header-rows: 1

   * - Chains ending on
     - Chains
     - Buffers
     - Buffers a chain
   * - scan inputs (SI) only
     - 8,080
     - 12,010
     - 1.49
   * - functional D pins only
     - 1,539
     - 2,343
     - 1.52
   * - SRAM inputs only
     - 646
     - 1,243
     - 1.92
   * - logic
     - 885
     - 1,541
     - 1.74
   * - several kinds
     - 84
     - 169
     - 2.01
   * - total
     - 11,234
     - 17,306
     - 1.54

For each buffered end, the slack without buffers is the path's slack less the delay from the first hold buffer's
input to the end pin. The wire that reaches the first buffer today stands in for a direct wire, which is an
estimate. It is short, since the median delay from QN to SI on an unbuffered link under 10 um is 0.2 ps, and the
change of load on the driver is left out. Each end takes the worse of both edges and both modes.

Scan links
----------

The chains have 19,569 links from a flop's QN to the next flop's SI, and 8,142 of them carry 12,141 buffers. The
cause is the clock tree. A link whose two flops hang on the same leaf (the cell driving their CLK) shares the whole
clock path, so CRPR takes back all of it and CLK to QN alone covers hold. A link between two leaves parts high in
the tree and pays skew and the 5% derate on everything below the common point.

.. list-table::
   :header-rows: 1

   * - Links
     - Count
     - Buffered
     - Buffers
   * - both flops on one leaf
     - 8,797
     - 3
     - 3
   * - flops on different leaves
     - 10,772
     - 8,139
     - 12,138

.. list-table::
   :header-rows: 1

   * - Figure (ps, min / median / max)
     - Buffered links
     - Unbuffered links
   * - Launch clock at CLK (early)
     - 108.8 / 156.4 / 173.7
     - 108.9 / 155.8 / 174.8
   * - Capture clock at CLK (late)
     - 127.8 / 182.1 / 202.6
     - 126.6 / 181.1 / 202.7
   * - Launch clock below the common point
     - 1.4 / 62.8 / 111.2
     - 0.2 / 1.6 / 108.7
   * - Capture clock below the common point
     - 4.1 / 74.4 / 131.0
     - 0.1 / 2.1 / 124.1
   * - Capture less launch below the common point
     - 0.8 / 11.8 / 40.3
     - -8.0 / 0.5 / 23.9
   * - Derate on the uncommon part
     - 0.3 / 6.8 / 11.7
     - 0.0 / 0.2 / 11.6
   * - CLK to QN (early)
     - 25.0 / 29.8 / 51.0
     - 25.8 / 33.4 / 56.1
   * - SI hold time
     - 3.9 / 7.3 / 9.0
     - -1.1 / 6.4 / 8.3
   * - Delay of the hold buffers
     - 11.7 / 15.7 / 57.0
     - none
   * - Hold slack
     - 12.9 / 22.1 / 39.9
     - 11.3 / 17.8 / 84.7
   * - Slack without the buffers
     - -26.9 / 3.7 / 20.8
     - as above

The common point of 8,046 buffered links is a buffer above both leaves, of 93 a clock gate and of 3 the leaf
itself. The derate of the uncommon part (0.95 early on the launch side, 1.05 late on the capture side, from the
SDC's ``set_timing_derate``) is 6.8 ps of the 11.8 ps median, and 4,535 of the buffered links would keep 10 ps
without it. The worst links run from flops behind a clock gate, whose leaves the clock reaches near 152 ps, to
flops of the ungated tree, reached near 201 ps, and part at ``clkbuf_2_0__f_clk``.

.. list-table::
   :header-rows: 1

   * - Source flop
     - Sink flop
     - Source leaf / sink leaf
     - Common point
     - Launch, capture clock
     - Derate
     - CLK to QN
     - SI hold
     - Buffers
     - Buffer delay
     - Slack
     - Without
   * - ``u_ring.u_core.ctxw_enable$_DFF_P_``
     - ``u_ring.u_to_core.q[1]$_DFF_P_``
     - ``clkbuf_leaf_0__020894_`` / ``clkbuf_leaf_72_clk``
     - ``clkbuf_2_0__f_clk``
     - 152.1, 201.4
     - 9.3
     - 26.5
     - 6.9
     - HB3, HB2, HB1
     - 57.0
     - 30.1
     - -26.9
   * - ``u_alloc.u_skip.u_group_count.q[20]$_DFF_P_``
     - ``u_alloc.u_check.grant_index[0]$_DFF_P_``
     - ``clkbuf_leaf_0__020883_`` / ``clkbuf_leaf_68_clk``
     - ``clkbuf_2_0__f_clk``
     - 151.8, 201.1
     - 9.3
     - 28.2
     - 7.5
     - HB3, HB2, HB1
     - 54.6
     - 28.8
     - -25.8
   * - ``u_alloc.u_skip.u_group_count.q[16]$_DFF_P_``
     - ``u_alloc.u_check.grant_index[1]$_DFF_P_``
     - ``clkbuf_leaf_0__020883_`` / ``clkbuf_leaf_68_clk``
     - ``clkbuf_2_0__f_clk``
     - 152.0, 201.0
     - 9.3
     - 28.0
     - 7.4
     - HB3, HB2, HB1
     - 53.9
     - 28.2
     - -25.7
   * - ``u_alloc.carry[4].u_stage.q[11]$_DFF_P_``
     - ``u_ring.u_to_core.first_stage[2]$_DFF_P_``
     - ``clkbuf_leaf_1__020884_`` / ``clkbuf_leaf_72_clk``
     - ``clkbuf_2_0__f_clk``
     - 151.1, 201.2
     - 9.3
     - 28.7
     - 6.8
     - HB3, HB2, HB1
     - 54.4
     - 29.0
     - -25.4
   * - ``u_alloc.u_skip.u_ereg_count.q[6]$_DFF_P_``
     - ``u_mapper.u_walk.u_scan.pass_base[2]$_DFFE_PP_``
     - ``clkbuf_leaf_0__020886_`` / ``clkbuf_leaf_68_clk``
     - ``clkbuf_2_0__f_clk``
     - 152.7, 201.1
     - 9.3
     - 28.5
     - 7.1
     - HB3, HB2, HB1
     - 54.7
     - 30.6
     - -24.1
   * - ``u_alloc.u_skip.u_ereg_count.q[3]$_DFF_P_``
     - ``u_mapper.u_walk.owner_before[3][11]$_DFFE_PP_``
     - ``clkbuf_leaf_0__020886_`` / ``clkbuf_leaf_68_clk``
     - ``clkbuf_2_0__f_clk``
     - 152.6, 201.3
     - 9.4
     - 29.2
     - 7.1
     - HB3, HB2, HB1
     - 54.6
     - 30.8
     - -23.8
   * - ``u_alloc.carry[5].u_stage.q[10]$_DFF_P_``
     - ``u_alloc.u_check.grant_ecce[0]$_DFF_P_``
     - ``clkbuf_leaf_3__020873_`` / ``clkbuf_leaf_73_clk``
     - ``clkbuf_2_0__f_clk``
     - 156.1, 202.1
     - 9.6
     - 28.4
     - 6.7
     - HB4, HB1, HB1
     - 55.9
     - 34.4
     - -21.5
   * - ``u_alloc.u_candidate.u_result.q[228]$_DFF_P_``
     - ``u_mapper.u_walk.u_scan.capture_level[0]$_DFFE_PP_``
     - ``clkbuf_leaf_0__020882_`` / ``clkbuf_leaf_73_clk``
     - ``clkbuf_2_0__f_clk``
     - 153.9, 202.4
     - 9.5
     - 31.4
     - 6.7
     - HB4, HB1
     - 46.5
     - 25.6
     - -20.9
   * - ``u_alloc.u_candidate.u_result.q[152]$_DFF_P_``
     - ``u_mapper.u_walk.u_scan.capture_level[2]$_DFFE_PP_``
     - ``clkbuf_leaf_0__020882_`` / ``clkbuf_leaf_73_clk``
     - ``clkbuf_2_0__f_clk``
     - 153.6, 202.4
     - 9.5
     - 32.1
     - 6.7
     - HB4, HB1
     - 46.5
     - 25.9
     - -20.6
   * - ``u_alloc.carry[6].u_stage.q[4]$_DFF_P_``
     - ``u_mapper.u_writer.grant_tail[3]$_DFFE_PP_``
     - ``clkbuf_leaf_2__020868_`` / ``clkbuf_leaf_72_clk``
     - ``clkbuf_2_0__f_clk``
     - 154.2, 201.0
     - 9.4
     - 30.2
     - 6.8
     - HB4, HB1
     - 46.7
     - 26.1
     - -20.6

All times are in ps. "Without" is the slack with the buffers taken out.

Stitching order and leaves
--------------------------

The chains are stitched after global placement, before the tree exists, in a serpentine over stripes 5.4 um tall,
and each chain is cut from that walk. The tree has 693 leaves of 1 to 64 flops (median 24). A chain crosses about
30 leaves, and because the walk runs along x inside a stripe while the leaf clusters are cut in both directions, it
enters each of its leaves 5.6 times on average (10,836 runs of one leaf over 1,934 pairs of chain and leaf). So 55%
of the links join two leaves.

To judge another order we estimate the slack of any link without buffers from the clock arrivals of the layout: the
launch clock below the common point, CLK to QN and a 0.2 ps wire, less the capture clock below the common point,
the SI hold time and 8 ps. Each flop keeps the CLK to QN and SI hold time that it has today, and the tree stays as it
is. On today's links the estimate is within 1 ps of the measured slack without buffers for 19,381 of 19,569. The
rest are links whose SI hangs on a fanout buffer of a functional net, up to 75 ps off. The buffers that a link needs
are taken from its shortfall, with the mean count of today's buffered links in 2.5 ps bins. At 10 ps, that gives
11,306 buffers on the stitched order, against the 11,382 buffers on today's links that fall short of 10 ps.

.. list-table::
   :header-rows: 1

   * - Order (estimate)
     - Links across leaves
     - Links needing buffers, 10 ps
     - Buffers, 10 ps
     - Buffers, 3 ps
     - Scan wire
   * - as stitched
     - 10,772
     - 7,361
     - 11,306
     - 4,371
     - 37.3 mm
   * - each chain's flops grouped by leaf, leaves in place order
     - 1,870
     - 1,094
     - 1,663
     - 661
     - 55.0 mm
   * - the same, latest leaf first
     - 1,870
     - 1,131
     - 1,723
     - 608
     - 86.3 mm
   * - whole leaves to chains, each domain walked leaf by leaf
     - 690
     - 409
     - 578
     - 187
     - 59.7 mm

Between 22 and 27 links of the reordered chains could not be estimated, because one flop has no measured clock
arrival. The order of the leaves hardly matters, and ordering by clock arrival only lengthens the wire. What matters
is that each leaf is entered once.

The hold target
---------------

The hold stage repairs to 10 ps beyond the 8 ps uncertainty, and the SRAM inputs to 30 ps, because the flow sets 28 ps
of uncertainty on the SRAM clock pins. The table counts the chains whose slack without buffers already reaches the
target, and estimates the buffers that the others would keep, each chain cut to the buffers that cover its shortfall
at the delay that one of its buffers gives on its path. This rule keeps fewer buffers than the layout has at the
present target (8,379 against 11,253 in the SI chains), because the stage overshoots (the median slack of a buffered
SI end is 22.1 ps), so we take the saving as the difference of two estimates.

.. list-table::
   :header-rows: 1

   * - Chains
     - Chains, buffers
     - Need none at 10 ps
     - Need none at 3 ps
     - Kept at 10 ps (est.)
     - Kept at 3 ps (est.)
   * - SI
     - 8,080, 12,010
     - 757 (757 buffers)
     - 4,463 (4,737)
     - 8,379
     - 3,636
   * - D
     - 1,539, 2,343
     - 503 (516)
     - 776 (847)
     - 1,682
     - 1,346
   * - SRAM (30 ps today)
     - 646, 1,243
     - 25 (30)
     - 42 (47)
     - 889 (1,221 at 30 ps)
     - 691
   * - logic
     - 885, 1,541
     - 626 (977)
     - 660 (1,021)
     - 398
     - 332
   * - several kinds
     - 84, 169
     - 0
     - 3 (5)
     - 128
     - 83

The 757 SI chains and 626 logic chains that reach 10 ps without their buffers were needed when the hold stage ran. The route
and the SS repair that follow it moved the clock arrivals or the paths, which this run does not trace.

Functional D pins
-----------------

Of the 2,196 buffered D ends, 1,079 are bound by shift, and none of these has a hold path in ``func``. They are
crossings between ``ring_clk`` and ``clk``, which ``func`` exempts from hold and ``shift`` times as one clock. The
ring tree reaches its flops about 50 ps before the core tree reaches its own (131 against 182 ps, late, median), so
these ends need two or three HB3 or HB4 each. 550 D chains (1,086
buffers) serve only such ends. In shift the D pins are deselected, so these buffers matter only if a capture cycle
pulses both clocks together, which the constraints do not describe. The other 1,117 are bound in ``func``, mostly short
register-to-register paths in the precoder (beam slots into the stage weights, 301, and lane sums into the output
buffer, 260), then the coded-bit inputs (``cb_data``, 64) and the ring inputs (44).

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Mode
     - Capture less launch clock
     - Hold
     - Buffers
     - Buffer delay
     - Slack
     - Without
   * - ``u_ring.u_node.commit_req$_DFFE_PP_``
     - ``u_ring.u_to_core.first_stage[0]$_DFF_P_/D``
     - shift
     - 89.4
     - 6.1
     - HB3, HB3, HB4
     - 89.0
     - 29.4
     - -59.6
   * - ``u_ring.u_node.ctx_req$_DFFE_PP_``
     - ``u_ring.u_to_core.first_stage[1]$_DFF_P_/D``
     - shift
     - 89.9
     - 6.3
     - HB4, HB4, HB3
     - 99.6
     - 40.4
     - -59.2
   * - ``u_ring.u_node.g_carrier[1].g_register[3].value[10]$_DFF_P_``
     - ``u_ring.u_core.cfg_bank0[193]$_DFF_P_/D``
     - shift
     - 75.5
     - 5.6
     - HB4, HB4
     - 75.2
     - 26.0
     - -49.2
   * - ``u_ring.u_node.g_carrier[1].g_register[3].value[9]$_DFF_P_``
     - ``u_ring.u_core.cfg_bank0[192]$_DFF_P_/D``
     - shift
     - 74.6
     - 5.8
     - HB4, HB4
     - 74.4
     - 25.8
     - -48.6
   * - ``u_ring.u_node.g_carrier[0].g_register[4].value[14]$_DFF_P_``
     - ``u_ring.u_core.cfg_bank1[89]$_DFF_P_/D``
     - shift
     - 75.4
     - 5.6
     - HB4, HB4
     - 74.2
     - 25.6
     - -48.6
   * - ``u_ring.u_node.g_carrier[1].g_register[3].value[11]$_DFF_P_``
     - ``u_ring.u_core.cfg_bank0[194]$_DFF_P_/D``
     - shift
     - 74.7
     - 5.6
     - HB4, HB4
     - 74.2
     - 25.7
     - -48.5
   * - ``u_ring.u_node.g_carrier[1].g_register[4].value[12]$_DFF_P_``
     - ``u_ring.u_core.cfg_bank1[215]$_DFF_P_/D``
     - shift
     - 74.6
     - 5.7
     - HB4, HB4
     - 73.7
     - 25.6
     - -48.1
   * - ``u_ring.u_node.g_carrier[0].g_register[4].value[14]$_DFF_P_``
     - ``u_ring.u_core.cfg_bank0[89]$_DFF_P_/D``
     - shift
     - 74.9
     - 5.6
     - HB4, HB4
     - 74.2
     - 26.1
     - -48.1
   * - ``u_ring.u_node.g_carrier[3].g_register[2].value[0]$_DFF_P_``
     - ``u_ring.u_core.cfg_bank1[431]$_DFF_P_/D``
     - shift
     - 74.1
     - 5.8
     - HB4, HB4
     - 74.1
     - 26.1
     - -48.0
   * - ``u_ring.u_node.g_carrier[1].g_register[4].value[12]$_DFF_P_``
     - ``u_ring.u_core.cfg_bank0[215]$_DFF_P_/D``
     - shift
     - 74.4
     - 5.7
     - HB4, HB4
     - 73.7
     - 25.8
     - -47.9

SRAM inputs
-----------

The 1,277 buffered SRAM inputs have a library hold time of 50 ps in the typical-only fakeram views, and their clock
pins hang 27 ps (median) after the launching flops' clock. Their buffers give 75 ps (median), and 850 of the 1,243 are HB4, and
the median slack without them is -22.2 ps, so most of these buffers are real needs of the views as they stand. The
sign-off slack of these ends is 33.2 ps at least, because the flow repairs them to 30 ps. The 20 ps above the common
10 ps keep an estimated 330 buffers (1,221 against 889).

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Capture less launch clock
     - Buffers
     - Buffer delay
     - Slack
     - Without
   * - ``u_precoder.u_beam_link.g_word[2].u_staging.g_group[0].group_q[37]$_DFF_P_``
     - ``u_precoder.g_macro[2].u_sram.u_macro/wd_in[37]``
     - 38.4
     - HB4, HB4, HB2
     - 92.4
     - 43.4
     - -49.0
   * - ``u_precoder.u_beam_link.g_word[3].u_staging.g_group[0].group_q[1]$_DFF_P_``
     - ``u_precoder.g_macro[3].u_sram.u_macro/wd_in[1]``
     - 39.4
     - HB4, HB4, HB1, HB1
     - 97.2
     - 50.4
     - -46.8
   * - ``u_precoder.u_beam_link.g_word[3].u_staging.g_group[0].group_q[12]$_DFF_P_``
     - ``u_precoder.g_macro[3].u_sram.u_macro/wd_in[12]``
     - 38.7
     - HB4, HB4, HB1, HB1
     - 97.4
     - 51.1
     - -46.3
   * - ``u_precoder.u_beam_link.g_word[2].u_staging.g_group[0].group_q[32]$_DFF_P_``
     - ``u_precoder.g_macro[2].u_sram.u_macro/wd_in[32]``
     - 37.8
     - HB4, HB4, HB1
     - 85.9
     - 41.0
     - -44.9
   * - ``u_precoder.u_beam_link.g_word[3].u_staging.g_group[0].group_q[21]$_DFF_P_``
     - ``u_precoder.g_macro[3].u_sram.u_macro/wd_in[21]``
     - 38.6
     - HB4, HB4
     - 80.3
     - 36.0
     - -44.3
   * - ``u_precoder.u_beam_link.g_word[3].u_staging.g_group[0].group_q[14]$_DFF_P_``
     - ``u_precoder.g_macro[3].u_sram.u_macro/wd_in[14]``
     - 38.6
     - HB4, HB4
     - 79.8
     - 35.6
     - -44.2
   * - ``u_precoder.u_beam_link.g_word[2].u_staging.g_group[0].group_q[35]$_DFF_P_``
     - ``u_precoder.g_macro[2].u_sram.u_macro/wd_in[35]``
     - 36.3
     - HB4, HB4
     - 79.6
     - 36.3
     - -43.3
   * - ``u_precoder.u_beam_link.g_word[3].u_staging.g_group[0].group_q[25]$_DFF_P_``
     - ``u_precoder.g_macro[3].u_sram.u_macro/wd_in[25]``
     - 39.0
     - HB4, HB4
     - 81.6
     - 38.7
     - -42.9
   * - ``u_precoder.u_beam_link.g_word[3].u_staging.g_group[0].group_q[16]$_DFF_P_``
     - ``u_precoder.g_macro[3].u_sram.u_macro/wd_in[16]``
     - 38.9
     - HB4, HB4
     - 80.5
     - 37.6
     - -42.9
   * - ``u_precoder.u_beam_link.g_word[3].u_staging.g_group[0].group_q[5]$_DFF_P_``
     - ``u_precoder.g_macro[3].u_sram.u_macro/wd_in[5]``
     - 38.7
     - HB4, HB4
     - 81.9
     - 39.4
     - -42.5

All ten are write-data inputs of the beam-weight SRAMs 2 and 3, timed in ``func``, with the fakeram's 50 ps hold.

Proposed fix
------------

For a later layout, in the order of what each part is expected to remove (estimates from the figures above, not
additive beyond what is stated):

* Stitch the chains again after the clock tree, with each chain's flops grouped by leaf and the leaves taken in
  place order. Links across leaves fall from 10,772 to 1,870, and the scan-link buffers from about 11,300 to about
  1,700 at today's target, some 9,600 fewer, for 18 mm more scan wire. Handing whole leaves to chains within each
  domain would bring them to about 600, at 22 mm more wire.
* Take the hold target down from 10 ps to 3 ps beyond the uncertainty. Flow and sign-off agree within 0.1 ps at FF,
  and in r8 the worst end gained 1.3 ps between the hold stage and sign-off, so 3 ps should still cover the route
  and the SS repair (not tried). On the
  stitched order this removes about 6,900 scan-link buffers. Together with the reorder it leaves about 660. On D,
  logic and mixed chains it removes an estimated 450.
* Repair the SRAM inputs to the common target, without the extra 20 ps of uncertainty: about 330 fewer at 10 ps, and
  about 530 at 3 ps. The SRAM hold of 50 ps comes from the typical-only views and should be kept as it is until
  there are real corner views.
* Leave ``ring_clk`` to ``clk`` crossings out of the shift hold checks at D pins, or state in the shift constraints
  how the capture cycle clocks the two domains. This would remove up to 1,086 buffers in 550 D chains.
* Buffer choice: the stage overshoots by about one HB1 on a buffered SI end (median slack 22.1 ps against a 10 ps
  target). A smaller delay cell for the last step would trim this further, which was not estimated.

With the reorder, the 3 ps target and the SRAM change, the estimate is about 660 scan-link buffers, 1,760 in D,
logic and mixed chains (1,346, 332 and 83 at 3 ps, less whatever the crossing rule removes) and 690 on SRAM inputs,
about 3,100 hold buffers in all instead of 17,306.

What was not measured
---------------------

* Every figure is at FF, the corner that the hold stage repairs. TT and SS were not read.
* The slack without buffers uses the wire to the first buffer in place of a direct wire and keeps the driver's load
  as it is. For logic chains only the worst path through the last buffer was read.
* The reorder counts come from the link estimate above. The clock tree and the flops' placement are taken as fixed,
  which a new stitch after the tree keeps, but the route of the longer scan wires and its effect on the tree's
  arrivals were not modelled.
* Why the 757 SI chains and 626 logic chains that reach 10 ps without their buffers got them was not traced through
  the stages after the hold stage.
* The capture cycle of scan test is not described by the constraints, so whether the D-pin crossings need hold in
  it was not judged.
* No layout was rebuilt to confirm any count, and the released layouts stay as they are.
