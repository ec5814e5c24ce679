.. ===========================================================================
.. release_notes_1.4.rst : release 1.4 of the block
.. ===========================================================================

==================================
Myrtle-VFI release 1.4
==================================

1. Release
==========

Release 1.4 makes the three error counters of ERROR_COUNT saturate at 255
and hold there until rst_n, in place of wrapping at 256. FIELD_COUNT still
wraps, and nothing else in the function changes. The change is a metal-only
fix, eco1, on the spare cells of the release 1.3 layout (integration notes,
section 8). The RTL, constraints and flow scripts are those of release 1.3,
so that the build first rebuilds the release 1.3 layout, and the fix is a
patch and a scripted stage on that database. The RTL of release 1.4 is the
RTL of rtl/ with the patch in eco/eco1/ applied.

The release is commit 05e71c2. ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` was run on a clean checkout of that commit with an
empty build folder (run release-6). It rebuilt the release 1.3 layout with
release 1.3's checksums and the fix on it, and the sign-off command gave
SIGNOFF PASS with its release bars and nothing pending for both
configurations, myrtle_vfi (32 checks) and myrtle_vfi_eco1 (33 checks).
Every one of the project's own checks passed on the fixed layout in the
same target (exit code 0, 86 minutes). The base layout equals release 1.3
by checksum, so its own checks stand from run release-5.

Releases 1.3, 1.2, 1.1 and 1.0 stay as described in their release notes,
and are rebuilt by checking out commits 7851e30, a2b498a, 86a6125 and
ab8ce6d.

2. Changes from release 1.3
===========================

The change and the way it is made are listed below.

Saturating error counters
   Each of the count, phase and flag error counters saturates at 255 and
   holds until rst_n (interface description, section 3). A new bench case
   drives each error kind past 255, the three interleaved, reads
   ERROR_COUNT at 254, 255 and beyond, and asserts rst_n alone in
   mid-traffic. It fails on the release 1.3 RTL. Every earlier case passes
   unchanged, since none reached 255 errors.

Mapping onto the spares
   Each counter's registers, event net and next-state cone were found by
   query on the routed database. Synthesis folded the event into the
   incrementer's carry, so no net holds the AND of the low bits alone, and
   full is built from the eight register outputs: four NAND2, two NOR2, an
   inverter on the event and one aoi21 that gives event AND NOT full and
   replaces the event at the cone's loads. The 24 gates are 8 nand2, 3
   oai21 and 1 aoi21 used as NAND2 with one input left tied, 6 nor2, 3 inv
   and 3 aoi21, from groups 10, 19, 20 and 29, each within 308.2 um of the
   cells it joins (eco/eco1/mapping.tsv).

Route on held wiring
   The edits are made in a scratch session of the release DEF in which every
   unchanged net is held as special wiring. Only the 62 changed nets are
   routed, the Metal2 to Metal5 fill is cut back inside their guides and
   cleared around every new wire, then redrawn there with the flow's rules,
   and the changed nets, their vias and the fill are spliced into the
   release DEF. Every other net's entry in the final DEF equals
   release 1.3's line by line.

Sign-off configuration of the fix
   signoff/myrtle_vfi_eco1.toml holds the release's limits, its modes and
   corners, a [frozen] table with the rebuilt release 1.3 DEF as its start,
   and goals of no added, removed, moved or resized cell and at most 63
   rerouted nets. Its own committed views and patterns are in views/eco1
   and patterns/eco1.

Checks of the fix
   A GDS comparison with release 1.3 holds Metal1 and every front-end layer,
   which the frozen check cannot judge. A list of the rerouted nets from both
   DEFs is held to the nets of the fix and to the frozen check's count.
   Twelve mutants of the saturation compare are each killed by the new
   case, since the sign-off command's draw does not reach the compare. Every
   own check of release 1.3 runs on the fixed layout with LAYOUT=eco1.

3. Layout
=========

The masks that change are Via1 to Via4 and Metal2 to Metal5, with their
fill. The comparison of the two GDS files gave the differences below (run
release-6). Every other layer, Activ and GatPoly with their fill, Metal1,
TopVia1 and TopMetal1 among them, shows no difference.

.. table:: Changed masks of release 1.4

   =========  ========================  =======================
   Layer      Drawn difference (um2)    Fill difference (um2)
   =========  ========================  =======================
   Via1       2.00                      none
   Metal2     423.96                    10,531.30
   Via2       11.83                     none
   Metal3     759.33                    12,213.58
   Via3       3.55                      none
   Metal4     542.93                    13,368.15
   Via4       2.39                      none
   Metal5     595.49                    13,423.39
   =========  ========================  =======================

The abstract (LEF) and the constraints of the views equal release 1.3's. The
timing models differ in value only, with the same pins, arcs and tables.
The new wires add coupling capacitance to their neighbours: 394 nets change
capacitance in the plain slow extraction, the mapped nets most. Clock nets
beside the new wires gain up to 10 fF, the tck tree's root 8 fF (14%), which
moves the model's arcs by up to 15 ps at the slow corner, 21 ps at the
typical and 12 ps at the fast one, the tck and clk arcs most. The timing
model check holds every arc within 0.23 of its limit, as for release 1.3.

The checksums of the fixed layout are listed below (run release-6). The
views of release 1.4 are in views/eco1.

.. table:: Checksums of release 1.4 (run release-6)

   ============================  ================================================================
   File                          SHA-256
   ============================  ================================================================
   GDS                           3a5372ba7ac3430e7315c09489ab51409b3fa0e4ac7bf9099f51f51216cd30b1
   DEF                           d35d556864ad7c495321926fafc9cbe794f51e860cbc1cbfb8e2eee3c84e4887
   routed netlist                3e8cce8294180897be8b8ca0e48afc7bdd209527b1fa6ab44fb8f251c19b51c3
   synthesis of the patched RTL  b0aa59b3e53c519170ffc69e2a773a056842dcdd9e0afd264477d7ab8e74000c
   SDF, slow, as routed          4a16b1e9c5f17e7dcefc0ec247eb780402df24cd802e134f6eac996f3989fc7c
   SDF, slow, with fill          6a6c59ea55bc8bbb5e8a6cf691e25475f8e9536bf67b91e1bf21cd0d2fb326f2
   SDF, fast, as routed          68270905e422cb4540407ecbd49f263d274a287896a9bd65fd83f0110323097f
   SDF, fast, with fill          38e3b4585d355168e58d20cc86fd33324e24f7c675abbc3385994eea6afaa8ab
   ============================  ================================================================

4. Results
==========

The results of run release-6 on the fixed layout are listed below.

.. table:: Results of release 1.4 (run release-6)

   ===============================  ===================================================================
   Check                            Result
   ===============================  ===================================================================
   Sign-off, myrtle_vfi_eco1        SIGNOFF PASS, 33 checks: setup +0.328 ns, hold +0.033 ns, IR drop
                                    0.32%, DRC and LVS clean, frozen 9 of 9 with 0 cells added,
                                    removed, moved or resized and 63 nets rerouted
   Rerouted nets                    the 62 nets of the fix and the fill, equal to the frozen count
   GDS comparison                   only Via1 to Via4 and Metal2 to Metal5 differ; bad copies with
                                    one Metal1 shape moved and one Activ fill shape removed fail
   Scan, MBIST, macro test          8 of 8 chains, 20 of 20 ports, 87 patterns on 20 ports
   Tester patterns                  16 of 16 on the routed netlist; 64 of 64 timed runs with no
                                    violation (850 s at six runs at once); annotation, crossings
                                    and timing faults as for release 1.3
   Tester margins                   inputs +8.30 ns (+8.14 with the derate), outputs +11.40 ns
                                    (+11.21)
   Fill timing                      setup +0.124 ns, hold +0.028 ns with fill
   Spare report                     51 groups, 24 spares in use as mapped, every other input tied
   Compare mutants                  12 of 12 killed by the saturate case
   Density and extra DRC rules      every rule but TopMetal2's global minimum, under the fix's
                                    density configuration on the same GDS (run density-2)
   ===============================  ===================================================================

The slack of the 24 counter registers before and after the fix, in every
mode at both corners, is tabled in doc/generated/eco1_counter_slack.rst
(run release-6). The least setup slack of a counter register falls from
+4.636 to +3.883 ns (phase_err_q[7], slow), through the event nets' detour
to the spares, and the least hold slack stays at +0.085 ns
(count_err_q[7], fast).

5. Known weaknesses
===================

The weaknesses of releases 1.0 to 1.3 still hold (their release notes,
section 5). Release 1.4 adds the weaknesses below.

No carry reused
   The incrementer's carries include the event, so none can form full
   without a loop through the new gate, and full takes six gates a counter.

A spare left out by access
   spare_29_oai21_0's output has no access point under the held Metal2
   wiring of its neighbours, so the mapping leaves it out with that reason.
   The held wiring that makes the fix safe also shuts in some spare pins,
   which only a route attempt reveals.

Mutant draw
   The sign-off command's mutant draw on the patched RTL does not reach the
   saturation compare. Twelve own mutants of the compare stand in, each
   killed by the saturate case.

Coupling to the clock nets
   New wires run beside clock nets and add up to 10 fF to them, 8 fF to the
   tck tree's root. Every mode still meets timing, and the timing models
   carry the change.

6. Not delivered
================

As in release 1.3: no stuck-at pattern set and no fault coverage of the
standard-cell logic. ATPG for release 1.4 must read the routed netlist of
release 1.4 (test description, section 5.1).

7. Correction of the power figures
==================================

The sign-off power analysis weights each state of an SRAM clock edge (MEN,
WEN and REN together) by the product of the three pins' duty cycles, as if
they were independent. In the PF banks WEN and REN are exclusive and only
high with MEN (duties 0.073, 0.104 and 0.177), so each bank's accesses are
booked at a fraction of their energy. This is a fault of the command's power
model for this design. The WB banks are booked correctly, because each of
their ports ties one enable high.

Counted edge by edge on the workload (design review W1), a PF bank's accesses
cost 1.549 mW, where the analysis books 0.360 mW for the whole bank. The
release 1.4 power is therefore 38.166 mW and not 27.979 mW, and the static
IR drop at that power is 0.378% (4.54 mV) and not 0.324% (3.89 mV). Both
corrected figures come from run power-1: the release 1.4 layout of commit
05e71c2 under its own sign-off configuration with the counted SRAM power
added through the command's per-macro power input. The breakdown by group is
tabled in doc/generated/power_table_release-6.rst.

.. table:: Power of release 1.4 on the workload

   ======================  ============  ============
   Figure                  As reported   Counted
   ======================  ============  ============
   PF banks                2.888 mW      13.075 mW
   WB banks                3.607 mW      3.607 mW
   Block                   27.979 mW     38.166 mW
   IR drop, static         0.324%        0.378%
   ======================  ============  ============
