.. ===========================================================================
.. signoff-8.rst : record run of release 2.2
.. ===========================================================================

==================================================
Run signoff-8: record run of release 2.2
==================================================

Release 2.1's views (run signoff-7) failed the drop-in check on 100 arcs of
the slow timing model against release 1.4's, read at 0.174 ns input
transition and 0.020 pF load. Commit 2f4a0ba changes the clock tree, ECO
and port stages so that the release 2.1 netlist, laid out again, meets it.
A first record run on an earlier form of the change, without the scan
repeaters below (52 minutes), passed the drop-in check, the clock report,
64 of 64 timed runs and the fill timing, but failed the scan chain check on
the routed layout: four stitches of the moved output port registers ran 203
to 285 um, against 200 um. The sign-off command's planted scan fault failed
on its clean copy for the same reason. Commit 2f4a0ba therefore also puts
repeaters on those stitches.
``make gds views tester-patterns THREADS=8`` and ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` then ran on a clean clone of 2f4a0ba with an empty
build folder, 49 minutes in all.

.. code-block:: text

   FAIL  rebuilt      15 of 23 items passed, 1 s
           fail views/myrtle_vfi.lef: differs from build/flow/views/myrtle_vfi.lef
   PASS  slack        105 of 105 items passed, 494 s
   PASS  clocks       43 of 43 items passed, 698 s
   PASS  drc          3 of 3 items passed, 1973 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       6 of 6 items passed, 32 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL myrtle_vfi (not signed off): 29 passed; failed: rebuilt; not applicable: lock, frozen, levels, record

rebuilt failed only because the committed views and patterns were those of
release 2.1; they were renewed from this run in the commit that records it.
Every other check passed. The GDS is af936972 and the kit's density and
extra rules ran on it as run density-5 (``signoff run
signoff/myrtle_vfi_density.toml --only drc -j 4``, 1,785 s): 3 of 4 items
passed, and the fourth is TopMetal2's global minimum, open under its
pending row. Of the project's own checks every one passed with its bad
cases, the density table but for that same rule.

Drop-in check
=============

``make check-dropin`` on the committed views before the change (release
2.1, run signoff-7) and on the views of this run:

.. code-block:: text

   release 2.1 views:  DROPIN FAIL (100 faults)
   release 2.2 views:  DROPIN PASS (0 faults)

.. table:: Slow timing model against release 1.4's (change in ns; the drop-in check judges the first five rows)

   =============================  ==============  ==============  ==============
   Arcs                           Release 2.0     Release 2.1     Release 2.2
   =============================  ==============  ==============  ==============
   clk tree, earliest register    +0.13 to +0.15  +0.06           +0.06
   clk tree, latest register      +0.28           +0.05 to +0.07  +0.03 to +0.06
   pclk tree, earliest register   -0.04 to -0.03  -0.19           +0.02
   pclk tree, latest register     +0.03 to +0.05  +0.17 to +0.23  +0.02 to +0.04
   tck tree, every arc            +0.03 to +0.14  -0.03 to +0.09  -0.03 to +0.09
   out_data clock-to-output       -0.08 to +0.16  +0.02 to +0.34  -0.04 to +0.05
   out_valid clock-to-output      +0.12 to +0.13  +0.11           -0.01 to +0.01
   apb_rdata clock-to-output      -0.12 to +0.07  +0.23 to +0.45  -0.12 to +0.02
   apb_slverr clock-to-output     -0.05 to -0.04  +0.42 to +0.45  -0.02
   =============================  ==============  ==============  ==============

The check's bad cases (``make check-dropin-bad``) failed as they must on the
new views, each on its planted fault alone: the plain copy passes, the pin moved 0.48 um
fails on 1 fault, the clk insertion made 0.2 ns late and the out_valid arcs
made 0.15 ns late each on 4.

Causes and changes
==================

out_data and out_valid
   The output port registers stood 110 to 320 um from their pins, and the
   wire from each register to its port buffer (up to 0.056 pF) made the
   register's own delay 0.56 ns against about 0.38 ns beside the pin. In
   release 2.0 the placer had put them beside their pins by chance. Once
   the clock tree is built they now move beside their pins, two to a row in
   the pins' order, and the cells of the gated branch that clocks only them
   follow. Each register's scan load, which ran up to 116 um to the next
   cell of its chain, gets a buffer of its own beside it. The ECO stage then
   brings the registers' mean insertion to 1.789 ns: on this layout it came
   out at 1.893 ns and five of the gate's own cells were sized (1.813 ns).
   Release 1.4's own arcs differ by 0.20 ns from port to port (2.536 ns at
   out_data[17] to 2.737 ns at out_data[5]), so no single insertion meets
   every port within 0.1 ns. The port stage times each arc as the timing
   model takes it and puts a delay cell, or two, in front of the port
   buffer of each port that comes out earlier than release 1.4's: 13 delay cells at ten ports (out_data[0], [2], [5], [8], [11], [13], [21], [25] and [26], and out_valid)

pclk
   On release 2.1's first layout the pclk tree's mean was 1.08 ns on the
   trim's extraction against release 1.4's 0.853 ns. Its trim took out the
   buffers and the pair of inverters that made the ungated registers' and
   the snapshot gate's branches as late as the rest, which met the mean with
   a spread of 0.64 to 1.09 ns. The trim now judges every register: a move
   is made when it cuts the root mean square of the registers' distances
   from the target and takes none of them more than 0.07 ns below it, and
   buffers right below the mux may go. On this layout the mean came to
   0.870 ns with every register between 0.846 and 0.907 ns.

APB outputs
   In the scan modes tck reaches the APB registers through pclk's mux and
   tree, and the APB outputs are timed against tck's mean arrival. The
   trim's cut of pclk's tree left them short of hold, and release 2.1 gave
   34 of them a delay cell at the port buffer, 0.3 to 0.45 ns on their
   functional arcs. The delay now goes in front of the mux's tck input,
   sized on the APB outputs' worst hold in scan shift at the fast corner:
   two sg13g2_dlygate4sd1_1 and an sg13g2_buf_1, 0.206 ns at the fast corner by the placement estimate, for a worst hold of -0.131 ns and the ECO margin of 0.05 ns. That delay reaches the APB registers' inputs and resets in
   the scan modes too: the hold ECO gives their D pins delay cells, which
   move the APB input arcs (integration notes, section 4), and the removal
   check of presetn at the APB reset synchroniser missed by 0.217 ns at the
   slow corner, which one delay cell left 0.034 ns short on a build beside
   this run. The hold ECO now gives each miss as many delay cells as its
   corners need, one to three.

clk
   Release 2.1's clk tree met the drop-in check. Moving the output port
   registers before the tree was built moved it: on builds beside this run
   the mean came out 0.04 to 0.12 ns later and the latest register's fall
   0.22 ns beyond release 1.4's. After the tree the rest of it keeps its
   shape. Registers more than 0.06 ns behind the mean now have their own
   branch sized: a slot gate's registers and a vote window's rows, whose
   fall came 0.05 ns behind their rise. On this layout 40 cells were sized
   and the latest register's fall arc ended 0.076 ns beyond release 1.4's.

Tried and not kept
==================

.. table:: Builds beside this run that were not kept

   ======================================  ==================================================
   Attempt                                 Result
   ======================================  ==================================================
   Output port registers held in a         out_data still up to +0.32 ns; the clk tree's mean
   region along their pins during global   +0.16 ns and its extremes +0.24 to +0.29 ns, since
   placement                               the whole placement changed
   The same registers moved beside their   out_data up to +0.24 ns; clk mean +0.08 ns, latest
   pins after global placement             fall +0.22 ns
   Their clock pins planned 0.2 ns ahead   the tree came out 0.2 to 0.3 ns later everywhere,
   of the tree in the tree builder         and setup missed by 0.12 ns
   Sink clusters of 200 um instead of      with the pins planned ahead as above, the clk mean
   175, to make the tree early and trim    came out at 2.117 ns against 2.196 ns at 175 um,
   it up                                   still 0.29 ns above the target
   Their gate's clock pin moved up the     one register's pin went five stages up; the long
   tree stage by stage                     wire slowed the branch above it by 0.7 ns and two
                                           SRAM leads left 0.3 to 0.5 ns
   Only the late registers' excess judged  the latest register's fall stayed 0.104 ns beyond
   with a cap of 0.12 or 0.09 ns           release 1.4's
   tck delay at the APB mux from the       the APB outputs still missed hold at the fast
   pclk trim's cut (0.2 ns, slow corner)   corner by 0.064 ns
   ======================================  ==================================================

Figures
=======

.. table:: Before and after (run signoff-7 is release 2.1's layout)

   ============================  ================  ================
   Figure                        signoff-7         signoff-8
   ============================  ================  ================
   Setup, func slow              +0.275 ns         +0.297 ns
   Setup with fill (own check)   +0.238 ns         +0.255 ns
   Hold, worst mode              +0.003 ns         +0.027 ns
   Power, SRAMs counted          33.03 mW          33.10 mW
   clk tree power                5.43 mW           5.56 mW
   SRAM lead, routed             0.327-0.457 ns    0.349-0.453 ns
   Clock droop (decap report)    31.1 mV           32.3 mV
   Timed runs                    64 of 64          64 of 64
   Restart window violations     in 14 runs        in none
   Drop-in check                 100 faults        0 faults
   Longest stitch                192.8 um          192.8 um
   ============================  ================  ================

The first record run, on the change without the scan repeaters, gave the
same figures within a few picoseconds (setup +0.302 ns, hold +0.030 ns,
33.15 mW).
