.. ===========================================================================
.. release_notes_1.3.rst : release 1.3 of the block
.. ===========================================================================

==================================
Myrtle-VFI release 1.3
==================================

1. Release
==========

Release 1.3 delivers the layout of release 1.2 with its tester pattern files
simulated on the routed netlist with the layout's delays and the cells'
timing checks, at the slow and fast corners, with and without the metal
fill. The RTL, the bench and its cases, the layout and the patterns are
those of release 1.2: the GDS and the routed netlist have the checksums of
release 1.2. The release is commit 7851e30. ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` was run on a clean checkout of that commit with an
empty build folder (run release-5). It rebuilt synthesis, layout, views,
tester patterns and delay files, the sign-off command gave SIGNOFF PASS
(32 checks passed) with its release bars and nothing pending in the release
configuration, and every one of the project's own checks in the same target
passed, the 64 timed runs, the annotation check, the crossing runs, the
tester margins and their bad cases among them (exit code 0, 106
minutes).

Releases 1.2, 1.1 and 1.0 stay as described in Myrtle-VFI release 1.2,
Myrtle-VFI release 1.1 and Myrtle-VFI release 1.0, and are rebuilt by
checking out commits a2b498a, 86a6125 and ab8ce6d.

2. Changes from release 1.2
===========================

The layout, netlists and patterns are unchanged. The flow has one new stage
and the checks one new set.

Parasitics stage
   The final layout is extracted once as routed and once with its metal fill
   counted as grounded metal, at the slow and fast corners, in one stage
   ahead of the views. The views, the SDF writer, the timed runs and the fill
   timing check read it, so a clean build makes everything in order. The
   views are byte-identical to those of release 1.2.

Delay files
   The STA writes one SDF file a corner and fill state from the routed
   netlist and that extraction (integration notes, section 1.6). The files
   are built views like the SPEF, listed with their sums in section 3.

Timed pattern simulation
   Every pattern file runs with the kit's cell models and timed SRAM models,
   negative timing-check limits acting and every violation reported (test
   description, section 14). A run passes only with the file passed, no
   violation and every SDF entry applied. The only checks left out are the
   data checks of the seven synchronisers' first stages and the recovery and
   removal checks of both stages of the two reset synchronisers, generated
   from the netlist and held against the constraints.

Annotation check
   Every SDF entry and every specify item of the models is matched by the
   SDF annotation rules and agreed with the simulator's counts. Only the
   rising delay of the flip-flops' reset path stays at its model default,
   with its reason.

Crossings
   The MBIST run request (tck to clk), the end of the test (busy and done,
   clk to tck) and the core reset release are each placed 20 ps before and
   after their first stage's check window, at both corners. Every run passes
   and the output moves exactly one capturing cycle.

Tester margins
   Each file's inputs and outputs are timed from the port edges of its
   timeset against the register pins and the strobe, with and without the
   5% derate, and the drive and strobe lie inside the constraints' windows.

Worst-path guard
   The worst-path target compares the sign-off run's checksum of the DEF it
   extracted with the layout's, in place of file dates.

3. Views
========

The views of release 1.2 are unchanged, with the sums in its release notes,
section 3. The delay files are new, and built only.

The delay files are listed below with their SHA-256 sums (run release-5).
They are built by ``make tester-sdf`` and not kept (integration notes,
section 1.6).

.. table:: Delay files of release 1.3 (run release-5)

   ================  ======================================  ================================================================
   File              Delays                                  SHA-256
   ================  ======================================  ================================================================
   plain_slow.sdf    slow, layout as routed                  edd8f47e03698e1f4260b1af66af065bdfc1287ea1b3ca49015cd18f59b07f8e
   filled_slow.sdf   slow, fill counted as grounded metal    702e3f005ed9893e9e14cda61f653fb1cc7b9e4398f813209c03200b35673a83
   plain_fast.sdf    fast, layout as routed                  5f0ce36c03f38c97a8f95f171f15b4aa294595bb3604c7d3745ef7d5abccce39
   filled_fast.sdf   fast, fill counted as grounded metal    3fb667ee098bc35571be74b128352de501baca656115374d62da4471c7260b88
   ================  ======================================  ================================================================


4. Results
==========

The results of the timed simulation in run release-5 are listed below. The
sign-off figures are those of release 1.2 (its release notes, section 4).

.. table:: Timed simulation of release 1.3 (run release-5)

   ===============================  ===================================================================
   Check                            Result
   ===============================  ===================================================================
   Timed runs                       64 of 64 pass with no timing violation and every SDF entry
                                    applied: 16 files, slow and fast, with and without fill
   Run time                         807 s for the set at twelve runs at once (6,231 s of
                                    simulation): macro_test 726 to 805 s, chain_flush 88 to 103 s,
                                    the MBIST files 30 to 75 s
   Annotation check                 passes in all four cases: 38,593 cells, 382,085 to 382,095
                                    entries applied, 6,075 defaults (6,039 flip-flop reset-path
                                    rises on the reasoned list, 36 entries of the checks left out)
   Checks left out                  11: the D-pin checks of 7 synchronisers' first stages, the
                                    recovery and removal of both stages of 2 reset synchronisers
   Crossings                        run request, end of test (busy and done) and core reset, at
                                    both corners: every run passes, every input within 3.2 ps of
                                    its place, every output one capturing cycle apart
   Tester margins                   inputs +8.32 ns (+8.16 with the derate, scan_in[6] hold at the
                                    slow corner with fill), outputs +11.42 ns (+11.24, scan_out[1])
   Bad cases                        cut period: setup row at u_pf_rmw_6.g_slot[1].held_addr[2]; PF3
                                    read +1.70 ns: mbist_macro03 fails on 10 compares; race at chain 0
                                    register 100: 747 rows and 746 mismatches; SDF without PF3 and
                                    without the BIST-clock read: annotation fails; constraints
                                    without the crossings' false paths: list fails; early runs as
                                    late ones: judge fails; moved timesets: margins fail
   ===============================  ===================================================================


5. Known weaknesses
===================

The weaknesses of releases 1.0 to 1.2 still hold (their release notes,
section 5), but for the worst-path guard, which now compares content.
Release 1.3 adds the weaknesses below.

No derate in the timed runs
   The SDF writer carries no on-chip variation derate, so the timed runs use
   each corner's nominal delays. The derate is applied only to the tester
   margins, whose least value is +8.16 ns with it. Sign-off's STA
   covers the derate for every path.

Unbracketed busy rise
   The busy flag rises three core cycles after the MBIST run request is
   taken, about 25 ns from the tck edges on either side, and neither the core
   clock's start nor a period near 118.8 MHz moves it onto a tck edge, so
   that crossing is not bracketed. The end of the test is bracketed with the
   core period trimmed by about 4 ps (118.74 MHz), since the start alone
   moves it by at most one core period.

Settle before the first vector
   The timed runs hold every pin low, with the resets asserted and the
   clocks stopped, for 50 ns before the first vector. Without it, the first
   tck edge and the core clock's first edges reach registers while their
   nets leave the simulator's unknown start, and a setup row at the TAP's
   state register appears at 2.5 ns. A tester holds the pins before a
   pattern, so the files are unchanged.

Planted race as a setup row
   With negative limits the check window of a scan register's SCD pin lies
   wholly before the clock edge, and at the fast corner it is 28 ps wide. The
   planned race, the earliest change plus the hold limit and 0.1 ns, put the
   new bit clear of the window: the register took it with no row, and the
   chain failed with 746 mismatches. The bad case therefore places the
   change in the middle of the window; the simulator reports such a
   violation as a setup row, since the data changes before the edge.

Infeasible negative limits
   At the slow corner the simulator reports, for each SRAM, one set of
   negative limits that no single delay of the shared delayed clock meets.
   It reports no limit made looser than its own, so those checks are at
   least as strict as the Liberty's, and no run violated them.

SRAM models
   The SRAMs' timed models are the kit's behavioural models with a specify
   block. Their checks report violations but their notifier is not
   connected to the memory, so a violated SRAM check never turns the memory
   unknown; the report catches it.

6. Not delivered
================

As in release 1.2: no stuck-at pattern set and no fault coverage of the
standard-cell logic (test description, section 5.1), and no ECO stage
(integration notes, section 8).
