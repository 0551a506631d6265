Run r10: sign-off of release 1.0.2
==================================

Run r10 signs off release 1.0.2, commit 0c15afd, from one clean checkout of that commit. Release 1.0.2 keeps the
RTL, the constraints and the flow of releases 1.0 and 1.0.1; it changes the testbench so that it builds in about a
minute and so that all fourteen tests stand in the twelve runs of the design description (run b1, "Run b1: the
testbench's build time, and every test in the bench's twelve runs"). Commits after 0c15afd hold records and the
README only.

What ran
--------

* ``make signoff THREADS=8`` in a clean clone of 0c15afd with an empty build folder and the locked limits beside
  it, on a 15-core 2.0 GHz machine. One command ran both levels to the end: synthesis, every layout stage, the
  GDS, the final timing, the pictures, the cell account, ``signoff run signoff/epdcch.toml`` and the frozen
  level's own checks; then the kit update and its comparison, the ECO stage, the ECO level's GDS, ``signoff run
  signoff/epdcch_eco.toml`` and the ECO level's own checks. No ``--record``, so the ``record`` check compared every
  figure with ``runs/signoff.csv``.
* Beside it, in the same checkout and on the same built layouts, ``signoff run signoff/epdcch.toml --release``
  and then ``signoff run signoff/epdcch_eco.toml --release``, each with an output folder of its own: the release
  bars, under which nothing may be open and an extra bench would not count.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Start
     - End
   * - Flow of the frozen level through the cell account
     - 19:10:31
     - 19:14:59
   * - Sign-off, frozen level
     - 19:14:59
     - 20:03:10
   * - Own checks, frozen level; kit update, ECO stage, GDS
     - 20:03:10
     - 20:16:52
   * - Sign-off, ECO level
     - 20:16:52
     - 21:04:29
   * - Own checks, ECO level; ``make signoff`` ends, exit 0
     - 21:04:29
     - 21:16:42
   * - ``--release``, frozen level (beside the ECO level)
     - 20:20:30
     - 21:10:18
   * - ``--release``, ECO level (alone)
     - 21:19:56
     - 22:12:03

``make signoff`` took 2 h 06 min for both levels. The ECO level's sign-off, which did not end in r9, ended here
in 48 minutes: the bench, coverage, mutant and gate-level checks now build the bench in about a minute each.

Frozen level
------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 504 s
   PASS  slack        36 of 36 items passed, 966 s
   PASS  coverage     8 of 8 items passed, 1260 s
   PASS  gatesim      24 of 24 items passed, 2270 s
   PASS  drc          3 of 3 items passed, 2640 s
   PASS  mutants      2 of 2 items passed, 2890 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS epdcch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(an excerpt: every one of the 29 checks passed). With ``--release``: ``SIGNOFF PASS epdcch: 29 passed``, the
same figures. The own checks on the same layout:

.. code-block:: text

   scan shift: PASS, 64 chains of up to 310 flops shifted for 374 cycles
   xcheck: PASS, no control output unknown after reset
   clock tree: PASS, clk within 350.0 ps and 80.0 ps skew at every corner
   vt share: PASS, 3902 of 101323 cells SLVT (3.9%, at most 25%)
   scan chains: PASS, 64 chains of 246 to 310 flops
   banned cells: PASS, no banned instance among 748580
   floorplan: PASS, utilization, keep-outs, pin sides, macro orientation, chains and layers
   signoff: every step passed

The flow's stages gave the figures of r8 and r9 (SS setup 65.6 ps and FF hold 11.3 ps in the flow's own timing),
and the routed DEF is byte for byte the DEF of r8 and r9 (SHA-256 ``ce8e441f9903a81b...``). ``make picture`` and
``make cell-account`` rewrote ``doc/floorplan.png``, ``doc/layout.png`` and ``doc/cell_account.inc``, and the
checkout stayed unmodified.

ECO level
---------

.. code-block:: text

   kit update: PASS, 77 banned cells, 231 cell groups removed, capacitance terms raised: 1807 in the rules, 4 in setRC, 0 in the LEF
   eco: 0 banned instances
   eco: before, setup 54.7 ps, hold 12.1 ps, 0 slew or load breaks
   eco: 0 cells added, 0 resized, 0 moved, 0 removed
   eco: 0 markers left, 0 antenna violations
   eco: after, setup 54.7 ps, hold 12.1 ps, 0 slew or load breaks

   PASS  frozen       4 of 4 items passed, 238 s
   PASS  bench        16 of 16 items passed, 679 s
   PASS  gatesim      24 of 24 items passed, 2083 s
   PASS  drc          3 of 3 items passed, 2732 s
   PASS  mutants      2 of 2 items passed, 2852 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS epdcch_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

(an excerpt: every one of the 30 checks passed). The ECO stage found nothing to change, as in e1 and r9, and the
ECO level's routed DEF has the same bytes as the frozen level's. Its own checks (scan shift, X check, clock tree,
SLVT share, scan chains, banned cells, macro places: "20 macros of build/epdcch_eco/final.def at the places and
orientations of build/epdcch/final.def") all passed, and ``make signoff`` ended with "signoff: both levels passed
every step". With ``--release``: ``SIGNOFF PASS epdcch_eco: 30 passed``, the same figures and the same four
survivors.

Bench, gate-level runs, coverage and mutants
--------------------------------------------

Both levels ran the twelve runs of the design description, which hold all fourteen tests (``config,settings``
and ``beams,sharing`` are the joined runs), in the bench and on both gate-level netlists:

.. code-block:: text

   bench:    12 runs, BENCH PASS each; 7.8 s of simulation for all twelve (at most 40 s)
   gatesim:  synthesized and routed netlist, every run from seed1, seed2, seed3 and all ones: 24 of 24 at each level

``sharing`` and ``settings`` therefore ran on the gate-level netlists of a whole sign-off for the first time, and
passed. The figures are those of the bench before the change: ``bench_map_cycles`` 6,113,
``bench_map_cycles_distributed`` 6,192 and ``bench_grant_latency`` 9.

.. list-table::
   :header-rows: 1

   * - Figure
     - r9 (89d99bc, with the extra bench)
     - r10 (0c15afd), both levels
   * - Lines
     - 99.89% (1,817 of 1,819)
     - 99.89% (1,817 of 1,819)
   * - Branches
     - 99.70% (660 of 662)
     - 99.70% (660 of 662)
   * - Mutants, all
     - 29 of 30, 3 others proved equivalent
     - 29 of 30 (96.7%), 3 others proved equivalent
   * - Mutants, control
     - 17 of 20, 1 set aside
     - 17 of 20 (85%), 1 set aside by rule and redrawn (99)
   * - Survivors
     - 4, 94, 101, 106
     - 4, 94, 101, 106

The lines not covered are ``rtl/epd_mapper_walk_symbol.sv`` 196 and 197, and the branches ``rtl/epd_hash_engine.sv``
198 (else) and ``rtl/epd_mapper_walk_symbol.sv`` 196 (case), as in r8 and r9. Coverage and the mutant checks now
count the design's own bench alone, and reach the same figures as the design's bench and the extra bench did
together. The survivors are the same four mutants, by place and change, as in r8 and r9; run m1 ("Run m1: the four
mutant survivors") works each through, so there is no new survivor to work through.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r8 and e1 (f5e2995)
     - r10 (0c15afd)
   * - Setup, func SS, frozen / ECO
     - +65.7 / +62.2 ps
     - +65.7 / +62.2 ps
   * - Hold, FF, frozen / ECO
     - +11.3 / +11.4 ps
     - +11.3 / +11.4 ps
   * - Placed cells, cell area
     - 101,323, 14,158.8 um2
     - 101,323, 14,158.8 um2
   * - Power, frozen / ECO (estimates)
     - 89.6 / 89.8 mW
     - 89.6 / 89.8 mW
   * - Routed DEF
     - ``ce8e441f...``
     - the same bytes
   * - Verdicts, frozen / ECO
     - PASS (27 passed) / PASS (28 passed)
     - PASS (29 passed) / PASS (30 passed)

r10 counts two checks more at each level than r8: ``lock`` (the locked limits stood beside the checkout) and
``record`` (r8 ran with ``--record``). ``record`` passed 19 of 19 at each level, so no recorded figure moved and
``runs/signoff.csv`` is not renewed. The SRAM views are typical only, so paths through the memories, the power and
the IR drop are estimates, as sign-off notes.

CI
--

``.ci/run`` on a clean clone of cf52f15 (0c15afd with this record and the README), with an empty ``HOME`` and
nothing else running on the machine: 7 passed, 0 failed, in 626 s (10 minutes; 843 s on 75a680b in run b1). Sign-off's
lock, design, bench, coverage and mutant checks take most of it (``lock`` not applicable without the locked limits
beside the clone; bench 78 s, coverage 534 s, mutants 603 s from its start); the model's self-test (20 s), the flow
through global placement (158 s), the floorplan's bad case (1 s), the early check of each level (142 s and 146 s)
and the kit update (66 s) run beside it. CI drew the same four mutant survivors as r10.
