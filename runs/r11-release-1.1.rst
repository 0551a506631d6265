Run r11: release 1.1
====================

Run r11 signs off release 1.1, commit d6e6a62, from one clean checkout of that commit. Release 1.1 adds the
compact derivative ``epdcch_compact`` (record "Run d1: the compact derivative") and keeps the RTL, the testbench,
the constraints and the layouts of the released levels ``epdcch`` and ``epdcch_eco``. Commits after d6e6a62 hold
records, the congestion map's script and make target, and documents.

What ran
--------

* ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of d6e6a62 with an empty build folder and
  the locked limits beside it, on a 15-core 2.0 GHz machine, started at 02:59:46 on 2026-12-24. One command runs
  the three levels in turn: synthesis, every layout stage, the GDS, the final timing, the pictures, the cell
  account, ``signoff run signoff/epdcch.toml`` and the frozen level's own checks; the kit update and its
  comparison, the ECO stage, the ECO level's GDS, ``signoff run signoff/epdcch_eco.toml`` and the ECO level's own
  checks; then the compact level's layout stages from the released DEF's pin order, its GDS, final timing,
  pictures and cell account, ``signoff run signoff/epdcch_compact.toml`` and its own checks. ``--record`` writes
  each level's figures to ``runs/signoff.csv``: the release commit had no rows for the compact level, and the
  ``record`` check fails at a level without rows.
* Beside it, until 05:36, the compact level's whole sign-off in the working build (run d2, record "Run d1: the
  compact derivative", section Run d2), from 05:47 to 06:23 CI on a clean clone of b9aceda, and from 07:15 to
  07:46 CI on a clean clone of 9761f1b. They took cores from r11, so its times below are longer than a run alone
  would take.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Start
     - End
   * - Frozen level: synthesis to GDS, final timing, pictures, cell account
     - 02:59:46
     - 03:07
   * - Sign-off, frozen level
     - 03:07
     - 04:38:04
   * - Own checks, frozen level; kit update, ECO stage, ECO GDS
     - 04:38:04
     - 05:04:52
   * - Sign-off, ECO level
     - 05:04:52
     - 06:45:59
   * - Own checks, ECO level
     - 06:45:59
     - 07:09:23
   * - Compact level: synthesis to GDS, final timing, pictures, cell account
     - 07:09:23
     - 07:16:06
   * - Sign-off, compact level
     - 07:16:06
     - 08:52:00
   * - Own checks, compact level; ``make signoff`` ends
     - 08:52:00
     - 09:13:05

Frozen level
------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 2237 s
   PASS  slack        36 of 36 items passed, 1714 s
   PASS  coverage     8 of 8 items passed, 3514 s
   PASS  gatesim      24 of 24 items passed, 4267 s
   PASS  ir           2 of 2 items passed, 4436 s
   PASS  drc          3 of 3 items passed, 5191 s
   PASS  mutants      2 of 2 items passed, 5435 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS epdcch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

(an excerpt: every one of the 28 checks passed). ``record`` is not applicable, since ``--record`` wrote the
figures rather than comparing them; the figures it wrote are those of r8 to r10 to the last digit, and
``runs/signoff.csv`` in the clean checkout came out byte for byte as committed. The routed DEF is byte for byte
that of r8 to r10 (SHA-256 ``ce8e441f9903a81b...``), the flow's final timing gave the same figures (SS setup
+65.6 ps, FF hold +11.3 ps), and ``make picture`` and ``make cell-account`` left the checkout unmodified. The own
checks:

.. code-block:: text

   scan shift: PASS, 64 chains of up to 310 flops shifted for 374 cycles
   xcheck: PASS, no control output unknown after reset
   clock tree: SS ok, 18913 sinks, insertion 304.2 ps (at most 350), skew 51.8 ps (at most 80)
   clock tree: TT ok, 18913 sinks, insertion 229.9 ps (at most 350), skew 40.7 ps (at most 80)
   clock tree: FF ok, 18913 sinks, insertion 189.6 ps (at most 350), skew 36.7 ps (at most 80)
   vt share: PASS, 3902 of 101323 cells SLVT (3.9%, at most 25%)
   scan chains: PASS, 64 chains of 246 to 310 flops
   banned cells: PASS, no banned instance among 748580
   floorplan: PASS, utilization, keep-outs, pin sides, macro orientation, chains and layers
   signoff: every step passed

ECO level
---------

.. code-block:: text

   kit update: PASS, 77 banned cells, 231 cell groups removed, capacitance terms raised: 1807 in the rules, 4 in setRC, 0 in the LEF
   eco: 0 banned instances
   eco: before, setup 54.7 ps, hold 12.1 ps, 0 slew or load breaks
   eco: 0 cells added, 0 resized, 0 moved, 0 removed
   eco: 0 nets routed again
   eco: 0 markers left, 0 antenna violations
   eco: after, setup 54.7 ps, hold 12.1 ps, 0 slew or load breaks

   PASS  frozen       4 of 4 items passed, 758 s
   PASS  bench        16 of 16 items passed, 1318 s
   PASS  gatesim      24 of 24 items passed, 4566 s
   PASS  coverage     8 of 8 items passed, 4751 s
   PASS  drc          3 of 3 items passed, 5876 s
   PASS  mutants      2 of 2 items passed, 6061 s
   SIGNOFF PASS epdcch_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

(an excerpt: every one of the 29 checks passed; ``record`` not applicable, as above). The ECO stage found nothing
to change, as in e1, r9 and r10, and the ECO level's routed DEF has the same bytes as the frozen level's. Its own
checks (scan shift, X check, clock tree at the updated corners, SLVT share, scan chains, banned cells, and "macro
places: PASS, 20 macros of build/epdcch_eco/final.def at the places and orientations of build/epdcch/final.def")
all passed.

Both released levels gave r10's figures: setup +65.7 ps at SS and +62.2 ps at SS_update, hold +11.3 and +11.4 ps
at FF and FF_update, power 89.64 and 89.78 mW (estimates), cell area 14,159 um2, 84,022 timed endpoints; IR drop
1.29% on ``VDD`` (9.02 mV) and 1.37% on ``VSS`` (9.59 mV) at both; coverage 99.89% of lines and 99.70% of
branches; mutants 29 of 30 and 17 of 20 in control at both. The frozen level drew survivors 4, 94, 101 and 106,
the ECO level 4, 94, 102 and 107, the same four changes (run m1). r10 counted 29 and 30 passed checks, since
``record`` was then compared.

Compact level
-------------

The compact level's flow rebuilt the layout of d1 and d2 byte for byte (routed DEF SHA-256
``69938e2da2346d83...``), with the flow's final timing of d1 (func SS_update setup +45.9 ps, FF_update hold
+7.6 ps), and ``make cell-account`` wrote ``doc/compact_cell_account.inc`` with its committed bytes.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       2 of 2 items passed, 514 s
   PASS  lvs          7 of 7 items passed, 642 s
   PASS  slack        36 of 36 items passed, 2710 s
   PASS  coverage     8 of 8 items passed, 3778 s
   PASS  ir           2 of 2 items passed, 4022 s
   PASS  routing      6 of 6 items passed, 4103 s
   PASS  sdc          23 of 23 items passed, 4717 s
   PASS  gatesim      24 of 24 items passed, 4838 s
   PASS  drc          3 of 3 items passed, 5372 s
   PASS  mutants      2 of 2 items passed, 5750 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS epdcch_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

(an excerpt: every one of the 29 checks passed; the others were size, placement, structure,
design, equiv, grid, crossings, macros, bench, power, parasitics, electrical, corners, rtl, exceptions, clocks and
constrained. ``record`` is not applicable, as at the released levels). Items read from the report:

.. code-block:: text

   ir       drop/VDD  0.80071 % (at most 2.5), 5.6 mV at u_alloc.u_record.macro[1].u_sram.u_macro (72.512, 140.304)
   ir       drop/VSS  1.2574 % (at most 2.5), 8.8 mV at u_alloc.u_record.macro[0].u_sram.u_macro (72.512, 161.616)
   power    total     89.72 mW on the run test=workload, mode func, corner TT_update
   drc      deck      ran 258 rules (the deck ran on 83 of the die's 414 windows)
   lvs      opens     0 of 94067 nets open
   routing  rules     0 violations; top_layer 0 nets above M7
   coverage           lines 99.89 % (1817 of 1819), branches 99.698 % (660 of 662)
   mutants            all 29 of 30 caught (3 proved equivalent); control 17 of 20 (1 set aside)
   figures: setup_slack_ns=0.045923 hold_slack_ns=0.007639 power_mw=89.718 cell_area_um2=13285 die_area_um2=39303 die_aspect_ratio=1.284

Every item and figure equals run d2's. The rule deck runs on a drawn sample of windows, here 83 of 414 (100 of 500 at the
released levels); the windows not drawn were not checked in this run.

The own checks:

.. code-block:: text

   scan shift: PASS, 64 chains of up to 310 flops shifted for 374 cycles
   xcheck: PASS, no control output unknown after reset
   clock tree: SS_update ok, 18913 sinks, insertion 299.6 ps (at most 350), skew 47.5 ps (at most 80)
   clock tree: TT_update ok, 18913 sinks, insertion 223.6 ps (at most 350), skew 34.7 ps (at most 80)
   clock tree: FF_update ok, 18913 sinks, insertion 181.2 ps (at most 350), skew 27.8 ps (at most 80)
   vt share: PASS, 1632 of 87330 cells SLVT (1.9%, at most 25%)
   scan chains: PASS, 64 chains of 246 to 310 flops
   banned cells: PASS, no banned instance among 469614
   floorplan: PASS, utilization, keep-outs, pin sides, macro orientation, chains and layers
   scan select: PASS, 19633 of 19633 scan flops take SE from scan_en through 3 to 8 buffers (770 in the tree), scan_en held at 1 in shift.sdc; the exception's lists name 18893 on clk, 740 on ring_clk

``make signoff`` ended with its summary:

.. code-block:: text

   ##### summary
   epdcch: SIGNOFF PASS epdcch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   epdcch_eco: SIGNOFF PASS epdcch_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   epdcch_compact: SIGNOFF PASS epdcch_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: all three levels passed every step

``make signoff`` took 6 h 13 min for the three levels (exit 0), with other runs beside it for about four of those
hours. The clean checkout was left unmodified but for ``runs/signoff.csv``, whose new rows are the compact level's.

Released levels unchanged
-------------------------

* Both released levels rebuilt to the routed DEF of r8 to r10 byte for byte (SHA-256 ``ce8e441f9903a81b...``), and
  the ECO stage changed nothing.
* Both signed off again with every check passing and every own check passing, with r10's figures.
* ``--record`` wrote the released levels' figures with the values already in ``runs/signoff.csv``; the clean
  checkout's copy changed only by the compact level's 17 rows, the same rows, value for value, that run d2 wrote
  and that are committed after the release commit.

Mutant survivors
----------------

Sign-off draws its mutants again at each level. The three levels drew the same four changes: a clock gate's clock
inverted (4), ``open_valid != 2'b00`` stuck at 1 in the hash engine (94), ``!shape_distributed`` in the walker's
beam sharing (101 or 102) and the walker's settings load (106 or 107). Run m1 works them through by reading the RTL;
no formal proof was run, and the testbench is held at release 1.0.2 for this release, so no new test was added.

CI
--

``.ci/run`` on clean clones with an empty ``HOME``, beside r11: 9 passed, 0 failed, in 2,147 s on b9aceda and in
1,854 s on 9761f1b, which runs the released levels' early checks beside the kit update and the compact level's
flow. On 9761f1b the steps in a row took 1,353 s (model self-test 35 s, frozen flow 275 s, floorplan bad case 2 s,
kit update 106 s, compact flow 711 s, compact early check 224 s; early checks of the frozen and ECO levels 293 s
and 279 s beside them), and sign-off's coverage check, which runs beside all of them, ended last at 1,815 s. CI was
not timed alone on the machine in this run.
