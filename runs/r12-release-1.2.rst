Run r12: release 1.2
====================

Release 1.2 adds the 1 GHz speed grade ``epdcch_fast`` and keeps the three released levels as they are. Run r12
is its release run: one ``make signoff`` from a clean checkout of the release commit e76f82c, all four levels to the
end.

What ran
--------

* ``make signoff RECORD_LEVELS=epdcch_fast`` in a clean clone of e76f82c with an empty build folder and the locked
  limits beside it, on a 15-core 2.0 GHz machine, started at 15:40:05 on 2026-12-24. The frozen level's layout,
  its final timing and the kit update came first; then two lanes ran side by side, the frozen level and the compact
  derivative in one, the ECO level and the speed grade in the other, each level's layout (where it has one), GDS,
  final timing, pictures, cell account, ``signoff run`` and own checks in turn. ``RECORD_LEVELS=epdcch_fast`` wrote
  the speed grade's figures to ``runs/signoff.csv``, where it had no rows, and the other levels' ``record`` checks
  compared theirs with the committed rows.
* Beside it: for its first 25 minutes a sign-off run of the speed grade's timing and frozen checks in the working
  build (stopped once ``frozen`` had passed) and CI on a clean clone of e76f82c (stopped after 23 minutes, when the
  machine's memory reached 44 of 47 GB); later the hold analysis of run f1 and sign-off's early check of the speed
  grade on the scan swap's DEF. They took cores from r12, so its times are longer than a run alone would take.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Start
     - End
   * - Frozen level's layout and final timing, kit update
     - 15:40:06
     - 15:50:45
   * - Lane 1: frozen level (GDS, timing, pictures, cell account, sign-off, own checks)
     - 15:50:45
     - 18:22:50
   * - Lane 1: compact level (layout from synthesis, sign-off, own checks)
     - 18:22:50
     - 20:59:15
   * - Lane 2: ECO level (kit comparison, ECO stage, sign-off, own checks)
     - 15:50:45
     - 18:24:00
   * - Lane 2: speed grade (synthesis at 1 GHz, layout, sign-off, own checks)
     - 18:24:00
     - 21:23:09

``make signoff`` took 5 h 43 min (exit 0), within the plan's five hours only for its last 43 minutes: a level's
sign-off command took about two hours with another beside it (2 h 01 min for the frozen level, 2 h 16 min for the
speed grade, from its start at about 18:35), against 1.5 h alone in r11, and the own checks of each level took 20
to 30 minutes. The machine's memory, read every 20 s, peaked at 44.0 of 47 GB at 16:04, while CI and a third sign-off
run shared it, and again at 43.9 GB at 19:06 with the two lanes alone (the compact level's and the speed grade's
sign-off commands): two sign-offs side by side leave about 3 GB, so nothing else should run beside ``make
signoff``. Its summary:

.. code-block:: text

   epdcch: SIGNOFF PASS epdcch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   epdcch_eco: SIGNOFF PASS epdcch_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   epdcch_compact: SIGNOFF PASS epdcch_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   epdcch_fast: SIGNOFF PASS epdcch_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: all four levels passed every step

The clean checkout was left unmodified but for ``runs/signoff.csv`` (the speed grade's 17 new rows) and the speed
grade's generated pictures and cell account (``doc/fast_*``), which are committed after the release commit with the
same bytes.

Released levels unchanged
-------------------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 2065 s
   PASS  slack        36 of 36 items passed, 3595 s
   PASS  ir           2 of 2 items passed, 3773 s
   PASS  coverage     8 of 8 items passed, 5061 s
   PASS  gatesim      24 of 24 items passed, 5202 s
   PASS  drc          3 of 3 items passed, 7025 s
   PASS  mutants      2 of 2 items passed, 7259 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS epdcch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(an excerpt of the frozen level's verdicts: every one of the 29 checks passed). The ECO level gave SIGNOFF PASS
epdcch_eco, 30 passed, with ``record`` passing 19 of 19. ``record`` compared both levels' figures with their rows in
``runs/signoff.csv`` and found them unchanged. Both rebuilt to release 1.0's routed DEF byte for byte (SHA-256
``ce8e441f9903a81b...``), now with the layout's thread count taken from each level's settings, and the ECO stage
changed nothing.

Compact derivative unchanged
----------------------------

The compact level rebuilt to the routed DEF of d1, d2 and r11 byte for byte (``69938e2da2346d83...``) and gave
SIGNOFF PASS epdcch_compact, 30 passed (not applicable: antenna, rebuilt, levels, faults), with ``record`` passing:
its figures equal the rows that d2 wrote. Its own checks passed as in r11: scan shift, X check, clock tree
(299.6 ps, skew 47.5 ps at SS_update), SLVT 1.9%, chains, banned cells, floorplan and scan select.

Speed grade
-----------

The speed grade built from synthesis at 1 GHz to the routed DEF of run f1d byte for byte (``4bc1d5a8172e8596...``)
and gave:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 628 s
   PASS  frozen       4 of 4 items passed, 781 s
   PASS  bench        16 of 16 items passed, 3337 s
   PASS  slack        36 of 36 items passed, 3548 s
   PASS  power        4 of 4 items passed, 4190 s
   PASS  coverage     8 of 8 items passed, 4848 s
   PASS  ir           2 of 2 items passed, 5945 s
   PASS  gatesim      24 of 24 items passed, 6769 s
   PASS  sdc          23 of 23 items passed, 7243 s
   PASS  drc          3 of 3 items passed, 7872 s
   PASS  mutants      2 of 2 items passed, 8141 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS epdcch_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

(an excerpt: every one of the 29 checks passed). ``record`` is not applicable at this level, since
``RECORD_LEVELS=epdcch_fast`` wrote its 17 figures to ``runs/signoff.csv``; the clean checkout's copy changed only by
these rows, which are committed after the release commit. ``frozen`` held the outline, ports, pins and pin order to
``build/epdcch/final.odb`` (4 of 4).

Figures (sign-off's, at the updated corners, the clock at 1,000 ps):

* Setup ``func``: SS_update +30.5 ps (the precoder's scaling, ``u_lane0.u_sums`` to ``u_lane0.u_data``), TT_update
  +148.6 ps, FF_update +200.4 ps; output paths +134.8 ps at SS (``u_core_reset.rst`` to ``dci_ready``).
* Hold ``func``: FF_update +4.1 ps, TT_update +12.1 ps, SS_update +24.0 ps (a scan link in the allocator's response
  entries); ``shift`` setup +909.8 ps, hold +4.1 ps.
* Clocks: insertion 283.0 ps at SS_update, skew 48.8 ps, port skew 36.0 ps of 50; ``sdc`` 23 of 23 with the clock
  at 1 ns.
* Static drop: ``VDD`` 0.82% (5.76 mV), ``VSS`` 0.82% (5.72 mV), both at the record memory
  ``u_alloc.u_record.macro[1]``, against the 1.24% that the grid was designed for and release 1.0's 1.29% and 1.37%
  (r12, frozen level).
* Power on the workload at TT_update, the bench at 1 ns: 99.40 mW, of which cells 19.53 mW (clock 4.59, registers
  9.68, logic 5.26) and SRAMs 79.87 mW at the limits' 10/9 of the 900 MHz figures; by kind on the views internal
  65.83, switching 7.45, leakage 2.68 mW. Release 1.0 in r12: 89.64 mW, cells 17.63 and SRAMs 72.00; internal 59.21,
  switching 6.73, leakage 2.70 mW.
* Bench at ``period_ns=1.0``: 12 of 12 runs pass, mapping 6,103 cycles localized and 6,195 distributed, grant
  latency 9; coverage 99.89% of lines and 99.70% of branches; mutants 29 of 30 and 17 of 20 in control, the
  survivors 4, 94, 101 and 106, the same changes as at the other levels (run m1); gatesim 24 of 24.
* 89,038 placed cells, 78,576 at synthesis; cell area 13,446.9 um2; DRC 0 violations, router 0.

Own checks at the speed grade, every one PASS:

.. code-block:: text

   kit update: PASS, 77 banned cells, 231 cell groups removed, capacitance terms raised: 1807 in the rules, 4 in setRC, 0 in the LEF
   scan shift: PASS, 64 chains of up to 310 flops shifted for 374 cycles
   xcheck: PASS, no control output unknown after reset
   clock tree: SS_update ok, 18913 sinks, insertion 320.1 ps (at most 350), skew 55.7 ps (at most 80)
   clock tree: TT_update ok, 18913 sinks, insertion 237.8 ps (at most 350), skew 38.9 ps (at most 80)
   clock tree: FF_update ok, 18913 sinks, insertion 192.7 ps (at most 350), skew 31.2 ps (at most 80)
   vt share: PASS, 674 of 89038 cells SLVT (0.8%, at most 25%)
   scan chains: PASS, 64 chains of 246 to 310 flops
   banned cells: PASS, no banned instance among 759332
   floorplan: PASS, utilization, keep-outs, pin sides, macro orientation, chains and layers
   scan select: PASS, 19633 of 19633 scan flops take SE from scan_en through 5 to 7 buffers (1170 in the tree), ...

(excerpts of the check lines; the clock-tree lines shortened). The own clock-tree check, on its own extraction of
every sink, reads 320.1 ps at SS_update where sign-off's mean register arrival reads 283.0 ps; both are within 350
ps. The SLVT share is 0.8%: synthesis at high effort used fewer SLVT cells than release 1.0's (3.9%).

Worst paths
-----------

Sign-off's reports of the speed grade in r12 (``timing/func/SS_update/setup.rpt`` and ``timing/func/FF_update/hold.rpt``
under its output folder), tabled by ``scripts/path_table.py``. All five setup paths run from one bit of lane 0's sums
through the scaling to its data register, the cone that run f1 found limiting; the worst hold path is a scan link
in the allocator's response entries.

.. list-table:: The five worst setup paths, func, SS_update
   :header-rows: 1

   * - Start
     - End
     - Units
     - Slack (ps)
   * - ``u_precoder.u_lane0.u_sums.g_group[4].group_q[2]$_DFF_P_``
     - ``u_precoder.u_lane0.u_data.g_group[4].group_q[4]$_DFF_P_``
     - u_precoder to u_precoder
     - 30.5
   * - ``u_precoder.u_lane0.u_sums.g_group[4].group_q[2]$_DFF_P_``
     - ``u_precoder.u_lane0.u_data.g_group[4].group_q[14]$_DFF_P_``
     - u_precoder to u_precoder
     - 31.1
   * - ``u_precoder.u_lane0.u_sums.g_group[4].group_q[2]$_DFF_P_``
     - ``u_precoder.u_lane0.u_data.g_group[4].group_q[5]$_DFF_P_``
     - u_precoder to u_precoder
     - 31.9
   * - ``u_precoder.u_lane0.u_sums.g_group[4].group_q[2]$_DFF_P_``
     - ``u_precoder.u_lane0.u_data.g_group[4].group_q[10]$_DFF_P_``
     - u_precoder to u_precoder
     - 32.1
   * - ``u_precoder.u_lane0.u_sums.g_group[4].group_q[2]$_DFF_P_``
     - ``u_precoder.u_lane0.u_data.g_group[4].group_q[9]$_DFF_P_``
     - u_precoder to u_precoder
     - 32.1

.. list-table:: The five worst hold paths, func, FF_update
   :header-rows: 1

   * - Start
     - End
     - Units
     - Slack (ps)
   * - ``u_alloc.u_response.place[2].u_entry.q[18]$_DFF_P_``
     - ``u_alloc.u_response.place[3].u_entry.q[18]$_DFF_P_``
     - u_alloc to u_alloc
     - 4.1
   * - ``u_ring.u_node.g_carrier[1].g_register[4].value[2]$_DFF_P_``
     - ``u_ring.u_node.g_carrier[3].g_register[4].value[4]$_DFF_P_``
     - u_ring to u_ring
     - 7.0
   * - ``u_precoder.u_output.u_skid.g_group[16].group_q[4]$_DFF_P_``
     - ``u_precoder.u_output.u_head.g_group[16].group_q[6]$_DFF_P_``
     - u_precoder to u_precoder
     - 7.9
   * - ``u_precoder.u_output.u_skid.g_group[9].group_q[53]$_DFF_P_``
     - ``u_precoder.u_output.u_head.g_group[9].group_q[53]$_DFF_P_``
     - u_precoder to u_precoder
     - 8.2
   * - ``u_precoder.u_slots.g_slot[0].u_slot.g_group[5].group_q[52]$_DFF_P_``
     - ``u_precoder.u_slots.g_slot[1].u_slot.g_group[5].group_q[52]$_DFF_P_``
     - u_precoder to u_precoder
     - 8.4

