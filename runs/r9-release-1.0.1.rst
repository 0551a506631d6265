Run r9: sign-off of release 1.0.1
=================================

Run r9 signs off release 1.0.1, commit 89d99bc, from clean checkouts of that commit. It keeps the RTL, the
constraints and the flow of release 1.0 (commit f5e2995); 1.0.1 adds the bench runs ``sharing`` and ``settings``
as an extra bench, the placed-cell account, the hold-buffer analysis (run h1) and the ECO's equivalence proof.

What ran
--------

* Frozen level: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean checkout of 89d99bc, with an empty
  build folder. It ran synthesis, every layout stage, the GDS, the final timing, the pictures, the cell account,
  ``signoff run signoff/epdcch.toml`` and the own checks. Started 09:40, sign-off verdict at about 13:04, on a 15-core
  2.0 GHz machine shared with a CI run and the ECO level below.
* ECO level (started at about 12:22): ``make signoff-level LEVEL=epdcch_eco THREADS=8 SIGNOFF_FLAGS=--record`` in a second clean checkout
  of 89d99bc, whose build folder held a copy of the first checkout's frozen level (``build/epdcch``, taken once the
  frozen GDS was written). It ran the kit update and its comparison, the ECO stage, the GDS, ``signoff run
  signoff/epdcch_eco.toml`` and the ECO level's own checks. It ran beside the frozen level's sign-off, to finish
  within the working day; the frozen level's own ``make signoff`` was stopped before it reached the ECO level, so
  each level ran once.
* The locked limits stood beside both checkouts, so ``lock`` ran at both levels.

Frozen level
------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 7422 s
   PASS  slack        36 of 36 items passed, 9173 s
   PASS  coverage     8 of 8 items passed, 9503 s
   PASS  gatesim      24 of 24 items passed, 9792 s
   PASS  drc          3 of 3 items passed, 11475 s
   PASS  mutants      2 of 2 items passed, 11782 s
   SIGNOFF PASS epdcch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

(an excerpt: every one of the 28 checks passed). The own checks on the same layout:

.. code-block:: text

   scan shift: PASS, 64 chains of up to 310 flops shifted for 374 cycles
   xcheck: PASS, no control output unknown after reset
   clock tree: PASS, clk within 350.0 ps and 80.0 ps skew at every corner
   vt share: PASS, 3902 of 101323 cells SLVT (3.9%, at most 25%)
   scan chains: PASS, 64 chains of 246 to 310 flops
   banned cells: PASS, no banned instance among 748580
   floorplan: PASS, utilization, keep-outs, pin sides, macro orientation, chains and layers
   signoff: every step passed

The flow's stages gave the same figures as r8 (SS setup 65.6 ps in the flow, FF hold 11.3 ps), and the routed DEF
is byte for byte the DEF of r8 (SHA-256 ``ce8e441f9903a81b...``). ``make picture`` and ``make cell-account``
rewrote ``doc/floorplan.png``, ``doc/layout.png`` and ``doc/cell_account.inc``, and the checkout stayed unmodified:
the pictures now come out the same byte for byte, not only pixel for pixel.

Every recorded figure of sign-off came out as in ``runs/signoff.csv`` (setup +65.7 ps, hold +11.3 ps, 101,323
placed cells, 14,158.8 um2 of cells, 89.6 mW, grant latency 9 cycles, mapping 6,113 and 6,192 cycles). With
``--record``, sign-off wrote its 17 figures to that file instead of comparing them ("17 figures were written to
runs/signoff.csv, not compared", so ``record`` was not applicable in r9), and the file came out byte for byte as
committed. It is therefore not renewed, and a run without ``--record`` compares against the same figures.

Bench, coverage and mutants
---------------------------

The bench's twelve runs passed, and the extra bench (``sharing`` and ``settings``) counted for coverage and
mutants:

.. list-table::
   :header-rows: 1

   * - Figure
     - r8 (f5e2995)
     - r9 (89d99bc)
   * - Lines
     - 99.9%
     - 99.89% (1,817 of 1,819)
   * - Branches
     - 99.7%
     - 99.70% (660 of 662)
   * - Mutants, all
     - 29 of 30
     - 29 of 30 (96.7%), 3 others proved equivalent
   * - Mutants, control
     - 17 of 20
     - 17 of 20 (85%), 1 set aside by rule and redrawn
   * - Survivors
     - 4, 94, 101, 106
     - 4, 94, 101, 106

The lines not covered are ``rtl/epd_mapper_walk_symbol.sv`` 196 and 197, and the branches ``rtl/epd_hash_engine.sv``
198 (else) and ``rtl/epd_mapper_walk_symbol.sv`` 196 (case), as in r8. The survivors are the same four mutants as
in r8, and run m1 ("Run m1: the four mutant survivors") works each through. Sign-off notes that at a release the
design's own bench alone binds, and gives the same percentages for it.

ECO level
---------

.. code-block:: text

   eco: 0 banned instances
   eco: before, setup 54.7 ps, hold 12.1 ps, 0 slew or load breaks
   eco: 0 cells added, 0 resized, 0 moved, 0 removed
   eco: 0 markers left, 0 antenna violations
   eco: after, setup 54.7 ps, hold 12.1 ps, 0 slew or load breaks

The kit update and its comparison passed as in e1 (77 banned cells, 231 cell groups removed, 1,807 terms in the
rules and 4 in setRC raised), and the ECO stage found nothing to change, as in e1 ("Kit-update ECO"). Its routed
DEF has the same bytes as the frozen level's. The ECO level's sign-off (``signoff run signoff/epdcch_eco.toml``,
started at about 12:45) had not ended when this record was written: at 15:18 it was in its rule check, with 60 of
100 windows done. The ECO level's verdict and own checks in r9 are therefore not recorded here; the ECO level's
sign-off stands on e1 (commit f5e2995), whose layout is the same.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r8 and e1 (f5e2995)
     - r9 (89d99bc)
   * - Setup, func SS, frozen / ECO
     - +65.7 / +62.2 ps
     - +65.7 / not ended
   * - Hold, FF, frozen / ECO
     - +11.3 / +11.4 ps
     - +11.3 / not ended
   * - Placed cells, cell area
     - 101,323, 14,158.8 um2
     - 101,323, 14,158.8 um2
   * - Routed DEF
     - ``ce8e441f...``
     - the same bytes
   * - Verdicts, frozen / ECO
     - PASS (27 passed) / PASS (28 passed)
     - PASS (28 passed) / not ended

r8 counted 27 and 28 passed checks because ``lock`` was not applicable in its checkout; in r9 the locked limits
stood beside it. The SRAM views are typical only, so paths through the memories, the power and the IR drop are
estimates, as sign-off notes.

CI
--

``.ci/run`` on a clean clone of 89d99bc with an empty ``HOME``: 7 passed, 0 failed, in 89 minutes, while r9 ran on
the same machine. ``signoff_function`` (lock, design, bench, coverage and mutants) took most of it: bench 3,073 s,
coverage 3,389 s and mutants 5,304 s from its start. The compiler was seen building the testbench's top module
(one translation unit, ``Vbench_epdcch_tb__0.cpp``) for about 50 minutes in a single process, and each bench
builds it again. CI took 22 minutes on commit dbf0dde and 54 minutes on 72eb104, the first commit with the two new
runs, beside a sign-off run; that the new runs' code causes the growth is likely but was not measured on its own.
The aim of 20 minutes is not met.
