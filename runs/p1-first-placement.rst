Run p1: first synthesis and placement of the full RTL
======================================================

The first full synthesis and placement at 900 MHz, made with ``make place`` on the RTL of commit 2ff34aa (the
mapper commit) and the flow scripts of commit 17dc95c. Timing is at SS in ``func`` with scan flops, clock gates, 5%
OCV and 30 ps setup uncertainty, with ideal clocks (no tree yet).

Size
----

The flat netlist has 71,740 cells, 19,232 registers and 22,091 um2 including 12,024 um2 of memories. The counts by
unit come from a report-only synthesis that kept the five units (area includes memories):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Plan (cells)
   * - ``u_precoder``
     - 35,298
     - 10,558
     - 21,000
   * - ``u_alloc``
     - 21,513
     - 4,398
     - 15,000
   * - ``u_mapper``
     - 10,003
     - 3,949
     - 7,500
   * - ``u_ring``
     - 4,307
     - 676
     - 4,000
   * - ``u_hash``
     - 2,300
     - 2,385
     - 2,500

About 10,000 of the precoder's cells are inverters behind flops, because the kit's LVT flops have only an inverted
output. The precoder alone measured 32,995, 35,476 and 38,486 cells at ``NUM_BEAM_SLOTS`` of 2, 4 and 8, so the
block is about 69,300, 71,700 and 74,800 cells at those settings, above the planned 50,000 at every setting and
within the locked ceiling of 100,000. ``NUM_BEAM_SLOTS`` stays at the planned 4 for this landing. The setting of 2
comes nearer 50,000 and the walker's unit bench maps the localized workload in the same time at 2 slots, but the
full testbench has not yet run at 2 slots, so the choice is open.

Outline
-------

Core 241.92 x 185.76 um (1.30:1) from the synthesized area at 53%; utilization 0.529 at the floorplan and 0.545
after placement. The macro rows fit without widening the core. The first cut of the plan (241 x 185 um) holds.

Timing
------

.. list-table::
   :header-rows: 1

   * - Path kind
     - Worst slack (ps)
   * - register to register (precoder scaling adder)
     - +59.4
   * - input port to register
     - +106
   * - register to output port
     - +106
   * - memory read to register
     - +110
   * - register to memory input
     - +358

TNS is 0 and hold +29.5 ps. At global placement, before repair, WNS was -61.7 ps (TNS -111.8 ps); repair in
detailed placement closed it. SLVT is 1.6% of cells. Scan: 64 chains, the longest 304 flops, with ``ring_clk``
flops on 3 chains of their own.

What was not run: clock tree, routing, extraction and every sign-off check after placement.
