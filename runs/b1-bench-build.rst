Run b1: the testbench's build time, and every test in the bench's twelve runs
=============================================================================

Release 1.0.1 (commit 89d99bc) spent most of its CI time building the testbench, and ran ``sharing`` and ``settings``
only as an extra bench. Run b1 finds where the compiler's time went, measures the build before and after the
testbench was restructured, and compares every test's log before and after. The RTL, the constraints and the flow
are unchanged.

- Before: commit 199dd64 (the testbench of release 1.0.1).
- After: commit b5c25be (the restructured testbench) and 75a680b (``sharing`` and ``settings`` joined into the runs
  of ``design.json``, the extra bench removed).

What was run
------------

Every build below is the sign-off's own: the ``verilator --timing ... --cc --main --exe --output-groups 4
--output-split-cfuncs 1000`` command of its bench check, then ``make -f Vbench.mk -j 4 OPT_FAST=-O1
OPT_GLOBAL=-O1``, on this machine (15 cores at 2.0 GHz), with nothing else running unless stated. The time of each
translation unit was taken by a timing wrapper given to that ``make`` as ``OBJCACHE``, on copies of the generated
C++ of both builds; the wrapper is a measuring aid and is not part of any build.

- Before: ``signoff run signoff/epdcch.toml --only bench`` on a clean clone of 199dd64; then the per-unit timing
  on a copy of its generated C++.
- After: the same build of the working tree at b5c25be, run alone for the per-unit timing, and ``signoff run
  --only design,bench,gatesim`` at both levels on 75a680b (beside each other) with the routed netlists of run r9.

Where the time went
-------------------

The generated C++ of the old bench was read function by function.

- ``Vbench_epdcch_tb__0.cpp``, 13.3 MB, held one function of 188,423 lines:
  ``_eval_initial__TOP__epdcch_tb__Vtiming__2__1``, the coroutine of the main initial block. The main block chose
  the test in one ``case`` statement, and Verilator inlines every task and function of a module into its caller,
  so all thirteen tests and everything they call stood in that one statement: 121 inlined copies of
  ``u_core.request``, 78 of ``u_core.close``, 15 of ``u_core.write_beam``, 168 of ``u_ring.wait_op``, 125 of
  ``u_ring.post``, 92 of ``u_ring.read`` and so on. Each copy brings its own locals, declared at the top of the
  coroutine: 8,030 local declarations and 432 ``co_await`` points in one function, so every local is a candidate
  for the coroutine frame across every suspension point.
- ``--output-split-cfuncs 1000`` splits a function only between its top-level statements. The ``case`` was one
  statement, so the coroutine was not split, and ``--output-groups 4`` had to give the file a translation unit of
  its own.
- That unit took 830 s of the 836 s that the compile took at ``-j 4``; the other 15 units took 107 s together.

The fix follows from this. Each test now has an initial block of its own that waits for its part of the run
(``tb/epdcch_tb.sv``, section PARTS and TESTS), so each test is a coroutine of its own, and its top-level
statements can be split. The first build of that form did not compile: where Verilator split a test at a
``fork ... join``, the fork's synchronization variable was declared in one piece and used in the next
(``'__Vfork_19__sync' was not declared in this scope``). The three ``fork ... join`` of the tests now stand inside
an ``if`` on ``part``, so each stays one statement. After the change the largest function of the bench is
16,994 lines (a piece of the stalls test), 205 coroutines hold 675 suspension points, and the largest generated
file is 1.9 MB.

Build times
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Measured alone
     - Before (199dd64)
     - After (b5c25be)
   * - Verilator
     - 13.7 s
     - 13.6 s
   * - C++ compile, ``-j 4``, wall
     - 836.5 s
     - 50.1 s
   * - Largest translation unit
     - 830.2 s (``Vbench_epdcch_tb__0.cpp``)
     - 42.5 s (``Vbench_vm_classes_0.cpp``)
   * - Compile time of all units
     - 937 s (16 units)
     - 186 s (13 units)
   * - Sign-off bench check (build and twelve runs)
     - 830 s (``--only bench``, alone)
     - 83 s and 61 s after the design check, both levels side by side (75a680b)

Sign-off builds the bench several times in a whole run (bench, coverage with its own options, mutants, and the
gate-level bench per netlist), and CI builds it for the bench, coverage and mutant checks, so each of those builds
drops from about 14 minutes to about one.

Logs before and after
---------------------

``scripts/compare_bench_logs.py BEFORE AFTER`` compares every part of every run after with the run of that test and
seed alone before: the same lines in the same order (configuration, notes, errors, the three ``summary:`` lines
with every count, ``FIGURE map_cycles`` and ``map_cycles_distributed``), time stamps moved by one constant, the
run's ``FIGURE grant_latency`` equal to the largest of its parts' before, ``BENCH PASS`` both times, and every test
before in exactly one part after. Before: the twelve run logs of the ``--only bench`` run on 199dd64, plus
``+test=sharing`` and ``+test=settings`` run with the same binary and the same command line as sign-off's runs.
After: the twelve run logs of the sign-off bench check on 75a680b.

.. code-block:: text

   same beams,sharing: part beams, 9 lines, time stamps moved by 0 ps
   same beams,sharing: part sharing, 30 lines, time stamps moved by 30580000 ps
   same centre: part centre, 8 lines, time stamps moved by 0 ps
   same codedbits: part codedbits, 12 lines, time stamps moved by 0 ps
   same config,settings: part config, 16 lines, time stamps moved by 0 ps
   same config,settings: part settings, 35 lines, time stamps moved by 0 ps
   same hash: part hash, 8 lines, time stamps moved by 0 ps
   same levels: part levels, 8 lines, time stamps moved by 0 ps
   same reset_core: part reset_core, 9 lines, time stamps moved by 0 ps
   same reset_ring: part reset_ring, 12 lines, time stamps moved by 0 ps
   same ring: part ring, 12 lines, time stamps moved by 0 ps
   same stalls,seed=2: part stalls,seed=2, 8 lines, time stamps moved by 0 ps
   same stalls: part stalls, 8 lines, time stamps moved by 0 ps
   same workload: part workload, 10 lines, time stamps moved by 0 ps
   compare: 14 tests before, 12 runs after, 0 differences

Every figure is therefore as before: ``map_cycles`` 6,113, ``map_cycles_distributed`` 6,192 and
``grant_latency`` 9 in every run. The second part of ``beams,sharing`` starts 30.58 us into the run (eleven
periods of 2.78 us, at which both clocks stand as at time 0), and its one time-stamped note moves by exactly that;
the other joined part, settings, prints no time stamp. The bench prints no count of checks made, so the checks
counted are compared through the ``summary:`` lines (requests, closes, grants, blocks by reason, mapped subframes,
REs, beats, weight words, ring frames, reads and writes, latencies), which are equal for every test. Sign-off's
bench check passed 16 of 16 items before and after.

The comparison was seen to fail on bad input: with one count of the sharing part changed (368 requests to 367) it
reported ``DIFF beams,sharing: part sharing differs at line 28 of 30`` and exited 1, and with the hash run's log
removed it reported ``DIFF hash: stands in 0 parts after, not one``.

Gate-level runs
---------------

``sharing`` and ``settings`` had not run on a gate-level netlist before. With the routed netlists of run r9 (the
released layouts; r9's routed DEF is byte for byte that of r8), ``signoff run --only design,bench,gatesim`` on
75a680b passed at both levels:

.. code-block:: text

   epdcch:     PASS design 14 of 14, PASS bench 16 of 16, PASS gatesim 24 of 24
   epdcch_eco: PASS design 14 of 14, PASS bench 16 of 16, PASS gatesim 24 of 24

Gatesim runs each of the twelve runs on the synthesized and the routed netlist with three seeds and all-ones
start values; the joined runs took about 20 s each there. No run failed, so no finding was listed.

Simulated time
--------------

The joined runs take 61 us (``beams,sharing``) and 83 us (``config,settings``) of simulated time; every other run
is as before (29 to 76 us). The watchdog now counts 150 us from the start of each part. The twelve runs take about
15 s of wall time together at RTL, inside the bench's 40 seconds.
