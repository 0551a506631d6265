Kit-update ECO
==============

The kit update bans AOI and OAI cells with a three-input group in every Vt and every SLVT flip-flop, and raises the
M2 to M5 capacitance by 10%. ``make kit-update`` writes the updated kit into ``build/kit_update`` from the
installed one, and ``make eco`` runs the ECO stage (``eco/eco.tcl``) on the frozen routed database. The figures
below come from run r8, ``make signoff`` from a clean checkout of commit f5e2995, which built the frozen level,
then the updated kit and the ECO level, and signed off both.

Updated kit
-----------

.. code-block:: text

   kit update: PASS, 77 banned cells, 231 cell groups removed, capacitance terms raised: 1807 in the rules, 4 in setRC, 0 in the LEF

The 77 banned masters are the AOI and OAI cells of the groups 31, 311, 32, 321, 322, 33, 331, 332 and 333 in R, L
and SL (60), and the 17 SLVT flip-flops. They are found by pattern from the cell names, and the flops are
checked against the Liberty's ``ff`` groups. The technology LEF holds no capacitance, so its copy is unchanged.
The comparison with the installed kit fails on the corrupted copy that ``tests/cases/kit_update_bad`` makes.

Before and after
----------------

The synthesis and repair of the frozen level never take the banned cells, so the frozen routed database held no
banned instance on the updated kit. It met every target there, and the ECO stage had nothing to repair.

.. code-block:: text

   eco: 0 banned instances
   eco: before, setup 54.7 ps, hold 12.1 ps, 0 slew or load breaks
   eco: 0 cells added, 0 resized, 0 moved, 0 removed
   eco: 0 nets routed again
   eco: 0 markers left, 0 antenna violations
   eco: after, setup 54.7 ps, hold 12.1 ps, 0 slew or load breaks

Sign-off's ``frozen`` check read the same: ``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 0, with ports, pins, pin order and outline unchanged. The macro check
found every memory at its frozen place and orientation.

The worst slack per mode and corner, before (the frozen level at its own sign-off, on the released kit) and after
(the ECO level at sign-off, on the updated kit):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup before (ps)
     - Setup after (ps)
     - Hold before (ps)
     - Hold after (ps)
   * - func
     - SS / SS_update
     - +65.7
     - +62.2
     - +30.8
     - +30.9
   * - func
     - TT / TT_update
     - +237.1
     - +236.1
     - +18.4
     - +18.5
   * - func
     - FF / FF_update
     - +289.7
     - +288.2
     - +11.3
     - +11.4
   * - shift
     - SS / SS_update
     - +1004.9
     - +1002.5
     - +30.8
     - +30.9
   * - shift
     - TT / TT_update
     - +1039.3
     - +1037.8
     - +18.4
     - +18.5
   * - shift
     - FF / FF_update
     - +1057.4
     - +1056.3
     - +11.3
     - +11.4

The added capacitance takes 3.5 ps of the 65.7 ps of setup margin at SS. The flow's own timing of the same
database on the updated kit (``build/epdcch_eco/before/timing.txt``, with the layout tool's extraction, which reads
more capacitance) gave SS setup +54.7 ps against +65.6 ps on the released kit. The clock tree kept its limits at
every updated corner (own check: insertion 305.6 / 230.8 / 190.3 ps, skew 52.5 / 41.1 / 36.9 ps at SS_update,
TT_update and FF_update).

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 314 s
   PASS  slack        36 of 36 items passed, 1194 s
   PASS  corners      17 of 17 items passed, 1194 s
   PASS  drc          3 of 3 items passed, 3485 s
   SIGNOFF PASS epdcch_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   banned cells: PASS, no banned instance among 748580
   macro places: PASS, 20 macros of build/epdcch_eco/final.def at the places and orientations of build/epdcch/final.def

Replacement of banned cells
---------------------------

Since the real database held none, the replacement was exercised by ``make eco-banned-case``. It builds a copy of
the frozen database with seven scan flops swapped to their SLVT twins and one each of AOI31, OAI31, AOI32 and OAI32
made by merging a gate with its load, then runs the ECO stage on it. On the layout of r8b:

.. code-block:: text

   eco:      7 SDFHx1_ASAP7_75t_SL
   eco: 11 banned instances
   eco: 4 cells added, 11 resized, 0 moved, 0 removed
   eco: 26 nets routed again
   eco: 0 markers left, 0 antenna violations
   eco: 0 banned instances left
   banned cells: PASS, no banned instance among 748579

The flops take their LVT twins in place, and each three-input group becomes an AND3 or OR3 that drives the
remaining gate. This case was not signed off.

Since commit e3c73c4 the target also proves the case's ECO netlist equal to the frozen netlist (``final.v`` of the
frozen level) with the equivalence tool, register by register, with ``scan_en`` free and ``scan_out`` compared.
Run by ``make eco-equiv-bad`` on the layout of r8 (build of 2026-12-22, unchanged since), which runs the case
first and then the same proof on a copy of the case's netlist with one NAND2 turned into a NOR2:

.. code-block:: text

   eco: 0 banned instances left
   banned cells: PASS, no banned instance among 748579
   Verdict: EQUIVALENT (exit 0): ... register by register ...; boxes, compared at their pins alone: 20
   diagnosis: suspect: _083489_ (NOR2xp33_ASAP7_75t_L) net _021584_, should be the golden's _021584_
   Verdict: NOT-EQUIVALENT (exit 1)

The proof compared 81,778 points (79,114 register inputs and 1,228 outputs) and took 3 seconds; the changed copy
fails, so the target fails when the two netlists differ.
