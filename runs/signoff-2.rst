.. ===========================================================================
.. signoff-2.rst : whole sign-off run on the 3:2 closure layout
.. ===========================================================================

=============================================
Run signoff-2: whole sign-off, SIGNOFF PASS
=============================================

1. Result
=========

The layout of commit 72cd7d1 was taken through ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``. Its build folder was not wiped first, but its
synthesis netlist, final DEF, routed netlist and GDS have the checksums of two
builds of that commit from clean (section 5). The sign-off command
passed every check in every mode at the slow, typical and fast corners,
with the goals of the specification, and wrote runs/signoff.csv. Every one of
the project's own checks that the target runs passed as well, and
signoff/pending holds no row. The run took 78 minutes on eight
threads, most of them in the DRC deck with the kit's extra rules. The verdict
lines are copied below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  bench        17 of 17 items passed, 175 s
   PASS  equiv        6 of 6 items passed, 249 s
   PASS  crossings    15 of 15 items passed, 270 s
   PASS  coverage     3 of 3 items passed, 275 s
   PASS  placement    3 of 3 items passed, 386 s
   PASS  grid         7 of 7 items passed, 428 s
   PASS  antenna      1 of 1 items passed, 462 s
   PASS  parasitics   3 of 3 items passed, 868 s
   PASS  electrical   46 of 46 items passed, 870 s
   PASS  slack        105 of 105 items passed, 877 s
   PASS  corners      21 of 21 items passed, 877 s
   PASS  routing      6 of 6 items passed, 1016 s
   PASS  macros       11 of 11 items passed, 1108 s
   PASS  power        5 of 5 items passed, 1122 s
   PASS  rtl          7 of 7 items passed, 1144 s
   PASS  gatesim      24 of 24 items passed, 1265 s
   PASS  ir           2 of 2 items passed, 1395 s
   PASS  exceptions   3 of 3 items passed, 1450 s
   PASS  constrained  40 of 40 items passed, 1450 s
   PASS  clocks       43 of 43 items passed, 1450 s
   PASS  sdc          49 of 49 items passed, 1452 s
   PASS  mutants      2 of 2 items passed, 1687 s
   PASS  lvs          11 of 11 items passed, 1886 s
   PASS  drc          3 of 3 items passed, 4459 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS myrtle_vfi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2. Changes since signoff-1
==========================

The layout differs from signoff-1 in the six ways below, each recorded in its
commit.

* The die is 3:2 (2,770.56 x 1,847.04 um) around the same core, and the
  sign-off power sources are generated from it (signoff/power.toml).
* Each scan_out leaves through an AND gate with test_mode, so the routed
  netlist's four-state run finds every scan_out bit known after reset.
* Every macro enable is held low while scan_en is high (design review S3),
  which the macro test through the functional pins needs.
* A setup ECO on the sign-off extraction follows the router, and hold and
  limit misses are listed one corner a session, as sign-off times them.
* Tie cells are rebuilt in groups after placement (run area-1), and the
  scan_en tree is built again (section 5).
* The chain order stops on a count of search steps, not on the clock, and the
  GDS carries no time stamps, so a build follows from the commit alone.

3. Figures
==========

The main figures of the run are listed below, next to signoff-1.

.. table:: Figures of signoff-2 against signoff-1

   =================================  ======================  ============================
   Figure                             signoff-1               signoff-2
   =================================  ======================  ============================
   setup slack, worst (func, slow)    +0.185 ns               +0.202 ns
   hold slack, worst (scan, fast)     +0.035 ns               +0.051 ns
   die                                2,770.56 x 1,855.98 um  2,770.56 x 1,847.04 um (3:2)
   die area (goal 5,118,000 um2)      5,142,100 um2           5,117,340 um2
   cell area                          713,491 um2             703,853 um2
   placed cells, fill excluded        40,712                  39,341
   utilisation (floorplan check)      55.9%                   55.7%
   synthesised cells                  30,781                  30,740
   power on the workload              28.6 mW                 28.6 mW
   static IR drop                     0.26%                   0.28%
   line and branch coverage           99.4%, 99.4%            99.4%, 99.4%
   mutants caught                     27 of 30, 19 of 20      27 of 30, 19 of 20
   wire length                        4.15 m                  4.08 m
   timing exceptions                  28 on 765 endpoints     27 on 714 endpoints
   DRC markers, kit rules and extras  0                       0
   field cycles (workload)            498,741                 498,741
   =================================  ======================  ============================

Setup improved by 17 ps and hold by 16 ps. The worst setup path is now the
ME ready output against its pin budget, which counts the insertion delay of
the output-port registers (section 6).

4. Project's own checks
=======================

The same target ran the project's checks of the routed layout. Their result
lines are copied below.

.. code-block:: text

   PASS chains         8 chains, expected 8
   PASS balance        lengths 739 to 746 flip-flops, spread 0.94%, limit 2%
   PASS coverage       5937 scan flip-flops, 0 left out, 0 not scan cells, 0 listed twice, 0 without scan
   PASS connections    0 broken links
   PASS stitch_length  longest 190.9 um (u_pf_rmw_6.g_slot\[0\].held_addr\[8\]$_DFF_P_ to u_mbist.addr_q\[5\]$_DFFE_PP_), 0 over 200 um
   PASS lockups        4 lockup latches, 0 faults
   PASS chain_ends     0 synchroniser first stages at a chain end or before a lockup
   7 passed, 0 failed
   PASS chain 0: 739 stages, 9008 bits at scan_out, 9607 element values, 0 half-cycle values
   PASS chain 1: 741 stages, 9006 bits at scan_out, 9698 element values, 45893 half-cycle values
   PASS chain 2: 739 stages, 9008 bits at scan_out, 9607 element values, 0 half-cycle values
   PASS chain 3: 745 stages, 9002 bits at scan_out, 9685 element values, 0 half-cycle values
   PASS chain 4: 743 stages, 9004 bits at scan_out, 9659 element values, 0 half-cycle values
   PASS chain 5: 746 stages, 9001 bits at scan_out, 9698 element values, 0 half-cycle values
   PASS chain 6: 743 stages, 9004 bits at scan_out, 9659 element values, 0 half-cycle values
   PASS chain 7: 740 stages, 9007 bits at scan_out, 9620 element values, 0 half-cycle values
   8 passed, 0 failed
   PASS  clk core tree mean                       2.000 ns                 under 2.3 ns
   PASS  clk ME port registers max                1.657 ns                 under 1.85 ns
   PASS  clk ME port registers                    0.355 off mean           within 0.5 of mean
   PASS  clk output port registers                0.061 off mean           within 0.5 of mean
   PASS  SRAM clock pin lead, 40 of 40 pins       0.342 to 0.432 ns        0.3 to 0.5 ns
   PASS  pclk port registers                      0.005 off mean           within 0.5 of mean
   PASS  tck port registers                       0.003 off mean           within 0.5 of mean
   PASS  tck TAP registers, scan_shift            0.148 off mean           within 1.5 of mean
   PASS  tck scan port registers, scan_shift      0.356 off mean           within 1.5 of mean
   PASS  tck TAP registers, scan_capture          0.148 off mean           within 1.5 of mean
   PASS  tck scan port registers, scan_capture    0.356 off mean           within 1.5 of mean
   CLOCK_REPORT PASS 11 checks
   FOUR_STATE PASS
   four_state: PASS
   FOUR_STATE PASS
   SCAN_OUT PASS
   netlist four-state: run time 3 s
   netlist four-state: PASS
   ports passing March C-: 20 of 20
   netlist mbist: run time 55 s
   netlist mbist: PASS
   MACRO_TEST macro 0 port A: PASS 4224 bits
   MACRO_TEST macro 1 port A: PASS 4224 bits
   MACRO_TEST macro 2 port A: PASS 4224 bits
   MACRO_TEST macro 3 port A: PASS 4224 bits
   MACRO_TEST macro 4 port A: PASS 4224 bits
   MACRO_TEST macro 5 port A: PASS 4224 bits
   MACRO_TEST macro 6 port A: PASS 4224 bits
   MACRO_TEST macro 7 port A: PASS 4224 bits
   MACRO_TEST macro 8 port A: PASS 1472 bits, read back through port B
   MACRO_TEST macro 9 port A: PASS 832 bits, read back through port B
   MACRO_TEST macro 10 port A: PASS 1472 bits, read back through port B
   MACRO_TEST macro 11 port A: PASS 832 bits, read back through port B
   MACRO_TEST macro 12 port A: PASS 1472 bits, read back through port B
   MACRO_TEST macro 13 port A: PASS 832 bits, read back through port B
   MACRO_TEST macro 8 port B: PASS 1472 bits
   MACRO_TEST macro 9 port B: PASS 832 bits
   MACRO_TEST macro 10 port B: PASS 1472 bits
   MACRO_TEST macro 11 port B: PASS 832 bits
   MACRO_TEST macro 12 port B: PASS 1472 bits
   MACRO_TEST macro 13 port B: PASS 832 bits
   MACRO_TEST PASS: 20 ports, 87 patterns, 40704 bits

``make macro-test-bad`` tied A_ADDR[4] of PF3 low in a copy of the routed
netlist: PF3 port A failed on the 63 bits that the fault simulation predicts
and the other 19 ports passed, as required.

5. Repeatability and area
=========================

``make repeat-check`` built the commit twice from clean, side by side with
eight layout threads each while the sign-off command's DRC ran, in 11.6
minutes. Both builds, and the build that was signed off, gave the checksums
below.

.. table:: SHA-256 of the two clean builds

   ======================  ================================================================
   File                    SHA-256
   ======================  ================================================================
   synth/myrtle_vfi.v      7ee7803f7cf5d28397a8eb2c68ff1d626a33123099585f6ac858ff354f7ed419
   flow/final.def          8bbe4f8d94a4aafdf7ae7fa55d45167dd381f452af2871aa18f2c41040348724
   flow/final.v            a56b3b82e86ba6c776f211f07ded13737e7e5d0037873dbb110042854ead7ffb
   flow/final.gds          701f4f9a4e58c619a3d8fe0ccfdb1fefe4766be486681863bbe2e1bd9023434d
   ======================  ================================================================

``make repeat-check-bad`` compared the first build with a copy whose DEF had
one line added, and failed on the DEF alone, as required. Before this
change, the chain order search stopped on a 120 s wall-clock deadline, so a
busy machine could stitch other chains from the same placement, and the GDS
carried the date of the merge. A detailed route of this block at 4 and at 8
threads gave the same DEF, so the fixed thread count is a rule of the flow
rather than a cure.

The routed cell area by class, from ``make area-classes`` on this layout, is
given below against synthesis.

.. code-block:: text

   class                    stage             cells       area_um2  growth_%
   -------------------------------------------------------------------------
   synthesis                synthesis         30740       525417.6          
   scan swap                place                 0        86002.6      16.4
   scan swap                cts                   0          174.2       0.0
   resizing                 place                 0          480.8       0.1
   resizing                 cts                   0          215.9       0.0
   resizing                 groute                0          373.8       0.1
   removed synthesis cells  place             -1704       -14783.7      -2.8
   removed synthesis cells  cts                -122        -1021.5      -0.2
   lockups                  place                 8          145.2       0.0
   scan repeaters           place                 1            9.1       0.0
   scan outputs             place                16          145.2       0.0
   scan_en tree             cts                 865        13842.1       2.6
   clock tree               cts                1437        27880.1       5.3
   hold cells               cts                 636         7676.7       1.5
   hold cells               groute              458         4490.6       0.9
   hold cells               eco                   8          116.1       0.0
   repair buffers           place              4276        31592.3       6.0
   repair buffers           cts                 934         6749.6       1.3
   repair buffers           groute              196         2344.2       0.4
   rebuilt logic            cts                 111         1075.9       0.2
   port buffers             place               179         1478.7       0.3
   antenna diodes           groute                1            5.4       0.0
   tie cells                place              1301         9442.1       1.8
   -------------------------------------------------------------------------
   layout                   eco               39341       703852.9      34.0
   fill                     excluded         142884      1733953.1
   macros                                                2104720.0
   utilisation_pct          55.7 (cells of class CORE and macros over the core)

The scan swap (16.4%), the clock tree (5.3%) and the repair buffers behind
placement (6.0%) make most of the growth; run area-1 gives the cause of each
class. Since signoff-1 the routed area fell from 713,491 to 703,853 um2 and
the cells from 40,712 to 39,341, mainly by the tie rebuild (3,144 cells became
1,301 ties). The scan_en tree costs 5,100 um2 more than the repair chain it
replaces, because the specification asks a buffer tree. A trial with
sg13g2_buf_2 leaves in place of sg13g2_buf_4 would have saved about 5,000
um2 more, but its global route read -1.21 ns on u_vote_array.best_word, and
it was stopped and not kept.

6. Worst paths
==============

The tables below come from ``make worst-paths``, which times the routed DEF
in OpenROAD on the whole run's extraction with each mode's SDC, one corner a
session. They can differ from sign-off's own figures by a few picoseconds:
sign-off reads the worst scan-mode hold as +0.051 ns, where the table gives
the ME ready outputs at +0.044 ns.

.. include:: ../doc/generated/worst_paths.rst

The two worst setup endpoints are the ME ready outputs, whose 35% budget is
counted from the clock pin and so holds the output-port registers' insertion
delay (1.89 ns). Next come the MBIST result registers behind the PF capture
registers and the SRAM reads. In hold, the scan-mode ports and the PF write
data pins lead, with the scan shift hops behind them, all above the ECO's
0.05 ns aim or within a few picoseconds of it.

7. Not checked
==============

The metal density rules were not run (sign-off runs them only on request).
The kit's SRAMs are black boxes in DRC and LVS. Glitch power is not counted,
because the activity comes from a run without cell delays. The rtl check
rests 82 of 22,025 compare points on 20,000 random cycles rather than a
proof, and compares with scan_en and test_mode at 0. The mutants check
lists the same survivors as in signoff-1: the TAP case constant, the pf_rmw
phase copy's reset and the MBIST restart in DISABLE, and in the control set
the MBIST port select, which needs fault injection. The macro test's fault
model acts at the capture pulses only (test description, section 9.5).
