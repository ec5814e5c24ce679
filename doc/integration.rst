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

The die is 2,770.56 x 1,847.04 um (3:2). The block expects the motion
estimator on its west side, with the ME streams and clk at mid-height of the
west edge, the pixel interpolator on its east side, and APB, JTAG and the
scan ports on the north edge. Signals use Metal2 to Metal5 inside the block.
The chip may route over the block on TopMetal2 freely, and on TopMetal1 only
between the block's vertical supply straps, which run the full core height
in VDD and VSS pairs, 6 um wide, beside every supply tap and at an even pitch
between them. No signal pin lies on the south edge.

Every signal port is listed in section 7 with its layer and the centre of
its pin shape.

3. Power
========

Each rail is fed through five taps on TopMetal1 from the chip's TopMetal2
straps, at x = (2i + 1) W / 10 on the horizontal centre line, VDD 10 um left
and VSS 10 um right of each point (specification, section 16). The ten taps
of this die are listed below, in microns from the die origin, as
signoff/power.toml gives them.

.. table:: Supply taps on TopMetal1

   ===  ========  ========  ========
   Tap  VDD x     VSS x     y
   ===  ========  ========  ========
   0    267.056   287.056   923.520
   1    821.168   841.168   923.520
   2    1375.280  1395.280  923.520
   3    1929.392  1949.392  923.520
   4    2483.504  2503.504  923.520
   ===  ========  ========  ========

The block's share of the static drop limit is 1.6% at the workload's power,
because the chip's own grid adds its drop to the block's.

4. Clocks and resets
====================

clk, pclk and tck are asynchronous to each other and need no relation at the
chip level. The insertion delay from each clock port to the registers, as
built in run signoff-2 at the slow corner, is listed below; the chip's tree
must balance its own sinks against these figures.

.. table:: Clock insertion delay at the slow corner (run signoff-2)

   =====  =======================  ==============  =========================
   Port   Sinks                    Mean (ns)       Range (ns)
   =====  =======================  ==============  =========================
   clk    all registers            2.000           1.645 to 2.119
   clk    ME port registers        1.650           1.645 to 1.657
   clk    output port registers    1.998           1.982 to 2.061
   clk    SRAM clock pins          1.61            1.578 to 1.655
   pclk   all registers            0.923           0.910 to 0.929
   tck    all registers, func      2.845           2.842 to 2.848
   =====  =======================  ==============  =========================

The ME ports are timed against the clk pin, so the motion estimator's flops
and the block's ME port registers must be clocked from the same chip clock
point. The chip must meet the port budgets below, each the share of the
period that the block leaves to the outside (specification, section 17).

.. table:: Port budgets left to the chip

   =================  ======  ==============  ================================
   Ports              Clock   Outside share   Note
   =================  ======  ==============  ================================
   me_*               clk     65%             counted from the block's clk pin
   out_*              clk     40%
   apb_*              pclk    50%
   jtag_*, scan_*     tck     40%
   =================  ======  ==============  ================================

rst_n and presetn may be asserted asynchronously; their release is
resynchronised inside. jtag_trst_n must be released with the timing of a
tck input.

5. Test
=======

In scan test, test_mode is held at 1 and tck clocks every register. The
tester holds rst_n, presetn and jtag_trst_n inactive while shifting and
asserts all three before test_mode falls. While scan_en is high every macro
is disabled, and outside test_mode every scan_out is held at 0. MBIST is run
over the TAP as the interface document's section 4 describes, one macro
port at a time, and holds the block's streams while it runs. The macros'
functional pins are tested by 87 scan patterns (test description,
section 9), which leave untested only the pins that the function ties and
the DOUT of the winner banks' port A, which MBIST covers.

6. Sequences
============

The block leaves reset as below.

1. Hold test_mode at 0 and scan_en at 0.
2. Assert rst_n, presetn and jtag_trst_n, and run clk, pclk and tck.
3. Release the three resets in any order. Each is resynchronised to its
   clock inside the block.

Scan test is entered with clk and pclk stopped and the three resets
asserted, and left with the resets asserted before test_mode falls, in the
steps of the test description, section 5.

7. Pins
=======

The table is generated from the routed DEF by ``make doc-tables``.

.. include:: generated/pins.rst
