Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and saw only the requirements and the
plan. They worked concrete cases through it and reported faults that they could show. A second reading of the plan
against the requirements added cases R1 to R6. Each row gives the failing case, its severity, the fix, and the
testbench run (``+test=NAME``) or flow run that covers it. The runs are described in the testbench notes
(``tb/README.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Carrier 1 maps subframe 4 while 5 and 6 are open. Subframes 4 and 6 share the even half of the coded-bit
       buffer, so bits for 6 overwrite 4 during its walk, and holding ``cb_ready`` low deadlocks the single encoder
       link. Three subframes at worst need 372 words against 256. Bits of the last DCI can also arrive after the
       walk has reached its PRB pair.
     - serious
     - Two subframes open and one being mapped. Bits for the newer open subframe are sent only after the older one
       is reported mapped. Each grant has a complete flag, and the walk waits on an owner whose bits are
       incomplete.
     - ``codedbits``: two subframes open with bits for both, late bits for the last grant, the MAPPED rule
   * - 2
     - Grant A (E = 72) ends in the low half of a 64-bit word and grant B starts in its high half. The buffer has no
       write mask, so whichever arrives second erases 32 bits of the other. The kit's memory models also OR each
       write into the old word, so state rewritten every subframe reads back wrong.
     - serious
     - Read-modify-write of a word that a grant shares with a neighbour. Own models of all three memory types, with
       plain writes, named to sign-off.
     - ``codedbits``: neighbouring grants delivered in both orders; gate-level runs with the own models
   * - 3
     - One stored hash value with one step cannot serve two open subframes. With Y(4) stored and subframes 5 and 6
       open, a DCI for 6 gets Y(5) and is placed outside the UE's search space. A context rewritten mid-frame keeps
       stepping the old RNTI.
     - serious
     - The hash-state word holds Y for both open subframes. A background update steps contexts when a subframe
       opens, with one step on the fly for contexts not reached yet. A context written over the ring is stepped
       from its RNTI to each open subframe before it becomes usable.
     - ``hash``: both open subframes, frame wrap, a context written mid-frame
   * - 4
     - A PRB pair with more owners than beam slots deadlocks: owners recur to the end of the pair, so no slot frees.
       Three AL 1 owners with two slots, or eight distributed owners with four slots, stop the walk.
     - serious
     - A pair that needs more beams than slots is walked in passes, each over the REs of as many beams as there
       are slots.
     - ``beams``: pairs needing more beams than ``NUM_BEAM_SLOTS`` (two as built); the walker's unit bench at 2, 3,
       4 and 8 slots
   * - 5
     - Distributed PRB pairs precoded per owner. TS 36.211 section 6.8A.5 assigns a distributed pair's REs
       alternately to ports 107 and 109, whose DMRS every EPDCCH in the pair shares, so per-owner beams are wrong
       and thrash the slots.
     - serious
     - A distributed pair uses two beams configured per carrier and set, one per port, alternating by RE. A
       localized EPDCCH uses the beam of its DCI.
     - ``levels``: distributed sets checked against the model's port alternation
   * - 6
     - Grants sized for 2 CRS ports are mapped after a change to 4 ports, so each grant is short of E and every
       later RE shifts.
     - serious
     - Two configuration banks. A subframe records its bank when it opens, and a commit fills the bank that no
       subframe in flight uses.
     - ``config``: CRS ports and start symbol changed with two subframes in flight
   * - 7
     - A ready flop is cleared only at the first edge after the synchronized reset, so a DCI offered at that edge
       is accepted and lost. The ring has no back-pressure, so writes sent during a core reset, or faster than the
       handshake, are dropped or overwrite each other.
     - serious
     - Each ready is the AND of its flop and the synchronized reset. A ring write is refused with busy while the
       holding register is full or the core is in reset, and the master retries it.
     - ``reset_core``, ``reset_ring``, ``ring``: each reset alone in mid-traffic, a transfer at the reset edge,
       writes during a core reset and back to back, an access in the first cycle after each reset
   * - 8
     - One occupancy bank per carrier needs a save and restore through the single-port memory on every subframe
       change, about 15 cycles from request to grant, or one DCI per 13 cycles when subframes alternate.
     - serious
     - Occupancy of both open subframes in flops, selected by a registered bank bit ahead of the check.
     - every run prints the grant latency; ``hash`` alternates DCIs between the two open subframes
   * - 9
     - In subframe 5 the lowest free candidate lies in PRB 48, one of the centre six, which the UE does not
       monitor (TS 36.213 section 9.1.4). The DCI is lost although another candidate was free.
     - serious
     - When subframe 0 or 5 opens, the occupancy of every region pair that overlaps the centre six PRBs is preset.
     - ``centre``: subframes 0 and 5 with a region covering PRBs 47 to 52
   * - 10
     - A skid buffer as deep as the precoder pipeline costs about 5,300 flops. At 23,000 flops the core is about
       246 x 190 um, and 230 x 175 um would start at 61%, with 58 chains needed.
     - moderate
     - Two-entry output buffer with a registered ``re_ready``. Outline, rows, pin spans and chain count come from the
       first synthesis.
     - first-synthesis record in ``runs/``
   * - 11
     - The plan's 790 ps after a memory read took the memory's own setup for the flop's and left out skew and OCV.
       About 680 ps remain.
     - moderate
     - Budget 680 ps after a memory read for the hash first stage, slot loads and coded-bit staging.
     - placed timing at SS on every memory output path, in ``runs/``
   * - R1
     - CSI-RS with a period of 20 or more subframes is present only in some frames, but requests named the
       subframe alone, so the block could not tell the frames apart and skipped the REs always or never.
     - serious
     - Requests and closes carry the frame number modulo 8, so a subframe is one of 80. CSI-RS presence (NZP and
       ZP) follows from each configured period and offset.
     - ``config``: NZP and ZP CSI-RS with periods from 5 to 80 across frames
   * - R2
     - With no open command, a subframe without any DCI blocked every request for later subframes until a DCI for
       it arrived in a later frame, and the next subframe after a core reset was undefined.
     - serious
     - A close of the next subframe while none is open opens and closes it empty, hash step included. After a core
       reset the first request or close may name any subframe.
     - ``levels``: empty subframes closed in sequence; ``reset_core``: first request after reset
   * - R3
     - A write of one register went into the free bank, and a subframe opening between ring writes took a half
       updated bank with reset values elsewhere.
     - serious
     - Ring writes collect in a complete shadow copy. An explicit commit copies all of it into the free bank, and
       only subframes opened after the commit use it.
     - ``config``: one field changed and committed while subframes are in flight
   * - R4
     - PRB pairs shared by two distributed sets and a localized grant need five beams and, with four slots, two
       passes, which doubles the mapping time past the 10 us available.
     - serious
     - The walker sends a pair owner by owner, so a pass costs only the REs of its own beams and a pair with more
       beams than slots is not walked twice. Each owner's REs form one stream that the walk takes two a cycle,
       across symbols and from one owner into the next, so a pair of sixteen single-EREG distributed owners costs
       its REs and no more. A later pass reads only the grant records that the pass before it deferred, so the
       record reads stay behind the walk. All four regions full of distributed grants map in 6,192 cycles, and with
       both set types in every pair in 6,370 cycles at two slots.
     - ``beams``: pairs with 5 and 6 beams; ``workload``: the distributed region measured for cycles;
       ``throughput``: five or six beams in every pair measured for cycles
   * - R5
     - A beam update takes eight 64-bit writes. Each write changed two antennas at once, so REs after the first
       write used a mixture of old and new weights, and one PRB pair could carry two precodings.
     - serious
     - The eight words collect in a staging register and are written to all eight memories in one cycle. Each PRB
       pair is precoded with one version of each beam.
     - ``beams``: beam-weight writes during mapping, each pair checked for one version
   * - R6
     - A context written over the ring while a subframe opens was skipped by the background update as not yet
       valid, and then marked valid with a stale hash value for the new subframe.
     - serious
     - A lookup never takes a stored hash value that belongs to another subframe: the stored state is tagged with
       its subframe, and a context that becomes usable is brought up to every subframe open at that moment.
     - ``hash``: a context write that overlaps the opening of a subframe

Kit update and the changed limits
---------------------------------

The kit-update plan and both limits files were reviewed once more against the requirements, the plan and the
sign-off documentation, before the ECO work began. The catch-all port entries for the clocks, resets and scan
controls in functional mode, and for every port in shift mode, were found to bind as intended.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The ECO corners fixed only the extraction rules. A configuration that gave ``SS_update`` the installed kit's
       Liberty would time banned cells and pass with them in the database.
     - serious
     - The Liberty of each updated corner is locked to the folder that the kit-update script writes, which holds
       no banned cell.
     - sign-off of ``epdcch_eco`` at ``SS_update``, ``TT_update`` and ``FF_update``; the own banned-instance
       check, which fails on ``tests/cases/kit_update_cells.def``; the kit comparison, which fails on
       ``tests/cases/kit_update_bad``
   * - E2
     - The frozen table kept ports, pins and outline but not the macros, so an ECO that moved one weight memory by
       2 um passed.
     - serious
     - The frozen start is locked to the frozen routed database. Placement is not kept, since the ECO may move
       standard cells, and an own script compares the place and orientation of every macro with that database.
     - own macro comparison on the ECO layout, which fails on its moved-macro case
   * - E3
     - No locked bound holds the insertion delay and skew, and the added wire capacitance can push the core clock's
       insertion past 350 ps.
     - serious
     - No change to the limits, because the sign-off clock figures are mean arrivals over both clocks. The own
       clock-tree script bounds ``clk`` insertion at 350 ps and skew at 80 ps at every corner of both levels.
     - own clock-tree check at SS, TT and FF of ``epdcch`` and at the three updated corners of ``epdcch_eco``
   * - E4
     - ``cells = 100000`` read as a ceiling, while the size check allows 1.5 times the setting.
     - moderate
     - The comment in the limits now says so. The value stays at twice the requirements' estimate.
     - ``size`` in every whole sign-off run
   * - E5
     - The window on die area let a square outline, or one of 1.6:1, of the same area pass.
     - serious
     - A goal holds the width over height between 1.25 and 1.35, and the area window is narrowed to 52.5% to
       53.5% utilization of the frozen RTL's cells and macros.
     - ``goals`` in every whole sign-off run


Compact derivative
------------------

The plan's compact derivative and its limits file were reviewed against the requirements before its layout began.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The same power in 18% less area raises the static drop from 1.37% to about 1.7% at release 1.0's strap
       pitches, and with the 1.13% that release 1.0 left to the SoC the hierarchy would reach 2.8%.
     - high
     - The limit stays 2.5% per rail for the block. The derivative's M5 straps stand on a 4.32 um pitch instead of
       5.4 um, which keeps its drop near release 1.0's, and the integration notes state the measured drop and what
       it leaves the SoC.
     - sign-off ``ir`` at ``epdcch_compact`` in d2 and r11: 0.80% ``VDD``, 1.26% ``VSS`` (release 1.0's layout 1.29%,
       1.37%); the integration notes, section Compact derivative
   * - C2
     - The die-area goal had only a maximum, so a 35,000 um2 die (73% start, 66% fill of the free core) passed.
     - medium
     - Goal band 38,900 to 39,500 um2 (65.5% to 64.5% at 1.3:1).
     - sign-off ``goals`` in every whole run of ``epdcch_compact``
   * - C3
     - Nothing held the pin order, so ``re_data[1023:512]`` placed south of ``re_data[511:0]`` passed every limit.
     - medium-high
     - ``[frozen]`` starts from the released database and keeps the ports and the pin order. The flow places
       every pin on its released edge in its released order.
     - sign-off ``frozen`` against ``build/epdcch/final.odb``
   * - C4
     - The planned 85 um east pin span does not fit an 86 um band with the released 2.3 um clearance from the
       macro rows (81.3 um), and M6 drops to 2.4 tracks a pin.
     - low-medium
     - The east pins span 82.0 um with the released clearance. Each pin stands on every other track of M4 or M6,
       away from the M6 supply straps, which gives 672 pins on M4 and 390 on M6, with 2.54 free M4 tracks and 2.82
       free M6 tracks a pin.
     - the floorplan check at the derivative's outline, which fails on its own case of a macro in front of the RE
       pins; sign-off ``routing``

1 GHz speed grade
-----------------

The plan's speed grade and its limits file were reviewed against the requirements, the plan and the sign-off
documentation before its layout began. The port shares, the setup gap and the scaled macro power were recomputed
and hold.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - At 1 GHz the block draws about 11% more current, so its drop at the released pitches rises from 1.37% to
       about 1.52%, and the SoC grid's own drop to the block's pins from the 1.13% that release 1.0 left it to about
       1.26%: 2.78% in all.
     - high
     - The block's drop is held at 1.24% per rail at 1 GHz: M5 and M6 straps on 4.32 um instead of 5.4 um (the
       closer M6 straps halve the drop at the SRAMs, where it peaks). The limit stays 2.5%, and the integration
       notes give the measured drop, the pitches and widths and what is left to the SoC.
     - sign-off ``ir`` at ``epdcch_fast`` in release run r12; the project's estimate of five grids (run f1); the
       integration notes, section 1 GHz speed grade
   * - F2
     - A level took about two hours in the 1.1 release run, so four in a row take more than eight hours; one thread
       count for all levels would change the released levels' placement and DEF.
     - medium
     - ``make signoff`` builds the frozen layout and the kit update first, then runs two lanes side by side (the
       frozen level then the compact level; the ECO level then the speed grade). Each level's settings pin its
       layout's thread count, 8 for every level.
     - release run r12: each level's start and end, and the released DEFs ``ce8e441f`` and ``69938e2d`` rebuilt
       byte for byte
   * - F3
     - The ports are kept, so the chain count is fixed at 64, and a register move that widens an accumulator could
       pass the 400-flop chain limit.
     - low
     - 64 chains hold 25,600 flops against 19,633, about 5,900 of headroom; a change that adds more is out. The
       speed grade adds no register: it is built from the frozen RTL.
     - the own scan-chain check at ``epdcch_fast`` (64 chains of 246 to 312 flops)
   * - F4
     - A moved register changes the state encoding, which a register-matching equivalence check cannot prove, and
       the bench lets 1 of 30 and 3 of 20 mutants survive.
     - medium
     - Each move is to be proven by a sequential equivalence check of the changed module against the frozen one,
       with the moved registers listed. No register was moved: the closure needed no RTL change (run f1, means 1
       to 4).
     - sign-off ``equiv``, ``rtl``, ``bench`` and ``gatesim`` at ``epdcch_fast`` on the frozen RTL; no sequential
       proof was run, since nothing moved
   * - F5
     - A fourth placed level in CI would push it further past its 20-minute aim.
     - low
     - CI synthesizes the speed grade and runs sign-off's early check on its first database whose scan flops the
       shift constraints name (the scan swap), beside the compact level's flow, then places it for the floorplan
       check and its bad case. CI aims at 20 minutes alone and stays under 30: alone on a clean clone of ba9afcc it
       took 787 s.
     - CI timed alone on a clean clone with an empty ``HOME`` (README, section Closed and open)
