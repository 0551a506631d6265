Zeya-EPDCCH plan
================

Zeya-EPDCCH takes DCI requests from the scheduler, places each one in the UE's EPDCCH search space on one of four
20 MHz carriers, and answers with a grant or a block. Once the scheduler closes a subframe, the block maps the
channel encoder's rate-matched bits onto the granted resource elements, scrambles and QPSK-maps them, and precodes
each RE for 16 antennas. The front end receives two precoded REs a cycle, each with its grid address. The SoC holds
four copies of the block, each serving four carriers of a 16-transmitter radio. This document is the specification
of one copy, built flat as the level ``epdcch`` in ASAP7: its units, pipelines, memories, budgets, floorplan and
clocking. What is seen at the ports and registers is specified in the interface specification
(``doc/interface.rst``), and the review of this plan is kept in ``doc/design_review.rst``.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - Core clock ``clk``
     - 900 MHz (1.111 ns), setup at SS 0.63 V 100 C with 5% OCV, hold at SS and FF
   * - Ring clock ``ring_clk``
     - 50 MHz, asynchronous to ``clk``
   * - Modes
     - ``func``, and ``shift`` with both clocks at 100 MHz
   * - Uncertainty
     - setup 30 ps, hold 8 ps
   * - Input budgets
     - DCI requests 600 ps, coded bits 500 ps, beam-weight writes 450 ps, ``re_ready`` 390 ps
   * - Output budgets
     - grants 550 ps, RE output 390 ps, each ready the figure of its link's other direction
   * - Ring ports
     - 8 ns on ``ring_clk``
   * - Port budgets in ``shift``
     - 4 ns of the 10 ns period on every input and output, scan and functional ports alike
   * - Clock tree of ``clk``
     - insertion at most 350 ps to every sink, memory clock pins included, skew at most 80 ps
   * - Threshold voltages
     - SLVT at most 25% of cells, LVT unrestricted
   * - Static IR drop
     - at most 2.5% per rail
   * - Scan
     - full scan, chains of at most 400 flops
   * - Grant latency
     - at most 10 cycles from request to grant without contention
   * - Mapping time
     - the four carriers' full EPDCCH regions (13,824 REs) in about 7,000 cycles (limit 7,000 in the sign-off goals,
       at start symbol 1)

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - Instance
     - Job
     - Memories
   * - ``u_hash``
     - UE contexts, search-space hash ``Y(k) = A Y(k-1) mod 65537``, hash state of both open subframes
     - 2 x fakeram_256x64 (context per set), 2 x fakeram7_256x34 (hash state per set)
   * - ``u_alloc``
     - subframes in flight, candidates, two occupancy banks per carrier, one-cycle blocking check and update, E,
       grant records, responses
     - 4 x fakeram7_128x64 (grant records, one per carrier)
   * - ``u_mapper``
     - coded-bit buffer with scrambling on write, PRB-pair walk, EREG numbering, RE skipping, bit index, beam
       planning
     - 4 x fakeram_256x64 (coded bits, one per carrier)
   * - ``u_precoder``
     - beam loads, ``NUM_BEAM_SLOTS`` x 512-bit register file with two read ports, 2 REs x 16 antennas of complex
       weighting, RE output
     - 8 x fakeram_256x64 (beam weights)
   * - ``u_ring``
     - configuration ring node, shadow registers, two configuration banks, context writes, crossings to ``clk``
     - none

Memories, clock gates and synchronizers stand behind wrappers (``epd_sram_*``, ``epd_clock_gate``, ``epd_sync``,
``epd_reset_sync``). Each unit is one module with sub-modules, one module per file.

Data flow
---------

A request enters ``u_alloc``, which decides at its first stage whether the subframe is open or opens it, and asks
``u_hash`` for the UE's context and hash value. Three cycles later the candidates are formed, turned into 384-bit
EREG masks, checked against the carrier's occupancy bank in one cycle, and the grant record is written to the
carrier's record memory. The response leaves at most 10 cycles after the request.

The encoder's coded bits enter ``u_mapper``'s writer, which reads the grant's record, scrambles 64 bits a cycle and
writes the carrier's buffer half. After a close reaches the end of the allocator pipeline, ``u_mapper``'s walker
reads the records of each carrier, walks the granted PRB pairs two positions a cycle, reads each owner's coded bits
in order, and sends RE beats and beam loads to ``u_precoder``. The precoder loads each beam from the eight weight
memories into a slot, weights each QPSK symbol for 16 antennas and sends the REs to the front end through a
two-entry output buffer.

Allocator pipeline
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - 0
     - request registered at the port
   * - 1
     - subframe decision (open, close, block) taken in order; hash lookup issued; configuration of the carrier and
       bank selected
   * - 2 to 3
     - context and hash-state memories read; hash step on the fly where the stored state is not the subframe's;
       per-EREG RE counts of the subframe computed in parallel
   * - 4
     - candidate start ECCEs for m = 0 to 7 (``N_ECCE / L`` is a power of two, so the modulo is a mask)
   * - 5
     - 384-bit EREG mask of each candidate
   * - 6
     - check and update: every mask ANDed with the selected occupancy bank, lowest free candidate taken, its mask ORed
       in; opening effects (clear and centre preset) are applied here in pipeline order
   * - 7 to 8
     - E, grant index and buffer start; record written; response registered

A request in the cycle after another sees its grant, because the check and update of stage 6 is one cycle. The
responses queue behind a credit count, so ``dci_ready`` admits a request only when its response has room and the
pipeline never stalls inside.

Mapper walk
~~~~~~~~~~~

For each carrier the walker takes the records of the mapped slot and finds the EREG owners of each granted PRB
pair. An owner is one grant in one pair. Each owner becomes a mask of its REs in the pass, one bit for each of the
144 positions, set where the position is not skipped, belongs to one of the owner's EREGs and is on a port that the
pass takes. The walker sends the owners' REs one owner after the other, two a cycle. The two lanes of a cycle can
come from two symbols of one owner, or from the last RE of one owner and the first of the next, so an owner costs
only its REs. This matters for distributed sets, where an owner often holds a single EREG of the pair and so one RE
in a symbol at most. Sixteen such owners fill a pair, and a walk that stepped each owner symbol by symbol would need
about 210 cycles for it instead of 66.

The bit index of an RE in its grant follows TS 36.211 section 6.8A.5, which orders the grant's REs by symbol and
then by subcarrier across all its PRB pairs. Because skipping is the same in every pair, and a symbol holds at most
one position of each EREG, the index is::

    j = A(l) + B(r, l) + C

where ``A(l)`` counts the grant's REs in earlier symbols over all its pairs, ``B(r, l)`` its REs in symbol l of its
earlier pairs, and ``C`` its REs earlier in the same symbol of this pair. ``A`` and ``B`` are sums, over the EREGs
that have a position in symbol l, of the grant's EREG multiplicity (the number of its pairs that hold the EREG).
Two tables of the carrier give them: the kept positions of each symbol, and for each EREG class (EREG mod 4) the
kept positions in the symbols before it. They are built one symbol a cycle when the walk reaches a carrier, after
the RE stages have emptied, which costs about 20 cycles a carrier. Every lane computes its own index from them.

Within a pair a grant's indices rise, so its coded-bit words are fetched in order. The last word read is kept with
its grant, and a lane of that grant in that word takes its bits from there. A beat therefore needs one read at
most, except when both lanes miss on different words, and then it goes out as two beats, lane 0 first. The grant is
part of the match because a neighbour that shares the word may still be written by the encoder.

Each PRB pair needs the beams of its localized owners and, for distributed owners, the two port beams of their
set. Their loads go to the precoder ahead of the pair's REs, and the second lane never takes the first RE of an
owner that has loads of its own. A pair that needs more beams than ``NUM_BEAM_SLOTS`` is walked in passes, each over
the owners' REs on as many beams as there are slots.

Memory maps
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Memory
     - Count
     - Contents
   * - fakeram_256x64
     - 8
     - beam weights, address = beam; memory m holds antennas 2m and 2m+1
   * - fakeram7_128x64
     - 4
     - grant records of one carrier, address ``32 s + g`` for slot s and grant g (96 of 128 words)
   * - fakeram_256x64
     - 2
     - UE context of one set: RNTI, ``n_id``, type, region bitmap, valid and the subframe tags of the hash state
   * - fakeram7_256x34
     - 2
     - hash state of one set: Y of the two open subframes, 17 bits each, by subframe parity
   * - fakeram_256x64
     - 4
     - coded bits of one carrier, two halves of 128 words by subframe parity

A grant record holds the set's region bitmap (24 bits), the first ECCE (5), the level (3), the type (1), the beam or
the set (8), the buffer start in 32-bit units (8), E mod 64 (6) and ``n_id`` (9).

A carrier's full region holds at most 24 x 144 x 2 = 6,912 bits. With 32 grants packed at 32-bit boundaries the
worst case is 124 words, so one half holds one subframe.

The kit's fakeram models OR each write into the old word, and the 128x64 model is an empty stub, so the project
keeps its own models of all three types (``tb/models``) and names them to sign-off.

Clocks, resets and crossings
----------------------------

``clk`` enters at the north edge centre. All flops are scan flops without asynchronous reset, so each domain uses
synchronous reset behind a two-flop synchronizer of its own. Every ready is the AND of its flop and the
synchronized reset.

The ring crosses into ``clk`` by a request and acknowledge through two-flop synchronizers. The ring refuses writes to
the shadow registers with busy while a pending bit is set, and a context write sends the copy of ``CTX_A`` and
``CTX_B`` taken at the write of ``CTX_GO``, which stays unchanged while it is pending. The core therefore takes both
as qualified data. The core's reset state crosses into the ring domain through a
synchronizer. Every crossing and asynchronous reset is bounded by ``set_max_delay`` of one ``clk`` period in the
constraints.

Clock gates are ICG cells with SE tied to ``scan_en``, on wide registers with an enable (beam slots, precoder
pipeline, occupancy banks).

Timing budgets
--------------

Port budgets count from the mean clock arrival at the registers, with driver BUFx2_ASAP7_75t_L and 5 fF loads. All
ports are registered at the edge, so an input path is the port's budget plus wire and the flop's setup, and an
output path is clock-to-output plus wire. ``re_ready`` reaches only the output buffer and one register in its first
cycle.

In ``shift`` both clocks run at 100 MHz and the tester drives and samples every port, so each input and output gets
4 ns of the 10 ns period outside the block, whether it is a scan port or a functional one. That leaves 6 ns inside,
against the few hundred picoseconds that a scan input needs to reach its first flop or a last flop needs to reach
its scan output through the gate that holds it low outside shift. The functional budgets above are fractions of
the 1,111 ps period set by the neighbouring blocks, while the shift budget comes from the tester's strobe and is
the same on every port. Hold in ``shift`` is checked with a minimum delay of 0 on every port, as in ``func``.

After a memory read there are about 680 ps of logic and wire: 1,111 ps less 240 ps of read (218 ps typical with the
10% derate of a typical-only view), 30 ps of uncertainty, about 30 ps of flop setup, about 60 ps of memory-to-flop
skew and 5% OCV on the rest.

Size
----

The size parameter is ``NUM_BEAM_SLOTS``, the beams held in the precoder's register file, accepted from 2 to 8. It is
set to 2, the setting nearest the first estimate of 50,000 cells. The counts at 2, 4 and 8 slots are in the run
record "Run s1: streaming walk and the beam-slot count" (section Beam slots). The choice does not cost throughput,
because a pair that needs more beams than slots is walked in passes over the owners' own REs, and each later pass
reads only the grant records that the pass before it deferred. The workload maps in 6,048 cycles at 2, 4 and 8
slots, and the four regions with both set types in every pair (five or six beams a pair) in 6,370 cycles at 2 slots
and 6,366 at 4 and 8 (record "Run r13: release 1.3", section Mapping time).

We measured each unit at the first synthesis of the frozen RTL (commit 2a51a25). ``make unit-sizes`` synthesizes
every unit alone with the block's script, libraries, dont-use list and constraints, at the block's parameters.
Cells and area are of standard cells, without the 20 memories (11,738.5 um2).

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate (cells)
     - Cells
     - Registers
     - Inverters after a flop
     - Cell area (um2)
   * - ``u_hash``
     - 2,500
     - 2,250
     - 377
     - 177
     - 275.6
   * - ``u_alloc``
     - 15,000
     - 22,596
     - 6,465
     - 1,482
     - 3,250.1
   * - ``u_mapper``
     - 7,500
     - 17,772
     - 3,252
     - 836
     - 2,152.8
   * - ``u_precoder``
     - 21,000
     - 30,244
     - 7,710
     - 5,035
     - 4,499.7
   * - ``u_ring``
     - 4,000
     - 4,305
     - 1,833
     - 1,729
     - 677.3
   * - ``u_core_reset``, ``u_ring_reset``
     -
     - 10
     - 4
     - 4
     - 1.4
   * - Sum of units
     - 50,000
     - 77,177
     - 19,641
     - 9,263
     - 10,856.9
   * - Flat block
     -
     - 77,724
     - 19,633
     - 8,147
     - 10,930.6

The flat block has 547 cells (0.7%) more than its units together. The top adds 64 tie cells on the scan outputs,
and the block times the paths between units, which a unit alone leaves untimed and builds for area.

The planned size is therefore about 78,000 cells at ``NUM_BEAM_SLOTS`` = 2. The hash and ring units are near their
estimates, and almost all of the excess of 27,700 cells lies in the precoder, the mapper and the allocator.

* Every register is a flop with only an inverted output. The kit's flops that have a scan twin (DFFHQN, which
  becomes the scan flop SDFHx1 in the layout) all lack a true output, and registers keep their polarity. In the
  flat block 8,147 inverters follow a flop directly, and flops and these inverters make 36% of the cells.
* The precoder holds 7,710 registers, 2,120 of them in the two-entry RE output buffer, with an inverter after 5,035.
  Its 4,548 full adders also give only an inverted sum and carry, and most of its other 2,559 inverters follow
  them.
* The mapper grew with the streaming walk, whose walker is about 14,300 cells, four fifths of the unit (run record
  "Run s1: streaming walk and the beam-slot count", section Fix).
* The allocator holds 6,465 registers, 3,072 of them in the occupancy banks (two of 384 bits per carrier), with an
  inverter after 1,482.

Placed cells
~~~~~~~~~~~~

The routed layout of the frozen level holds 103,297 placed cells, 32% more than the 78,049 standard cells of
synthesis (run r13, DEF ``0bd8ce01``). This is the count that the VT share check takes, every standard cell of the
routed DEF without taps and fillers. ``make cell-account`` puts every component of the DEF into exactly one kind by
its name and master, and stops on a component that fits no kind. Areas are LEF outlines, so the SRAMs count
12,026.1 um2 here against the 11,738.5 um2 of their timing views.

.. include:: cell_account.inc

The growth of 25,248 cells is the 26,431 cells that the flow added less the 1,183 synthesis cells that it took out.

* Hold buffers make 18,842 of the added cells. The stage logs give 9,306 at the clock tree stage, 6,704 after
  global routing and 2,832 in the hold stage at FF. 12,504 of them lead only to scan inputs, because a scan chain
  joins neighbouring flops from QN to SI with almost no delay between them.
* Repair adds 3,320 buffers for slew, load and setup, most of them in timing-driven global placement, and rebuilds
  cones of logic into 675 new gates at detail placement. It resizes 8,250 synthesis cells and takes out 1,119
  buffers, inverters and gates.
* Every switching port has a buffer of its own (1,412). The scan stitch adds the ``scan_en`` tree (1,170 buffers)
  and 181 buffers and gates at the scan ports, and takes out the 64 tie cells that held the scan outputs low.
* The clock tree has 804 buffers. It adds no clock gates, and the 194 clock gates in the layout are those of
  synthesis.
* Repair splits off 27 tie cells from ties that drove too many pins.

The DEF holds 19,175 delay cells (HB1xp67 to HB4xp67): 18,840 of the hold buffers and 335 buffers of other kinds
that repair put in or sized as delay cells, which keep the kind of their name.

Floorplan
---------

The outline is a rectangle of about 1.3:1 at 53% starting utilization, sized from the first synthesis. A later RTL
keeps it, and every signal pin keeps its release 1.0 layer, shape and place, so that the SoC's floorplan holds.

* The macros stand in a north row and a south row, so the logic forms one band across the middle and the clock
  tree stays short. Macros keep R0 or MY orientation, with their left-edge M4 pins facing a channel shared by a
  facing pair, wide enough for about five hold buffers per macro input.
* The west half holds the context and hash-state memories and the record memories in the north row and the
  coded-bit memories in the south row, with the hash, allocator and mapper logic next to the west-edge links.
* The east half holds the eight weight memories, four in each row. The beam slots sit between the rows, and the
  precoder pipeline runs east into the RE output registers at the east edge, where its 1,062 pins stand on M4 and
  M6.
* A gap in the north row at the centre takes the clock, reset and ring pins, with the ring logic just below it.
  Scan pins are on the south edge.
* Signals route on M1 to M7 and pass over macros on M5 to M7. M8 and M9 carry power.

Power grid
----------

Rails are on M1 and M2, straps on M5 and M6 (over the macros too, to reach their M4 supply pins), and a mesh on M8
and M9 with the block's supply pins on M9. The SoC feeds the block over those pins. The static drop budget is 2.5%
per rail for the block, with 1.2 mW per 256x64 memory and 0.7 mW per other memory.

Scan
----

Every flop is a scan flop (SDFH). Chains are stitched by location after global placement, at most 400 flops each,
one clock domain per chain, ``ring_clk`` flops on chains of their own, and no chain ends on a synchronizer's first
stage. ``scan_en`` gets a buffer tree.

Kit update
----------

A kit update after sign-off bans AOI and OAI cells with a three-input group and all SLVT flip-flops, and adds 10% to
the capacitance of M2 to M5. We design for it from the start: synthesis never uses the banned cells, flops and clock
cells are LVT, and the frozen design closes with setup margin for the extra wire capacitance. The ECO is then a
script on the frozen routed database that checks for banned cells, repairs timing under the updated extraction and
reroutes incrementally, with no outline, pin or macro moves.

Compact derivative
------------------

The compact derivative ``epdcch_compact`` is a second layout of the frozen RTL for SoC floorplans that need a
smaller block. It takes the frozen level's synthesis script and constraints, is built on the updated kit that
``make kit-update`` writes, and keeps every signal pin on its released edge in its released order. Its settings
are in ``flow/levels/epdcch_compact.tcl``, beside the frozen level's ``flow/levels/epdcch.tcl``, and the stage
scripts are shared.

Outline
~~~~~~~

The first synthesis holds 24,388 um2 of cells and macros, with flops counted at their scan size. At 65% that asks
for a core of 37,520 um2, which at 1.3:1 on the 1.08 um grid is 220.32 x 170.64 um. With the 2.16 um margin the die
is 224.64 x 174.96 um, 39,303 um2 at 1.28:1, 18% less than release 1.0's 48,020.7 um2.

The macro rows keep release 1.0's order and channels. The north row takes 103.4 um for the context, hash-state and
record memories at the west and 78.3 um for the four weight memories at the east, so the centre gap that holds
the clock, reset and ring pins is 31.7 um wide. The logic band between the rows is 86.6 um tall, or 85.3 um under
the stacked record memories. Standard cells fill about 65% of the room that the macros leave once they have their
one-site placement padding, against about a third in release 1.0.

Pins
~~~~

Each edge keeps its pins in the order that they have in the released layout, and the span of each edge keeps its
released distance from the macros at its ends, up to 4.32 um. Where the room is smaller than the released span,
the span shrinks. Every pin stands on every other track of the layers that its edge used in the release, and M6
and M5 tracks under a supply strap of the same layer are left free.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span (um)
     - Layers
     - Free tracks a pin
   * - West
     - 237
     - 46.96 to 126.44
     - M4 155, M6 82
     - M4 10.7, M6 13.1
   * - East
     - 1,062
     - 46.48 to 128.46
     - M4 672, M6 390
     - M4 2.54, M6 2.82
   * - North
     - 104
     - 106.76 to 130.38
     - M5 61, M7 43
     - M5 7.6, M7 8.1
   * - South
     - 129
     - 81.61 to 136.16
     - M5 77, M7 52
     - M5 13.5, M7 15.3

The east pins keep 2.32 um from the south row and 2.34 um from the north row, as in the release.

Power grid
~~~~~~~~~~

The block draws the same power in 18% less area. The largest part of the drop is along the M1 and M2 rails, which
carry each row's current to the nearest M5 strap, so the derivative's M5 straps stand on a 4.32 um pitch instead of
5.4 um. M6 keeps 5.4 um and the M7 to M9 mesh 10.8 um. ``scripts/ir_estimate.tcl`` compares grids on a placed design
at TT with a fixed input activity, and is no sign-off figure:

.. list-table::
   :header-rows: 1

   * - Placed design and grid
     - VDD drop
     - VSS drop
   * - Release 1.0 outline, M5 and M6 at 5.4 um
     - 3.98%
     - 3.46%
   * - Compact outline, M5 and M6 at 5.4 um
     - 4.04%
     - 4.08%
   * - Compact outline, mesh at 8.64 um
     - 4.11%
     - 4.16%
   * - Compact outline, M5 and M6 at 4.32 um
     - 3.28%
     - 3.62%
   * - Compact outline, M5 at 4.32 um and M6 and mesh at 8.64 um
     - 3.46%
     - 3.43%
   * - Compact outline, M5 at 4.32 um (chosen)
     - 3.51%
     - 3.47%

A closer M6 or mesh gains nothing that the estimate can tell apart, and would take M6 tracks from the RE pins and
M7 tracks from the routes.

Sign-off's ``ir`` check of runs d2 and r11 measured the chosen grid at 0.80% on ``VDD`` and 1.26% on ``VSS``
(5.6 mV and 8.8 mV), against 1.29% and 1.37% for release 1.0's layout (r11's frozen level); the integration notes give
what that leaves the SoC (section Compact derivative). The estimate reads 2.5 to 4.4 times sign-off's drop, and
ranks the grids only.

Scan chains and hold
~~~~~~~~~~~~~~~~~~~~

The chains are stitched by location after global placement, as in the release, and again once the clock tree is
built (``flow/scan_restitch.tcl``). Each domain's flops are then walked leaf by leaf, the leaves in a serpentine over
10.8 um stripes and each leaf's flops by nearest neighbour, and the walk is cut into the chains at their stitched
lengths (246 to 312 flops). A link between two leaves of the tree pays the skew and the 5% derate below their
common point in hold. In release 1.3's layout, 10,976 of the 19,675 links joined two leaves before the new stitch,
and 698 do after it. The
equivalence check takes the netlist after this stitch.

Hold is repaired to the 8 ps uncertainty alone at the clock tree and global route, whose wires are estimates, and to
3 ps beyond it at the hold stage, at FF on extracted wires, and at the repair stage at SS. On the released layout
the flow's final timing reads the same hold as sign-off at every corner, to 0.1 ps (11.3, 18.4 and 30.8 ps at FF,
TT and SS), and the stages after the hold stage moved FF hold by 0.7 ps at most. The SRAM inputs keep 20 ps more,
through a 28 ps hold uncertainty on the SRAM clock pins, because the memories have typical views only.

In ``shift`` the D pins of the scan flops take no hold check on data from the other clock
(``constraints/shift_scan_select.sdc``). ``scan_en`` is held high through shift, so every scan flop takes SI and no
D pin is sampled. ``make check-scan-select`` checks that every scan flop's SE hangs on the ``scan_en`` tree through
buffers alone and that ``shift.sdc`` holds ``scan_en`` at 1, and it fails on a case that moves one SE onto a
functional net. On the released layout the exception covers 1,079 ``ring_clk`` to ``clk`` ends and 4 the other way.
The exception names each clock's flops by their instance names, and the check holds these lists to the clock that
reaches each flop and fails when the ring reset synchronizer is listed among the ``clk`` flops.

Cells by kind
~~~~~~~~~~~~~

The compact layout's components by kind, as for the frozen level in section Size:

.. include:: compact_cell_account.inc

1 GHz speed grade
-----------------

The speed grade ``epdcch_fast`` runs the core clock at 1,000 ps at ``SS_update``, for SoCs that clock their baseband
faster, and drops into the released block's place: the released outline and every signal pin at its released
layer, box and place. It is built from the frozen RTL on the updated kit, with its settings in
``flow/levels/epdcch_fast.tcl`` and the shared stage scripts. Every other target is the release's.

Constraints
~~~~~~~~~~~

``constraints/func_fast.sdc`` is read after ``func.sdc`` and defines ``clk`` again at 1,000 ps, with its
uncertainty and propagation, and bounds the resets and the crossings to one period, 1,000 ps; ``shift_fast.sdc``
does the same for the reset bound after ``shift.sdc``. The port delays of ``func.sdc`` stand as written, so each port
path keeps 111 ps less of its own. The released levels read ``func.sdc`` and ``shift.sdc`` alone, so their
constraints and views stay as released. The bench runs at ``period_ns=1.0`` in the level's design description, so
that the workload of the power check runs the signed-off period.

Closure
~~~~~~~

Run f1 (record "Run f1: the 1 GHz speed grade, first layouts and closure") timed the released layout at 1,000 ps before any fix: -56.3 ps
and 857 failing endpoints, 817 of them in the precoder's scaling of the lane sums (register to register), 28 in
the mapper, 7 in the allocator and 5 in the hash; no port, macro input or clock-gate enable path failed. Of the
plan's means, synthesis at the 1 GHz clock with high effort was enough: the precoder's worst slack on the clock tree
rose from +21.5 to +66.1 ps, and no endpoint failed at the clock tree, at global route or at the end. SLVT cells on
the critical cones, macro moves and RTL changes were not needed and not taken, so the level is the frozen RTL and no
register moved. Release 1.3's layout of the mended RTL met 1 GHz with +41.1 ps at ``SS_update`` in run r13
(``runs/``).

Power grid
~~~~~~~~~~

At 1 GHz the block draws about 11% more current, and its drop is held at 1.24% per rail so that the SoC keeps the
share that release 1.0 left it (design review row F1). Sign-off's drop peaks at an SRAM, whose current reaches its
M5 straps from the M6 straps that cross it. The project's estimate of five grids (run f1) halves the drop at the
SRAMs with M6 straps 4.32 um apart, and lowers it among the cells with M5 straps 4.32 um apart, so both stand on
4.32 um (0.12 um M5 and 0.288 um M6 straps, as before). The M7 to M9 mesh and the M9 supply pins stay as released.
Sign-off's ``ir`` check of run r13 measured 0.87% on ``VDD`` (6.11 mV) and 0.82% on ``VSS`` (5.72 mV), at a record
memory, against 1.29% and 1.35% for the frozen level's layout; the integration notes give what it leaves the SoC
(section 1 GHz speed grade).

Scan chains and hold
~~~~~~~~~~~~~~~~~~~~

As in the compact derivative: the chains are stitched again by clock-tree leaf after the tree, hold is repaired to
the 8 ps uncertainty on the estimated wires and to 3 ps beyond it on extracted wires, the SRAM inputs keep 20 ps
more, and ``shift`` takes no hold check on the scan flops' D pins between the clocks. The 64 chains hold 246 to
312 flops.

Cells by kind
~~~~~~~~~~~~~

The speed grade's components by kind, as for the frozen level in section Size:

.. include:: fast_cell_account.inc

Throughput
----------

The walk takes two REs a cycle, so a full PRB pair takes half its REs in cycles: 56 to 63 from start symbol 1 and 60
to 68 from start symbol 0, by CRS ports (112 to 136 REs). The four carriers' full regions are 96 PRB pairs, so 5,376
to 6,528 cycles of walk. Record reads, beam loads and coded-bit fetches are made to hide behind the walk; the
throughput run's load maps 596 to 693 cycles above the walk's figure at each CRS setting (run t1). The mapping time
is counted from the close to the last RE accepted. The workload run of the testbench measures it on all 24 PRB pairs
of every carrier at start symbol 1, with localized grants of distinct beams, up to four per PRB pair within the
32-grant cap; the sign-off goal holds that figure to 7,000 cycles. The throughput run measures it with two
distributed sets and a localized grant in every pair, five or six beams a pair and two CRS ports, at start symbol 1
(6,370 cycles, held to 7,000) and at start symbol 0 (6,741 cycles).

With one CRS port and no CSI-RS at start symbol 0 (136 REs a pair, 13,056 in all, the most that the regions can
carry), the same load takes up to 7,133 cycles (7.9 us at 900 MHz): above the 7,000 cycles that the sign-off goal
holds at start symbol 1, and within the 10 us between the scheduler's last DCI and the first EPDCCH symbol. With
two or four CRS ports at either start symbol, and with one at start symbol 1, the load maps within 7,000 cycles; the
figures by CRS ports and beam slots are in the run record "Run t1: mapping time by CRS ports".

RTL freeze
----------

The RTL is frozen at commit 2a51a25. The design is complete at that commit, every testbench run passes, coverage
is 99.9% of lines and 99.7% of branches, and the mutant bars are met. From then on an RTL change needs a reason
from a report, a review finding or a failing test, named in its commit message.

