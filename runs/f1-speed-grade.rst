Run f1: the 1 GHz speed grade, first layouts and closure
========================================================

The speed grade ``epdcch_fast`` runs the core clock at 1,000 ps at ``SS_update`` on the updated kit, in the
released outline with every signal pin at its released layer, box and place. The plan's section 1 GHz speed grade
gives the targets; ``signoff/epdcch_fast.limits.toml`` holds the limits. This record gives where the time goes at
1 GHz before any fix, the means taken in the plan's order with their gains, the grid, and the layout that went to
sign-off.

What ran
--------

* ``scripts/slack_classes.tcl`` (setup at ``SS_update`` in the functional mode with the level's constraints,
  ``func.sdc`` then ``func_fast.sdc``): every endpoint of ``clk`` with its worst path, counted by the endpoint's
  unit and by path class, the five worst paths of each failing class, the port groups' worst slack and the clock
  gates' enable paths. Before the clock tree it times ideal clocks on the placement's wire estimate; on a clock
  tree it times the propagated clocks; with a SPEF it times the extracted wires.
* The released routed layout: the ECO level's database and extraction from release run r11 (the released layout on
  the updated kit), timed at 1,000 ps.
* First placements of the frozen RTL at 1 GHz on the released floorplan and grid, each through the clock tree and
  global route with the stage scripts of the level on commit 909d489 at 3 or 4 threads, from three netlists:
  release 1.0's synthesis (at 900 MHz), synthesis at 1 GHz at the default effort (f1a, by ``make`` at 8 threads,
  routed to the end), and synthesis at 1 GHz at high effort (f1b).
* ``scripts/ir_estimate.tcl`` on the placed design of five grids (f1b's netlist).
* f1c and f1d: the level's layout by ``make LEVEL=epdcch_fast timing`` at its pinned 8 threads, on 909d489
  (f1c) and on 70a3332 (f1d, the pins written to the database unit). f1d went to the whole sign-off (run f2).

Where the time goes at 1 GHz
----------------------------

The released routed layout timed at 1,000 ps, before any fix:

.. code-block:: text

   slack classes: eco.odb, worst setup slack -56.3 ps, 857 of 40396 clk endpoints failing, tns -15152.4 ps
   worst slack by unit (endpoint's unit):
     ports            55.2 ps
     u_alloc         -31.0 ps
     u_hash          -23.2 ps
     u_mapper        -43.9 ps
     u_precoder      -56.3 ps
     u_ring          337.1 ps
   failing endpoints by unit:
     u_alloc           7  (register_to_register 7)
     u_hash            5  (macro_to_register 2, register_to_register 3)
     u_mapper         28  (register_to_register 28)
     u_precoder      817  (register_to_register 817)
   failing endpoints by class:
     macro_to_register           2
     register_to_register      855
   port groups, worst slack:  dci_in 22.4, gnt_in 42.9, dci_out 55.2, cb_out 83.4, re_in 109.0,
     gnt_out 112.4, re_out 118.8, bw_out 136.6, cb_in 210.5, bw_in 272.6 ps
   clock-gate enables: 170 timed, 0 failing, worst 77.4 ps

(an excerpt of the summary, port groups on one line). No input, output, register-to-macro or clock-gate enable path
fails: the port shares, 111 ps smaller than at 900 MHz, still hold on this layout, the tightest being the dci
inputs (+22.4 ps).

The five worst register-to-register paths, read: all five run from a lane's signed sums (``u_sums``) to its data
register (``u_data``) through the scaling by 1/sqrt(2) in ``epd_precoder_scale``: a constant product written as
``*``, which synthesis built for 900 MHz as a tree of full adders (``FAx1``) with a carry chain at its end, 13 full
adders deep on the worst path (1,297.7 ps arrival). The launch register stands 52.7 ps later in the clock tree than
the capture register on that path. The two macro-to-register paths run from a context memory's read data
(240 ps after its clock) into the hash's product register through six full adders. The 817 failing endpoints of
the precoder are the same structure in all 16 lanes' scaling.

So the count, not the worst path, says that one cone of one unit holds 95% of the failing endpoints, that the
ports and clock gates hold, and that macro paths do not limit: the first mean, a faster adder structure in the
precoder's scaling, addresses nearly all of it.

First placement at 1 GHz, and the means
---------------------------------------

.. list-table:: Worst setup slack at ``SS_update`` (ps) by stage; endpoints failing
   :header-rows: 1

   * - Layout
     - Netlist
     - Placed (ideal clocks)
     - Clock tree
     - Global route
     - Routed, flow's final timing
   * - released netlist
     - release 1.0's synthesis (900 MHz), released grid
     - +68.2, 0 failing
     - +21.5, 0 failing
     - +24.8
     - not routed
   * - f1a
     - synthesis at 1 GHz, default effort, released grid
     - +79.3
     - +2.4
     - +18.0
     - +27.2, hold FF +3.6
   * - f1b
     - synthesis at 1 GHz, high effort, released grid
     - +95.7
     - +29.1, 0 failing
     - +37.9
     - not routed
   * - f1c
     - as f1b, M5 and M6 straps on 4.32 um
     - +95.3
     - +35.0
     - +46.7
     - +50.5, hold FF +6.4
   * - f1d
     - as f1c, pins written to the database unit (70a3332)
     - +42.0
     - +4.8
     - +17.8
     - +30.1, hold FF +4.1 / TT +12.1 / SS +24.0

The placement repairs timing at the placement's estimate with ideal clocks, so no endpoint fails there in any
layout; the clock tree and the routes take 40 to 70 ps of that back. Slack by unit on the clock tree (propagated
clocks, placement's wires):

.. code-block:: text

   unit          released netlist   f1b (1 GHz, high effort)
   u_precoder         21.5               66.1
   u_alloc            26.8               29.5   (gnt_ready input into u_alloc.ready)
   u_mapper           35.4               75.7
   u_hash             42.5               54.0
   ports              73.7              111.2

1. Synthesis at the 1 GHz clock. The synthesis tool chooses the form of a sum or product from the clock, its
   effort and the library; none of its options names an adder form, and the RTL writes the scaling as ``*`` and
   ``+``, so the tool's own adder construction applies and no hand-written adder needs rebuilding. At 1 GHz and
   high effort its estimate lists the scaling's sums as built for speed, and the precoder's worst slack on the
   clock tree went from +21.5 ps (released netlist) to +66.1 ps; the worst endpoint of the block moved to the
   allocator's ``gnt_ready`` input path (+29.5 ps). At the default effort the 1 GHz netlist read +2.4 ps on the
   clock tree and +18.0 ps at global route, no better than the released netlist; high effort (``set synth_effort
   high`` in the level's settings) is taken. Synthesis: 78,596 cells at high effort (77,744 released), 19,633
   registers in both.
2. SLVT cells and sizing: not taken beyond the repair stages' own sizing. After mean 1 no endpoint fails at the
   clock tree or at global route, so SLVT on the critical cones would add leakage for no failing path; the SLVT
   share of the signed-off layout is sign-off's and the own check's figure (run f2).
3. Floorplan: not taken. Macro paths fail only on the released layout (2 endpoints, -11.6 ps) and not after mean 1;
   the macros keep the released places, which the floorplan gives from the released outline.
4. RTL changes: not taken. The level is built from the frozen RTL; no register moved, so no sequential proof was
   needed (design review row F4).

No violation remained to burn down by class: f1d ends with 0 failing endpoints (``scripts/slack_classes.tcl`` on
its extraction: worst by unit precoder +30.1, mapper +37.5, allocator +52.2, hash +53.0, ports +104.3 ps; dci
inputs +58.5 ps; clock-gate enables +102.5 ps).

f1c and f1d differ only in 627 pin boxes by 1 nm, which moved the global placement, and they read 20 ps apart
at the end. That spread is the flow's sensitivity to its input, not a trend; the released layout rebuilds byte for
byte from the same inputs (r11), so the signed-off figures repeat.

Grid
----

The released layout's sign-off drop is 1.29% (VDD) and 1.37% (VSS) at 900 MHz; with 11% more current at 1 GHz the
grid is to hold 1.24% per rail (design review row F1). Sign-off's drop peaks at an SRAM (at the record memories in
release 1.0 and in the compact level), whose current enters the macro's M4 supply stripes, its M5 straps and the
core's M6 straps that cross it. ``scripts/ir_estimate.tcl`` times the placed design at TT with an input activity of
0.2 and feeds the grid at the M9 pins; it compares grids and is not the sign-off figure. Its drop at the SRAMs and
at the worst cell (mV, VDD / VSS):

.. list-table::
   :header-rows: 1

   * - Grid (M5 / M6 strap pitch, um; mesh 10.8 um)
     - At the SRAMs
     - At the worst cell
   * - 5.4 / 5.4 (released)
     - 14.7 / 10.9
     - 26.9 / 28.8
   * - 4.32 / 5.4 (the compact level's)
     - 10.8 / 10.5
     - 22.6 / 22.3
   * - 5.4 / 4.32
     - 5.9 / 5.7
     - 26.7 / 25.3
   * - 4.32 / 4.32
     - 4.6 / 5.3
     - 25.4 / 23.1
   * - 3.24 / 4.32
     - 4.1 / 4.5
     - 20.2 / 20.4

The closer M6 straps halve the drop at the SRAMs, where sign-off's worst point lies; the closer M5 straps lower it
among the cells. M5 and M6 on 4.32 um are taken (f1c, f1d): the routes closed with 0 markers and setup gained at
global route. M5 on 3.24 um would take a third more M5 tracks for a small further gain. The mesh and its M9 supply
pins stay as released, so the supply pins are the released ones. Sign-off's ``ir`` on f1d is in run f2.

Hold buffers
------------

``scripts/hold_analysis.tcl`` and ``scripts/hold_analysis.py`` on f1d's routed database, its extraction and the
chains stitched again by clock-tree leaf (``scan_chains_tree.txt``), as in run d1: worst FF hold +4.12 ps in
``func``. The 3,737 hold buffers by the pins that their chains end on, beside the compact level's 3,659 (run d1):

.. list-table::
   :header-rows: 1

   * - Chains ending on
     - ``epdcch_fast`` (f1d)
     - ``epdcch_compact`` (d1)
   * - scan inputs (SI)
     - 462
     - 569
   * - D pins
     - 1,276
     - 1,320
   * - SRAM inputs
     - 1,556
     - 1,249
   * - other logic
     - 434
     - 510
   * - several kinds
     - 9
     - 11
   * - total
     - 3,737
     - 3,659

The SRAM inputs keep their own 20 ps of margin at both levels, and take 307 buffers more here than in the compact
level; the cause of that difference was not analysed.
