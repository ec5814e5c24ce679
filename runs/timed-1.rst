.. ===========================================================================
.. timed-1.rst : timed pattern simulation, development runs of release 1.3
.. ===========================================================================

=====================================================
Run timed-1: tester patterns with the layout's delays
=====================================================

1. First runs
=============

One timed run was measured before any set was planned: mbist_macro03 at
the slow corner took 22 s and 340 MB on one thread, and the macro test file
674 s, so the set runs twelve at once with the macro test's runs first.

The first set read the STA's SDF unchanged and the kit's models. Every file
passed its compares at both corners, but the runs were not clean.

.. table:: First runs on the unchanged SDF (layout without fill)

   ======  =============================================  =======================================================
   Corner  Reports                                        Cause
   ======  =============================================  =======================================================
   both    16,087 SDF entries not applied; 78 wires to    The STA writes each SRAM check's condition on the data
           the block's output ports skipped; 20 SRAM      event too, which the model does not have; the
           read paths at their 1.0 ns default             simulator applies port wires only with its option; the
                                                          Liberty has no BIST-clock read arc
   slow    one setup row in every MBIST file at           u_jtag_tap.state_q[0] at 2.549 ns: the first tck edge
           2.549 ns                                       reaches the TAP while jtag_trst_n's assertion at time 0
                                                          is still clearing it from the unknown start
   fast    13,506 to 79,342 hold rows a file, all on      the unapplied SRAM checks kept the model's 1.0 ns
           SRAMs (limit 1.000 ns)                         default hold
   ======  =============================================  =======================================================

The simulation copy of the SDF (test description, section 14.2), the port
wire option and a settle time of 50 ns before the first vector removed all
of them. A run with the copy applied every entry (120,305 timing checks,
155,982 paths with the 896 BIST-clock read paths, 105,808 wires) and
mbist_macro05 at the fast corner passed with no row.

2. Settle time and the core clock
=================================

With the settle, the core clock still started 3.1 ns after time 0, and the
crossing runs that moved its start to 4.3 and 7.5 ns put its first edges
into the same unknown start: up to 128 setup rows at 4 to 8 ns, on clock
gates and registers still in reset. The core clock now starts after the
settle. The player also placed each half period with a rounded delay, so the
clock ran at 8.418 ns and drifted by 2.5 ns over 5,000 cycles; each edge is
now placed from the clock's start.

3. Crossings
============

The first plan moved only the core clock's start. The run request and the
reset release landed within 1 ps of their places, but the end of the test
(busy and done into the TAP) missed by 16.8 and 24.7 ns, since the start
moves them by at most one core period and they lie 15 ns before the next
tck edge. The late runs also took the input at the same edge as the early
ones: the plan put the input 20 ps behind the hold limit, which is negative
(-0.25 ns), so it was still before the clock edge. The plan now places the
input the window's magnitude on either side, and moves the end of the test
by trimming the core period over the 5,135 cycles that lead to it, with the
start set so that the run request stays at its edge. Both corners then
passed, with every input within 3.2 ps of its place and every output one
capturing cycle apart.

4. Timing faults
================

The first period cut took the worst register input from a probe that
measured each change from the register's own last edge, and so missed the
gated registers, whose last edge can lie many cycles back. The cut (6.82
ns, below PF3's read register) failed 501 checks, among them PF3's own
inputs, so the read data changed and the picked register had no row. The
probe now counts from one period before each edge and watches PF3's BIST
port too. The worst toggling input is then u_pf_rmw_6.g_slot[1].held_addr[2]
(7.903 ns needed), and the cut to 7.803 ns gives its setup row.

The planned race delayed the clock of chain 0's register 100 by its scan
input's earliest change (0.154 ns) less the hold limit (-0.107 ns) plus
0.1 ns, 0.361 ns. The chain failed with 746 mismatches, but no row fired:
the SCD window at the fast corner runs from -0.135 to -0.107 ns, so the new
bit arrived 0.07 ns ahead of it and was taken cleanly. A delay of 0.275 ns,
which puts the change in the middle of the window, gives 747 rows at that
register (reported as setup, since the data changes before the edge) and
the same 746 mismatches.

5. Result
=========

On the main build (commit db389e0, the layout of release 1.2) all 64 runs
passed with no violation, 865 s for the set (5,759 s of simulation), the
annotation check passed every case, the crossings passed at both corners,
the tester margins passed (least +8.32 ns, +8.16 ns with the derate) and
every bad case failed as it must.
