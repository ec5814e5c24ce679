.. ===========================================================================
.. release-10.rst : release run of release 2.1
.. ===========================================================================

==================================================
Run release-10: release 2.1
==================================================

A clean clone of commit 858dd6d with an empty build folder was taken through
``make gds views tester-patterns THREADS=8`` and then ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release``, in 27 minutes. The rebuilt synthesis
netlist (28dd896d), DEF (198d6356), routed netlist (3353771c) and GDS
(419f0208) equal the build of run signoff-7, and the views and patterns
equal the committed ones.

.. code-block:: text

   PASS  rebuilt      23 of 23 items passed, 1 s
   PASS  slack        105 of 105 items passed, 491 s
   PASS  lvs          11 of 11 items passed, 839 s
   PASS  drc          3 of 3 items passed, 900 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       11 of 11 items passed, 55 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS myrtle_vfi: 32 passed; not applicable: frozen, levels

The sign-off command passed every check, the five faults planted only at a
release among them (SIGNOFF PASS). The drop-in check below failed, so
release 2.1 is not signed off: that takes SIGNOFF PASS and every own check
passed. Setup is +0.275 ns, hold
+0.003 ns and the workload 33.03 mW, as in run signoff-7.

Of the project's own checks, the clock report (15 of 15), four-state, scan
shift (8 of 8), MBIST (20 of 20), macro test (20 ports, 87 patterns),
tester patterns (16 of 16), 64 of 64 timed runs, both crossing runs,
margins, abstract, timing model, spare, decap (7 checks), fill timing (50
checks) and the 77 own mutants passed, with every bad case, and the macro
power check found every macro type within 1% of the count. The density
table failed only on TopMetal2's global minimum, as in every release. One
check failed as a listed miss: check-dropin, on 100 timing-model arcs
(out_data clock-to-output 0.12 to 0.34 ns and out_valid 0.11 ns later than
release 1.4's, and the pclk tree's extremes +0.23 and -0.19 ns).

CI passed 21 of 21 on a clean clone of commit 2769bd8 in 12.5 minutes,
beside this run.
