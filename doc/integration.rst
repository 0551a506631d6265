Integration notes
=================

These notes are for the SoC team that places four copies of ``epdcch``. The ports, register map and behaviour are
in the interface specification (section Ports and the sections after it), and the floorplan, clocking and power
grid are in the plan (sections Floorplan, Clocks, resets and crossings, and Power grid).

We hand the block off at four levels. The frozen level ``epdcch`` is the layout of the frozen RTL on the
installed kit. The ECO level ``epdcch_eco`` is that layout after the kit-update ECO (plan, section Kit update),
checked for banned cells, repaired on the updated kit and routed again where it changed. These two have the same
outline, pins, macro places and supply pins, so either one can be placed in the SoC and swapped for the other. The
compact derivative ``epdcch_compact`` is a new layout of the same RTL on the updated kit in an outline 18% smaller,
with every port on its released edge and in its released order (section Compact derivative). The speed grade
``epdcch_fast`` is a new layout of the same RTL on the updated kit, closed at 1 GHz in the released outline and
pins (section 1 GHz speed grade).

Levels and databases
--------------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Item
     - Frozen level ``epdcch``
     - ECO level ``epdcch_eco``
     - Compact level ``epdcch_compact``
     - Speed grade ``epdcch_fast``
   * - Kit and corners
     - installed kit, SS, TT and FF
     - updated kit in ``build/kit_update`` (``make kit-update``), SS_update, TT_update and FF_update
     - the updated kit, SS_update, TT_update and FF_update
     - the updated kit, SS_update, TT_update and FF_update, at 1 GHz
   * - Router's database
     - ``build/epdcch/finish.odb``
     - ``build/epdcch_eco/eco.odb``
     - ``build/epdcch_compact/finish.odb``
     - ``build/epdcch_fast/finish.odb``
   * - OpenROAD database
     - ``build/epdcch/final.odb``, read from the DEF
     - none kept, the views' extraction reads the DEF
     - ``build/epdcch_compact/final.odb``, read from the DEF
     - ``build/epdcch_fast/final.odb``, read from the DEF
   * - DEF and netlist
     - ``build/epdcch/final.def``, ``final.v``
     - ``build/epdcch_eco/final.def``, ``final.v``
     - ``build/epdcch_compact/final.def``, ``final.v``
     - ``build/epdcch_fast/final.def``, ``final.v``
   * - GDS
     - ``build/epdcch/final.gds``
     - ``build/epdcch_eco/final.gds``
     - ``build/epdcch_compact/final.gds``
     - ``build/epdcch_fast/final.gds``
   * - Parasitics
     - ``build/epdcch/final.spef``
     - extracted by ``make views`` into the views
     - ``build/epdcch_compact/final.spef``
     - ``build/epdcch_fast/final.spef``
   * - Built by
     - ``make gds``, ``make build/epdcch/final.odb``, ``make timing``
     - ``make eco``
     - ``make gds timing LEVEL=epdcch_compact``, after ``make gds`` and ``make kit-update``
     - ``make gds timing LEVEL=epdcch_fast``, after ``make gds`` and ``make kit-update``
   * - Sign-off
     - ``make signoff-level``
     - ``make signoff-level LEVEL=epdcch_eco``
     - ``make signoff-level LEVEL=epdcch_compact``
     - ``make signoff-level LEVEL=epdcch_fast``

The frozen level stays rebuildable from the frozen RTL. ``make gds`` runs synthesis, every layout stage and the GDS
merge, and each stage runs again only when the content of its inputs has changed. The ECO level is not a layout of
its own but a script on the frozen one: ``make eco`` runs ``eco/eco.tcl`` on ``build/epdcch/finish.odb`` with the
updated kit, so a new frozen layout, a new kit or a changed script redoes it. Its sign-off holds the outline, ports,
pins and pin order to ``build/epdcch/final.odb``. ``make signoff`` signs off both levels, the frozen one first.

Every parasitic file that we hand off is OpenROAD's extraction, the one that sign-off makes. The router's own
extraction reads more capacitance, so the SPEF that the ECO's timing tables write
(``build/epdcch_eco/after/parasitics.spef``) is a flow figure and is not handed off.

Pins
----

Every pin stands at the edge of the outline, at the same place and on the same layer in both levels. The counts
are taken from the PINS section of each level's DEF.

.. list-table::
   :header-rows: 1
   :widths: 10 10 50 12 18

   * - Edge
     - Pins
     - Ports
     - Layers
     - Span
   * - west
     - 237
     - ``dci_*`` (32), ``gnt_*`` (51), ``cb_*`` (76), ``bw_*`` (78)
     - M4, M6
     - y 47.0 to 144.8 um
   * - east
     - 1,062
     - ``re_*``
     - M4, M6
     - y 46.5 to 146.8 um
   * - north
     - 104
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in_*`` (50), ``ring_out_*`` (50)
     - M5, M7
     - x 106.8 to 130.4 um
   * - south
     - 129
     - ``scan_en``, ``scan_in[63:0]``, ``scan_out[63:0]``
     - M5, M7
     - x 81.6 to 161.0 um

That makes 1,532 signal pins, every bit of every port. ``VDD`` and ``VSS`` are described under Power.

Clocks and resets
-----------------

* ``clk`` enters at the north edge centre. Its tree is built to at most 350 ps of insertion with at most 80 ps of
  skew, and the channel encoder's and front end's trees are balanced to the block's insertion at the shared root.
* ``ring_clk`` is asynchronous to ``clk``. Every crossing inside the block goes through a two-flop synchronizer or
  is qualified by one, and is bounded to one ``clk`` period.
* ``rst_n`` and ``ring_rst_n`` may be asserted and released at any time. Each is synchronized in its own domain and
  acts from the second edge of that domain's clock.

The insertion is the mean clock arrival at the block's registers, as sign-off measures it. We take it from the
timing-view sessions of ``make views`` (the ``views:`` lines of ``build/<level>/logs/views_<corner>.log``), on the
sign-off extraction with the functional constraints. "Behind BUFx2" has the budgets' driver BUFx2_ASAP7_75t_L on
the clock port, as sign-off times the block, and is the figure that the port budgets count from. "From the pin"
starts with an ideal edge at the port, as the timing views do.

.. list-table::
   :header-rows: 1

   * - Corner
     - Frozen, behind BUFx2
     - Frozen, from the pin
     - ECO, behind BUFx2
     - ECO, from the pin
   * - SS
     - 288.5 ps
     - 253.2 ps
     - 289.9 ps
     - 254.5 ps
   * - TT
     - 214.6 ps
     - 191.4 ps
     - 215.6 ps
     - 192.4 ps
   * - FF
     - 173.0 ps
     - 157.1 ps
     - 173.7 ps
     - 157.8 ps

The difference between the two columns of a level is the driver's own stage, which the SoC's last clock buffer
replaces. So the SoC balances the other trees to its own delay up to the ``clk`` pin plus the figure from the pin.
With the timing views loaded, the clock-tree arcs of ``clk`` give the earliest and latest arrival at the block's
registers for the slew that the SoC delivers. The ECO level's timing table (``build/epdcch_eco/after/timing.txt``,
column ``clk_ps``) reads 289.2, 214.7 and 172.8 ps behind BUFx2 on the router's extraction. ``ring_clk`` arrives
at 152.1, 110.3 and 87.1 ps behind BUFx2 in the frozen level and within 1 ps of that in the ECO level. The figures
are those of release 1.3's layouts (run r13).

Ports and budgets
-----------------

Every port is registered at the edge. The budgets below count from the mean clock arrival at the block's registers,
with a BUFx2_ASAP7_75t_L driver and a 5 fF load.

.. list-table::
   :header-rows: 1

   * - Link
     - Edge
     - Input
     - Output
   * - ``dci_*``
     - west
     - 600 ps
     - ``dci_ready`` 550 ps
   * - ``gnt_*``
     - west
     - ``gnt_ready`` 600 ps
     - 550 ps
   * - ``cb_*``
     - west
     - 500 ps
     - ``cb_ready`` 500 ps
   * - ``bw_*``
     - west
     - 450 ps
     - ``bw_ready`` 450 ps
   * - ``re_*``
     - east
     - ``re_ready`` 390 ps
     - 390 ps
   * - ``ring_in*``, ``ring_out*``
     - north
     - 8 ns on ``ring_clk``
     - 8 ns on ``ring_clk``
   * - ``scan_in``, ``scan_out``
     - south
     - 4 ns of 10 ns in shift
     - 4 ns of 10 ns in shift

Power
-----

``VDD`` and ``VSS`` are pins on M9 only. Each has 23 straps 1.6 um wide at a pitch of 10.8 um, running north to
south from y = 2.15 um to within 2.2 um of the north edge, with ``VSS`` from x = 3.36 um and ``VDD`` from
x = 6.56 um. The SoC feeds the block over these straps from its own grid, and must reach every one of them.

The static IR-drop requirement is 2.5% per rail for the whole hierarchy, from the SoC's supply to the block's
cells. The block measured 1.35% (9.5 mV at 0.7 V) on ``VSS`` and 1.29% (9.0 mV) on ``VDD`` at both levels in run
r13, fed at its M9 pins (record "Run r13: release 1.3"). That leaves 1.15% per rail (about 8.0 mV) to the SoC's grid
up to the block's pins.

The SRAMs' views carry no power, so sign-off counts 1.2 mW for each 256x64 memory and 0.7 mW for each other memory.
The block's power (88.7 mW at the frozen level and 88.9 mW at the ECO level in r13) and its drop are estimates until
the SRAMs have real figures.

What integration keeps
----------------------

* The outline, 248.4 um by 193.32 um, and every pin at its place and on its layer.
* The supply straps on M9 at their pitch. The abstract blocks M1 to M9 over the whole outline, so no SoC wire
  crosses the block.
* The budgets of the SDC files, the BUFx2_ASAP7_75t_L driver and the 5 fF load that they assume, and the insertion
  that the SoC's trees are balanced to.
* Each level with its own kit: the frozen views with the installed kit, and the ECO views with the updated kit.

Compact derivative
------------------

The compact derivative ``epdcch_compact`` is a third level for SoC floorplans that need a smaller block: a new
layout of the same frozen RTL on the updated kit, in an outline 18% smaller than the released levels'. Its ports
are those of the released levels, each on its released edge and in its released order along that edge, so the
SoC's wiring to the block keeps its order. The outline, the pin places and layers, and every cell change.
``make gds LEVEL=epdcch_compact`` builds it after ``make gds`` and ``make kit-update``, since its pins are placed
from the released DEF, and ``make views-level LEVEL=epdcch_compact`` writes its views with the updated kit's
corners (``epdcch_compact_SS_update.lib`` and so on). Its shift constraints are two files,
``epdcch_compact_shift.sdc`` and ``epdcch_compact_shift_scan_select.sdc``, read in that order.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Released levels
     - ``epdcch_compact``
   * - Outline
     - 248.4 x 193.32 um, 48,020.7 um2
     - 224.64 x 174.96 um, 39,303.0 um2
   * - West pins (237, M4 and M6)
     - y 47.0 to 144.8 um
     - y 47.0 to 126.4 um
   * - East pins (1,062, M4 and M6)
     - y 46.5 to 146.8 um, 624 on M4
     - y 46.5 to 128.5 um, 672 on M4
   * - North pins (104, M5 and M7)
     - x 106.8 to 130.4 um
     - x 106.8 to 130.4 um
   * - South pins (129, M5 and M7)
     - x 81.6 to 161.0 um
     - x 81.6 to 136.2 um
   * - ``VDD`` and ``VSS`` on M9
     - 23 straps each at 10.8 um
     - 20 (``VDD``, from x = 6.56 um) and 21 (``VSS``, from x = 3.36 um) at 10.8 um, y = 2.15 um to within
       2.15 um of the north edge
   * - ``clk`` insertion behind BUFx2, SS / TT / FF
     - 288.5 / 214.6 / 173.0 ps (frozen)
     - 285.0 / 215.7 / 176.3 ps at the updated corners
   * - ``clk`` insertion from the pin, SS / TT / FF
     - 253.2 / 191.4 / 157.1 ps (frozen)
     - 250.1 / 192.7 / 160.5 ps
   * - ``ring_clk`` insertion behind BUFx2, SS / TT / FF
     - 152.1 / 110.3 / 87.1 ps (frozen)
     - 152.4 / 111.1 / 87.5 ps

The insertion figures are the ``views:`` lines of ``make views-level LEVEL=epdcch_compact``, taken as for the
released levels (section Clocks and resets), on release 1.3's layouts. The SoC therefore balances its trees about
3 ps earlier at SS for the compact block than for the released one.

The grid keeps the released mesh of M7 straps (0.288 um) and M8 and M9 straps (1.6 um) on a 10.8 um pitch and the
M6 straps (0.288 um) on 5.4 um, and sets the M5 straps (0.12 um) 4.32 um apart instead of 5.4 um, since the same
current flows in 18% less area. Sign-off's ``ir`` check, fed at the block's M9 pins, measured in run r13 (record
"Run r13: release 1.3"):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Static drop, worst cell
     - Released levels (r13, frozen level)
     - ``epdcch_compact`` (r13)
   * - ``VDD``
     - 1.29% (9.0 mV)
     - 0.80% (5.6 mV)
   * - ``VSS``
     - 1.35% (9.5 mV)
     - 1.29% (9.0 mV)
   * - Left to the SoC of 2.5% (17.5 mV) per rail
     - 1.15% (8.0 mV) on ``VSS``, the worse rail
     - 1.21% (8.5 mV) on ``VSS``, 1.70% (11.9 mV) on ``VDD``

The compact block therefore leaves the SoC's grid up to its pins slightly more of the hierarchy's 2.5% than the
released block does, although it draws about the same power (89.0 mW against 88.7 mW, estimates) in 18% less area. The drop, like the
power, is an estimate while the SRAMs have no power views.

1 GHz speed grade
-----------------

The speed grade ``epdcch_fast`` is a fourth level for SoCs that clock their baseband at 1 GHz: a new layout of the
same frozen RTL on the updated kit, synthesized and closed at 1,000 ps at ``SS_update``. It drops into the released
block's place: its outline, every signal pin (layer, box and place), the pin order and the ``VDD`` and ``VSS`` pins
on M9 are those of the released routed layout, which sign-off's ``frozen`` check holds against
``build/epdcch/final.odb``. Macro places are the released ones. ``make gds LEVEL=epdcch_fast`` builds it after
``make gds`` and ``make kit-update``, and ``make views-level LEVEL=epdcch_fast`` writes its views with the updated
kit's corners (``epdcch_fast_SS_update.lib`` and so on), timed at 1 GHz.

Its functional constraints are two files read in order, ``epdcch_fast_func.sdc`` (the released ``func.sdc``) and
``epdcch_fast_func_fast.sdc``, which defines ``clk`` again at 1,000 ps and bounds the resets and crossings to one
period; its shift constraints are ``epdcch_fast_shift.sdc``, ``epdcch_fast_shift_scan_select.sdc`` and
``epdcch_fast_shift_fast.sdc``. The port delays are the released ones in picoseconds: the SoC's wires and its
neighbours' registers keep their share, and each port path inside the block has 111 ps less.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Released levels
     - ``epdcch_fast``
   * - Core clock at SS
     - 900 MHz (1,111 ps)
     - 1 GHz (1,000 ps) at ``SS_update``
   * - Outline, pins, pin order, supply pins
     - 248.4 x 193.32 um
     - the same, to the database unit
   * - ``clk`` insertion behind BUFx2, SS / TT / FF
     - 288.5 / 214.6 / 173.0 ps (frozen)
     - 269.7 / 204.2 / 167.3 ps at the updated corners
   * - ``clk`` insertion from the pin, SS / TT / FF
     - 253.2 / 191.4 / 157.1 ps (frozen)
     - 236.1 / 182.2 / 152.1 ps
   * - ``ring_clk`` insertion behind BUFx2, SS / TT / FF
     - 152.1 / 110.3 / 87.1 ps (frozen)
     - 183.1 / 133.3 / 105.8 ps
   * - M5 and M6 supply straps
     - 0.12 um and 0.288 um on 5.4 um
     - 0.12 um and 0.288 um on 4.32 um

The insertion figures are the ``views:`` lines of ``make views-level LEVEL=epdcch_fast`` on release 1.3's layout,
taken as for the released levels (section Clocks and resets). The SoC balances its ``clk`` tree about 19 ps earlier
at SS for the speed grade than for the released block.

The grid keeps the released mesh of M7 straps (0.288 um) and M8 and M9 straps (1.6 um) on a 10.8 um pitch, so the
``VDD`` and ``VSS`` pins on M9 are the released ones, and sets the M5 straps (0.12 um) and the M6 straps (0.288 um)
4.32 um apart instead of 5.4 um. The drop peaks at the SRAMs, whose current reaches their M5 straps from the M6
straps that cross them. At 1 GHz the block draws about 11% more current, and the SoC grid's own drop up to the
block's pins grows with it, from the 1.13% that release 1.0 left it to about 1.26% (design review row F1), so the
block's drop is held at 1.24% per rail. Sign-off's ``ir`` check, fed at the block's M9 pins with the macros' power
taken 10/9 as large as at 900 MHz, measured in run r13 (record "Run r13: release 1.3"):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Static drop, worst point
     - Released levels (r13, frozen level)
     - ``epdcch_fast`` (r13)
   * - ``VDD``
     - 1.29% (9.0 mV)
     - 0.87% (6.1 mV), at a record memory's clock buffer
   * - ``VSS``
     - 1.35% (9.5 mV)
     - 0.82% (5.7 mV), at a record memory
   * - Left to the SoC of 2.5% (17.5 mV) per rail
     - 1.15% (8.0 mV) on ``VSS``, the worse rail
     - 1.63% (11.4 mV) on ``VDD``, the worse rail

The speed grade therefore leaves the SoC's grid 1.63% per rail, more than the 1.26% that its own drop to the block
reaches at 1 GHz by the estimate of design review row F1, and more than the 1.15% that the released block leaves it. The drop,
like the power, is an estimate while the SRAMs have no power views.

Bring-up
--------

1. Release ``ring_rst_n`` and ``rst_n``.
2. Write the carrier registers of all four carriers, then ``COMMIT``, and poll ``STATUS`` until
   ``commit_pending`` clears.
3. Write the UE contexts (``CTX_A``, ``CTX_B``, ``CTX_GO``), polling ``ctx_pending`` between them or retrying on
   busy.
4. Write the beam weights on ``bw_*``.
5. Start sending requests; close each subframe, including those without a request, in order.

After a core reset, steps 3 and 5 are repeated: the reset clears every context's valid bit.

Hand-off views
--------------

``make views`` writes the views of the four levels, the frozen one first, to ``build/<level>/views``, and ``make
views-level LEVEL=epdcch_eco`` writes one level alone. Every file is named after its level (``<level>`` below is
``epdcch``, ``epdcch_eco``, ``epdcch_compact`` or ``epdcch_fast``), while the macro in the LEF, the cell in the
Liberty, the module in the netlist and the design in the SPEF are ``epdcch`` at every level. The speed grade's
Liberty is timed at 1 GHz, from its two functional constraint files. The SoC netlist
therefore instantiates ``epdcch`` at any level and takes one level or another by its file names, and the sets can
stand side by side without being confused.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File
     - Contents
   * - ``<level>.lef``
     - abstract with pins, supply pins and blockages (the same at the frozen and ECO levels)
   * - ``<level>_<corner>.lib``
     - timing view of each corner of the level's kit, each written in a session with only that corner loaded
   * - ``<level>_<corner>.spef``
     - parasitics of each corner, the same extraction at every corner because the kit has one set of rules
   * - ``<level>.v``
     - netlist without taps and fillers
   * - ``<level>.gds``
     - layout, with the SRAMs as empty cells because the kit ships no layout for them
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - the block's constraints by mode, with the files that a level reads after them
       (``<level>_shift_scan_select.sdc`` at the compact level and the speed grade, ``<level>_func_fast.sdc`` and
       ``<level>_shift_fast.sdc`` at the speed grade)

The corners are SS, TT and FF for the frozen level and SS_update, TT_update and FF_update for the other levels,
which take the updated Liberty with the SRAMs' typical views as the kit ships them. Each library is named after
its file (``epdcch_SS``, ``epdcch_eco_SS_update``).

* The timing views are of the functional mode. They are written without the SDC's driving cell, so the SoC adds
  its own drivers once, and every arc has early and late tables over input slew and output load.
* The views leave out the exceptions with ``-to`` (the bounds between ``clk`` and ``ring_clk``), which can only
  make them pessimistic.
* Paths that touch the SRAMs rest on their typical-only timing views and are estimates.
* The area in the Liberty is the cells' area (25,954 um2), and the outline is the LEF's (48,021 um2).
* The SDC files source the sign-off command's helper (``/opt/signoff/sdc.tcl``) for the mean clock arrival.
