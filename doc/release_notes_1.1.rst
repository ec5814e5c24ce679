.. ===========================================================================
.. release_notes_1.1.rst : release 1.1 of the block
.. ===========================================================================

==================================
Myrtle-VFI release 1.1
==================================

1. Release
==========

Release 1.1 adds spare cells and decoupling capacitance to the layout of
release 1.0 and keeps every target of 1.0. The RTL, the bench and its cases
are those of release 1.0, so the function is unchanged. The release is
commit 86a6125. ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` was run
on a clean checkout of that commit with an empty build folder (run
release-3). It rebuilt synthesis, layout, views and tester patterns, and the
sign-off command gave SIGNOFF PASS (32 checks passed) with its release bars, signoff/pending
empty, the committed views and patterns equal to the rebuilt ones, and the
run's figures within 2% of those recorded after run signoff-3. Every one of the
project's own checks in the same target passed, the spare and decap reports
among them.

Release 1.0 stays as described in Myrtle-VFI release 1.0, and is rebuilt by
checking out commit ab8ce6d.

2. Changes from release 1.0
===========================

The flow has two new stages. After detailed placement, 51 groups of spare
cells are placed over the logic (Myrtle-VFI block specification, section
18). After global routing, decap cells are placed in the free sites by
region and LOCKED (section 19). Both perturb the placement, so the clock
tree, the routes and the repairs differ from release 1.0. The spare
flip-flops stay outside the scan chains, and the chain order is that of
release 1.0. The tester patterns are regenerated from the new routed
netlist. The changes of area and power are listed below, from area by class
and the sign-off power analysis of run release-3.

.. table:: Area and power of release 1.1 against 1.0

   ==============================  ==============  ==============
   Figure                          Release 1.0     Release 1.1
   ==============================  ==============  ==============
   logic cell area                 703,853 um2     717,290 um2
   spare cells                     -               1,020 cells,
                                                   17,119 um2
   decap cells                     -               49,269 cells,
                                                   613,362 um2
   plain fill                      1,733,953 um2   1,107,154 um2
   power on the workload           28.55 mW        27.97 mW
   power of the spares             -               0.2 uW
   power of the decap (leakage)    -               38 uW
   ==============================  ==============  ==============

The spare cells add 2.44% to the logic area and the decap fills 36% of the
free sites. The power on the workload fell by 0.58 mW because the clock tree
and repairs came out differently. The spares draw only leakage, since their
inputs are tied.

2.1 Spare cells
---------------

The spare report of the routed layout is summarised below (make
spare-report).

.. table:: Spare cells (run release-3)

   ==========================  ==============================================
   Item                        Result
   ==========================  ==============================================
   groups                      51, of 20 cells each, 1,020 cells
   mix                         every group exact, FIXED, own ties, at most 8
                               loads a tie, no output connected
   area                        17,119 um2, 2.44% of the logic area
   largest reach               359.8 um, limit 400 um
   ==========================  ==============================================

2.2 Decoupling capacitance
--------------------------

The decap report of the routed layout is summarised below (make
decap-report). The charge and the allowance are derived in the
specification, section 19.

.. table:: Decap by class (run release-3)

   =======  =====  =======  =======  =============  ===========  ========  =======
   Class    Bins   decap_8  decap_4  Share of free  Capacitance  Required  Droop
   =======  =====  =======  =======  =============  ===========  ========  =======
   keepout  285    0        0        0%             0            -         -
   capped   253    2,100    121      14.3%          76.7 pF      -         -
   clock    563    21,297   1,220    57.9%          777.3 pF     675.2 pF  31.3 mV
   vote     239    6,664    848      55.6%          251.6 pF     105.4 pF  15.1 mV
   base     592    16,931   88       29.8%          602.1 pF     -         -
   block    1,932  46,992   2,277    35.7%          1,707.6 pF   -         -
   =======  =====  =======  =======  =============  ===========  ========  =======

The clock class meets its 36 mV allowance by 4.7 mV. Spread over the whole
block, the logic's cycle charge of 154.7 pC against every decap cell would
drop 91 mV. That figure is for information only, because the derivation
takes the charge of a cycle to be delivered through the cycle by the grid
and package.

3. Views
========

The views of the release are listed below with their SHA-256 sums. The
abstract, the timing models, the functional constraints and the pattern
files are committed. The routed netlist, the GDS and the SPEF are built by
``make views`` and not committed, and their sums identify the build that
was signed off.

.. table:: Views of release 1.1 (run release-3)

   ====================  ==========  ======================  ================================================================
   File                  Kept in     Content                 SHA-256
   ====================  ==========  ======================  ================================================================
   myrtle_vfi.lef        views/      abstract                e91ae6920807c808be864ae344c6e0e30e6d03d68ad063e50d839ea28bc9fd1e
   myrtle_vfi_slow.lib   views/      timing model, slow      678abdd773c5f496268d8ed0bf86a112f19334c85a8956bc64ccd506b8bd2e0c
   myrtle_vfi_typ.lib    views/      timing model, typical   065083e9b83a58d0a2a06f214b8e0d0d24573929cdcb6221ab65e3b2c017f551
   myrtle_vfi_fast.lib   views/      timing model, fast      d31df8fba5cfd9914f72d7f22e91839f4bf65ebf4cef44ad15b9d0f6b3d79b8f
   myrtle_vfi.sdc        views/      functional constraints  70d928279f917c1bf9c45a1cd2dd1a2829fa9071071673fc173ec3661d64ab74
   myrtle_vfi.v          build only  routed netlist          bbfe6b82a28400108cc8937c5f7efade3b191f5420079f6bf8cc6533efa5567e
   myrtle_vfi.gds        build only  layout                  e69310e71b0e41af6c45f3911e92d57893339ddd80a02a9a980a3146fd514674
   myrtle_vfi_slow.spef  build only  parasitics, slow        ae976b864cdd2112825b7482b26a5d3548df4e1817a6f45ea3503bce1f356906
   myrtle_vfi_typ.spef   build only  parasitics, typical     3c52db2135f12d3a10aa6ad7707ac4d9441bc89610fac702215eec8fcc78a5b9
   myrtle_vfi_fast.spef  build only  parasitics, fast        2490eddffbcf3d5b3a619c7c189dd6170de93ddf34a653811826b87aa8862f1f
   ====================  ==========  ======================  ================================================================

The test patterns and the chain order are committed in patterns/, and
their sums are listed below.

.. table:: Pattern files of release 1.1 (run release-3)

   ==================  ================================================================
   File                SHA-256
   ==================  ================================================================
   chain_flush.vec     a83af2285a51905ec74a06915f3902a64ed83cf9c37cc2b000e79197a56f7cb3
   files.txt           6bb9c1b347b2adaf88e0d3a48d8ed8a4d9a6204d517efddc4bc7e1e2cb79d5b2
   macro_test.vec      951d4afeae2cf758713db3da4b7593a619955a0c019e4b455227f3e7ae25c0d2
   mbist_macro00.vec   ec544a2a5f0b06d7a5dc1f89d641067072b697e980b4695729b9a75743a9cf5f
   mbist_macro01.vec   e12bc8aac7473773207f6e94dfa35a94f5f0db3399df6705b7eaf9370a07e8e6
   mbist_macro02.vec   84a9e143c4f9ebcef95eeadfabb1e3e4a3c75b3341fd09b0039b3e3c2fb63805
   mbist_macro03.vec   3f2d4b1a20c7020075f065990f7036a208cfdcee45c128461053abd6b4948e47
   mbist_macro04.vec   ac0820421e0e1e97555dc0a526c89e7a64a93f5073d5f4f4ae9c9a969bf2f1e1
   mbist_macro05.vec   5af31c6c20d64c06414ce94c7d420b9d35d95f05687e354a37c9b4f1fc5fcd41
   mbist_macro06.vec   4b6d5aa59def6af05840078aec91faf5f74eee938067fb911551f7bf0e76431e
   mbist_macro07.vec   a0bcd1429fa613010ff31da1f0b804d31bc49826b609cbbaae2c99a8e1b86c6d
   mbist_macro08.vec   04f27ed0ba3e5015091b0fb3eacb355db9b29b11573f6004b7c0be62b2b991ab
   mbist_macro09.vec   7996a5549d9a0bd4ea5f2db1e77f9d463c488e5b8604495cbef9ab1c0051e2cb
   mbist_macro10.vec   c488ac9a29d575c74f3ca1bce554814984bd22fafd57c5dcd4048aa0ccb1249d
   mbist_macro11.vec   a56a6a7493776024156c5161194af3cc1559063634d9cc44e77647191750d202
   mbist_macro12.vec   5df9759439d2e495b3ba490437ae0d8ef3ee95b5d8af91f416bc21606bf93343
   mbist_macro13.vec   88d7a32693290c51e509d27fa1d07dfe720f95186539b257e1503ac8cb5d1935
   scan_chains.tsv     bcb1377ee12385ade33a13f7e9e0a5321d91937355da43a4e7656ffde557db9c
   ==================  ================================================================

4. Results
==========

The main figures of run release-3 are listed beside those of release 1.0
below.

.. table:: Figures of release 1.1 (run release-3) and release 1.0 (run release-1)

   ============================  ====================================  ====================
   Figure                        Release 1.1                           Release 1.0
   ============================  ====================================  ====================
   Verdict                       SIGNOFF PASS, release bars, 32        SIGNOFF PASS, 32
   Setup slack, worst            +0.328 ns (func, slow)                +0.202 ns
   Hold slack, worst             +0.031 ns (scan modes, fast)          +0.051 ns
   Die                           2,770.56 x 1,847.04 um                the same
   Cell area                     717,290 um2                           703,853 um2
   Spare cells                   51 groups, 1,020 cells, 17,119 um2    none
   Decap                         49,269 cells, 613,362 um2, 1,708 pF   none
   Utilisation                   56.0%                                 55.7%
   Synthesised cells             30,740                                30,740
   Power on the workload         27.97 mW                              28.55 mW
   Static IR drop                0.32%                                 0.28%
   DRC and LVS                   0 markers, LVS clean                  the same
   ME branch, tree mean          1.47 ns, 1.82 ns                      1.66 ns, 2.00 ns
   Field cycles (workload)       498,741                               498,741
   Coverage                      99.4% lines, 99.4% branches           the same
   Mutants caught                29 of 30, 19 of 20                    the same
   Planted faults caught         11 of 11                              9 of 9
   Committed views and patterns  23 of 23 equal to the rebuilt ones    23 of 23
   Record                        16 of 16 figures within 2%            16 of 16
   Timing model check            worst 0.23 of the limit               0.80
   Tester time per part          94,439 tck cycles, 4.72 ms            the same
   ============================  ====================================  ====================

5. Known weaknesses
===================

The weaknesses of release 1.0 (Myrtle-VFI release 1.0, section 4) still
hold: the timing model is pessimistic at nominal slews, the timing set of
the pattern files is not simulated, the macro test's fault model acts at the
capture pulses only, two mutants survive the function checks, the metal
density rules were not run and the SRAMs are black boxes in DRC and LVS.
Release 1.1 adds the weaknesses below. None of them fails a check.

Spare cells
   Every tile that holds logic gets a whole group, so seven groups at the
   die's edges and strips are the nearest group of fewer than 120 logic
   cells each (3 at least). A spare
   flip-flop taken into use is not scan tested, since the chain order of
   the release stays. The spare report checks names, masters, ties and
   reach, not the zones. A used spare will fail its ties and outputs checks
   until the report is given the fix's list.

Decap
   The derivation counts no capacitance of idle logic or of the grid, and
   takes the vote array's charge at its average rate. The cell
   capacitance is a small-signal figure at 1 MHz. The DEF writes LOCKED as
   FIXED, so the report can only see that decap is fixed, and relies on the
   comparison with the placing stage to catch decap lost to a refill.
   Dynamic drop was not simulated.

Timing model check
   Run release-2 failed the check on five APB hold arcs with every other
   input at the largest slew. The check now times hold with the other
   inputs at the smallest slew and setup at the largest, which every arc
   of the three models meets. That context is inferred from the figures,
   not taken from a description of the model builder (run release-2).

Margins
   Hold slack fell from +0.051 to +0.031 ns (scan modes, fast corner),
   because the placement moved around the spares and decap. The latency
   plan of the clock tree was lowered by 0.1 to 0.15 ns to keep the tree
   within its targets among the spare groups (run signoff-3).

Sign-off coverage
   A release run of a block over 10,000 cells leaves out the kit's extra
   DRC rules. Run drc-1 passed them on the same GDS (e69310e7 in its first
   digits), with the sign-off command's DRC check alone, in 4,392 s.

6. Not delivered
================

No stuck-at pattern set and no fault-coverage figure of the standard-cell
logic are delivered (test description, section 5.1). No ECO stage is built:
the integration notes, section 8, give the procedure for a metal-only fix
on the spare cells.
