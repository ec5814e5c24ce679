.. ===========================================================================
.. signoff-1.rst : whole sign-off run on the routed block after the hold ECO
.. ===========================================================================

=============================================
Run signoff-1: whole sign-off, SIGNOFF PASS
=============================================

1. Result
=========

The routed layout of route-2 (route-1 with the hold ECO's four delay cells)
was taken through ``make signoff SIGNOFF_FLAGS=--record`` on commit b75b1a1.
The sign-off command passed every check in every mode at the slow, typical
and fast corners, and wrote runs/signoff.csv. The run took 64 minutes on
eight threads, 63 of them in the DRC deck with the kit's extra rules. The
verdict lines are copied below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  bench        17 of 17 items passed, 126 s
   PASS  equiv        6 of 6 items passed, 169 s
   PASS  placement    3 of 3 items passed, 172 s
   PASS  coverage     3 of 3 items passed, 180 s
   PASS  antenna      1 of 1 items passed, 188 s
   PASS  crossings    16 of 16 items passed, 190 s
   PASS  grid         7 of 7 items passed, 197 s
   PASS  parasitics   3 of 3 items passed, 667 s
   PASS  electrical   46 of 46 items passed, 676 s
   PASS  power        5 of 5 items passed, 682 s
   PASS  slack        105 of 105 items passed, 696 s
   PASS  corners      21 of 21 items passed, 698 s
   PASS  macros       11 of 11 items passed, 708 s
   PASS  routing      6 of 6 items passed, 764 s
   PASS  gatesim      24 of 24 items passed, 769 s
   PASS  rtl          7 of 7 items passed, 894 s
   PASS  ir           2 of 2 items passed, 936 s
   PASS  constrained  40 of 40 items passed, 970 s
   PASS  clocks       43 of 43 items passed, 970 s
   PASS  exceptions   3 of 3 items passed, 970 s
   PASS  sdc          49 of 49 items passed, 971 s
   PASS  mutants      2 of 2 items passed, 1182 s
   PASS  lvs          11 of 11 items passed, 1243 s
   PASS  drc          3 of 3 items passed, 3805 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS myrtle_vfi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS chains         8 chains, expected 8
   PASS balance        lengths 739 to 746 flip-flops, spread 0.94%, limit 2%
   PASS coverage       5937 scan flip-flops, 0 left out, 0 not scan cells, 0 listed twice, 0 without scan
   PASS connections    0 broken links
   PASS stitch_length  longest 159.7 um (u_pf_rmw_4.g_slot\[1\].held_candidate\[23\]$_DFF_P_ to u_pf_rmw_4.bypass_word\[56\]$_DFF_P_), 0 over 200 um
   PASS lockups        3 lockup latches, 0 faults
   PASS chain_ends     0 synchroniser first stages at a chain end or before a lockup
   PASS chain 0: 740 stages, 9007 bits at scan_out, 9620 element values, 0 half-cycle values
   PASS chain 1: 745 stages, 9002 bits at scan_out, 9711 element values, 18132 half-cycle values
   PASS chain 2: 744 stages, 9003 bits at scan_out, 9672 element values, 0 half-cycle values
   PASS chain 3: 746 stages, 9001 bits at scan_out, 9698 element values, 0 half-cycle values
   PASS chain 4: 739 stages, 9008 bits at scan_out, 9607 element values, 0 half-cycle values
   PASS chain 5: 741 stages, 9006 bits at scan_out, 9633 element values, 0 half-cycle values
   PASS chain 6: 741 stages, 9006 bits at scan_out, 9633 element values, 0 half-cycle values
   PASS chain 7: 740 stages, 9007 bits at scan_out, 9646 element values, 18794 half-cycle values
   PASS  clk core tree mean                       1.941 ns                 under 2.3 ns
   PASS  clk ME port registers max                1.586 ns                 under 1.85 ns
   PASS  clk ME port registers                    0.361 off mean           within 0.5 of mean
   PASS  clk output port registers                0.082 off mean           within 0.5 of mean
   PASS  SRAM clock pin lead, 40 of 40 pins       0.360 to 0.464 ns        0.3 to 0.5 ns
   PASS  pclk port registers                      0.004 off mean           within 0.5 of mean
   PASS  tck port registers                       0.008 off mean           within 0.5 of mean
   PASS  tck TAP registers, scan_shift            0.141 off mean           within 1.5 of mean
   PASS  tck scan port registers, scan_shift      0.365 off mean           within 1.5 of mean
   PASS  tck TAP registers, scan_capture          0.141 off mean           within 1.5 of mean
   PASS  tck scan port registers, scan_capture    0.365 off mean           within 1.5 of mean

2. Figures
==========

The main figures of the run are listed below.

.. table:: Figures of signoff-1

   ====================================  ==================================
   Figure                                Value
   ====================================  ==================================
   setup slack, worst (func, slow)       +0.185 ns
   hold slack, worst (scan, fast)        +0.035 ns
   hold slack, func, fast                +0.041 ns
   port skew                             0.385 ns (limit 0.5 ns)
   clock slew                            67 ps (limit 150 ps)
   static IR drop                        0.26% (limit 1.6%)
   power on the workload                 28.6 mW
   utilisation                           55.9%
   cell area                             713,491 um2
   placed cells                          40,712
   synthesised cells                     30,781 (29,495 logic)
   wire length                           4.15 m, no router violation
   DRC markers, kit rules and extras     0
   line and branch coverage              99.4%, 99.4%
   mutants caught                        27 of 30, 19 of 20 in control
   field cycles (workload)               498,741
   ====================================  ==================================

3. Project's own checks
=======================

The same target ran the project's checks of the routed layout. The scan chain
check passed 7 of 7 rules, the scan shift simulation of the routed netlist
passed 8 of 8 chains, the clock report passed its 11 targets and the RTL
four-state check passed. The routed-netlist MBIST run (20 of 20 ports over
the TAP) and four-state run were added to the target after this run started
and were run on their own on the same layout. The four-state run of the
routed netlist finds six of the eight scan_out bits unknown after reset,
because those chains end on registers without reset. That miss stands in
signoff/pending.

4. Not checked
==============

The metal density rules were not run (sign-off runs them only on request).
The kit's SRAMs are black boxes in DRC and LVS. Glitch power is not counted,
because the activity comes from a run without cell delays.
