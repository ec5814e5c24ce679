.. ===========================================================================
.. release-11.rst : release run of release 2.2
.. ===========================================================================

==================================================
Run release-11: release 2.2
==================================================

A clean clone of commit 56a7a80 with an empty build folder was taken through
``make gds views tester-patterns THREADS=8`` and then ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release``, in 33 minutes. The rebuilt synthesis
netlist (28dd896d), DEF (1b6a71b4), routed netlist (1f7217b6) and GDS
(af936972) equal the build of record run signoff-8, and the views and
patterns equal the committed ones.

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  rebuilt      23 of 23 items passed, 2 s
   PASS  slack        105 of 105 items passed, 498 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       11 of 11 items passed, 62 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS myrtle_vfi: 31 passed; not applicable: lock, frozen, levels

The clone has no locked files beside it, so the lock check had nothing to
compare there; ``signoff run signoff/myrtle_vfi.toml --only lock`` on the
main checkout passed 3 of 3 items. Setup is +0.297 ns, hold +0.027 ns and
the workload 33.10 mW, as in run signoff-8.

Of the project's own checks, the clock report (15 of 15), four-state, scan
(7 of 7 chain checks, 8 of 8 chains shifted), MBIST (20 of 20), macro test
(20 ports, 87 patterns), tester patterns (16 of 16), 64 of 64 timed runs
with no violation in the restart window, both crossing runs, margins,
abstract, timing model, drop-in (0 faults, and its bad cases fail as they
must), spare (8 checks), decap (7 checks), fill timing (50 checks) and the
77 own mutants passed, with every bad case, and the macro power check found
every macro type within 1% of the count. The density table failed only on
TopMetal2's global minimum, the chip's layer, as in every release. ``make
signoff`` ended with exit status 0, so release 2.2 is signed off.
