.. ===========================================================================
.. signoff-5.rst : record run of the release 2.1 layout
.. ===========================================================================

==================================================
Run signoff-5: record run of release 2.1
==================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on the main build of
commit f912689: the TAP's MBIST_CTRL and instruction register updated on
the falling tck edge, the scan order that puts the falling-edge TAP
registers behind tck's own rising-edge registers, the pclk trim that may
remove a pair of inverters, and delay cells on the APB outputs that missed
output hold in the scan modes. The sign-off command passed 30 checks and
failed one, faults:

.. code-block:: text

   PASS  slack        105 of 105 items passed, 482 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR faults       4 of 6 items passed, 25 s
           error decap_lost_in_refill: the command fails without the fault: ... decap-report] Error 1
           error clock_sram_on_root: the command fails without the fault: ... clock-report] Error 1 [open: ...]
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL myrtle_vfi (not signed off): 30 passed; failed: faults; not applicable: frozen, levels, record

The workload draws 33.04 mW against the goal of 34.4 mW, setup is +0.276 ns
(func, slow) and hold +0.001 ns (scan shift, fast), the static IR drop
0.29% (3.49 mV), DRC and LVS clean. The record rows are committed
(runs/signoff.csv).

Two planted faults could not run, because their clean copies failed:

- decap_lost_in_refill: the decap report judged the clock droop at the
  power groups of run release-1 (clock network 6.93 mW) and gave 38.9 mV
  against 36 mV. The report now reads this run's power groups (clock network
  5.59 mW), which give 31.4 mV (commit 2cd574d).
- clock_sram_on_root: the clock report at the tree stage finds
  u_wb_port_2.u_ram_1's clock pins 0.18 ns ahead of their registers, where
  the target is 0.3 to 0.5 ns. The routed layout's SRAM lead trim brings all
  40 pins to 0.313 to 0.456 ns (0.311 to 0.462 on the sign-off extraction).
  A move at the tree stage was tried: measured on the tree stage's own
  session it found every pin 0.37 ns ahead or more, so it moved nothing
  useful, and measured against the core mean it moved ten leaves and left
  leads of up to 0.61 ns after routing. The fault stays open in
  signoff/pending.

Of the project's own checks, the clock report (15 of 15), scan (8 of 8
chains), MBIST, macro test, tester patterns (16 of 16), 64 of 64 timed
runs, both crossing runs, margins, abstract, timing model, spare (49
groups), fill timing (50 checks) and 77 own mutants passed. Three failed:

- check-dropin: 92 out_data clock-to-output arcs moved 0.10 to 0.14 ns
  later than release 1.4's at the slow corner, and the pclk tree's latest
  and earliest registers by +0.23 and -0.19 ns in the timing model.
- tester-timed-bad: the race fault at u_me_input.entry[78] left no hold
  row or no mismatch on scan_out[0].
- decap-report, as above, before the power groups were renewed.

.. table:: Before and after (release 2.0 from runs release-7 and signoff-4)

   ============================  ================  ================
   Figure                        Release 2.0       Release 2.1
   ============================  ================  ================
   Power, SRAMs counted          34.65 mW          33.04 mW
   clk tree (power table)        7.10 mW           5.48 mW
   Setup, func slow              +0.255 ns         +0.276 ns
   Hold, worst mode              +0.028 ns         +0.001 ns
   Synthesised cells             29,780            29,978
   clk mean against 1.4          +0.093 ns         +0.050 ns
   pclk mean against 1.4         +0.026 ns         +0.084 ns
   SRAM lead, sign-off extract   0.263 ns          0.316 ns
   ============================  ================  ================
