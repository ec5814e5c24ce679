.. ===========================================================================
.. release-1.rst : release run from a clean checkout
.. ===========================================================================

=================================================
Run release-1: release sign-off, SIGNOFF PASS
=================================================

1. Result
=========

Commit ab8ce6d was cloned into a new folder with an empty build folder and
taken through ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. The target
rebuilt synthesis and the layout, wrote the hand-off views and the tester
patterns, ran the sign-off command with its release bars, and then ran the
project's own checks of the routed layout. The sign-off command passed every
check, and every own check passed, so the target ended with exit code 0 after
46 minutes. signoff/pending was empty. The verdict lines are copied below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      23 of 23 items passed, 2 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  placement    3 of 3 items passed, 158 s
   PASS  grid         7 of 7 items passed, 188 s
   PASS  equiv        6 of 6 items passed, 195 s
   PASS  bench        16 of 16 items passed, 198 s
   PASS  antenna      1 of 1 items passed, 248 s
   PASS  crossings    15 of 15 items passed, 315 s
   PASS  coverage     3 of 3 items passed, 358 s
   PASS  macros       11 of 11 items passed, 750 s
   PASS  parasitics   3 of 3 items passed, 828 s
   PASS  electrical   46 of 46 items passed, 832 s
   PASS  slack        105 of 105 items passed, 842 s
   PASS  corners      21 of 21 items passed, 844 s
   PASS  power        5 of 5 items passed, 873 s
   PASS  routing      6 of 6 items passed, 884 s
   PASS  rtl          7 of 7 items passed, 1060 s
   PASS  ir           2 of 2 items passed, 1216 s
   PASS  gatesim      22 of 22 items passed, 1344 s
   PASS  exceptions   3 of 3 items passed, 1416 s
   PASS  constrained  40 of 40 items passed, 1416 s
   PASS  clocks       43 of 43 items passed, 1416 s
   PASS  sdc          49 of 49 items passed, 1418 s
   PASS  lvs          11 of 11 items passed, 1508 s
   PASS  drc          3 of 3 items passed, 1555 s
   PASS  mutants      2 of 2 items passed, 1568 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       9 of 9 items passed, 251 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS myrtle_vfi: 32 passed; not applicable: frozen, levels

2. Changes since signoff-2
==========================

The layout is the one of signoff-2. The synthesis netlist, final DEF, routed
netlist and GDS of this build have the checksums of that run's build and of
the two builds of run repeat-1 (7ee7803f, 8bbe4f8d, a56b3b82 and 701f4f9a in
their first digits). The commits since add:

* the hand-off views in views/, compared by the sign-off command with the
  rebuilt ones, with the abstract and timing model checks;
* tester pattern files and the chain order in patterns/, also compared, and
  their simulation on the routed netlist;
* a planted fault for each of the project's checks, which the faults check
  ran in copies of the build (five of them only at a release);
* the bench's own seeded generator, a second-seed stall run, the reset cases
  in one run with the new case reset_clear, an exact hold check of MBIST
  selections with no port, and two proofs in formal/.

3. Figures
==========

All 16 recorded figures lay within 2% of runs/signoff.csv, so the record
was not renewed. The figures that moved are listed below.

.. table:: Figures of release-1 against signoff-2

   ==============================  ==================  ==================
   Figure                          signoff-2           release-1
   ==============================  ==================  ==================
   bench runs                      12                  11
   mutants caught                  27 of 30, 19 of 20  29 of 30, 19 of 20
   committed views and patterns    none                23 of 23 equal
   planted faults                  none                9 of 9 caught
   DRC rules                       main and extra      main (release)
   ==============================  ==================  ==================

Setup (+0.202 ns), hold (+0.051 ns), cell area (703,853 um2), power on the
workload (28.6 mW), IR drop (0.28%) and the 498,741 field cycles are the
values of signoff-2. The sign-off command leaves the kit's extra DRC rules
out of a release run over 10,000 cells. Run signoff-2 passed them on the
same GDS.

4. Project's own checks
=======================

The same target ran the project's checks. Their result lines are summarised
below.

.. code-block:: text

   scan chain check          7 passed, 0 failed (739 to 746 stages, spread 0.94%)
   scan shift, routed        8 passed, 0 failed
   clock report              CLOCK_REPORT PASS 11 checks
   four-state, RTL           FOUR_STATE PASS
   four-state, routed        FOUR_STATE PASS, SCAN_OUT PASS
   MBIST, routed             ports passing March C-: 20 of 20
   macro test, routed        MACRO_TEST PASS: 20 ports, 87 patterns, 40704 bits
   macro test, bad netlist   63 bits failed, 63 predicted by the fault simulation
   tester patterns           tester-sim: 16 of 16 files pass
   abstract                  abstract check: PASS (0 faults)
   timing models             timing model check: PASS (0 faults), worst 0.80 of the limit

The faults check planted these faults, and each made its check fail:
swapped scan inputs (scan chain check), a cut chain in the simulated netlist
(scan shift), a tied BIST data bit and a skipped MBIST port (routed MBIST), a
tied SRAM address pin (macro test), a turned macro (floorplan check), an
SRAM clocked from the root (clock report), an unreset out_valid register
(four-state) and a scaled model arc (timing model check).

5. Not checked
==============

The metal density rules were not run, and the kit's SRAMs are black boxes in
DRC and LVS. The rtl check rests 82 of 22,025 compare points on 20,000
random cycles. The timing of the tester pattern files is not simulated.
The mutants check lists two survivors, answered by proofs in formal/ (the
verification description, section 4), one of them only in the mux-tree form
of its case statement.
