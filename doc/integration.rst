Integration notes
=================

These notes are for the SoC team that places four copies of ``epdcch``. The ports, register map and behaviour are
in the interface specification (``doc/interface.rst``); the floorplan and clocking are in the plan
(``doc/plan.rst``).

Clocks and resets
-----------------

* ``clk`` enters at the north edge centre. Its tree is built to at most 350 ps of insertion with at most 80 ps of
  skew, and the channel encoder's and front end's trees are balanced to the measured insertion at the shared root.
  The measured figure is recorded with each routed release in ``runs/``.
* ``ring_clk`` is asynchronous to ``clk``. Every crossing inside the block goes through a two-flop synchronizer or
  is qualified by one, and is bounded to one ``clk`` period.
* ``rst_n`` and ``ring_rst_n`` may be asserted and released at any time. Each is synchronized in its own domain and
  acts from the second edge of that domain's clock.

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

The block's supply pins are on M9. The SoC feeds them over its own grid. The block's share of the static IR-drop
budget is 2.5% per rail; the drops of the SoC grid and the block add, so the SoC's own share must leave room for it.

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

``make views`` writes the views of the routed block to ``build/epdcch/views``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``epdcch.lef``
     - abstract with pins and blockages
   * - ``epdcch_SS.lib``, ``epdcch_TT.lib``, ``epdcch_FF.lib``
     - timing views, each written in a session with only its own corner loaded
   * - ``epdcch.spef``
     - parasitics (the kit has one set of extraction rules for every corner)
   * - ``epdcch.v``
     - netlist without taps and fillers
   * - ``epdcch.gds``
     - layout, with the SRAMs as empty cells because the kit ships no layout for them
   * - ``epdcch_func.sdc``, ``epdcch_shift.sdc``
     - the block's constraints by mode

The timing views are written with ideal drivers on the inputs, so the integrating level adds its own drivers once.
Paths that touch the SRAMs rest on their typical-only timing views and are estimates. The SDC files source the
sign-off command's helper (``/opt/signoff/sdc.tcl``) for the mean clock arrival.
