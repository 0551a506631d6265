Runs r1 to r3: first routed layouts
===================================

Run r1 took the placed design of commit 1526be8 through the clock tree, routing and the GDS for the first time,
with the stages driven by make. Runs r2 and r3 followed the two faults that r1 showed, and r3 was repeated on
00392d6, whose RTL has the streaming walk and two beam slots.

Router markers between stacked memories
---------------------------------------

An earlier trial outside make left two markers on M4 at the seam of the stacked record memories, which stood 0.02
to 0.03 um apart. The floorplan now computes the gap of stacked memories, and of the backs of neighbouring pairs,
from the layers that the memories block (0.096 um), and the floorplan check holds every memory pair to it. r1 had
no marker after detailed routing.

Scan outputs and the ring clock
-------------------------------

The whole sign-off run on r1 failed crossings:

.. code-block:: text

   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ring.u_node.ctx_a[24] (ring_clk) to scan_out[61] (clk)
   fail qualified/u_ring.u_node.g_carrier*: scan_out[62] takes u_ring.u_node.g_carrier[*].g_register[*].value ...

The last flop of each ``ring_clk`` chain drove a scan output, which the functional constraints time against
``clk``. The RTL ties the scan outputs low, so the stitching now ends every chain on an AND with ``scan_en``, and a
scan output is low outside shift as in the RTL. Equivalence with ``scan_en`` held at 0 is unchanged.

SRAM clock insertion
--------------------

With the AND gates in (r2), the clock tree reached 341.6 ps at SS on one SRAM clock pin and setup fell to +17.3 ps
on the ``gnt_ready`` port path, whose budget counts from the mean clock arrival. Each SRAM clock buffer was fed
from the net that feeds the nearest leaf buffer, which put the far north memories deep in the tree. In r3 the
buffer is fed one level higher.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Setup (ps)
     - Hold (ps)
     - clk insertion / skew at SS (ps)
     - Markers
   * - r1
     - 1526be8
     - +56.6
     - +8.5
     - 326.2 / 49.9
     - 0
   * - r2
     - 1526be8, scan outputs gated
     - +17.3
     - not recorded
     - 341.6 / not recorded
     - not recorded
   * - r3
     - 00392d6
     - +55.9
     - +7.6
     - 307.8 / 35.1
     - 0

The slacks of r1 and r3 are sign-off's (``--only slack,electrical,clocks``); the r2 figures are the flow's own.
At TT and FF r3 measured 236.1 / 28.2 ps and 198.3 / 28.2 ps.

Shift-mode timing
-----------------

A clock gate whose test enable is held at 1 passes no edge in the flow's timer, so in shift mode the registers
behind the gates were left untimed, while sign-off times them. The flow now leaves ``scan_en`` free in shift and
holds the flops' SE pins at 1 instead. Hold repair then covers the gated registers too, which took 9,885 hold
buffers at the clock tree stage of r3 (about 4% of cell area).

Not checked in these runs: power and static IR drop, which need the workload run to pass on the netlist (it failed
at 1526be8 and was not run on r3), and the setup margin for the kit update's extra wire capacitance.
