.. ===========================================================================
.. release-2.rst : first release run of release 1.1
.. ===========================================================================

=====================================================
Run release-2: release sign-off, SIGNOFF FAIL
=====================================================

1. Result
=========

Commit 9202aee was cloned into a new folder with an empty build folder and
taken through ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. The clean
build gave the synthesis netlist, final DEF, routed netlist and GDS of the
main build that runs signoff-3 judged (7ee7803f, 887eef99, bbfe6b82 and
e69310e7 in their first digits), and the committed views and patterns
equalled the rebuilt ones. The sign-off command passed 31 checks, the record
among them (16 of 16), and failed one.

.. code-block:: text

   ERROR faults       10 of 11 items passed, 236 s
        error timing_model_arc_scaled: the command fails without the fault: make[1]: *** [Makefile:316: check-timing-model] Error 1
   SIGNOFF FAIL myrtle_vfi (not signed off): 31 passed; failed: faults; not applicable: frozen, levels

Every own check passed but the timing model check, which the planted fault
needs clean:

.. code-block:: text

   FAIL slow: apb_addr[6] pclk hold_rising rise model 0.1311 ns, netlist 0.1252 ns
   FAIL slow: apb_addr[7] pclk hold_rising rise model 0.1271 ns, netlist 0.1224 ns
   FAIL slow: apb_addr[8] pclk hold_rising rise model 0.1275 ns, netlist 0.1250 ns
   FAIL slow: apb_enable pclk hold_rising fall model 0.1616 ns, netlist 0.1575 ns
   FAIL slow: apb_wdata[11] pclk hold_rising rise model 0.0672 ns, netlist 0.0633 ns
   timing model check: FAIL (10 faults)

2. Diagnosis
============

The check times the routed netlist in the context that the model builder
was taken to use, with every other data input at the largest slew of the
tables (2.507 ns). On the layout of release 1.0 every arc passed in that
context. On this layout the hold arcs of five APB inputs came out 2.6 to
5.9 ps higher in the model than in the netlist, and the slowest of them
lies on the readback decode, where apb_addr[6] meets the other address
bits in a NOR4 gate. The slews of the other inputs reach that gate, so the
hold figure depends on them.

The check was run again with other slews of 0, 0.0186 and 2.507 ns. With the
smallest slews every hold arc and every slow-corner arc passed, but nine
setup arcs at the typical and fast corners failed. With setup timed at
2.507 ns and hold at 0.0186 ns, every one of the 2,130 arcs passed, the
worst at 0.23 of the limit. That matches a model builder that times setup
with the slowest neighbours and hold with the fastest.

3. Fix
======

The check now times setup with the other inputs at 2.507 ns and hold with
them at 0.0186 ns (commit 86a6125, integration notes section 1.5).
check-timing-model-bad still fails on the scaled setup arc of me_prev_valid.
The release was run again as run release-3.
