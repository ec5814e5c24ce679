.. ===========================================================================
.. release_notes_2.0.rst : release 2.0 of the block
.. ===========================================================================

==================================
Myrtle-VFI release 2.0
==================================

1. Release
==========

Release 2.0 is a new implementation of the block for lower power on the
sustained workload. Its function, outline, pins, supply taps and clock
insertion means are those of release 1.4, so that the chip can take it in
place of release 1.4. Every mask changes. On the workload it draws
34.65 mW with each SRAM's access energy counted from its enable states,
against 38.17 mW for release 1.4 counted the same way (runs signoff-4 and
power-1), 9.2% less. The goal of 34.4 mW, 90% of release 1.4, is missed by
0.25 mW and stays open (section 6). A layout with the pins the placer chose
reached 32.70 mW (run power-2), but its pins were not release 1.4's.

The release is commit b3ff6bf. In run release-7 a clean checkout of it,
with an empty build folder, was taken through ``make gds views
tester-patterns THREADS=8`` and then ``make signoff THREADS=8
SIGNOFF_FLAGS=--release``. The rebuilt layout, views and patterns equal the
committed ones. The sign-off command passed 31 checks and failed the power
goal alone, which the release bars do not let its pending row hold open, so
release 2.0 is not signed off (SIGNOFF FAIL). Four of the project's own
checks fail as listed misses (section 6), and the SRAM count of the run
failed on a make variable clash that commit ef3f3a9 mends, after which the
macro power check passed on the same build.

Release 1.4 stays as its release notes describe it and is rebuilt by checking
out commit 05e71c2, as releases 1.3 to 1.0 are from their commits.

2. Power figure
===============

The sign-off power analysis weights each SRAM clock-edge state (MEN, WEN and
REN together) by the product of the pins' duty cycles, as if the three were
independent. That is a fault of the command's power model for this design:
in the PF banks WEN and REN are exclusive and only high with MEN, so each
bank's accesses are booked at about a quarter of their energy, and in
release 2.0, whose WB ports hold WEN and REN low with MEN, the WB banks are
booked at a ninth. The project counts the states edge by edge on the
workload instead (``make macro-count``), gives the difference to the
analysis through its per-macro power input (signoff/macro_power.toml, made
by ``make macro-power-toml``), and checks that the analysis then books each
macro type within 1% of the count (``make macro-power-check``). Every power
figure of release 2.0, and the corrected figures of release 1.4, are
counted.

.. table:: Power of the workload, as booked by the analysis alone and counted

   ===========  ===================  ===================
   Release      Booked               Counted
   ===========  ===================  ===================
   1.4          27.98 mW             38.17 mW
   2.0          23.35 mW             34.65 mW
   ===========  ===================  ===================

3. Changes from release 1.4
===========================

The function is that of release 1.4, with the saturating error counters of
its metal fix now in the RTL. Each change below was made for a group of the
release 1.4 power table (doc/generated/power_table_release-6.rst), and its
effect is measured on the release layout in run signoff-4
(doc/generated/power_table_signoff-4.rst), counted.

.. table:: Power by group, release 1.4 and release 2.0 (counted mW)

   ================================  ===========  ===========  ========
   Group                             Release 1.4  Release 2.0  Change
   ================================  ===========  ===========  ========
   PF banks                          13.075       10.827       -2.248
   WB banks                          3.607        3.022        -0.585
   vote array flip-flops             4.516        3.874        -0.642
   MBIST flip-flops                  0.480        0.028        -0.452
   apb_regs flip-flops               0.340        0.086        -0.254
   pf_window flip-flops              0.344        0.095        -0.249
   me_input flip-flops               0.823        0.711        -0.112
   other flip-flops                  3.399        3.413        +0.014
   clk tree                          6.185        7.102        +0.917
   pclk and tck trees                0.153        0.124        -0.029
   clock gates and muxes             0.222        0.253        +0.031
   everything else                   5.023        5.115        +0.092
   block                             38.166       34.650       -3.516
   ================================  ===========  ===========  ========

PF write skip
   An update whose merge or insert leaves the word unchanged is not written
   (specification, section 9.2). The decision comes from the update rule's
   selects, not from a compare of the words, because it sits on the
   one-cycle path from the capture register to the write pins. 118,323 of
   255,869 updates of the workload are skipped.

SRAM enables
   Every port holds WEN and REN low while MEN is low (specification, section
   9.1), so an idle WB port no longer draws 0.3 to 0.55 pJ a cycle.

Clock gates
   The vote array's period, column, pass and voter registers (195
   flip-flops), pf_window's clear, period, count and limit registers (55),
   the MBIST engine (89, on start or a state other than IDLE, its run
   synchroniser, settle and run-low-seen registers on the free clock), and
   registers of me_input and apb_regs (86) are clocked through gates on
   their load conditions (specification, sections 11.4 and 15.1). me_input's
   skid, ready and fill registers stay on the ungated ME branch.

Clock tree
   The tree is built with a relaxed leaf slew aim and sink clusters of at
   most 175 um, and the ECO setup stage trims clk, pclk and tck toward
   release 1.4's insertion and keeps the SRAM clock lead (specification,
   section 15). On a layout with the placer's own pins this tree setting
   (with 150 um clusters) cut the clk tree to 5.21 mW (run power-2). With
   release 1.4's pins, the clustering that holds the clk insertion gives a
   tree of 7.10 mW, 0.92 mW more than release 1.4's.

Vote reads
   The vote reads were counted per block and pass: each PF word is read once
   a period and held in the window for the next two blocks, so no repeated
   read is left to remove (specification, section 13.1).

Sizing recovery
   The tree stage downsizes cells on paths with more than 0.2 ns of setup
   slack and repairs hold again. On the release layout the worst setup
   slack at that stage is 0.03 ns, and the step resized no cell.

No pipeline register was removed, and no port behaviour changed. The pins
are placed from release 1.4's abstract.

4. Drop-in
==========

The outline (2,770.56 x 1,847.04 um), every signal pin's layer and shape and
the five supply taps per rail equal release 1.4's: the floorplan places each
pin from release 1.4's abstract, and the drop-in check (``make
check-dropin``) finds the abstracts equal. The clock insertion that the chip
balances against is held to release 1.4's by the tree's settings and the
ECO setup stage's trim (specification, section 15). The clock report
measures it on the routed layout at the slow corner.

.. table:: Clock insertion at the slow corner, clock report on the routed layout

   ==========================  ===========  ===========  ==========  =========
   Group                       Release 1.4  Release 2.0  Change      Tolerance
   ==========================  ===========  ===========  ==========  =========
   clk, all registers (mean)   1.829 ns     1.922 ns     +0.093 ns   0.1 ns
   clk, output port registers  1.839 ns     1.903 ns     +0.064 ns   0.1 ns
   clk, ME port registers      1.467 ns     1.519 ns     +0.052 ns   max 1.85
   pclk, all registers (mean)  0.853 ns     0.879 ns     +0.026 ns   0.1 ns
   tck, functional registers   2.724 ns     2.682 ns     -0.042 ns   0.1 ns
   ==========================  ===========  ===========  ==========  =========

The means hold, but the spread of the clk tree is wider than release 1.4's.
In the timing models, which the chip reads, the latest clk register moves
from 2.17 to 2.46 ns and the earliest from 1.55 to 1.68 ns at the slow
corner, tck's latest from 2.87 to 2.98 ns, and the clock-to-output arcs of
out_data and out_valid 0.12 to 0.16 ns later. The drop-in check holds those
arcs to 0.1 ns and fails on them (section 6).

5. Results
==========

The results of run release-7 are listed below, with the density from run
density-3 on the same GDS and the power groups from run signoff-4 on the
same layout.

.. table:: Results of release 2.0 (run release-7)

   ===============================  ===================================================================
   Check                            Result
   ===============================  ===================================================================
   Sign-off                         SIGNOFF FAIL, 31 checks pass: setup +0.255 ns, hold +0.028 ns, IR
                                    drop 0.31% at 34.65 mW, DRC and LVS clean, rebuilt 23 of 23,
                                    faults 11 of 11, record 16 of 16; goals fail on power_mw 34.65
                                    (at most 34.4)
   Drop-in                          abstract equal to release 1.4's; 26 timing-model arcs moved by
                                    more than 0.1 ns (fails)
   Clock report                     15 of 15: insertion means within 0.1 ns of release 1.4's
   Scan, MBIST, macro test          8 of 8 chains, 20 of 20 ports, 87 patterns on 20 ports
   Tester patterns                  16 of 16 on the routed netlist; 64 of 64 timed runs pass; six
                                    crossing runs at the slow corner with fill fail; the timing-fault
                                    bad case misses its cut period (fails)
   Tester margins                   inputs +8.29 ns (+8.10 with the derate), outputs +11.37 ns
                                    (+11.18)
   Fill timing                      setup +0.209 ns, hold +0.034 ns with fill; SRAM clock lead
                                    0.263 ns on the sign-off extraction (fails)
   Spare and decap reports          8 and 7 checks pass
   Own mutants                      77 of 77 killed
   Macro power                      within 0.01% of the count for both macro types (after the
                                    count's folder was mended)
   Density and extra DRC rules      every rule but TopMetal2's global minimum (run density-3)
   ===============================  ===================================================================

The checksums of the release are listed below.

.. table:: Checksums (SHA-256, first eight digits)

   ========================  ========
   File                      Checksum
   ========================  ========
   synthesis netlist         36b05fc7
   final DEF                 d3bb1ec8
   routed netlist            2f0823ea
   GDS                       8c8277fe
   ========================  ========

6. Known weaknesses
===================

The weaknesses of releases 1.0 to 1.4 still hold (their release notes,
section 5), but for those of the metal fix eco1, which release 2.0 does not
carry. Release 2.0 adds the weaknesses below.

Power goal missed
   34.65 mW against the goal of 34.4 mW. The clk tree that holds the
   insertion with release 1.4's pins takes 7.10 mW, against 5.21 mW for the
   tree of run power-2, whose pins the placer had moved. The power of each
   tree setting was judged on the tree stage's own estimate before the pins
   were fixed, and the 175 um clustering was taken for its insertion alone,
   without its power being measured before the record run. The goal stays
   open in signoff/pending, so release 2.0 is not signed off on it.

SRAM clock lead on the sign-off extraction
   The clock report, on the layout tool's extraction, gives a least SRAM
   clock lead of 0.301 ns. The fill timing check, on the sign-off
   extraction, gives 0.263 ns without fill and 0.272 ns with fill against
   the floor of 0.3 ns, at the PF2 bank, and fails. The ECO setup stage's
   lead trim measures on the layout tool's extraction.

Timed crossing runs
   In the timed runs that place each MBIST crossing and the core reset on
   its edge (make tester-crossings), six runs at the slow corner with fill
   report a setup violation at the enable of u_pf_rmw_1's slot clock gate,
   11.85 us into macro 3's file, where the MBIST run holds the core. The
   fast corner brackets all four crossings. The cause is not established;
   the likely path is a register reset asynchronously by that hold whose
   change reaches the gate's enable. Sign-off's timing of every mode passes,
   and the 64 plain timed runs pass.

Timing-fault bad case
   make tester-timed-bad sizes a cut core period from the worst toggling
   register of macro 3's file. On release 2.0 that register is
   u_pf_rmw_3.u_ram.rd_data[15], fed by the SRAM's read data, and the run at
   the cut period shows no setup row there, so the bad case fails to prove
   that the timed runs catch a period cut. Its other two faults, the raised
   read delay and the clock race, fail as they must.

Clock mean on the sign-off extraction
   The sign-off command's own clock arrival (sign-off extraction, slow) puts
   the clk mean at 2.060 ns against release 1.4's 1.951, 0.109 ns later,
   while the clock report gives +0.093. pclk is +0.030 and tck -0.018 ns on
   that measure.

Timing models against release 1.4
   The insertion means hold within 0.1 ns, but the clk tree's spread is
   wider: in the slow timing model the latest clk register is 0.28 ns and
   the earliest 0.13 ns later than in release 1.4's, tck's latest 0.11 to
   0.14 ns later, and the clock-to-output arcs of out_data and out_valid
   0.12 to 0.16 ns later. The drop-in check fails on these 26 arcs.

Thin insertion margins
   The clk mean is 0.093 ns above release 1.4's against a tolerance of 0.1,
   and the lowest SRAM clock lead is 0.301 ns against a floor of 0.3. The
   tree builder aims at no mean of its own. Its clustering diameter (175 um)
   was chosen from five trials at the tree stage, and a late clk tree cannot
   be trimmed, so any change of the netlist or the pins needs the tree
   checked again.

Power model of the sign-off command
   The analysis books the SRAM states by the product of the enable duties.
   Every figure of this release is corrected by the counted per-macro
   input, and the input must be regenerated when the RTL changes the SRAM
   activity.

Flow power estimate
   The flow's own workload estimate books sequential power 37% low, for a
   cause not found, and takes 20 to 27 minutes a stage, so the changes were
   judged by the sign-off power check on routed layouts.

Sizing recovery
   The tree stage's recovery downsizes only paths with more than 0.2 ns of
   setup slack. On the release layout the worst setup slack at that stage
   is 0.03 ns, and the step resized no cell.

Clock gates in two-state simulation
   Most gated registers with an asynchronous reset take their reset value
   only on a falling edge of the reset net, so a two-state simulation must
   take the resets through the sequence that the specification, section
   11.2, gives with the list of those registers. Silicon is not affected.

Vote array invariant
   The vote array's block-pass gates rely on the window's voters staying
   fixed through a block. A change to the window's shift or ready rules must
   keep that (specification, section 15.1).

Own mutants
   Mutants that only turn a saving off change no port behaviour and cannot
   be killed. One gate mutant of pf_window is killed only by the edges case.

Macro test
   With WEN and REN following MEN, a MEN stuck at 1 on a WB port is masked
   and counted untestable (12 faults), and six PF data words that no load
   can write are replaced by the generator.

Synchroniser check
   The check on the asynchronous inputs of the timed runs now takes a
   synchroniser's two stages as clocked alike when they share the clock
   root behind their buffers, since the release 2.0 tree puts four pairs on
   neighbouring leaves.

7. Not delivered
================

As in release 1.4: no stuck-at pattern set and no fault coverage of the
standard-cell logic. ATPG must read the routed netlist of release 2.0 (test
description, section 5.1).
