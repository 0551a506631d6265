Run r13: release 1.3
====================

Release 1.3 mends three faults of the RTL and lays out all four levels again from the mended RTL: the frozen level
``epdcch`` on the released kit, its kit-update ECO ``epdcch_eco``, the compact derivative ``epdcch_compact`` and
the speed grade ``epdcch_fast``. Run r13 is the set of runs that gives its figures.

What ran
--------

* The bench of the mended RTL in Verilator, on the RTL before the mends (0f174f2) and after them (585787d), and
  with the beam-slot count set to 4 and 8 in a copy of the RTL (section Mapping time).
* In the working build of commit b175c12 on 2026-12-25 (ba9afcc changes only the floorplan check and CI): the layout
  of each level (``make gds``, ``make eco``, ``make timing``), then ``make signoff-run LEVEL=... SIGNOFF_FLAGS=--record``
  of each level, two at a time, the frozen and ECO levels first, and the project's own checks of each level.
* ``.ci/run`` alone on a clean clone of ba9afcc with an empty ``HOME``: 11 steps passed, none failed, 787 s.
* ``make check-bad`` in the working build after the sign-offs: every own check failed on its bad input as it must,
  the new ``check-floorplan-frozen-bad`` among them, and ``make eco-banned-case`` on the new frozen database
  replaced 11 banned instances (0 left), with the ECO netlist proven equal to the frozen one and the proof failing
  on a changed netlist.
* Not run: ``make signoff`` from a clean checkout, which takes the four levels end to end in about six hours.
  The figures are those of the working build's runs named above, whose inputs are the committed files.

RTL faults
----------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Fault
     - Before (0f174f2)
     - After (585787d)
   * - Bank in force after both resets, or a core reset just after a ring reset
     - bank 0 in force: ``ring_status_bank`` fails in all five patterns of ``reset_both``
     - bank 1 kept; ``reset_both`` passes
   * - ``gnt_kind`` and ``re_mask`` while their valid is low in a core reset
     - non-zero for one edge: ``gnt_kind_idle`` and ``re_mask_idle`` fail in ``reset_held`` (``re_mask_idle`` also
       in ``reset_core`` and ``reset_both``)
     - 0 from the edge at which the valid falls
   * - Both set types in every pair, five or six beams a pair, two beam slots
     - 10,714 cycles from the close to the last RE (``map_cycles_mixed``, limit 7,000)
     - 6,370 cycles

The bank in force now has no reset and changes only on a commit. It is undefined from power-up until the first
commit, so in four-state simulation it stays unknown, and so does the bank that a commit fills; two-state
simulation and the silicon take either bank. The reset X check, which watches the control outputs after both
resets with every register unknown, passes on the RTL and on all four netlists.

Flow
----

Two faults of the flow showed on the new layouts and were mended before the layouts below:

* At 1 GHz, setup repair at the clock tree stage removed 464 buffers of the ``scan_en`` tree and split its nets
  with inverter pairs, and the speed grade's scan-select check failed (18,763 faults). The scan stitch now marks
  the tree's nets dont-touch, so repair may size its buffers but neither removes them nor adds cells on its nets.
  Every level keeps the whole tree of 1,170 buffers.
* The floorplan sized the core from each synthesis, so the mended RTL moved the frozen level's outline to
  249.48 x 192.24 um and every pin. The frozen and compact levels now keep their released cores, and the frozen
  level places its pins from ``flow/levels/epdcch_pins.txt``, written by ``scripts/pin_table.py`` from the routed
  DEF of releases 1.0 to 1.2 (``ce8e441f``, rebuilt from 0f174f2). Its PINS section is that DEF's line for line,
  and ``make check-floorplan-frozen-bad`` sees the floorplan check fail on two pins moved from the table.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Routed DEF (SHA-256)
     - Setup, SS (flow)
     - Hold, FF (flow)
   * - ``epdcch``
     - ``0bd8ce01693fdfee``
     - +59.3 ps
     - +11.2 ps
   * - ``epdcch_eco``
     - ``0bd8ce01693fdfee``, the ECO stage changed nothing
     - +45.4 ps at SS_update
     - +11.7 ps at FF_update
   * - ``epdcch_compact``
     - ``d5dbc24ee2efcbcd``
     - +83.2 ps at SS_update
     - +8.7 ps at FF_update
   * - ``epdcch_fast``
     - ``34e588e47e2f33c2``
     - +40.6 ps at SS_update, 1 GHz
     - +5.1 ps at FF_update

Sign-off
--------

``make signoff-run`` of each level with ``--record``, two at a time: the frozen and ECO levels from 08:36, then the
compact level and the speed grade as each lane came free, all four ended by 10:21 (52 to 54 minutes each). Their
verdicts:

.. code-block:: text

   SIGNOFF PASS epdcch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS epdcch_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS epdcch_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS epdcch_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable since each run wrote its level's rows of ``runs/signoff.csv``, which changed as the
layouts did; the new figure ``bench_map_cycles_mixed`` has a row at each level. An earlier start of the ECO level's
sign-off, beside the frozen level's, two own-check lanes and a views run, was killed when the machine ran out of
memory (07:39, the kernel's out-of-memory kill of the sign-off process); it was run again alone beside one other.
The frozen level's first sign-off, on the layout before the released outline and pins were restored, also passed
(28 passed) and is superseded.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``epdcch``
     - ``epdcch_eco``
     - ``epdcch_compact``
     - ``epdcch_fast``
   * - Setup, func, SS / TT / FF (ps)
     - +59.6 / +192.2 / +256.4
     - +55.8 / +190.1 / +255.2
     - +83.2 / +212.9 / +270.3
     - +41.1 / +145.5 / +202.6 (1 GHz)
   * - Hold, func, FF / TT / SS (ps)
     - +11.2 / +17.9 / +27.3
     - +11.3 / +18.0 / +27.4
     - +8.7 / +15.3 / +28.8
     - +5.1 / +8.3 / +17.2
   * - Shift setup / hold (ps)
     - +1,025.5 / +11.2
     - +1,024.9 / +11.3
     - +1,025.5 / +8.7
     - +924.1 / +5.1
   * - Mean clk arrival SS / TT / FF (ps), skew at SS
     - 288.5 / 214.6 / 173.0, 38.4
     - 290.0 / 215.6 / 173.7, 38.7
     - 285.0 / 215.6 / 176.3, 36.9
     - 269.6 / 204.2 / 167.3, 37.5
   * - Static drop VDD / VSS
     - 1.29% / 1.35%
     - 1.29% / 1.35%
     - 0.80% / 1.29%
     - 0.87% / 0.82%
   * - Power (mW): total, cells, SRAMs
     - 88.7, 16.7, 72.0
     - 88.9, 16.9, 72.0
     - 89.0, 17.0, 72.0
     - 98.4, 18.5, 79.9
   * - Placed cells, cell area (um2)
     - 103,297, 14,359.5
     - 103,297, 14,359.5
     - 88,134, 13,433.1
     - 88,889, 13,446.7
   * - Bench mapping (localized, distributed, both set types)
     - 6,048, 6,192, 6,370
     - the same
     - the same
     - 6,048, 6,195, 6,370 (1 ns)

At every level: bench 16 of 16, grant latency 9 cycles, coverage 99.89% of lines and 99.70% of branches, mutants 29
of 30 and 17 of 20 in control, gatesim 24 of 24, sdc 23 of 23, electrical 13 of 13, DRC and LVS pass, 0 router
markers. The mutant survivors are 4, 93, 100 and 105, the same changes as the survivors 4, 94, 101 and 106 of
earlier draws (record "Run m1: the four mutant survivors"); the new RTL and runs moved the numbering by one.

Own checks
----------

Every own check passed at every level on the layouts above (excerpts):

.. code-block:: text

   epdcch:         scan shift PASS (64 chains of up to 312 flops, 376 cycles); xcheck PASS; clock tree SS 311.2 ps,
                   skew 68.9 ps; vt share 1,387 of 103,297 SLVT (1.3%); scan chains 64 of 246 to 312; banned cells
                   PASS; floorplan PASS (1,532 signal pins at their released layer and box)
   epdcch_eco:     kit update PASS; scan shift PASS; xcheck PASS; clock tree SS_update 312.8 ps, skew 69.8 ps;
                   vt share 1.3%; scan chains PASS; banned cells PASS; macro places 20 of 20
   epdcch_compact: scan shift PASS; xcheck PASS; clock tree SS_update 306.8 ps, skew 38.5 ps; vt share 2,426 of
                   88,134 (2.8%); scan chains PASS; banned cells PASS; floorplan PASS; scan select 19,739 of
                   19,739 through 5 buffers (1,169 in the tree)
   epdcch_fast:    scan shift PASS; xcheck PASS; clock tree SS_update 290.8 ps, skew 42.0 ps; vt share 491 of
                   88,889 (0.6%); scan chains PASS; banned cells PASS; floorplan PASS; scan select 19,739 of 19,739
                   through 5 buffers (1,168 in the tree)

The frozen level's own clock-tree check reads a skew of 68.9 ps at SS (release 1.0: 51.8 ps), within the 80 ps
bound; sign-off's register skew reads 38.4 ps. Hold buffers: 18,842 at the frozen level (12,504 on scan links),
3,703 at the compact level and 3,593 at the speed grade.

Mapping time
------------

The throughput run's load, the four carriers' 24 pairs full with a distributed level-8 grant of each set and a
localized grant in every pair, at start symbol 1, and the workload run, on the bench of 3fc15e9 with the slot
count set in a copy of the RTL:

.. list-table::
   :header-rows: 1

   * - ``NUM_BEAM_SLOTS``
     - Workload, localized
     - Workload, distributed
     - Both set types, start symbol 1
     - Both set types, start symbol 0
   * - 2 (built)
     - 6,048
     - 6,192
     - 6,370
     - 6,741
   * - 4
     - 6,048
     - 6,192
     - 6,366
     - 6,738
   * - 8
     - 6,048
     - 6,192
     - 6,366
     - 6,738

Before the mend the localized workload took 6,113 cycles at two slots, and the load with both set types 10,714 at
start symbol 1 and 10,716 at start symbol 0. The walk's 66 to 72 cycles a pair now pace the mapping.

Worst paths
-----------

Sign-off's reports of r13 (``timing/func/CORNER/setup.rpt`` and ``hold.rpt`` under each level's output folder),
tabled by ``scripts/path_table.py``. The speed grade's worst setup path is the ``gnt_ready`` input into the allocator's
outstanding count, then the precoder's scaling as in run f1.

Speed grade, setup at SS_update:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Units
     - Slack (ps)
   * - ``gnt_ready``
     - ``u_alloc.outstanding[0]$_DFF_P_``
     - port to u_alloc
     - 41.1
   * - ``u_precoder.u_lane1.u_sums.g_group[2].group_q[19]$_DFF_P_``
     - ``u_precoder.u_lane1.u_data.g_group[2].group_q[28]$_DFF_P_``
     - u_precoder to u_precoder
     - 47.0
   * - ``u_precoder.u_lane0.u_sums.g_group[3].group_q[51]$_DFF_P_``
     - ``u_precoder.u_lane0.u_data.g_group[3].group_q[61]$_DFF_P_``
     - u_precoder to u_precoder
     - 49.1
   * - ``u_precoder.u_lane1.u_sums.g_group[2].group_q[19]$_DFF_P_``
     - ``u_precoder.u_lane1.u_data.g_group[2].group_q[29]$_DFF_P_``
     - u_precoder to u_precoder
     - 49.5
   * - ``u_precoder.u_lane0.u_sums.g_group[7].group_q[20]$_DFF_P_``
     - ``u_precoder.u_lane0.u_data.g_group[7].group_q[27]$_DFF_P_``
     - u_precoder to u_precoder
     - 52.4

Speed grade, hold at FF_update:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Units
     - Slack (ps)
   * - ``u_precoder.u_lane0.u_sums.g_group[0].group_q[1]$_DFF_P_``
     - ``u_precoder.u_output.u_skid.g_group[0].group_q[37]$_DFF_P_``
     - u_precoder to u_precoder
     - 5.1
   * - ``u_precoder.u_output.u_skid.g_group[9].group_q[32]$_DFF_P_``
     - ``u_precoder.u_lane1.u_data.g_group[1].group_q[38]$_DFF_P_``
     - u_precoder to u_precoder
     - 8.5
   * - ``u_precoder.u_output.u_skid.g_group[11].group_q[2]$_DFF_P_``
     - ``u_precoder.u_output.u_head.g_group[10].group_q[15]$_DFF_P_``
     - u_precoder to u_precoder
     - 8.9
   * - ``u_precoder.u_output.u_head.g_group[3].group_q[10]$_DFF_P_``
     - ``u_precoder.u_output.u_skid.g_group[3].group_q[41]$_DFF_P_``
     - u_precoder to u_precoder
     - 9.0
   * - ``u_precoder.u_slots.g_slot[0].u_slot.g_group[6].group_q[12]$_DFF_P_``
     - ``u_precoder.u_stage_weights.g_group[6].group_q[15]$_DFF_P_``
     - u_precoder to u_precoder
     - 9.1

Frozen level, setup at SS:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Units
     - Slack (ps)
   * - ``u_precoder.u_lane1.u_sums.g_group[2].group_q[37]$_DFF_P_``
     - ``u_precoder.u_lane1.u_data.g_group[2].group_q[45]$_DFF_P_``
     - u_precoder to u_precoder
     - 59.6
   * - ``u_precoder.u_lane1.u_sums.g_group[1].group_q[2]$_DFF_P_``
     - ``u_precoder.u_lane1.u_data.g_group[1].group_q[13]$_DFF_P_``
     - u_precoder to u_precoder
     - 59.6
   * - ``u_precoder.u_lane1.u_sums.g_group[2].group_q[37]$_DFF_P_``
     - ``u_precoder.u_lane1.u_data.g_group[2].group_q[39]$_DFF_P_``
     - u_precoder to u_precoder
     - 59.9
   * - ``u_precoder.u_lane1.u_sums.g_group[2].group_q[37]$_DFF_P_``
     - ``u_precoder.u_lane1.u_data.g_group[2].group_q[37]$_DFF_P_``
     - u_precoder to u_precoder
     - 60.0
   * - ``u_precoder.u_lane1.u_sums.g_group[2].group_q[37]$_DFF_P_``
     - ``u_precoder.u_lane1.u_data.g_group[2].group_q[32]$_DFF_P_``
     - u_precoder to u_precoder
     - 60.2

Frozen level, hold at FF:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Units
     - Slack (ps)
   * - ``u_precoder.u_output.u_head.g_group[3].group_q[11]$_DFF_P_``
     - ``u_precoder.u_output.u_head.g_group[3].group_q[3]$_DFF_P_``
     - u_precoder to u_precoder
     - 11.2
   * - ``u_precoder.u_output.u_head.g_group[10].group_q[48]$_DFF_P_``
     - ``u_precoder.u_output.u_head.g_group[10].group_q[54]$_DFF_P_``
     - u_precoder to u_precoder
     - 11.3
   * - ``u_precoder.u_output.u_skid.g_group[3].group_q[3]$_DFF_P_``
     - ``u_precoder.u_output.u_skid.g_group[3].group_q[11]$_DFF_P_``
     - u_precoder to u_precoder
     - 11.3
   * - ``u_precoder.u_output.u_skid.g_group[6].group_q[37]$_DFF_P_``
     - ``u_precoder.u_output.u_skid.g_group[6].group_q[35]$_DFF_P_``
     - u_precoder to u_precoder
     - 11.4
   * - ``u_precoder.u_output.u_head.g_group[7].group_q[48]$_DFF_P_``
     - ``u_precoder.u_output.u_head.g_group[7].group_q[63]$_DFF_P_``
     - u_precoder to u_precoder
     - 11.5
