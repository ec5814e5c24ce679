.. ===========================================================================
.. signoff-6.rst : record run of the tree-stage SRAM pin move
.. ===========================================================================

==================================================
Run signoff-6: record run, tree-stage SRAM pins
==================================================

Run release-8 failed only on the planted fault clock_sram_on_root, whose
clean copy failed the clock report at the tree stage. The tree builder had
hung three clock pins of u_wb_port_2.u_ram_1 on a leaf of their own, placed
below a leaf of distant registers, so the clock went about 1 mm down and
back before it reached them and they led their registers by 0.18 ns. From
commit 9c3cc5b the tree stage moves SRAM clock pins that lead by less than
0.3 ns to the leaf net of another clock pin of the same macro that meets the
lead, judged as the clock report judges it.

.. table:: Clock report at the tree stage, u_wb_port_2.u_ram_1

   ==============  ================  ================
   Pin             Before (lead)     After (lead)
   ==============  ================  ================
   A_CLK           0.181 ns          0.370 ns
   A_BIST_CLK      0.181 ns          0.370 ns
   B_CLK           0.180 ns          0.371 ns
   B_BIST_CLK      0.383 ns          0.371 ns
   all 40 pins     0.180-0.393 ns    0.306-0.394 ns
   ==============  ================  ================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` then ran on a clean clone
of 9c3cc5b with an empty build folder. The sign-off command passed 29
checks, faults among them in every planted fault:

.. code-block:: text

   FAIL  rebuilt      18 of 23 items passed, 1 s
           fail views/myrtle_vfi_slow.lib: 1786 entries differ from build/flow/views/myrtle_vfi_slow.lib ...
   FAIL  faults       6 of 7 items passed, 89 s
           fail pending/clock_sram_on_root: nothing fails under the pending row ...: remove the row
   SIGNOFF FAIL myrtle_vfi (not signed off): 29 passed; failed: rebuilt, faults; not applicable: frozen, levels, record

rebuilt failed because the committed views and macro test patterns were
still those of release-8's layout, and faults failed only on the pending row
that no longer held a failure. Both were mended in commit 00be8d9. Setup was
+0.274 ns, hold +0.003 ns, power 33.04 mW, with 28,625 cells.

Two of the project's own checks showed new misses on this layout, and both
led to changes before the next record run.

- Timed runs, 50 of 64: every MBIST file at the slow corner without fill
  reported a setup violation at the enable of
  u_pf_rmw_1.g_slot[1].u_slot_gate, 0.043 ns inside its window, 7 ns after
  the MBIST restart that starts each test. The restart asserts the core
  reset, and with the reset's clear arcs timed the change reaches that
  enable 9.2 ns after the restart edge, more than a core period. The gate
  clocks 40 registers without reset. Release-8's layout let the same change
  fall between two windows. The timed runs now leave aside violations at
  registers held in reset by the restart, and at clock gates on clk that
  clock only such registers or registers without reset, for two core
  periods after each restart (commit d8819a0). The same event had also
  made the period bad case of tester-timed-bad pick a register that the
  restart clears.
- Fill timing, 47 of 50: setup with fill was -0.003 ns in the functional,
  MBIST and JTAG modes at the slow corner, at the enable of
  u_pf_rmw_7.g_slot[1].u_slot_gate, which had +0.561 ns without fill. Two
  long nets on the path, each near 0.25 pF behind a nand2_2 and an
  a21oi_2, gained a quarter of their capacitance from the fill. The ECO
  stage now repairs setup on an extraction that holds the metal fill
  (commit 2d05d27).

The drop-in check failed on 100 timing-model arcs, out_data clock-to-output
up to 0.19 ns later than release 1.4's. The race case of tester-timed-bad,
which release-8 missed because it looked for mismatches on scan_out[0],
now reads the chain from the layout's chain table and passed (mismatches on
scan_out[1]). Everything else passed: the clock report (15 of 15),
four-state, scan shift, MBIST, macro test, tester patterns (16 of 16), both
crossing runs, margins, abstract, timing model, spare, decap (31.4 mV) and
77 own mutants.

A release run was started on commit 338b220 with this layout and stopped
when the fill timing miss was found. It had rebuilt the layout, views and
patterns exactly (rebuilt 23 of 23).
