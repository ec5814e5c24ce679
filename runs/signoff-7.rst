.. ===========================================================================
.. signoff-7.rst : record run of release 2.1
.. ===========================================================================

==================================================
Run signoff-7: record run of release 2.1
==================================================

Run signoff-6 found that the metal fill cost one path 0.56 ns of setup.
The enable of u_pf_rmw_7.g_slot[1].u_slot_gate is reached through two long
nets, each near 0.25 pF behind a nand2_2 and an a21oi_2, and the fill added
a quarter of their capacitance, so the fill timing check read -0.003 ns
with fill against +0.561 ns without. From commit 2d05d27 the ECO stage
draws the metal fill on a copy of the filled layout, grounds it as the fill
timing check does, and repairs functional setup on that extraction. The
repair started at +0.0001 ns and ended at +0.240 ns. The timed runs leave
aside the MBIST restart window from commit d8819a0 (run signoff-6).

``make gds views tester-patterns THREADS=8`` and ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` then ran on a clean clone of 2d05d27 with an empty
build folder, 45 minutes in all. The GDS (419f0208) equals the one built
beside it in the main build.

.. code-block:: text

   FAIL  rebuilt      19 of 23 items passed, 1 s
           fail views/myrtle_vfi_slow.lib: 463 entries differ from build/flow/views/myrtle_vfi_slow.lib ...
   PASS  drc          3 of 3 items passed, 2160 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       6 of 6 items passed, 37 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL myrtle_vfi (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, levels, record

rebuilt failed only because the committed views were those of run
signoff-6's layout; they were renewed in commit 858dd6d with the record
rows and the decap report's power groups. Every other check passed.

.. table:: Before and after (run signoff-5 is release-8's layout)

   ============================  ================  ================  ================
   Figure                        signoff-5         signoff-6         signoff-7
   ============================  ================  ================  ================
   Setup, func slow              +0.276 ns         +0.274 ns         +0.275 ns
   Setup with fill (own check)   +0.185 ns         -0.003 ns         +0.238 ns
   Hold, worst mode              +0.001 ns         +0.003 ns         +0.003 ns
   Power, SRAMs counted          33.04 mW          33.04 mW          33.03 mW
   SRAM lead at the tree stage   0.180-0.393 ns    0.306-0.394 ns    0.306-0.394 ns
   SRAM lead, routed             0.313-0.456 ns    0.327-0.457 ns    0.327-0.457 ns
   Timed runs                    64 of 64          50 of 64          64 of 64
   Planted faults                clean copy fails  all caught        all caught
   ============================  ================  ================  ================

Of the project's own checks, the clock report (15 of 15 routed, 11 of 11 at
the tree stage), four-state, scan shift (8 of 8), MBIST (20 of 20), macro
test (20 ports, 87 patterns), tester patterns (16 of 16), 64 of 64 timed
runs (the 14 MBIST runs at the slow corner without fill each with one or two
violations at u_pf_rmw_1.g_slot[1].u_slot_gate in the restart window), both
crossing runs, margins, abstract, timing model, spare (49 groups), decap
(clock droop 31.1 mV), fill timing (50 of 50) and the 77 own mutants
passed, and every bad case failed as it must, tester-windows-bad among
them. The macro power check found every macro type within 1% of the count.
The density table failed only on TopMetal2's global minimum, as in every
release. One check failed as a listed miss:

- check-dropin: 100 timing-model arcs, out_data clock-to-output 0.12 to
  0.34 ns and out_valid 0.11 ns later than release 1.4's, and the pclk
  tree's extremes +0.23 and -0.19 ns.

The kit's density and extra rules ran on the same GDS as run density-4
(``signoff run signoff/myrtle_vfi_density.toml --only drc``, 1,888 s in the
main build): 3 of 4 items passed, and the fourth is TopMetal2's global
minimum, open under its pending row.

Three ways to bring the out_* arcs back within 0.1 ns of release 1.4's were
tried on builds beside this run and none was kept. The arcs differ by port
with each register's place, 110 to 320 um from its port, and the output
port registers sit behind the word clock gate that release 2.0 added.

.. table:: Attempts on the out_* clock-to-output arcs

   ====================================  ==========================================================
   Attempt                               Result
   ====================================  ==========================================================
   Each port buffer placed beside its    five out_* arcs still off, and the timing model check failed:
   register and sized towards release    the model leaves out the long wire from the buffer to the
   1.4's arc, then sized again on the    port (out_data[0] 0.13 ns early in the model)
   routed extraction
   The registers held in a 40 um band    arcs still 0.10 to 0.25 ns late, since the gate's branch of
   along the ports at placement          the tree comes late, and setup missed by 0.04 ns
   A repeater beside each register,      at most 0.14 ns gained (out_data[1] needs 0.24 ns), on an
   with the port buffer sized            estimate of every size pair on the release-8 layout
   ====================================  ==========================================================
