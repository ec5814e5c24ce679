.. ===========================================================================
.. area-1.rst : routed cell area by class, tie cells and hold padding
.. ===========================================================================

==============================================================
Runs area-0 to area-5: routed cell area by class, tie cells
==============================================================

1. Result
=========

The routed block of commit 899c601 (run area-0) holds 41,446 cells and
708,926 um2 of cell area, 34.9% over the 525,418 um2 of the synthesized
netlist (LEF areas, which read 200 um2 above synthesis's own report). The
growth is the scan swap (16.4% of the synthesized area), repair buffers
(10.7%), the clock tree (5.2%), tie cells (2.8%) and hold cells (2.1%), less
the synthesis buffers that placement removed (2.9%).

Rebuilding the tie cells after placement takes 12,800 to 13,800 um2 off the
placed area, and 9,319 and 11,634 um2 off the routed area in the two
layouts built with it (area-1, area-5). Their sign-off setup figures
(-0.255 and -0.064 ns) lie either side of area-0's -0.110 ns, with the worst
path moving between the known PF2 merge path and the vote array (section
4.3), so the change is kept with groups of at most 80 um (area-5). Lower
hold margins on global routes saved 1,758 um2 at most and were not kept.
No layout had a router violation or a global route overflow.

Every figure comes from ``make area-classes`` (scripts/area_classes.py) on
the run's routed DEF, with the DEFs of the earlier stages giving the stage
of origin. Fill cells are left out, and antenna diodes and ties are counted.

2. Area by class
================

The classes of four of the runs are listed below, in um2 with cell counts in
brackets. Resizing and the scan swap count only the growth of cells that
synthesis made.

.. table:: Routed cell area by class (um2)

   =========================  ================  ================  ================  ================
   Class                      area-0            area-1            area-5            area-4
   =========================  ================  ================  ================  ================
   synthesis                  525,418 (30,740)  525,418 (30,740)  525,418 (30,740)  525,418 (30,740)
   scan swap                  86,177            86,177            86,177            86,177
   resizing                   856               715               737               856
   removed synthesis cells    -15,381 (-1,779)  -15,812 (-1,826)  -15,910 (-1,836)  -15,381 (-1,779)
   repair buffers             56,132 (7,741)    46,968 (6,396)    46,773 (6,326)    56,138 (7,741)
   clock tree                 27,120 (1,421)    27,906 (1,430)    28,744 (1,460)    27,120 (1,421)
   tie cells                  14,878 (2,050)    8,491 (1,170)     9,442 (1,301)     14,878 (2,050)
   hold cells                 11,188 (1,018)    16,946 (1,563)    12,967 (1,159)    9,408 (810)
   port buffers               1,729 (179)       1,635 (179)       1,662 (179)       1,716 (179)
   rebuilt logic              499 (49)          866 (90)          983 (99)          499 (49)
   lockups, repeaters, scan   299 (25)          299 (25)          299 (25)          299 (25)
   outputs
   antenna diodes, limit ECO  11 (2)            0                 0                 40 (4)
   routed total               708,926 (41,446)  699,607 (39,767)  697,292 (39,453)  707,168 (41,240)
   growth over synthesis      34.9%             33.2%             32.7%             34.6%
   =========================  ================  ================  ================  ================

The runs differ as follows. area-0 is commit 899c601 as it stands. area-1
and area-5 rebuild the tie cells after placement, with groups at most 100
and 80 um across (section 4.1). area-2 and area-3 are area-1 with lower hold
margins on global routes, and area-4 is area-0 with the lower of the two
(section 4.2). area-4 repeats the placement and clock tree of area-0
exactly, and area-2 and area-3 those of area-1.

No cell fell into the class "other". Utilisation, counted as the floorplan
check counts it (cells of class CORE and macros over the core), is 55.8% in
area-0 and area-4 and 55.6% in area-1 and area-5.

3. Causes
=========

3.1 Scan swap
-------------

Each of the 5,937 flip-flops becomes sg13g2_sdfrbpq_1 (63.5 um2) in place of
sg13g2_dfrbpq_1 (49.0 um2). Full scan is a requirement, so this 16.4% stays.

3.2 Repair buffers
------------------

Timing-driven global placement keeps the repairs that it makes on the
half-spread placement, 47,087 um2 (8.7%) in area-0 by its own log, and
removes the 1,367 synthesis buffers. The library's fanout limit of eight sets much of it. The
largest trees behind one driver in area-0 are listed below.

.. table:: Largest repair trees, area-0

   ====================================  ======  =====  ========================================
   Root                                  Loads   Cells  Shape
   ====================================  ======  =====  ========================================
   tie cell of RESET_B (no-reset flops)  5,277   1,089  chain up to 32 deep
   scan_en port                          6,039   1,274  chain of buffers and inverter pairs
   u_mbist.data_q                        898     245    tree to every macro's BIST data pins
   core reset after the test_mode mux    436     113    chain up to 24 deep
   APB reset after the test_mode mux     123     49     chain up to 24 deep
   ====================================  ======  =====  ========================================

A further 1,570 nets carry a single buffer, mostly behind flip-flops and
o21ai_1 gates that drive long wires at 55% density.

The scan_en chain is not rebuilt as a tree by the clock tree stage
(its scan_en record reads 0 cells removed and 0 levels). The chain starts on
an inverter pair behind the port buffer, and the stage takes an inverter as
a load. The chain and the port buffer take 1,275 cells and 8,733 um2. A tree as the stage
builds it (sg13g2_buf_4 leaves, larger cells above) would take about 5,000
um2 more, so for area the chain is no loss, but the specification's
statement that scan_en is built as a buffer tree does not hold for this
layout.

3.3 Tie cells
-------------

The placement repair gives every tied macro pin (bit masks, BIST bit masks
and unused write data of the two-port macros) a tie cell of its own: 2,050
ties, one load each. The RESET_B pins of the 5,277 registers without reset
hang on one tie and the 1,089-cell chain above.

3.4 Hold cells
--------------

Hold is padded three times: to 0.1 ns on placement parasitics in the clock
tree stage, to 0.1 ns on global routes, and to 0.05 ns on the sign-off
extraction in the ECO. On global routes the repair also pads ends that meet
the margin narrowly, which took 316 cells in area-0 and 416 in area-2. The sources of the hold chains in area-0 are listed below.

.. table:: Hold chains by source, area-0

   ============================================  ======  =====
   Source                                        Chains  Cells
   ============================================  ======  =====
   logic into macro pins (PF write data)         154     213
   u_me_input registers (early ME branch)        130     204
   me_prev_data ports                            32      156
   me_next_data ports                            32      149
   u_apb_regs send registers into cfg registers  67      83
   scan data hops (SCD) between registers        66      67
   u_vote_array registers                        50      58
   other registers and ports                     61      88
   ============================================  ======  =====

The ME inputs have no minimum outside delay, so they need delay equal to the
ME branch insertion (specification, section 17). The u_me_input registers sit
on the early ME branch and feed registers on the main tree, 0.18 ns later
at the fast corner. The APB send registers reach the core's cfg registers
on tck in scan capture, through two tree branches. On the sign-off
extraction of area-0, 392 of the 591 padded endpoints keep 0.05 to 0.15 ns of
hold slack in func mode at the fast corner.

4. Recovery
===========

4.1 Tie cells rebuilt
---------------------

After the placement repair, every tie and every buffer or inverter fed only
by a constant is removed, each load is given the level it sees, and the
loads are grouped by bisection, at most eight to a group (the library's
fanout limit) and at most 80 um across, with one tie at the centre of each
group. The new nets are marked untouchable, so that later repairs leave
them whole. The results are listed below.

.. table:: Tie rebuild at detailed placement

   ==============  ===========  =====  ========================  ===============
   Group limit     Cells taken  Ties   Placed cell area (um2)    Farthest load
   ==============  ===========  =====  ========================  ===============
   none (area-0)   -            2,050  666,313                   -
   100 um          3,144        1,170  652,544                   75 um
   80 um           3,144        1,301  653,494                   61 um
   50 um (trial)   3,144        2,115  659,402                   49 um
   ==============  ===========  =====  ========================  ===============

The later repairs report about 400 of the new ties as holding too many pins
or too much wire, and leave them as marked.

4.2 Hold padding on global routes
---------------------------------

Hold is padded three times: to 0.1 ns in the clock tree stage, to 0.1 ns on
global routes, and to 0.05 ns in the ECO on the sign-off extraction. On
global routes the repair also pads ends that already meet the margin
narrowly (316 cells in area-0, 416 in area-2). A margin of 0.05 ns (area-2)
saved 46 cells, because that padding went on. A margin just under zero ends
it: area-3 added 396 hold cells on global routes in place of 812, and area-4
added 139 in place of 455. The ECO then placed 123 delay cells in area-4 in
place of 15, 99 of them on u_me_input registers behind the ME input ports,
where the flow's own extraction is known to read the ME branch early at the
fast corner. area-4 ended 1,758 um2 below area-0 and 0.016 ns worse in
setup, so the margin stays at 0.1 ns.

4.3 Sign-off timing
-------------------

The sign-off command's slack, electrical and clocks checks were run on each
layout. Electrical and clocks passed on all six. The worst figures are listed
below.

.. table:: Sign-off slack by run (ns)

   ======  =====================  ===========  ======================
   Run     Setup, func slow       Setup TNS    Hold, worst mode
   ======  =====================  ===========  ======================
   area-0  -0.110 (7 endpoints)   -0.323       +0.031 (scan, fast)
   area-1  -0.255 (1 endpoint)    -0.255       +0.008 (scan, fast)
   area-2  -0.177 (1 endpoint)    -0.177       +0.008 (scan, fast)
   area-3  -0.200 (1 endpoint)    -0.200       +0.009 (scan, fast)
   area-4  -0.126 (8 endpoints)   -0.521       +0.037 (scan, fast)
   area-5  -0.064 (4 endpoints)   -0.100       +0.024 (scan, fast)
   ======  =====================  ===========  ======================

In area-0 to area-4 the worst setup path runs from u_pf_rmw_2.phase[0] to
the bypass word or the write data of PF2, the one-cycle merge path named in
the specification's known risks. In area-1 it holds rebuffer9217 (drive 1)
on 217 fF at 1.37 ns slew, and the flow's own extraction reads it at
+0.07 ns where sign-off reads -0.255 ns. The clock tree stage had sized that
buffer down from drive 2, and another on the path from drive 4 to drive 2,
while recovering area on paths that it saw as met. In area-5 the same path
meets, and the worst path is u_vote_array.best_word, which area-0 also
misses (-0.062 ns there).

The worst hold of area-0 is the APB reset synchroniser against presetn.
In the runs with rebuilt ties it is me_prev_ready or me_next_ready against
tck in the scan modes, a path that the flow constraints do not time and the
ECO leaves alone. Placement up to the scan stitch is the same in every run
and each later stage differs once the tie cells change, so these moves of a
few tens of picoseconds either way are not tied to the change itself. Two
layouts with the change (area-1 and area-5) gave -0.255 and -0.064 ns
against -0.110 ns without it.

5. Not recovered
================

Timing-driven placement without its own repairs
(``-keep_resize_below_overflow 0``) was tried up to detailed placement on
area-1's inputs. The repair after placement then put in 3,573 buffers and
2,724 ties, and placed area came to 652,680 um2 against 652,544, so the
change was dropped.

The scan_en chain, the two reset chains (about 60 cells over a tree) and the
clock tree (leaves of sg13g2_inv_4 and sg13g2_buf_8 under the leaf fanout of
eight) were left as they are. The hold margin of the clock tree stage stays
at 0.1 ns, because the SRAM write pins are the ends nearest zero after it
(area-3's ECO).

Not run: the whole sign-off, the scan shift and MBIST simulations of the new
netlists, and equivalence of the placed netlist with the rebuilt ties. The
chain check and the floorplan check passed on area-1 and area-5.

6. Outcome
==========

The tie rebuild of area-5 was kept, with the groups of up to 80 um, and the
scan_en tree was built again. Together with the setup ECO on the sign-off
extraction, which area-0 to area-5 did not have, that layout passed the whole
sign-off run signoff-2 at +0.202 ns of setup and +0.051 ns of hold, with
703,853 um2 of cell area.
