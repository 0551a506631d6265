Runs r4 and r5: whole sign-off of the frozen RTL
================================================

Run r4 was ``make signoff`` on commit 6fd6cef, the frozen RTL of 2a51a25 with the flow of 27908b8. It rebuilt the
design from synthesis to GDS and ran the whole sign-off and the project's own checks. The verdict was SIGNOFF FAIL
with 25 checks passed and three failed:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 2380 s
           fail drop/VSS: 4.0873 % (at most 2.5), 28.6 mV at clkbuf_sram_u_alloc_u_record_macro_2_u_sram_u_macro (87.102, 191.16)
   FAIL  exceptions   2 of 3 items passed, 3702 s
           fail paths: 1 of 12 exceptions match no path in any mode: set_false_path at constraints/func.sdc:81
   FAIL  sdc          18 of 24 items passed, 3703 s
           fail pending/load/func: nothing fails under the pending row epdcch:sdc:load/func: remove the row

Diagnosis and fixes
-------------------

* IR drop. The worst VSS points lay in the rows between the north-west memories (x 20 to 100 um, y 140 to 191
  um). Along the top row next to the record memories the voltage rose by about 0.8 mV/um toward the memory edge,
  but the M5 strap in that channel already stood at about 25 mV, so most of the drop lay above M6. The M7 straps
  and the M8 and M9 mesh stood on a 21.6 um pitch, so few M6 to M7 vias carried the current down. The mesh and the
  M7 straps now stand on a 10.8 um pitch (commit af2149b), and each net has 23 pin shapes on M9 instead of 12. On
  the same RTL, ``--only power,ir`` then read 1.37% (9.6 mV), with power 89.6 mW.
* Exception. Since the stitching gates every scan output with ``scan_en``, the scan outputs are constant in
  ``func``, and the false path to them matched nothing. It was removed with its pending row (commit 27e6d91).
* The other five ``sdc`` items fail on the locked limits, as listed in ``signoff/pending``.

Figures of r4
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r4
   * - Setup, func, SS / TT / FF
     - +71.2 / +194.4 / +262.9 ps
   * - Hold, SS / TT / FF
     - +22.7 / +12.4 / +5.7 ps
   * - ``clk`` latency and skew (sign-off)
     - 285.8 ps, 31.2 ps
   * - Clock pin slew, port skew
     - 36.4 ps, 19.2 ps
   * - Cells (synthesis), placed instances, utilization
     - 77,724, 101,514, 57.3%
   * - Wire length, router markers, DRC
     - 628,687 um, 0, pass (45,474 markers in rules that stock blocks break, not judged)
   * - Power (workload), IR drop
     - 89.6 mW, 4.09% on VSS
   * - Coverage, mutants
     - 99.9% lines, 99.7% branches; 29 of 30 and 16 of 20 caught

Own checks on the layout of r4's flow with the new grid: scan shift PASS (64 chains of up to 310 flops shifted for
374 cycles), X check PASS, clock tree PASS, SLVT 3.1% (3,044 of 99,322 cells), scan chains PASS (64 chains of 246
to 310 flops), banned cells PASS.

Run r5
------

Run r5 was ``make signoff SIGNOFF_FLAGS=--record`` on commit af2149b. It passed ``ir`` (1.37%, 9.6 mV),
``exceptions`` and every layout and function check, and wrote ``runs/signoff.csv``. The verdict was still SIGNOFF
FAIL, with 26 checks passed, ``sdc`` open on its pending rows and ``slack`` failing on hold:

.. code-block:: text

   fail hold/func/TT: -0.001817 ns (at least 0), gnt_ready to u_alloc.mapped_sent$_SDFF_PP0_/D; 1 of 39698 endpoints miss
   fail hold/func/FF: -0.003734 ns (at least 0), gnt_ready to u_alloc.mapped_sent$_SDFF_PP0_/D; 23 of 39698 endpoints miss

The input delay counts from the mean clock arrival of the corner being timed, and sign-off times each corner
alone, while the flow's repair runs with the slow and fast corners loaded together and read +7.9 ps on these
paths. The repair stage on the routed design now runs whenever hold is below 15 ps and repairs to that margin
(commit fbd63b3). Run r6, the same flow with that repair stage, added the hold buffers with 11,465 nets routed
again and no router marker, and ``--only slack,electrical,clocks,routing`` passed slack, electrical and routing
(its clocks check was still running when this record was written).

.. list-table::
   :header-rows: 1

   * - Figure
     - r5
     - r6
   * - Setup, func, SS / TT / FF
     - +71.9 / +226.0 / +280.6 ps
     - +71.8 / +227.3 / +281.2 ps
   * - Hold, func, SS / TT / FF
     - +4.0 / -1.8 / -3.7 ps
     - +15.4 / +5.4 / +0.6 ps
   * - IR drop
     - 1.37% (9.6 mV)
     - not run
   * - Router markers
     - 0
     - 0

Not run on r6: the whole sign-off, so its DRC, LVS, power, IR drop and gate-level runs rest on r5. Hold at FF
keeps only 0.6 ps, so the next layout change must be judged at FF hold first.

