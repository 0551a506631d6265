Run s1: streaming walk and the beam-slot count
==============================================

Cause
-----

The run ``workload`` of the testbench failed on its distributed subframe. All four carriers with every PRB pair
granted to distributed EPDCCHs mapped in 12,722 cycles against the limit of 7,000, while the localized subframe
took 6,229. The walker stepped one owner and one symbol at a time, and both lanes of a cycle had to be neighbouring
REs of that owner in that symbol. A distributed owner at aggregation level 2 holds one EREG of the pair, so it has
one RE in a symbol at most, and sixteen such owners fill a pair. A probe of the walk alone counted 209 to 213 cycles
for such a pair, against 66 for a full pair from start symbol 1.

Fix
---

Each owner is now a mask of its REs in the pass, and a pick stage takes the next two REs from the stream every
cycle, across symbols and from one owner into the next. Each lane computes its own bit index from two tables of the
carrier, built one symbol a cycle when the walk reaches the carrier. The passes for pairs that need more beams than
slots are kept (commit a1426b8).

.. list-table::
   :header-rows: 1

   * - Figure (bench, run ``workload``)
     - Before (5424123)
     - After (a1426b8)
   * - ``map_cycles`` (localized)
     - 6,229
     - 6,048
   * - ``map_cycles_distributed``
     - 12,722
     - 6,192
   * - ``grant_latency``
     - 9
     - 9
   * - Cells after synthesis
     - 71,933
     - 81,111

The walker grew from about 5,800 to 14,300 cells, most of it in the owner masks, the tables and the second lane.

Beam slots
----------

The slot count was then set from the cell count of the new RTL. Each count is from synthesis of a1426b8 with only
the default of ``NUM_BEAM_SLOTS`` changed.

.. list-table::
   :header-rows: 1

   * - ``NUM_BEAM_SLOTS``
     - Cells
     - Registers
     - Cell area (um2)
     - ``map_cycles``
     - ``map_cycles_distributed``
   * - 2
     - 77,781
     - 19,633
     - 22,668
     - 6,113
     - 6,192
   * - 4
     - 81,111
     - 20,691
     - 23,141
     - 6,048
     - 6,192
   * - 8
     - 85,062
     - 22,807
     - 23,987
     - not run
     - not run

Two slots come nearest 50,000 cells, and every bench run passes there, so the parameter is set to 2 (commit
00392d6). No setting reaches the plan's 50,000. The walker's unit bench also passes at 2, 3, 4 and 8 slots, and at
3 slots its case with both distributed sets on one pair (four port beams) takes 7,030 cycles, which the top-level
bench does not cover.

Not checked here: placement and timing of the new walker, which the routed runs record.
