.. ===========================================================================
.. release-6.rst : release run of release 1.4
.. ===========================================================================

=================================================
Run release-6: release sign-off, SIGNOFF PASS
=================================================

1. Result
=========

Commit 05e71c2 was cloned into a new folder with an empty build folder and
taken through ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. The target
rebuilt synthesis and the release 1.3 layout, whose synthesis netlist
(7ee7803f), DEF (f8b34904), routed netlist (bbfe6b82) and GDS (8e301a7c)
equal release 1.3's, built the metal fix eco1 on it, rebuilt the views and
tester patterns of both layouts, and ran both sign-off configurations with
the release bars beside the project's own checks of the eco1 layout. Every
check passed, so the target ended with exit code 0 after 5,158 s (86
minutes). The base layout equals release 1.3 by checksum, so its own checks
were not run again and stand from run release-5.

The verdict lines of myrtle_vfi_eco1 are copied below. myrtle_vfi gave
``SIGNOFF PASS myrtle_vfi: 32 passed; not applicable: frozen, levels``.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      23 of 23 items passed, 2 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  bench        17 of 17 items passed, 164 s
   PASS  equiv        6 of 6 items passed, 167 s
   PASS  crossings    15 of 15 items passed, 314 s
   PASS  placement    3 of 3 items passed, 333 s
   PASS  antenna      1 of 1 items passed, 395 s
   PASS  frozen       9 of 9 items passed, 584 s
   PASS  grid         7 of 7 items passed, 676 s
   PASS  parasitics   3 of 3 items passed, 772 s
   PASS  electrical   46 of 46 items passed, 777 s
   PASS  slack        105 of 105 items passed, 782 s
   PASS  corners      21 of 21 items passed, 784 s
   PASS  coverage     3 of 3 items passed, 784 s
   PASS  power        5 of 5 items passed, 1322 s
   PASS  gatesim      24 of 24 items passed, 1322 s
   PASS  macros       11 of 11 items passed, 1338 s
   PASS  constrained  40 of 40 items passed, 1343 s
   PASS  clocks       43 of 43 items passed, 1343 s
   PASS  exceptions   3 of 3 items passed, 1358 s
   PASS  sdc          49 of 49 items passed, 1469 s
   PASS  rtl          7 of 7 items passed, 1685 s
   PASS  ir           2 of 2 items passed, 1930 s
   PASS  routing      6 of 6 items passed, 2078 s
   PASS  lvs          11 of 11 items passed, 2305 s
   PASS  mutants      2 of 2 items passed, 2338 s
   PASS  drc          3 of 3 items passed, 2465 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       11 of 11 items passed, 154 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS myrtle_vfi_eco1: 33 passed; not applicable: levels

2. Own checks of the eco1 layout
================================

The own checks ran on the eco1 layout with LAYOUT=eco1, six timed runs at
once, beside the two sign-off runs.

.. table:: Own checks of release 1.4 (run release-6)

   ==========================  ============================================================
   Check                       Result
   ==========================  ============================================================
   scan chains, scan shift     7 checks pass, 102 spare flip-flops outside the chains;
                               8 of 8 chains shift
   clock report                11 checks pass: tree mean 1.829 ns, ME port registers
                               1.484 ns, SRAM lead 0.388 to 0.433 ns
   four-state, RTL and routed  pass, scan_out included
   MBIST, macro test           20 of 20 ports; 87 patterns pass, the tied address pin fails
   tester patterns             16 of 16 files on the routed netlist
   timed runs                  64 of 64 pass, 850 s at six at once (5,024 s of simulation)
   annotation                  4 of 4 cases: 38,593 cells, 382,085 to 382,095 entries
   crossings, timing faults    4 crossings bracketed at both corners; period 7.806 ns
                               fails at u_pf_rmw_6.g_slot[1].held_addr[2], race gives 746
                               mismatches
   tester margins              inputs +8.304 ns (+8.136 derated), outputs +11.400 ns
                               (+11.210)
   abstract, timing model      pass; model arcs within 0.23 of the limit
   spare report                9 checks pass, 24 spares in use as mapped
   decap report                7 checks pass
   fill layers, density table  pass; every density rule but TopMetal2's global minimum
   fill timing                 50 checks pass: setup +0.124 ns, hold +0.028 ns with fill
   GDS comparison              pass; the Metal1 and Activ fill bad copies fail
   rerouted nets               62 nets of the fix and the fill; one moved wire fails
   counter endpoints           24 registers, least setup +3.883 ns, least hold +0.085 ns
   compare mutants             12 of 12 killed; two mutants that change nothing fail the
                               check
   ==========================  ============================================================

The eco1 checksums are GDS 3a5372ba, DEF d35d5568, routed netlist 3e8cce82
and synthesis of the patched RTL b0aa59b3, equal to the main build's.

3. Not run
==========

The sign-off command's density configuration of the fix was started on the
same GDS beside this run and is recorded apart.
