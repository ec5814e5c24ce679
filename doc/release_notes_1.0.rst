.. ===========================================================================
.. release_notes_1.0.rst : release 1.0 of the block
.. ===========================================================================

==================================
Myrtle-VFI release 1.0
==================================

1. Release
==========

Release 1.0 hands the routed Myrtle-VFI block to the chip at commit
ab8ce6d. ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` was run
on a clean checkout of that commit with an empty build folder (run
release-1). It rebuilt synthesis, layout, views and tester patterns, and the
sign-off command gave SIGNOFF PASS with its release bars, signoff/pending
empty, the committed views and patterns equal to the rebuilt ones, and the
run's figures within 2% of the recorded ones. Every one of the project's
own checks in the same target passed. The run is recorded as run release-1
in the runs folder.

Release 1.0 is rebuilt by checking out commit ab8ce6d and running the same
command with an empty build folder. Release 1.1 (Myrtle-VFI release 1.1)
adds spare cells and decoupling capacitance to the layout and replaces it
for new work.

2. Views
========

The views of the release are listed below with their SHA-256 sums. The
abstract, the timing models, the functional constraints and the pattern
files are committed. The routed netlist, the GDS and the SPEF are built by
``make views`` and not committed, and their sums identify the build that
was signed off.

.. table:: Views of release 1.0 (run release-1)

   ====================  ==========  ======================  ================================================================
   File                  Kept in     Content                 SHA-256
   ====================  ==========  ======================  ================================================================
   myrtle_vfi.lef        views/      abstract                932d42ab8d64f05a7b7fed1a2abeed4dcacacb84afd74a181b21a3af6f18e73e
   myrtle_vfi_slow.lib   views/      timing model, slow      21cce2468907c2790c9e8ed11d95998bd5ce3bc4236736ff91d9259bf1912155
   myrtle_vfi_typ.lib    views/      timing model, typical   2f4dfca1fe3b29c7ad1dbfbf2fd13865b8bc8ba1b6319d64f65766e441c6e133
   myrtle_vfi_fast.lib   views/      timing model, fast      abd2e074a4860256960a15cbe090bfc303448516f703f7bde883ecafd0a49566
   myrtle_vfi.sdc        views/      functional constraints  97bc9941e2adcd689b4ca4a37a0e2db8fad1d049575e92b92e81a99238bc2156
   myrtle_vfi.v          build only  routed netlist          a56b3b82e86ba6c776f211f07ded13737e7e5d0037873dbb110042854ead7ffb
   myrtle_vfi.gds        build only  layout                  701f4f9a4e58c619a3d8fe0ccfdb1fefe4766be486681863bbe2e1bd9023434d
   myrtle_vfi_slow.spef  build only  parasitics, slow        19326bb6ba99c921f4a91d9532ec79e0a1028b35a45a0fc3291211eb3034728b
   myrtle_vfi_typ.spef   build only  parasitics, typical     3c8bce6fbd85dd281672eb6d7b315ee1da3855974fb9ed9236d106c81220c5af
   myrtle_vfi_fast.spef  build only  parasitics, fast        6f01d3d391a55e1029eb43f7c6c02de527c91bee40d01896fa00002a08211283
   ====================  ==========  ======================  ================================================================

The test patterns and the chain order are committed in patterns/, and
their sums are listed below.

.. table:: Pattern files of release 1.0 (run release-1)

   ==================  ================================================================
   File                SHA-256
   ==================  ================================================================
   chain_flush.vec     a83af2285a51905ec74a06915f3902a64ed83cf9c37cc2b000e79197a56f7cb3
   files.txt           6bb9c1b347b2adaf88e0d3a48d8ed8a4d9a6204d517efddc4bc7e1e2cb79d5b2
   macro_test.vec      a779c76d75d799becd2dcf5246aa10595ea596740fff7c7bc2e41a77837ec4e2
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

3. Results
==========

The main figures of run release-1 are listed below.

.. table:: Figures of release 1.0 (run release-1)

   ============================  ================================================
   Figure                        Value
   ============================  ================================================
   Verdict                       SIGNOFF PASS, release bars, 32 checks passed
   Setup slack, worst            +0.202 ns (func, slow)
   Hold slack, worst             +0.051 ns (scan_capture, fast)
   Die                           2,770.56 x 1,847.04 um, 5,117,335 um2
   Cell area                     703,853 um2, 39,341 placed cells
   Utilisation                   55.7%
   Synthesised cells             30,740
   Power on the workload         28.6 mW
   Static IR drop                0.28%
   DRC and LVS                   0 markers, LVS clean
   Field cycles (workload)       498,741
   Coverage                      99.4% lines, 99.4% branches
   Mutants caught                29 of 30, 19 of 20
   Planted faults caught         9 of 9
   Committed views and patterns  23 of 23 equal to the rebuilt ones
   Record                        16 of 16 figures within 2%
   Tester time per part          94,439 tck cycles, 4.72 ms
   ============================  ================================================

4. Known weaknesses
===================

The weaknesses below are known at the release. None of them fails a check.

Timing model
   The model builder times each input with the other data inputs at the
   largest slew of its tables (2.507 ns). With every input at 0.174 ns the
   setup arcs of apb_addr and apb_wdata lie up to 18.3 ps above the routed
   netlist at the slow corner, and eleven arcs at the typical and fast
   corners lie more than 2% above it, on the safe side. The model can't
   hold the SDC's max-delay bounds on rst_n, presetn and scan_in, and the
   SDC names internal register and SRAM pins, so it serves flat chip
   timing with the netlist (integration notes, section 1).

Tester patterns
   The pattern simulation has zero delay, so the timing set of the files
   (drive at 10 ns, strobe at 40 ns, tck falling at 25 ns) rests on the
   sign-off timing of the scan modes and is not simulated. The chain that
   ends on the falling-edge TDO register leaves 15 ns from the falling edge
   to the strobe. jtag_tdo is not compared in the scan files, and no
   functional output is compared. Each MBIST file waits a fixed 1,095 tck
   cycles instead of polling, 27% over the simulated test. Only the MBIST
   compare path has a fault case in the pattern simulation (test
   description, sections 11 and 12).

Macro test
   The fault model acts at the capture pulses only, so a WB port A MEN
   stuck at 1 is detected from the capture pulses alone (test description,
   section 9.5).

Bench and mutants
   The function checks catch 29 of 30 and 19 of 20 mutants. The MBIST
   port select inversion is proved equivalent (make formal-mbist). The TAP
   case-item constant is proved equivalent only after Yosys resolves its
   overlapping case items into a mux tree, and in the parallel form its
   next state in EXIT1_IR is undefined (verification description, section
   4). The 1,039-cycle hold of an MBIST selection with no port is measured
   on the RTL, not taken from the specification, and case reset_clear
   checks one word of the window clear after a core reset. Only run
   stalls has random stimulus, at the default and at seed 2.

Sign-off coverage
   The metal density rules were not run, and the kit's SRAMs are black
   boxes in DRC and LVS. A release run of a block over 10,000 cells leaves
   out the kit's extra DRC rules, which run signoff-2 passed on the same
   layout. Glitch power is not counted, because the activity comes from a
   run without cell delays. The rtl check rests 82 of 22,025 compare points
   on 20,000 random cycles rather than a proof.

5. Not delivered
================

The routed netlist, GDS and SPEF are not committed, because the project
keeps no netlists, GDS or SPEF under version control. ``make views``
rebuilds them, and the sums of section 2 identify them.
