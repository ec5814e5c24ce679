.. ===========================================================================
.. route-1.rst : first clock tree, route and sign-off of the block
.. ===========================================================================

=========================================
Run route-1: first routed block
=========================================

1. Result
=========

The placed block of place-1, resynthesized with the current RTL (30,781
cells), was taken through the clock tree, global and detailed route, fill and
the GDS merge, and then through a whole sign-off run. Detailed route ended
with no violation and no antenna fault, in 160 s on six threads. Global route
left no edge over its raw capacity. The sign-off run failed timing only on
removal in the two scan modes, which the ECO stage then mended.

2. Clock tree
=============

2.1 Cause
---------

The stock tree on the placed database put every clk register 2.8 to 3.0 ns
behind the port, 13 to 15 levels deep. The path report showed why. The
test_mode clock mux had been placed in the north strip beside tck, 1,000 um
from the clk port, so the clock crossed half the die before the tree began.

.. code-block:: text

   0.45 ^ clkbuf_leaf_0_clk/X (sg13g2_buf_16)
   0.85 ^ u_clk_mux_core.u_mux/X (sg13g2_mux2_2)
   ...
   3.10 ^ u_projector.proj_cand[26]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)

2.2 Fix
-------

The clock tree stage now puts each clock mux beside its functional port, so
tck takes the long way, which only the scan modes see. The tree is then
built to a latency plan. The clock aims at 2.0 ns, the ME port registers at
1.65 ns and every SRAM clock pin at 1.6 ns, and the layout tool builds the
differences into the tree. A plan given relative to the clock (0.3 and 0.4 ns
early) left the tree 0.2 ns later overall and the ME registers at 1.98 ns.
The figures of each try are listed below, from the clock report at the slow
corner after the tree's own timing repair.

.. table:: Clock tree tries on the placed database (clk, ns)

   ==============================  =======  ========  ============  ===========
   Try                             Mean     ME regs   ME off mean   SRAM lead
   ==============================  =======  ========  ============  ===========
   stock tree, mux in north strip  2.9      2.8-3.0   about 0       about 0
   mux at the clk port             2.03     2.14      +0.11         -0.09-0.11
   relative plan, -0.3 / -0.4      2.25     1.98      -0.27         0.30-0.62
   absolute plan, 1.65 / 1.6       2.04     1.71      -0.33         0.29-0.43
   same, routed and extracted      1.94     1.58      -0.36         0.36-0.46
   ==============================  =======  ========  ============  ===========

On the routed layout the APB registers sit at 1.00 ns, and in the scan modes
the TAP's registers lie 0.13 to 0.14 ns above the tck mean of 2.57 ns.

2.3 Scan enable
---------------

Placement repair had left scan_en on 1,147 buffers and inverters in an
irregular chain. They were removed and a tree of four levels was built by
recursive bisection, at most eight loads a buffer.

3. Timing
=========

The flow's own figures, on the flow constraints at the slow corner with the
fast corner's hold, are listed below.

.. table:: Flow timing by stage (ns)

   ===================  ========  ========  ========
   Stage                WNS       TNS       hold WNS
   ===================  ========  ========  ========
   clock tree           +0.01     0         +0.10
   global route         +0.03     0         +0.10
   final, extracted     +0.03     0         +0.09
   ===================  ========  ========  ========

Sign-off's timing at its own extraction is listed below.

.. table:: Sign-off timing, worst of each mode (ns)

   ==============  ===============  ===============
   Mode            setup, slow      hold, fast
   ==============  ===============  ===============
   func            +0.185           +0.041
   mbist           +0.185           +0.041
   jtag            +0.185           +0.041
   scan_shift      +2.827           -0.029
   scan_capture    +2.827           -0.029
   ==============  ===============  ===============

The scan modes failed removal on the APB reset synchronizer:

.. code-block:: text

   removal/scan_shift/fast_1p32V_m40C: -0.029068 ns (at least 0), presetn to
   u_rst_sync_apb.stage1_q$_DFF_PN0_/RESET_B; 2 of 660 endpoints miss

The flow constraints have no hold check from the resets, because their
release is resynchronized in the functional modes. In the scan modes the
reset wrappers pass the ports straight through, and presetn meets the tck
tree 30 ps early. The ECO stage lists the hold and removal misses of every
mode on the filled layout and puts a delay cell (sg13g2_dlygate4sd1_1) in
front of each register pin under 0.05 ns. It placed four cells and rerouted
in 12 s with no violation. A timing run of sign-off on the new layout
(``--only slack,electrical,clocks``) then passed every slack item. The worst
figures before and after the ECO are listed below.

.. table:: Sign-off hold before and after the ECO, fast corner (ns)

   ==============  ===========  ===========
   Mode            before       after
   ==============  ===========  ===========
   func            +0.041       +0.041
   scan_shift      -0.029       +0.035
   scan_capture    -0.029       +0.035
   ==============  ===========  ===========

4. Other sign-off items
=======================

The whole run on the layout before the ECO ended in SIGNOFF FAIL after
58 minutes. Placement, macros, grid, routing, antenna, electrical, clocks,
power, static drop, DRC with the kit's extra rules, and LVS passed on every
item of their own, and failed only on pending rows that no longer cover a
fault. The main figures are listed below.

.. table:: Sign-off figures of route-1

   ===============================  ==================
   Figure                           Value
   ===============================  ==================
   mean clk arrival, slow           2.080 ns
   port skew                        0.385 ns
   clock slew at the registers      67 ps
   router and DRC markers           0 and 0
   wire length                      4,150 mm
   power, workload                  28.55 mW
   static drop, VDD and VSS         0.23% and 0.26%
   cell area, utilisation           713,433 um2, 55.9%
   ===============================  ==================

The single-port SRAM's slow and fast Liberty give A_DOUT a capacitance limit
of 6.4e-14 pF, the typical view's 64 fF written in farads. The constraints
hold those 512 pins to 64 fF once the tree is built, and the sign-off
configuration lists them as macro pins.

Not judged in this run: metal density (no fill shapes are drawn), the
mutants (the bench did not build at this point of its own work), and the
crossings and structure lists, which stay open under their pending rows. The
ECO layout (route-2) has been through the timing checks only.
