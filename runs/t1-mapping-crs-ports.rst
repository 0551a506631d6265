Run t1: mapping time by CRS ports
=================================

The throughput run of the testbench maps its load with two CRS ports on every carrier. Run t1 measures the same load
with one, two and four CRS ports, at start symbol 1 and at start symbol 0, to give the mapping time of the largest
load that the four regions can carry.

What ran
--------

* ``make mapping-probe`` (``scripts/mapping_probe.sh``) on 2026-12-25, in the working build. For
  2 and for 8 beam slots it copies the committed RTL and bench, sets the top's ``NUM_BEAM_SLOTS`` in the copy, lets
  the throughput run take the CRS code from ``+crs=CODE`` for all four carriers and both of its subframes, and runs
  the bench group of sign-off (``signoff run signoff/epdcch.toml --only bench``, no sign-off) with
  ``+test=throughput +crs=CODE +seed=N`` for codes 0, 1 and 2 and seeds 1 to 24 (the seed draws the carriers' cell
  IDs). Each copy's bench passed (``PASS bench``, 76 of 76 items); the throughput run holds start symbol 1 to
  7,000 cycles. The copy also prints the REs accepted in each subframe. 2 min 18 s for both slot counts, at commit
  e35a5d7 (the probe at 1c31203 gave the same cycles without the RE counts).
* Load: every carrier's 24 region pairs in three groups of eight, a distributed level-8 grant of each set and a
  localized grant in every pair, five or six beams a pair, 32 grants a carrier, no NZP CSI-RS, ``zp_bitmap`` 0,
  every coded bit delivered before the close, ``re_ready`` and ``gnt_ready`` high. Cycles are counted from the edge
  at which the close takes effect to the edge that accepts the last RE.
* Not run: NZP CSI-RS or zero-power CSI-RS with this load, and slot counts other than 2 and 8 (run r13 gives 4 at
  two CRS ports).

Figures
-------

Cycles over the 24 seeds (one figure where all seeds agree). REs a pair are of the load's full pairs.

.. list-table::
   :header-rows: 1

   * - CRS ports (code)
     - REs a pair, start symbol 1 / 0
     - Start symbol 1, 2 slots
     - Start symbol 1, 8 slots
     - Start symbol 0, 2 slots
     - Start symbol 0, 8 slots
   * - 1 (0)
     - 126 / 136
     - 6,741
     - 6,738
     - 7,124 to 7,133
     - 7,122 to 7,131
   * - 2 (1), the throughput run
     - 120 / 128
     - 6,370
     - 6,366
     - 6,741
     - 6,738
   * - 4 (2)
     - 112 / 120
     - 5,975
     - 5,970
     - 6,358
     - 6,354

The REs are those that the bench counted as accepted in each subframe (96 full pairs): 12,096 and 13,056 with one
port, 11,520 and 12,288 with two, 10,752 and 11,520 with four, at start symbols 1 and 0. The walk takes two REs a
cycle, so half the REs give 5,376 to 6,528 cycles of walk; each measured time lies 596 to 693 cycles above its half
(693 with one port at start symbol 1, 596 to 610 in the other cases). Where those cycles go was not analysed.

With one CRS port from start symbol 0 the four regions carry 13,056 REs, the most that they can carry, and map in
up to 7,133 cycles, 7.93 us at the 1.111 ns period and 7.13 us at the speed grade's 1 ns. That is above the 7,000
cycles that the sign-off goal holds for the workload run at start symbol 1, and within the 10 us between the
scheduler's last DCI and the first EPDCCH symbol. Every other case of the table stays within 7,000 cycles.

The requirements ask for the four regions in about 7,000 cycles, so the block meets them; no RTL change follows.
The sign-off goal and the bench keep their 7,000-cycle limit at start symbol 1. The bench does not run the
one-port load from start symbol 0, and prints the two-port figure from start symbol 0 without a limit (README, open
items).
