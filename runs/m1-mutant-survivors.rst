Run m1: the four mutant survivors
=================================

The mutant check of run r8 left four survivors of the 50 mutants drawn: 4 and 94, which earlier draws also left,
and 101 and 106, which were new in that draw. The release check of 1.0 drew the same four as 4, 94, 102 and 107.
We worked each one through the design from the interface specification, looking for a sequence at the ports that
shows the change. For 101 and 106 we wrote the two bench runs that the cases pointed to, ``sharing`` and
``settings`` (commit 7c4badc), and ran them by hand against each survivor. None of the four changes anything that
the ports can show, and each case is below. The RTL was not changed.

How the mutants were run
------------------------

Sign-off builds the bench once against a netlist in which every drawn mutant can be switched on by
``+signoff_mutant=N``. We rebuilt that bench by hand from the mutant netlist of the r8 draw, with the same Verilator
command line and the bench files of commit 7c4badc, and ran every run against each survivor. Mutant 0 (a
context-memory write enable stuck at 0) and no mutant at all served as controls.

.. code-block:: text

   bench   +test=T +seed=S +period_ns=1.111 +verilator+seed+1 +verilator+rand+reset+1 +signoff_mutant=N

.. list-table::
   :header-rows: 1

   * - Mutant
     - The twelve runs of ``design.json``
     - ``sharing``, seeds 1 to 3
     - ``settings``, seeds 1 to 3
   * - none
     - pass
     - pass
     - pass
   * - 0 (control)
     - fails (beams, as at sign-off)
     - fails, 3 of 3
     - fails, 3 of 3
   * - 4
     - pass
     - pass
     - pass
   * - 94
     - pass
     - pass
     - pass
   * - 101
     - pass
     - pass
     - pass
   * - 106
     - pass
     - pass
     - pass

The new runs also catch six faults put into a copy of the reference model (a subframe mapped on the bank in force
instead of its own, beams past the second slot on the second slot's beam, port 109 REs on the port 107 beam in a
shared pair, a carrier on the RE layout of the carrier before it, and a localized grant given the other port beam,
either way). Each fault fails at least one of the two runs.

Cases
-----

**101**, ``rtl/epd_mapper_walk_scan.sv:282``, ``shape_distributed`` stuck at 1 in ``!shape_distributed``, so that
``shared_beam`` holds only where the owner's two port beams are equal. For a localized owner the walker loads
``shape_beam107`` and ``shape_beam109`` in the same cycle from the same record field (``capture_beam``), together
with ``shape_distributed``. A localized owner therefore always has two equal port beams, ``shared_beam`` is 1 with
or without the mutant, and the beam list, slots and loads come out the same. The candidate sequence, a PRB pair in
which distributed owners need their set's two port beams while a localized owner of one of those beams shares the
pair, is run by ``sharing`` in every arrangement, and passes on the mutant.

**106**, ``rtl/epd_mapper_walk_symbol.sv:217``, ``build == BUILD_SETTINGS`` stuck at 1 as the load condition of
``nzp_entry``, so that the NZP CSI-RS table entry is loaded in every cycle. ``nzp_entry`` is read only while the
walker builds its RE tables (``BUILD_ROWS``, the 14 cycles after ``BUILD_SETTINGS``). It differs from the design
only if the carrier's NZP configuration changes within those cycles. The configuration is selected by the
subframe's bank and by ``settings_carrier``, which changes only when a build starts. The bank of a subframe is
fixed at its open and cannot be written while the subframe is in flight, because a commit waits for the bank not
in force to be free (specification, section Where requests meet). The tables are built again after the start of
every mapping, so a commit taken between two subframes' walks reaches the next walk through ``BUILD_SETTINGS`` in
both. The candidate sequences, carriers whose settings differ from the carrier walked before them and commits
taken at a MAPPED response and during a walk, are run by ``settings``, and pass on the mutant.

**4**, ``rtl/epd_clock_gate.sv:9``, the clock of the gate of shadow register 0 of carrier 1 inverted. The register
then loads at the falling edge of ``ring_clk`` in the cycle of the write, with the data of the write frame, half a
cycle before the design. Within that half cycle nothing reads it. A ring read of the register is a frame of a later
cycle, the write frame itself returns its own data, and the core copies the shadow only after a COMMIT frame, at
least one ring cycle later. Carrier registers are refused while a commit is pending, so the shadow never changes
under a copy. On a ring reset the register clears 10 ns after the ring domain's reset, and the core stops taking
commits within three core cycles of it, so no copy sees the early clear.

**94**, ``rtl/epd_hash_engine.sv:129``, ``open_valid != 2'b00`` stuck at 1 in the engine's ``sample`` condition.
``open_valid`` is cleared only by a core reset and set by the first subframe that opens after it, so the mutant
differs only for a context write taken before the first subframe after a core reset. The engine then reads the
new entry back once for a subframe that is not open, writes it back unchanged and ends about three core cycles
later. The hash result of that read carries its own subframe tag, so no lookup uses it for another subframe. The
only effect is that ``STATUS.ctx_pending`` clears up to three core cycles later. The specification gives the
pending time no bound, and the bench needs none: it waits for the bit, and its watchdog fails a write that never
completes. Three core cycles are a sixth of a ring cycle, so a bound tight enough to catch the mutant would hold the
design to the phase of ``ring_clk`` against ``clk``.

What was not done
-----------------

* No formal proof was run for the four cases. The mutant check's own equivalence proof did not finish on them, and
  the reasoning above is by reading the RTL.
* The hand runs used the mutant netlist of the r8 draw. Sign-off draws again in every run, and the numbers may
  move, as they did between r8 and the release check.
