.. ===========================================================================
.. release-4.rst : release run of release 1.2
.. ===========================================================================

=================================================
Run release-4: release sign-off, SIGNOFF PASS
=================================================

1. Result
=========

Commit a2b498a was cloned into a new folder with an empty build folder and
taken through ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. The target
rebuilt synthesis and the layout with its metal fill stage and the Activ and
GatPoly fill of the GDS step, wrote the hand-off views and the tester
patterns, ran the sign-off command with its release bars, and then ran the
project's own checks of the routed layout, the fill layer check, the density
table and the fill timing check among them. The sign-off command passed
every check and every own check passed, so the target ended with exit code
0 after 4,408 s (73 minutes, with other runs on the machine). signoff/pending
held one row, keyed to the density configuration, which a run of the
block's configuration does not read. The verdict lines are copied below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      23 of 23 items passed, 2 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  bench        16 of 16 items passed, 172 s
   PASS  crossings    15 of 15 items passed, 260 s
   PASS  equiv        6 of 6 items passed, 287 s
   PASS  placement    3 of 3 items passed, 290 s
   PASS  coverage     3 of 3 items passed, 377 s
   PASS  grid         7 of 7 items passed, 424 s
   PASS  antenna      1 of 1 items passed, 437 s
   PASS  parasitics   3 of 3 items passed, 1072 s
   PASS  electrical   46 of 46 items passed, 1078 s
   PASS  macros       11 of 11 items passed, 1080 s
   PASS  slack        105 of 105 items passed, 1100 s
   PASS  corners      21 of 21 items passed, 1194 s
   PASS  rtl          7 of 7 items passed, 1489 s
   PASS  routing      6 of 6 items passed, 1576 s
   PASS  constrained  40 of 40 items passed, 1742 s
   PASS  clocks       43 of 43 items passed, 1743 s
   PASS  exceptions   3 of 3 items passed, 1743 s
   PASS  sdc          49 of 49 items passed, 1745 s
   PASS  power        5 of 5 items passed, 1832 s
   PASS  gatesim      22 of 22 items passed, 1840 s
   PASS  mutants      2 of 2 items passed, 2170 s
   PASS  ir           2 of 2 items passed, 2248 s
   PASS  drc          3 of 3 items passed, 2261 s
   PASS  lvs          11 of 11 items passed, 2306 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       11 of 11 items passed, 284 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS myrtle_vfi: 32 passed; not applicable: frozen, levels

The own checks in the same target gave the lines below.

.. code-block:: text

   8 passed, 0 failed                         (scan check and scan shift, 8 chains)
   CLOCK_REPORT PASS 11 checks                (ME branch 1.470 ns, mean 1.823 ns, SRAM lead 0.385 to 0.431 ns)
   netlist four-state: PASS
   netlist mbist: PASS                        (ports passing March C-: 20 of 20)
   MACRO_TEST PASS: 20 ports, 87 patterns, 40704 bits
   macro-test-bad: the bench failed as it must
   tester-sim: 16 of 16 files pass
   abstract check: PASS (0 faults)
   timing model check: PASS (0 faults)
   SPARE_REPORT PASS 8 checks
   DECAP_REPORT PASS 7 checks
   CHECK_FILL_LAYERS pass: 0 findings in myrtle_vfi of build/flow/final.gds
   DENSITY_TABLE 28 pass, 1 fail              (TM2.c, the chip's layer)
   FILL_TIMING PASS 50 checks

2. Figures
==========

The sign-off figures equal those of run release-3 (setup +0.328 ns, hold
+0.031 ns, power 27.97 mW, IR drop 0.32%, wire capacitance 709.93 pF at the
slow corner), since the sign-off extraction does not read fill. The fill
timing check gave setup +0.124 ns and hold +0.028 ns with fill, the clock
nets 1.1% more capacitance, ME branch 1.602 ns, tree mean 1.959 ns and SRAM
lead 0.389 to 0.494 ns on its extraction (release notes 1.2, section 2.2).
Its "without fill" figures equal the sign-off command's: the net
capacitance (709.93 pF) and every worst slack.

3. Checksums
============

The synthesis netlist (7ee7803f), final DEF (f8b34904), routed netlist
(bbfe6b82) and GDS (8e301a7c) of this build equal those of the main build
and of a third clean build of the same commit (repeat_build.sh compare).
The netlists equal those of release 1.1; the DEF and GDS differ by the fill.
The committed views and patterns were unchanged by the rebuild.
