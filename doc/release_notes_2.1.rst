.. ===========================================================================
.. release_notes_2.1.rst : release 2.1 of the block
.. ===========================================================================

==================================
Myrtle-VFI release 2.1
==================================

1. Release
==========

Release 2.1 is release 2.0 with the TAP's update stages on the falling edge
of tck, as IEEE 1149.1 gives them: MBIST_CTRL takes a new value at the
falling edge in Update-DR and the instruction register at the falling edge
in Update-IR, and IDCODE in Test-Logic-Reset, so that a write takes effect
with tck stopped in that state. Nothing else of the function changes. The
block was laid out again from the new netlist with the flow of release 2.0,
so every mask changes, while the outline, pins and supply taps stay those of
release 1.4 and 2.0. The workload draws 33.03 mW with the SRAM power counted
(run signoff-7), under the goal of 34.4 mW that release 2.0 missed.

The release is commit 858dd6d. In run release-10 a clean clone of it, with
an empty build folder, was taken through ``make gds views tester-patterns
THREADS=8`` and then ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``, and
rebuilt the layout of run signoff-7 exactly. The sign-off command passed
all 32 checks, every planted fault among them: SIGNOFF PASS. One of the
project's own checks, the drop-in check, failed on 100 arcs (section 5), so
release 2.1 is not signed off: that takes SIGNOFF PASS and every own check
passed. Release 2.2 lays the same netlist out again and meets the drop-in
check (release notes 2.2).
Release 2.0 stays as its release notes describe it and is rebuilt by
checking out commit b3ff6bf.

2. Changes from release 2.0
===========================

.. table:: Changes

   ==============================  ==============================================================
   Item                            Change
   ==============================  ==============================================================
   TAP update stages               MBIST_CTRL and the instruction register load on the falling
                                   tck edge (interface description, sections 4.1 and 4.2); ten
                                   falling-edge registers join the TDO register
   MBIST_CTRL writes               a write that sets run must come with busy clear, and no other
                                   write may follow within three clk cycles (interface
                                   description, section 4.2)
   Bench                           run mbist ends with the update check: tck stopped low in
                                   Update-DR, both ready outputs low within 8 clk cycles
   Scan order                      the falling-edge TAP registers end one chain behind tck's own
                                   rising-edge registers (test description, section 4)
   Timed tester runs               tck unknown for the first 25 ns of the 50 ns settle, then low
                                   (test description, section 14)
   Insertion trim                  a late pclk tree may also lose a pair of inverters
   APB output hold                 an APB output that misses hold in the scan modes gets a delay
                                   cell at its port buffer (34 on this layout)
   Spare cells                     49 groups, as the placement gives them (51 in release 2.0)
   Decap report                    judges the droop at the power groups of the record run
   Tree-stage SRAM clock pins      a pin that leads its registers by under 0.3 ns joins the leaf
                                   net of another clock pin of the same macro that meets the lead
                                   (three pins of u_wb_port_2.u_ram_1 on this layout)
   ECO setup repair                on an extraction that holds the metal fill, drawn on a copy of
                                   the layout and grounded
   Timed runs                      violations in the MBIST restart window are left aside (test
                                   description, section 14.3); the race fault's mismatches are
                                   looked for on its own chain's scan output
   Mutant 21                       proved to change no output (verification description,
                                   section 4.4)
   ==============================  ==============================================================

3. Drop-in
==========

The abstract's pins, outline and supply taps equal release 1.4's, and the
clock report holds each insertion mean within 0.1 ns of release 1.4's on
the routed layout at the slow corner.

.. table:: Clock insertion at the slow corner, clock report on the routed layout

   ==========================  ===========  ===========  ==========  =========
   Group                       Release 1.4  Release 2.1  Change      Tolerance
   ==========================  ===========  ===========  ==========  =========
   clk, all registers (mean)   1.829 ns     1.871 ns     +0.042 ns   0.1 ns
   clk, output port registers  1.839 ns     1.876 ns     +0.037 ns   0.1 ns
   clk, ME port registers      1.467 ns     1.481 ns     +0.014 ns   max 1.85
   pclk, all registers (mean)  0.853 ns     0.936 ns     +0.083 ns   0.1 ns
   tck, functional registers   2.724 ns     2.708 ns     -0.016 ns   0.1 ns
   ==========================  ===========  ===========  ==========  =========

In the slow timing model, which the chip reads, the clk and tck insertion
arcs stay within 0.1 ns of release 1.4's. The clock-to-output arcs of
out_data move 0.12 to 0.34 ns later and those of out_valid 0.11 ns later,
and the pclk tree's latest register 0.23 ns later and its earliest 0.19 ns
earlier, so the drop-in check fails on 100 arcs (section 5).

4. Results
==========

The results of the record run signoff-7 are listed below; run release-10
gave the same figures and layout.

.. table:: Results of release 2.1 (run signoff-7)

   ===============================  ===================================================================
   Check                            Result
   ===============================  ===================================================================
   Sign-off                         setup +0.275 ns, hold +0.003 ns, IR drop 0.29% at 33.03 mW, DRC
                                    and LVS clean, goals met, every planted fault caught
   Density                          the kit's density and extra rules met but TopMetal2's global
                                    minimum (run density-4)
   Clock report                     15 of 15: insertion means within 0.1 ns of release 1.4's, SRAM
                                    clock lead 0.327 to 0.457 ns; at the tree stage 11 of 11
   Scan, MBIST, macro test          8 of 8 chains (738 to 745 stages, 0.94%), 20 of 20 ports, 87
                                    patterns on 20 ports
   Tester patterns                  16 of 16 on the routed netlist; 64 of 64 timed runs (14 with
                                    violations in the restart window) and both crossing runs pass
   Tester margins                   inputs +8.30 ns, outputs +11.47 ns
   Fill timing                      50 checks pass: setup +0.238 ns with fill; SRAM clock lead 0.331
                                    to 0.452 ns on the sign-off extraction with fill
   Spare and decap reports          8 and 7 checks pass (decap on the run's own power groups)
   Own mutants                      77 of 77 killed; the surviving sign-off mutant proved to change no
                                    output
   ===============================  ===================================================================

5. Known weaknesses
===================

The weaknesses of release 2.0 (its release notes, section 6) still hold,
except the power goal, the SRAM clock lead on the sign-off extraction, the
timed crossing runs and the clk spread in the timing models, which this
layout meets. Release 2.1 adds or keeps the weaknesses below.

Timing models against release 1.4
   92 out_data clock-to-output arcs are 0.12 to 0.34 ns later, out_valid's
   0.11 ns later, and the pclk tree spreads 0.23 ns later and 0.19 ns
   earlier than release 1.4's; the drop-in check fails on them. The output
   port registers stand 110 to 320 um from their ports, behind the word
   clock gate of release 2.0, and the ways tried to bring the arcs back are
   in run record signoff-7.

Restart window of the timed runs
   Violations at the 436 registers that the MBIST restart holds in reset,
   and at the 81 clock gates on clk that clock only those or registers
   without reset, are not judged for two core periods after each restart.
   On this layout one gate's enable (u_pf_rmw_1.g_slot[1]) changes inside
   its setup window there in the 14 MBIST runs at the slow corner. A short
   pulse from such a gate reaches only registers that the restart clears or
   that keep no state across a reset, and the march starts later.

Hold margin
   The worst hold slack at sign-off is +0.003 ns (scan shift, fast).

MBIST_CTRL rewrite window
   The engine takes the macro and port at the clk edge that starts a test,
   three clk cycles after run rises. A second write of MBIST_CTRL within
   those cycles, or a write that sets run while an aborted test still
   drains, can meet that edge. The interface description forbids both.

6. Not delivered
================

As in release 2.0: no stuck-at pattern set and no fault coverage of the
standard-cell logic. ATPG must read the routed netlist of release 2.1 (test
description, section 5.1).
