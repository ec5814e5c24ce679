.. ===========================================================================
.. signoff-4.rst : record run of the release 2.0 layout
.. ===========================================================================

==================================================
Run signoff-4: record run of release 2.0
==================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on the main build of
commit 4108d3e, with release 1.4's pins, the tree clustering of 175 um, the
insertion and SRAM lead trims and the views and patterns of commit ed6d8db.
The sign-off command passed 30 checks and failed one, goals, on power:

.. code-block:: text

   FAIL  goals        3 of 4 items passed, 0 s
           fail power_mw: 34.65 (at most 34.4)
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL myrtle_vfi (not signed off): 30 passed; failed: goals; not applicable: frozen, levels, record

The record rows are committed (runs/signoff.csv). Setup is +0.255 ns (func,
slow) and hold +0.028 ns (scan shift, fast), the static IR drop 0.306%
(3.67 mV) at 34.65 mW, DRC and LVS clean.

The power rose from 32.70 mW (run power-2) to 34.65 mW with the pins and the
tree of this layout. The clk tree takes 7.10 mW against 5.21 in run power-2,
with 1,522 cells against 1,508; every other group moved by less than
0.04 mW (doc/generated/power_table_signoff-4.rst). The 175 um clustering was
taken because, with release 1.4's pins, the 150 um clustering of run power-2
put the clk mean 0.39 ns late at the tree stage; its power was not measured
at the tree stage before the full run, which is where the miss should have
been seen. The power goal stays open in signoff/pending with that cause.

.. table:: Power against run power-2 (counted mW)

   ==================  ===========  ===========  ========
   Group               power-2      signoff-4    Change
   ==================  ===========  ===========  ========
   clk tree            5.211        7.102        +1.891
   registers           8.176        8.207        +0.031
   other groups        19.315       19.341       +0.026
   block               32.702       34.650       +1.948
   ==================  ===========  ===========  ========

The own checks ran beside it. Two failed, and the timed pattern runs did
not run:

- The asynchronous-input check of the timed runs stopped on four
  synchronisers whose two stages sit on neighbouring leaves of one clock
  branch. The check wanted one leaf net; it now takes the clock root behind
  the buffers (commit 4108d3e), and the timed runs go to run release-7.
- The fill timing check failed the SRAM clock lead on the sign-off
  extraction: 0.263 ns without fill and 0.272 ns with fill, against 0.3. The
  clock report, on the layout tool's extraction, gives 0.301 ns. This is a
  listed miss of release 2.0.
- The drop-in check failed on 26 timing-model arcs (clk and tck insertion,
  out_* clock-to-output 0.11 to 0.28 ns later than release 1.4's), a listed
  miss.

Every other own check passed: scan chains (738 to 745 stages, longest
stitch 156.4 um), scan shift 8 of 8, clock report 15 of 15, four-state of
the RTL and the routed netlist, MBIST 20 of 20 ports, macro test 20 of 20
ports on 87 patterns and its bad twin, tester patterns 16 of 16, own mutants
77 of 77 and their bad list.
