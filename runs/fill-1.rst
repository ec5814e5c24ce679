.. ===========================================================================
.. fill-1.rst : fill development runs of release 1.2
.. ===========================================================================

=====================================================
Run fill-1: density, fill rules and timing with fill
=====================================================

1. Measure first
================

The kit's density deck (run_drc.py, density only, 4 threads, 1,720 s) was
run on the GDS of release 1.1 (e69310e7, run release-3's build) before any
fill was drawn. It failed twelve rules, all minima: AFil.g (Activ 32.5%),
M1.j to M5.j (29.5, 19.6, 22.6, 23.5, 11.9%), M2Fil.h to M5Fil.h (lowest
windows 9.4 to 24.5%), TM1.c (12.5%) and TM2.c (0%). No maximum failed. The
project's density table later gave the same figures within 0.02 points, and
split them by region (doc/generated/density_1.1.rst): the rows outside the
SRAMs carry 6 to 9% of Metal2 to Metal4, the SRAMs 39 to 48%.

2. Fill rules
=============

Each step below was judged by the density table (or the kit's deck) and by
the fill timing check on the fill stage's output from the same ECO
database.

.. table:: Fill variants

   =========================================  ==============================  ===============================
   Variant                                    Density                         Timing with fill
   =========================================  ==============================  ===============================
   a. 2 x 5 um shapes, 1.0 um to fill and     AFil.g 34.2%; M2/M3/M5 window   setup +0.122, hold -0.006 ns
      wires, 10 x 5 um front-end tiles        22.7/23.6/24.5%; every other    (scan, fast); clock nets +8.4%,
      (kit deck, 873 s)                       rule but TM2.c met              ME branch +0.118 ns, SRAM lead
                                                                              0.521 ns: FAIL
   b. as a, 2.0 um to wires                   Metal2 to Metal5 3 to 4 points  setup +0.166, hold +0.005 ns;
                                              lower than a                    clock nets +5.8%, SRAM lead
                                                                              0.512 ns
   c. 0.6 um between fill, 5 um Activ tiles   AFil.g 36.0%; M2/M3 window      -
      three in four                           22.4/24.5%
   d. c with no fill within 3 um of a clock   M2/M3/M4 window                 setup +0.164, hold +0.011 ns;
      wire, nor within 2 um above or below    22.4/22.9/24.2%                 clock nets +0.64%, ME branch
                                                                              +0.019 ns
   e. d with 0.6 um to wires on Metal2 to     M2/M3 window 24.8/24.9%         -
      Metal4
   f. e with the clock keep-out at 2 um and   every rule but TM2.c met;       setup +0.124, hold +0.028 ns;
      1 um (released)                         lowest windows 25.9 to 27.2%    clock nets +1.1%, ME branch
                                                                              +0.025 ns, SRAM lead 0.494 ns:
                                                                              PASS, 50 checks
   =========================================  ==============================  ===============================

The timing figures of variants a and b were taken before the check read
the extraction ahead of the SDC, so their scan hold without fill reads
+0.015 ns instead of sign-off's +0.031 ns; the changes with fill hold.

3. Diagnosis
============

* Activ: the free area outside the cells is 455,000 um2, in strips of 12
  um and more, but 10 x 5 um tiles with one Activ square each added only
  1.8%. Three 4.4 um Activ squares in four 5 um tiles add 3.6%.
* Metal1: the fill command lays shapes on a grid of their own pitch from
  the corner of the area, and a 3.0 um pitch fills one row of fill cells in
  five. A pass on the 3.78 um row pitch, 0.86 um above the row edge, fills
  the rows (Metal1 fill 7.4 to 10.5% of the die).
* Hold and the clock targets: fill loads the clock tree's branches
  unevenly. With 1 um spacing to every wire it added 8.4% to the clock nets
  and moved the ME branch by 0.12 ns and the SRAM lead past 0.5 ns, and
  the scan hold went negative. A 2 um spacing everywhere halved that but
  cost density below the window minimum; a clock keep-out alone took the
  clock nets' share below 1.1%.
* Window minima: the window over the vote array, (800, 400) to (1600,
  1200), holds parts of two SRAM rows and the densest logic. Its gaps
  between Metal2 and Metal3 wires are 2 to 4 um, too narrow for 2 um shapes
  at 1 um spacing; 1 um shapes at 0.6 um spacing and the smaller clock
  keep-out fill them.

4. Checks of the fill geometry
==============================

Run signoff-trial (``signoff run signoff/myrtle_vfi_density.toml --only
drc`` on variant a, 4,305 s) passed every main and extra DRC rule of the
kit; it failed only the density rules listed for variant a. Run lvs-trial
(``--only lvs`` on variant f, 1,307 s) passed: the fill floats and touches
no net.
