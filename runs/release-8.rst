.. ===========================================================================
.. release-8.rst : release run of release 2.1
.. ===========================================================================

==================================================
Run release-8: release 2.1
==================================================

A clean clone of commit 2cd574d with an empty build folder was taken through
``make gds views tester-patterns THREADS=8`` and then ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release``, in 25 minutes. The rebuilt synthesis
netlist (28dd896d), DEF (75ea0319), routed netlist (515bacb5) and GDS
(7c89eb55) equal the main build of run signoff-5, and the views and
patterns equal the committed ones.

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   ERROR faults       10 of 11 items passed, 117 s
           error clock_sram_on_root: the command fails without the fault: make[1]: *** [Makefile:439: clock-report] Error 1; ... [open: ...]
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL myrtle_vfi (not signed off): 31 passed; failed: faults; not applicable: frozen, levels

The sign-off command passed 31 checks, the five faults planted only at a
release among them, and failed faults on the one fault whose clean copy
fails: the clock report at the tree stage, where u_wb_port_2.u_ram_1's
clock pins are 0.18 ns ahead of their registers (run signoff-5). Its
pending row does not hold a release open, so release 2.1 is not signed off.

Of the project's own checks, the clock report (15 of 15), four-state,
scan shift (8 of 8), MBIST (20 of 20), macro test (20 ports, 87 patterns),
tester patterns (16 of 16), 64 of 64 timed runs, both crossing runs,
margins, spare, decap (7 checks) and fill timing (50 checks) passed, the
macro power check passed (every macro type within 1% of the count), and
the density table failed only on TopMetal2's global minimum, as in every
release. Two failed as listed misses: check-dropin (96 timing-model arcs:
out_data clock-to-output 0.10 to 0.14 ns and the pclk tree's extremes
+0.23 and -0.19 ns against release 1.4) and tester-timed-bad (the race case
left no hold row or no mismatch on scan_out[0]).
