.. ===========================================================================
.. integration.rst : notes for integrating the block into the chip
.. ===========================================================================

==================================
Myrtle-VFI integration notes
==================================

1. Hand-off views
=================

The block is delivered as the views below, all built by make from this
repository. None of them is committed, because each is rebuilt from the
sources.

.. table:: Views

   ================  ==================================  ============================================
   View              Target                              Content
   ================  ==================================  ============================================
   GDS               build/flow/views/final.gds          merged layout with the kit's cells and SRAMs
   LEF               build/flow/views/myrtle_vfi.lef     abstract with pins and obstructions
   Liberty           build/flow/views/myrtle_vfi_*.lib   timing model for the slow, typical and fast
                                                         corners, each written in a session of its own
   netlist           build/flow/views/final.v            routed netlist with scan and fill
   SPEF              build/flow/views/final.spef         parasitics of the routed layout
   SDC               build/flow/views/myrtle_vfi.sdc     functional constraints; constraints/ holds
                                                         one set a mode
   test description  doc/test.rst                        chains, lockups, TAP and MBIST access
   ================  ==================================  ============================================

``make views`` builds them from the routed database.

2. Placement in the chip
========================

The die is 2,770.56 x 1,847.04 um (3:2). The block expects the motion estimator on
its west side, with the ME streams and clk at mid-height of the west edge, the
pixel interpolator on its east side, and APB, JTAG and the scan ports on the
north edge. Signals use Metal1 to Metal5, so the chip may route over the block
on TopMetal1 only where the block's supply straps leave room, and on TopMetal2
freely.

3. Power
========

Each rail is fed through five taps on TopMetal1 from the chip's TopMetal2
straps, at x = (2i + 1) W / 10 on the horizontal centre line, VDD 10 um left
and VSS 10 um right of each point (specification, section 16). The block's
share of the static drop limit is 1.6% at the workload's power, because the
chip's own grid adds its drop to the block's.

4. Clocks and resets
====================

clk, pclk and tck are asynchronous to each other and need no relation at the
chip level. The ME ports are timed against the clk pin, so the motion
estimator's flops and the block's ME port registers must be clocked from the
same chip clock point with less skew than the budget of the specification's
section 17 leaves. rst_n and presetn may be asserted asynchronously; their
release is resynchronised inside. jtag_trst_n must be released with the
timing of a tck input.

5. Test
=======

In scan test, test_mode is held at 1 and tck clocks every register. The
tester holds rst_n, presetn and jtag_trst_n inactive while shifting and
asserts all three before test_mode falls. MBIST is run over the TAP as the
interface document's section 4 describes, one macro port at a time, and holds
the block's streams while it runs. No scan pattern writes and reads the SRAMs
through their functional pins yet (design review, S3), so the chip's test
programme must not count those pins as covered.
