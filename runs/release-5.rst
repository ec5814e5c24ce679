.. ===========================================================================
.. release-5.rst : release run of release 1.3
.. ===========================================================================

=================================================
Run release-5: release sign-off, SIGNOFF PASS
=================================================

1. Result
=========

Commit 7851e30 was cloned into a new folder with an empty build folder and
taken through ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. The target
rebuilt synthesis, the layout with its fill, the parasitics stage, the
hand-off views and the tester patterns, ran the sign-off command with its
release bars, and then ran the project's own checks of the routed layout,
the timed pattern runs, the annotation check, the crossing runs, the tester
margins and their bad cases among them. The sign-off command passed every
check and every own check passed, so the target ended with exit code 0
after 6,330 s (106 minutes). signoff/pending held one row, keyed to the
density configuration, which a run of the block's configuration does not
read. The verdict lines are copied below.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      23 of 23 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  equiv        6 of 6 items passed, 151 s
   PASS  crossings    15 of 15 items passed, 228 s
   PASS  coverage     3 of 3 items passed, 304 s
   PASS  antenna      1 of 1 items passed, 309 s
   PASS  grid         7 of 7 items passed, 321 s
   PASS  bench        16 of 16 items passed, 349 s
   PASS  placement    3 of 3 items passed, 367 s
   PASS  parasitics   3 of 3 items passed, 1011 s
   PASS  gatesim      22 of 22 items passed, 1011 s
   PASS  macros       11 of 11 items passed, 1017 s
   PASS  electrical   46 of 46 items passed, 1018 s
   PASS  slack        105 of 105 items passed, 1089 s
   PASS  corners      21 of 21 items passed, 1130 s
   PASS  power        5 of 5 items passed, 1140 s
   PASS  rtl          7 of 7 items passed, 1410 s
   PASS  routing      6 of 6 items passed, 1491 s
   PASS  exceptions   3 of 3 items passed, 1664 s
   PASS  constrained  40 of 40 items passed, 1665 s
   PASS  clocks       43 of 43 items passed, 1665 s
   PASS  sdc          49 of 49 items passed, 1667 s
   PASS  ir           2 of 2 items passed, 1952 s
   PASS  lvs          11 of 11 items passed, 1981 s
   PASS  mutants      2 of 2 items passed, 2034 s
   PASS  drc          3 of 3 items passed, 2120 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       11 of 11 items passed, 320 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS myrtle_vfi: 32 passed; not applicable: frozen, levels

The timed simulation and its checks in the same target gave the lines below;
the other own checks gave the lines of run release-4.

.. code-block:: text

   tester-timed: 807 s for 4 cases of 16 files
   TIMED_RUNS PASS 64 of 64 runs pass, 6231 s of simulation, longest 805 s
   plain_slow: ANNOTATION PASS plain_slow.sdf: 38593 cells, 382086 entries applied, summary agrees, 6075 defaults all reasoned or exempt
   plain_fast: ANNOTATION PASS plain_fast.sdf: 38593 cells, 382095 entries applied, summary agrees, 6075 defaults all reasoned or exempt
   filled_slow: ANNOTATION PASS filled_slow.sdf: 38593 cells, 382085 entries applied, summary agrees, 6075 defaults all reasoned or exempt
   filled_fast: ANNOTATION PASS filled_fast.sdf: 38593 cells, 382095 entries applied, summary agrees, 6075 defaults all reasoned or exempt
   tester-annotation-bad: both bad delay files failed as they must
   filled_slow: CROSSINGS PASS 4 crossings bracketed
   filled_fast: CROSSINGS PASS 4 crossings bracketed
   bad: period 7.8028 ns: TIMED mbist_macro03 FAIL 2 timing violations, first setup at u_pf_rmw_6.g_slot[1].held_addr[2]$_DFF_P_ 11844.561 ns
   bad: setup row at u_pf_rmw_6.g_slot[1].held_addr[2]$_DFF_P_: 1
   bad: read +1.6979 ns: TESTER mbist_macro03 FAIL 10 mismatches of 11140 compares, 0 file errors, 1387 cycles, tester time 69.350 us
   bad: race +0.2753 ns: TESTER chain_flush FAIL 746 mismatches of 11968 compares, 0 file errors, 2248 cycles, tester time 112.400 us
   bad:     747 setup row at u_me_input.entry[78]$_DFFE_PP_ and mismatches on scan_out[0]
   tester-timed-bad: the three timing faults failed as they must
   tester-async-bad: the list failed as it must
   MARGINS PASS 16 files, delays slow plain, slow filled, fast plain, fast filled, 236 inputs and 112 outputs timed
   tester-margins-bad: both moved timesets failed as they must
   DENSITY_TABLE 28 pass, 1 fail; read 6 s, total 220 s
   FILL_TIMING PASS 50 checks

2. Figures
==========

The sign-off figures equal those of runs release-3 and release-4 (setup
+0.328 ns, hold +0.031 ns, power 27.97 mW, IR drop 0.32%), and the fill
timing check gave +0.124 ns and +0.028 ns with fill, as before. The timed
runs took 807 s at twelve at once (6,231 s of simulation): the macro test
file 726 to 805 s, chain_flush 88 to 103 s and the MBIST files 30 to 75 s.
The least tester margin is +8.32 ns at the inputs (+8.16 ns with the
derate, scan_in[6] hold at the slow corner with fill) and +11.42 ns at the
outputs (+11.24 ns, scan_out[1]). The test description, section 14, tables
every run, crossing and margin of this run.

3. Checksums
============

The synthesis netlist (7ee7803f), final DEF (f8b34904), routed netlist
(bbfe6b82) and GDS (8e301a7c) equal those of release 1.2 (run release-4)
and of the main build. The committed views and patterns were unchanged by
the rebuild. The delay files have the sums below, equal to the main
build's.

.. code-block:: text

   3fb667ee098bc35571be74b128352de501baca656115374d62da4471c7260b88  filled_fast.sdf
   702e3f005ed9893e9e14cda61f653fb1cc7b9e4398f813209c03200b35673a83  filled_slow.sdf
   5f0ce36c03f38c97a8f95f171f15b4aa294595bb3604c7d3745ef7d5abccce39  plain_fast.sdf
   edd8f47e03698e1f4260b1af66af065bdfc1287ea1b3ca49015cd18f59b07f8e  plain_slow.sdf
