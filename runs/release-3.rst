.. ===========================================================================
.. release-3.rst : release run of release 1.1
.. ===========================================================================

=================================================
Run release-3: release sign-off, SIGNOFF PASS
=================================================

1. Result
=========

Commit 86a6125 was cloned into a new folder with an empty build folder and
taken through ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. The target
rebuilt synthesis and the layout with its spare and decap stages, wrote the
hand-off views and the tester patterns, ran the sign-off command with its
release bars, and then ran the project's own checks of the routed layout.
The sign-off command passed every check, and every own check passed, so the
target ended with exit code 0 after 51 minutes. signoff/pending was empty.
The verdict lines are copied below.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      23 of 23 items passed, 2 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  placement    3 of 3 items passed, 159 s
   PASS  antenna      1 of 1 items passed, 215 s
   PASS  crossings    15 of 15 items passed, 243 s
   PASS  grid         7 of 7 items passed, 286 s
   PASS  bench        16 of 16 items passed, 348 s
   PASS  equiv        6 of 6 items passed, 688 s
   PASS  coverage     3 of 3 items passed, 776 s
   PASS  parasitics   3 of 3 items passed, 842 s
   PASS  electrical   46 of 46 items passed, 843 s
   PASS  slack        105 of 105 items passed, 849 s
   PASS  corners      21 of 21 items passed, 851 s
   PASS  rtl          7 of 7 items passed, 1015 s
   PASS  routing      6 of 6 items passed, 1147 s
   PASS  macros       11 of 11 items passed, 1358 s
   PASS  lvs          11 of 11 items passed, 1376 s
   PASS  power        5 of 5 items passed, 1389 s
   PASS  gatesim      22 of 22 items passed, 1409 s
   PASS  constrained  40 of 40 items passed, 1519 s
   PASS  exceptions   3 of 3 items passed, 1519 s
   PASS  clocks       43 of 43 items passed, 1519 s
   PASS  sdc          49 of 49 items passed, 1521 s
   PASS  mutants      2 of 2 items passed, 1638 s
   PASS  ir           2 of 2 items passed, 1762 s
   PASS  drc          3 of 3 items passed, 1767 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       11 of 11 items passed, 246 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS myrtle_vfi: 32 passed; not applicable: frozen, levels

The synthesis netlist, final DEF, routed netlist and GDS of this build have
the checksums of run release-2's build and of the main build that runs
signoff-3 and drc-1 judged (7ee7803f, 887eef99, bbfe6b82 and e69310e7 in
their first digits).

2. Changes since release-2
==========================

The layout is the one of release-2. Only the timing model check changed: it
times hold with the other inputs at the smallest slew of the tables and
setup at the largest (run release-2, section 3).

3. Project's own checks
=======================

The same target ran the project's checks. Their result lines are summarised
below.

.. code-block:: text

   scan chain check          7 passed, 0 failed (739 to 746 stages, spread 0.94%, longest stitch 191.9 um)
   scan shift, routed        8 passed, 0 failed
   clock report              CLOCK_REPORT PASS 11 checks
   four-state, RTL           FOUR_STATE PASS
   four-state, routed        FOUR_STATE PASS, SCAN_OUT PASS
   MBIST, routed             ports passing March C-: 20 of 20
   macro test, routed        MACRO_TEST PASS: 20 ports, 87 patterns, 40704 bits
   macro test, bad netlist   63 bits failed, 63 predicted by the fault simulation
   tester patterns           tester-sim: 16 of 16 files pass
   abstract                  abstract check: PASS (0 faults)
   timing models             timing model check: PASS (0 faults), worst 0.23 of the limit
   spare cells               SPARE_REPORT PASS 8 checks, reach 359.8 um
   decap                     DECAP_REPORT PASS 7 checks, droop 31.3 mV clock, 15.1 mV vote

4. Extra DRC rules
==================

A release run over 10,000 cells leaves out the kit's extra DRC rules. Run
drc-1 ran the sign-off command's DRC check alone, with the extra rules, on
the GDS of the main build (the same checksum), and it passed in 4,392 s.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4392 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
        note: density was not checked

5. Worst paths
==============

The ten worst endpoints of the release 1.1 layout are listed below. They
were timed by the project's own script (make worst-paths) on the sign-off
extraction of the same layout, and read the presetn removal at the APB reset
synchroniser 15 ps tighter than the sign-off command (+0.016 against
+0.031 ns).

.. include:: ../doc/generated/worst_paths_1.1.rst

6. Not run
==========

The metal density rules were not run. Dynamic supply droop was not
simulated; the decap report compares the placed capacitance with the
derivation of the specification, section 19.
