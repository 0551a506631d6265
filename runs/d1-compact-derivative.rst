Run d1: the compact derivative
==============================

The compact derivative ``epdcch_compact`` is a new layout of the frozen RTL on the updated kit, in a die of 38,900
to 39,500 um2 at 1.25:1 to 1.35:1, with every port on its released edge and in its released order. Run d1 built it
with the stage scripts of the released levels and the settings of ``flow/levels/epdcch_compact.tcl``, in three
layouts that differ in their settings, and signed off the third. The plan's section Compact derivative gives the
outline, the pin spans and the grid that came out of it.

What ran
--------

* ``make timing cell-account LEVEL=epdcch_compact THREADS=4`` for each layout, on commit 6e9d6aa's flow with the
  settings of the table below, then ``make signoff-level LEVEL=epdcch_compact THREADS=4`` on the third layout.
* Before them the frozen and ECO levels were rebuilt from the level files (``make gds kit-update eco``). The routed
  DEF of both came out byte for byte that of r8 to r10 (SHA-256 ``ce8e441f9903a81b...``), and ``make timing``
  of the frozen level read the hold of r8's sign-off at every corner.
* ``scripts/ir_estimate.tcl`` on the placed design of each candidate grid, ``make equiv LEVEL=epdcch_compact``
  on the restitched netlist, and ``scripts/hold_analysis.tcl`` with ``scripts/hold_analysis.py`` on the signed-off
  layout, with the flow's extraction and the restitched chain order as inputs.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Settings
     - Hold buffers
     - Placed cells
     - Setup SS (ps)
     - Hold FF / TT / SS (ps)
   * - Release 1.0 (r10)
     - stitch by location; hold margins 5, 10, 10, 5 ps
     - 17,306
     - 101,323
     - +65.7
     - +11.3 / +18.4 / +30.8
   * - d1a
     - compact outline and pins; stitch again by tree leaf; release 1.0's hold margins
     - 6,074
     - 89,722
     - +50.5
     - +12.3 / +19.3 / +34.5
   * - d1b
     - as d1a, with hold margins 0, 0, 3, 3 ps and no shift hold check on D pins between the clocks
     - 3,666
     - 87,240
     - +54.5
     - +8.1 / +14.2 / +27.7
   * - d1
     - as d1b, with M5 straps on 4.32 um
     - 3,659
     - 87,330
     - +45.9
     - +7.6 / +14.2 / +26.8

The hold margins are those of the clock tree, global route, the hold stage at FF and the repair stage at SS. The
figures of d1a and d1b are the flow's final timing (``make timing``), those of d1 sign-off's, which read the same to
0.7 ps at every corner.

Floorplan and global route
--------------------------

The outline at 65% of the first synthesis's 24,388 um2 is a core of 220.32 x 170.64 um and a die of 224.64 x
174.96 um (39,303.0 um2, 1.28:1). The macro rows and channels are release 1.0's, which leaves a north gap of
31.7 um and a logic band of 86.6 um. The global placer raised its target density from 0.6 to 0.67, the least that
holds the cells, and the detailed placement read +64.8 ps of setup with ideal clocks.

.. code-block:: text

   pins: west edge, 237 pins over 46.96 to 126.44 um (released 46.96 to 144.78), M4 155 pins on 1657 free tracks (10.69 a pin), M6 82 pins on 1074 free tracks (13.10 a pin)
   pins: east edge, 1062 pins over 46.48 to 128.46 um (released 46.48 to 146.80), M4 672 pins on 1709 free tracks (2.54 a pin), M6 390 pins on 1101 free tracks (2.82 a pin)
   pins: north edge, 104 pins over 106.76 to 130.38 um (released 106.76 to 130.38), M5 61 pins on 463 free tracks (7.59 a pin), M7 43 pins on 347 free tracks (8.07 a pin)
   pins: south edge, 129 pins over 81.61 to 136.16 um (released 81.61 to 161.00), M5 77 pins on 1037 free tracks (13.47 a pin), M7 52 pins on 795 free tracks (15.29 a pin)

Global route left no overflow. Five gcell edges of the first pass and four of the incremental pass went over the
adjusted capacity, which keeps a quarter of each layer back, and all had free tracks (GRT-9010). The detailed route
left 0 markers in every layout.

``make congestion-map LEVEL=epdcch_compact`` (``scripts/congestion_map.tcl`` and ``.py``) reads the route guides
of d1's global-routed database and sets each layer's guide demand against the tracks that supply wires and SRAM
obstructions leave, less the quarter held back, on tiles of 10 x 10 gcells (5.7 um). On M3 to M7 its tile usage
follows the router's own gcell grid with a correlation of 0.99 or more (0.92 on M2, where the router also charges
pin access). The map is ``doc/compact_congestion.png``.

.. list-table::
   :header-rows: 1

   * - Region
     - Worst tile
     - Mean usage
     - Cell utilization
   * - Occupancy check and update (``u_alloc.u_check``)
     - 88% (M4)
     - 58%
     - 59%
   * - Occupancy banks
     - 65% (M6)
     - 40%
     - 61%
   * - Candidate masks (``u_alloc.u_mask``)
     - 61% (M6)
     - 47%
     - 56%
   * - Lane sums, lane 0 and lane 1
     - 68% and 64%
     - 39%
     - 57% and 58%
   * - Beam slots' read muxes (``u_precoder.u_stage_weights``)
     - 64% (M6)
     - 41%
     - 61%

No tile is over 100% on any layer, and the median tile uses 33% (90th percentile 53%). The ten hottest tiles lie
in two places: a band at x 34 to 68 um and y 74 to 86 um, where the allocator checks the eight candidate masks
against the occupancy view and writes back to the view and all eight banks (M4 at 83% to 88%, cells at 53% to 59%
of the free area), and M6 over the coded-bit memory ``u_mapper.g_buffer[3]``, which 53 mapper nets cross. Every
gcell edge that the router reported over its adjusted capacity lies in the first band (tiles of rank 2, 3 and 9).
The names of the cells that synthesis left without a hierarchy are taken from the module that most of their loads
belong to, so the units of the table are partly inferred.

Power grid
----------

``scripts/ir_estimate.tcl`` times the placed design at TT with an input activity of 0.2, which gives 157 mW
with the SRAMs' own Liberty power, and feeds the grid at the M9 pins. It compares grids and is not the sign-off
figure. At release 1.0's pitches the compact placement read 4.04% and 4.08% against 3.98% and 3.46% on the released
placement, with the worst cells in the band below the north-west memories. A closer mesh (8.64 um) changed nothing,
while M5 straps 4.32 um apart brought the drop to 3.51% and 3.47%; M6 at 4.32 um as well gave 3.28% and 3.62%,
which does not pay for the M6 tracks that it takes. Sign-off's ``ir`` on d1: see Sign-off.

Scan chains and hold
--------------------

.. code-block:: text

   scan restitch: before, 11445 of 19569 links join two leaves
   scan restitch: after, 743 of 19569 links join two leaves; 53 buffers left driving nothing removed

The equivalence of the restitched netlist (``cts_stitch.v``) with the RTL ended EQUIVALENT, register by register,
with ``scan_en`` held at 0 (4 minutes).

The hold analysis of the signed-off layout sorts the 3,659 hold buffers by the pins that each chain of buffers
drives, beside run h1's estimate for a layout with the reorder, a 3 ps target and the SRAM inputs at the common
target:

.. list-table::
   :header-rows: 1

   * - Chains ending on
     - Release 1.0 (h1)
     - h1's estimate
     - d1
   * - scan inputs (SI)
     - 12,010
     - about 660
     - 569
   * - functional D pins
     - 2,343
     - 1,346 less the crossings
     - 1,320
   * - SRAM inputs
     - 1,243
     - about 690
     - 1,249
   * - logic
     - 1,541
     - 332
     - 510
   * - several kinds
     - 169
     - 83
     - 11
   * - total
     - 17,306
     - about 3,100
     - 3,659

The estimate was wrong in two places. The SRAM inputs keep their own 20 ps of margin in d1, because the memories
still have typical views only, and h1 had counted on dropping it, which accounts for about 560 buffers. The D and
logic ends took about 150 more than h1 expected, on a layout whose cells stand about a third closer together than
those that h1 read. The shift exception took the D ends between the clocks out, as h1 proposed, and the SI ends
came out below its estimate.

The worst paths of d1 at sign-off:

.. code-block:: text

   setup SS_update  +45.9 ps  u_precoder.u_lane0.u_sums.g_group[3].group_q[17] -> u_precoder.u_lane0.u_data.g_group[3].group_q[28]
   hold  FF_update   +7.6 ps  u_mapper.u_writer.beat_data[33] -> u_mapper.u_writer.write_word[39]
   hold  FF_update   +8.3 ps  u_precoder.u_output.u_skid.g_group[14].group_q[5] -> u_precoder.u_output.u_head.g_group[14].group_q[5]

The setup paths are the precoder's lane sums into its data registers, as in release 1.0, and the hold paths are
short register-to-register hops in the mapper's writer and the precoder's output buffer, above the 3 ps target.

Sign-off
--------

The first whole sign-off of d1 (``make signoff-level LEVEL=epdcch_compact``) was stopped after 70 minutes. Its
shift-mode timing sessions were still reading the exception, then written as ``-from`` one clock ``-through``
the 19,633 D pins ``-to`` the other: the SS session had written 4,839 of about 157,000 pulse-width lines in an
hour, against 6 minutes for a whole func session. The exception now names the D pins of each clock's flops by
instance-name lists and cuts hold from the other clock to them, which covers the same paths. The layout rebuilt
with it is byte for byte d1's (routed DEF SHA-256 ``69938e2da2346d83...``), with the same flow timing.

``signoff run signoff/epdcch_compact.toml --only timing`` on that layout, beside a first start of the release
run (stopped, see r11):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 1285 s
   PASS  electrical   13 of 13 items passed, 1285 s
   PASS  slack        36 of 36 items passed, 1289 s
   PASS  corners      17 of 17 items passed, 1301 s
   PASS  exceptions   3 of 3 items passed, 3283 s
   PASS  constrained  19 of 19 items passed, 3283 s
   PASS  clocks       16 of 16 items passed, 3284 s
   PASS  sdc          23 of 23 items passed, 3286 s
   figures: period_ns=1.111 setup_slack_ns=0.045923 hold_slack_ns=0.007639 timed_endpoints=84022 exceptions=13 excepted_endpoints=3257 max_delays_ns=1.111

The slack reports of that run give setup +45.9 ps at SS_update, +185.9 at TT_update and +254.0 at FF_update,
and hold +7.6, +14.2 and +26.8 ps at FF_update, TT_update and SS_update in both modes, within 0.7 ps of the
flow's final timing. The own checks of the level, run by hand on the same layout (``make check-... LEVEL=epdcch_compact``):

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

A ``record`` check of the level fails until ``runs/signoff.csv`` has its rows ("runs/signoff.csv
has no row for epdcch_compact: run once with --record"), so the release run records them. The whole sign-off of
the level is that of the release run r11 ("Run r11: release 1.1").

Run d2
------

Run d2 is the compact level's first whole sign-off: ``make signoff-level LEVEL=epdcch_compact THREADS=6
SIGNOFF_FLAGS=--record`` in the working build at b9aceda, whose flow, constraints and limits are those of the
release commit d6e6a62 (the commits between them add records, the congestion map and its make target). The frozen
level's build was copied from the clean checkout of the release run r11 (routed DEF ``ce8e441f...``), since the
compact level places its pins from that DEF and ``make signoff-level`` of the compact level alone does not build
it (a first start without it stopped at "No rule to make target 'build/epdcch/final.def'"). It ran beside r11,
from 03:28 to 05:36 on 2026-12-24.

The flow rebuilt the layout byte for byte (routed DEF SHA-256 ``69938e2da2346d83...``), with the flow's final
timing of d1 (func SS_update setup +45.9 ps, hold FF_update +7.6 ps). ``signoff run
signoff/epdcch_compact.toml --record``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       2 of 2 items passed, 455 s
   PASS  lvs          7 of 7 items passed, 596 s
   PASS  slack        36 of 36 items passed, 2792 s
   PASS  ir           2 of 2 items passed, 2958 s
   PASS  routing      6 of 6 items passed, 3232 s
   PASS  coverage     8 of 8 items passed, 3488 s
   PASS  gatesim      24 of 24 items passed, 4457 s
   PASS  sdc          23 of 23 items passed, 5038 s
   PASS  drc          3 of 3 items passed, 5446 s
   PASS  mutants      2 of 2 items passed, 5805 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS epdcch_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

(an excerpt: every one of the 29 checks passed; the others were size, placement, structure, design, equiv,
grid, crossings, macros, bench, power, parasitics, electrical, corners, rtl, exceptions, clocks and
constrained). Items read from the report:

.. code-block:: text

   ir      drop/VDD  0.80071 % (at most 2.5), 5.6 mV at u_alloc.u_record.macro[1].u_sram.u_macro (72.512, 140.304)
   ir      drop/VSS  1.2574 % (at most 2.5), 8.8 mV at u_alloc.u_record.macro[0].u_sram.u_macro (72.512, 161.616)
   power   total     89.72 mW on the run test=workload, mode func, corner TT_update
   drc     deck      ran 258 rules (on 83 of the die's 414 windows)
   lvs     opens     0 of 94067 nets open; shorts 0; ports: 0 of 1534 lack their label
   routing rules     0 violations; top_layer 0 nets above M7
   coverage          lines 99.89 % (1817 of 1819), branches 99.698 % (660 of 662)
   mutants           all 29 of 30 caught (3 proved equivalent); control 17 of 20 (1 set aside)

The worst cells of both rails stand at the record memories in the west half of the north row, as the estimate
placed them. Release 1.0's layout reads 1.29% on ``VDD`` and 1.37% on ``VSS`` at the frozen level of r11, so
the compact grid keeps the drop below release 1.0's. The mutant survivors of this draw are 4, 94, 102 and 107:
102 is ``!shape_distributed`` in the walker's beam sharing and 107 the walker's settings load, the changes that
r8 to r10 numbered 101 and 106 (run m1), so there is no new survivor. The own checks of the level, after the
sign-off run:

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
   signoff: every step passed

``--record`` wrote the level's 17 figures to ``runs/signoff.csv`` (setup 0.045923 ns, hold 0.007639 ns, power
89.7183 mW, cell area 13,284.6 um2, wire length 597,595 um, die 39,303 um2 at 1.28395:1). ``make cell-account``
rewrote ``doc/compact_cell_account.inc`` with the same bytes.
