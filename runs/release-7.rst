.. ===========================================================================
.. release-7.rst : release run of release 2.0
.. ===========================================================================

=================================================
Run release-7: release sign-off of release 2.0
=================================================

1. Result
=========

Commit b3ff6bf was cloned into a new folder beside the project's locked
limits, with an empty build folder. ``make gds views tester-patterns
THREADS=8`` built the layout, views and tester patterns (493 s), and
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` then found them unchanged
and ran the sign-off command beside the project's own checks (2,168 s). The
synthesis netlist (36b05fc7), DEF (d3bb1ec8), routed netlist (2f0823ea) and
GDS (8c8277fe) equal those of the main build of runs signoff-4 and
density-3.

The sign-off command passed 31 checks and failed one, goals, on the power
goal, which its pending row names but the release bars do not allow:

.. code-block:: text

   PASS  rebuilt      23 of 23 items passed, 3 s
   PASS  lock         3 of 3 items passed, 3 s
   PASS  bench        17 of 17 items passed, 363 s
   PASS  equiv        6 of 6 items passed, 518 s
   PASS  electrical   46 of 46 items passed, 980 s
   PASS  slack        105 of 105 items passed, 1039 s
   PASS  power        5 of 5 items passed, 1054 s
   PASS  gatesim      24 of 24 items passed, 1412 s
   PASS  ir           2 of 2 items passed, 1471 s
   PASS  lvs          11 of 11 items passed, 1623 s
   PASS  drc          3 of 3 items passed, 1827 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail power_mw: 34.65 (at most 34.4) [open: ...]
   PASS  faults       11 of 11 items passed, 144 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL myrtle_vfi (not signed off): 31 passed; failed: goals; not applicable: frozen, levels

Release 2.0 is therefore not signed off. The other 30 checks and the record
of run signoff-4 (16 of 16 within 2%) passed: setup +0.255 ns (func, slow),
hold +0.028 ns (scan shift, fast), static IR drop 0.306% at 34.65 mW, DRC
and LVS clean, every planted fault caught.

2. Own checks
=============

The own checks ran beside the sign-off command, the timed runs six at once.
The results are listed below.

.. table:: Own checks of release 2.0 (run release-7)

   ==========================  ============================================================
   Check                       Result
   ==========================  ============================================================
   scan chains, scan shift     7 checks pass, 738 to 745 stages, longest stitch 156.4 um;
                               8 of 8 chains shift
   clock report                15 checks pass: clk 1.922, output port registers 1.903,
                               pclk 0.879, tck 2.682 ns, SRAM lead 0.301 to 0.450 ns
   four-state, RTL and routed  pass, scan_out included
   MBIST, macro test           20 of 20 ports; 87 patterns pass, the tied address pin fails
   tester patterns             16 of 16 files on the routed netlist
   timed runs                  64 of 64 pass, 736 s at six at once (4,305 s of simulation)
   crossings                   fast corner: 4 crossings bracketed; slow corner with fill:
                               FAIL, six runs report a setup violation at the enable of
                               u_pf_rmw_1's slot clock gate where the MBIST run holds the
                               core
   timing faults (bad case)    FAIL: the cut period sized from u_pf_rmw_3.u_ram.rd_data[15]
                               left no setup row there; the raised read delay and the
                               clock race fail as they must
   tester margins              inputs +8.286 ns (+8.099 derated), outputs +11.370 ns
                               (+11.180)
   abstract, timing model      pass
   drop-in against 1.4         FAIL: abstract equal; 26 timing-model arcs move by more than
                               0.1 ns (clk latest +0.28, out_* up to +0.16 ns)
   spare report, decap report  8 and 7 checks pass
   fill layers, density table  pass; every density rule but TopMetal2's global minimum
   fill timing                 FAIL 2 of 50: SRAM clock lead 0.263 ns without fill and
                               0.272 ns with fill, against 0.3; setup +0.209 and hold
                               +0.034 ns with fill
   own mutants                 77 of 77 killed; the bad list fails as it must
   SRAM count, macro power     FAIL in the run: the count wrote into the power estimate's
                               folder (a make variable clash) and the check found no
                               count. Fixed in commit ef3f3a9 and run again on this build:
                               PF 10.8195 mW counted against 10.8197, WB 3.0216 against
                               3.0215, PASS; the bad twin fails as it must
   ==========================  ============================================================

3. Not run
==========

The density configuration ran on the same GDS in run density-3. The flow's
own power estimate is not part of a release run.
