.. ===========================================================================
.. release_notes.rst : release 2.2 of the block
.. ===========================================================================

==================================
Myrtle-VFI release 2.2
==================================

1. Release
==========

Release 2.2 is the netlist of release 2.1 laid out again, so that the
block's timing models take the place of release 1.4's at the chip: the
earliest and latest register of each clock tree and the clock-to-output
arcs of out_data and out_valid stay within 0.1 ns of release 1.4's at the
slow corner, which release 2.0 and 2.1 missed (section 3). The RTL and the
synthesised netlist are those of release 2.1, so the function, the ports
and the TAP are unchanged. Every mask changes, and the outline, pins and
supply taps stay those of release 1.4. The workload draws 33.10 mW with
the SRAM power counted (run signoff-8), under the goal of 34.4 mW.

The release is commit 56a7a80. In run release-11 a clean clone of it,
with an empty build folder, was taken through ``make gds views
tester-patterns THREADS=8`` and then ``make signoff THREADS=8
SIGNOFF_FLAGS=--release``, and rebuilt the layout of record run signoff-8
(commit 2f4a0ba) exactly. The sign-off command passed all 31 checks that
it ran, every planted fault among them, and its lock check passed on the
main checkout: SIGNOFF PASS. Every own check passed, the drop-in check
among them, but for the density table's TopMetal2 minimum, which is the
chip's (section 5), so release 2.2 is signed off.

Release 2.1 (commit 858dd6d, run release-10) passed the sign-off command
but failed the drop-in check, so it was not signed off (its release notes,
section 1). Releases 2.1 and 2.0 stay as their release notes describe them
and are rebuilt by checking out their commits.

2. Changes from release 2.1
===========================

Only the layout flow changes. The run record signoff-8 gives the cause
behind each change.

.. table:: Changes

   ==============================  ==============================================================
   Item                            Change
   ==============================  ==============================================================
   Output port registers           moved beside their out_* pins once the clock tree is built,
                                   with the gated branch that clocks only them (they stood 110 to
                                   320 um inside the block); each register's scan load gets a
                                   buffer of its own; their insertion is brought to 1.789 ns by
                                   a delay chain in front of their gate or by sizing their branch
   Port match                      a new stage times the out_* arcs as the timing model takes
                                   them and puts a delay cell, or two, in front of the port
                                   buffer of each port that comes out earlier than release 1.4's
                                   (ten ports on this layout)
   pclk trim                       judged register by register (root mean square of the
                                   distances from the target, none more than 0.07 ns below it),
                                   and may remove buffers right below the mux; release 2.1's
                                   trim met the mean by taking one branch away from the rest
   tck at the APB clock mux        the time the pclk trim takes off pclk's tree goes back in
                                   front of the mux's tck input (two delay cells and a buffer), sized on the
                                   APB outputs' scan-mode hold at the fast corner; the APB
                                   outputs need no delay cells at their port buffers (34 in
                                   release 2.1)
   clk trim                        a late tree may have its trunk sized; registers more than
                                   0.06 ns behind the mean have their own branch sized up
                                   (40 cells on this layout)
   ECO hold and removal            each miss gets as many delay cells as its corners need, one
                                   to three
   ==============================  ==============================================================

3. Drop-in
==========

The abstract's pins, outline and supply taps equal release 1.4's, and the
clock report holds each insertion mean within 0.1 ns of release 1.4's on
the routed layout at the slow corner.

.. table:: Clock insertion at the slow corner, clock report on the routed layout (runs signoff-7 and signoff-8)

   ==========================  ===========  ===========  ===========  =========
   Group                       Release 1.4  Release 2.1  Release 2.2  Tolerance
   ==========================  ===========  ===========  ===========  =========
   clk, all registers (mean)   1.829 ns     1.871 ns     1.865 ns     0.1 ns
   clk, output port registers  1.839 ns     1.876 ns     1.849 ns     0.1 ns
   clk, ME port registers      1.467 ns     1.481 ns     1.469 ns     max 1.85
   pclk, all registers (mean)  0.853 ns     0.936 ns     0.866 ns     0.1 ns
   tck, functional registers   2.724 ns     2.708 ns     2.704 ns     0.1 ns
   ==========================  ===========  ===========  ===========  =========

The slow timing model, read at 0.174 ns input transition and 0.020 pF load,
against release 1.4's:

.. table:: Change against release 1.4 in ns (the drop-in check judges the first seven rows; run signoff-8)

   =============================  ==============  ==============  ==============
   Arcs                           Release 2.0     Release 2.1     Release 2.2
   =============================  ==============  ==============  ==============
   clk tree, earliest register    +0.13 to +0.15  +0.06           +0.06
   clk tree, latest register      +0.28           +0.05 to +0.07  +0.03 to +0.06
   pclk tree, earliest register   -0.04 to -0.03  -0.19           +0.02
   pclk tree, latest register     +0.03 to +0.05  +0.17 to +0.23  +0.02 to +0.04
   tck tree, every arc            +0.03 to +0.14  -0.03 to +0.09  -0.03 to +0.09
   out_data clock-to-output       -0.08 to +0.16  +0.02 to +0.34  -0.04 to +0.05
   out_valid clock-to-output      +0.12 to +0.13  +0.11           -0.01 to +0.01
   apb_rdata clock-to-output      -0.12 to +0.07  +0.23 to +0.45  -0.12 to +0.02
   apb_slverr clock-to-output     -0.05 to -0.04  +0.42 to +0.45  -0.02
   =============================  ==============  ==============  ==============

The drop-in check passes with no fault. What the chip must time again with
these views is stated once, in the integration notes, section 4.

4. Results
==========

.. table:: Results of release 2.2 (runs signoff-8 and release-11)

   ===============================  ===================================================================
   Check                            Result
   ===============================  ===================================================================
   Sign-off                         setup +0.297 ns, hold +0.027 ns, IR drop 0.29% at 33.10 mW, DRC and
                                    LVS clean, goals met; in run release-11 every planted fault caught
                                    (11 of 11) and the views and patterns equal to the rebuilt ones
   Density                          the kit's density and extra rules met but TopMetal2's global
                                    minimum (run density-5)
   Clock report                     15 of 15: insertion means within 0.1 ns of release 1.4's, SRAM
                                    clock lead 0.349 to 0.453 ns
   Drop-in check                    0 faults; its bad cases fail as they must
   Scan, MBIST, macro test          8 of 8 chains (737 to 745 stages, 1.07%), longest stitch 192.8 um;
                                    20 of 20 ports; 87 patterns on 20 ports
   Tester patterns                  16 of 16 on the routed netlist; 64 of 64 timed runs, none with a
                                    violation in the restart window, and both crossing runs pass
   Tester margins                   inputs +8.33 ns, outputs +11.47 ns
   Fill timing                      50 checks pass: setup +0.255 ns and hold +0.031 ns with fill; SRAM
                                    clock lead 0.372 to 0.461 ns on the sign-off extraction with fill
   Spare and decap reports          8 and 7 checks pass; clock droop 32.3 mV on the run's own power
                                    groups
   Own mutants                      77 of 77 killed; the surviving sign-off mutant proved to change no
                                    output
   ===============================  ===================================================================

5. Known weaknesses
===================

The weaknesses of release 2.0 (its release notes, section 6) still hold,
except the power goal, the SRAM clock lead on the sign-off extraction, the
timed crossing runs and the timing models against release 1.4's, which
this layout meets. Release 2.2 adds or keeps the weaknesses below.

Port arcs matched at one point
   The out_* arcs are matched to release 1.4's port by port at the drop-in
   check's point, with delay cells in front of buffers of release 1.4's
   size, so the slope with load stays release 1.4's. The match is made on
   the extraction before the hold ECO and the metal fill; the final arcs
   are those of section 3.

Port arcs that the drop-in target does not hold
   The scan modes' hold and removal gave the APB registers' inputs and the
   APB reset synchroniser delay cells once tck's delay at the APB clock mux
   made those registers later in the scan modes. Their functional setup
   and hold arcs, and those of the other input ports, differ from release
   1.4's by up to 0.5 ns, and the chip must time them again (integration
   notes, section 4).

Clock tree builder
   The tree builder places its branches by where the sinks stand, and a
   small change before the tree (the output port registers moved 100 to
   300 um) put the clk tree 0.04 to 0.28 ns later on builds beside run
   signoff-8. The flow therefore moves those registers only after the tree
   is built, and the trims hold the figures of this layout: the late clk
   registers' sizing reached its limit of 40 cells with its latest register
   0.09 ns behind the mean on the trim's extraction, and a clk tree that
   came out more than 0.1 ns late, with no trunk cell to size, would be
   left to the clock report and the drop-in check to catch.

Restart window of the timed runs
   Violations at the registers that the MBIST restart holds in reset, and
   at the clock gates on clk that clock only those or registers without
   reset, are not judged for two core periods after each restart (test
   description, section 14.3). None of the 64 runs of this layout had a
   violation in that window.

Hold margin
   The worst hold slack at sign-off is +0.027 ns (scan shift, fast),
   against +0.003 ns in release 2.1.

MBIST_CTRL rewrite window
   The engine takes the macro and port at the clk edge that starts a test,
   three clk cycles after run rises. A second write of MBIST_CTRL within
   those cycles, or a write that sets run while an aborted test still
   drains, can meet that edge. The interface description forbids both.

6. Not delivered
================

As in release 2.0: no stuck-at pattern set and no fault coverage of the
standard-cell logic. ATPG must read the routed netlist of release 2.2 (test
description, section 5.1).
