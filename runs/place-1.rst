.. ===========================================================================
.. place-1.rst : first placement of the full-size block
.. ===========================================================================

=====================================
Run place-1: first full placement
=====================================

1. Result
=========

The first synthesis of the whole RTL at VOTE_COMPARATORS = 18 gave 30,636
cells (29,357 without buffers), 5,951 registers and 523,828 um2 of cell area,
within 1% of the 31,000-cell estimate, so the parameter stays at 18. With 27
comparators the vote array alone grows from 13,123 to 18,423 cells, which
would put the block near 36,000.

The outline follows from 53% utilisation, checked against the macro stack.
The figures are listed below.

.. table:: Outline derivation (commit b73c496)

   ===================================  =================
   Item                                 Value
   ===================================  =================
   cell area + macro area               2,628,548 um2
   core height at 53% and 3:2           1,818.41 um
   WB column: 6 x 219.77 + 3 x 144 +    1,830.62 um
   2 x 40
   core (485 rows of 3.78 um, 3:2)      2,750.40 x 1,833.30 um
   die                                  2,770.56 x 1,855.98 um
   utilisation at the floorplan         52.1%
   ===================================  =================

The WB column, not the utilisation, sets the height, so the core is 0.9%
larger than 53% would give.

2. Timing after placement
=========================

Timing was read at the slow corner with placement parasitics, ideal clocks,
5% derates and 0.253 ns setup uncertainty. Scan flops and lockup latches are
in. The results by mode are listed below.

.. table:: Placed timing by mode (commit b73c496, scan stitched)

   ==============  =========  ========  ====================
   Mode            WNS (ns)   TNS (ns)  hold WNS, ideal (ns)
   ==============  =========  ========  ====================
   func            +0.23      0         -0.48
   mbist           +0.23      0         -0.48
   jtag            +0.23      0         -0.48
   scan_shift      +2.95      0         -0.48
   scan_capture    +2.95      0         -0.48
   ==============  =========  ========  ====================

The worst setup path runs from a bank's frame phase register to the bypass
word in pf_rmw, whose last gate drives 0.13 pF of write pins. The SRAM read to
its capture register has 0.80 ns to spare. Hold is repaired after the clock
tree, so the ideal-clock figure only shows where buffers will go.

3. Open points
==============

* The scan_en net was buffered by the placement repair into a chain of 26 to
  31 levels. The clock tree stage must build it as a tree.
* A trial global route reached zero overflow after 24 extra passes, with the
  tightest spot (149% of capacity) at the mouth of the channel between PF4
  and PF5. Timing at global route read -3.8 ns on unrepaired long nets.
* Placement is not repeatable between identical runs, so the scan chain order
  and the placed slack moved by up to 0.5 ns between runs.
