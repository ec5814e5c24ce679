.. ===========================================================================
.. signoff-3.rst : spare cells and decap in the layout
.. ===========================================================================

=====================================================
Run signoff-3: spare cells and decap, whole sign-off
=====================================================

1. Purpose
==========

Release 1.1 adds spare cell groups after detailed placement and decap cells
after global routing (Myrtle-VFI block specification, sections 18 and 19).
The runs below took the layout of release 1.0 through the two new stages,
found what they broke, and ended in a whole sign-off run with the record
renewed. Every figure comes from the main build of the commit named in its
table.

2. First layouts
================

The first layout placed 51 groups by tile and cell density. Eight of them
landed in the ME front end beside the west ports, where the ME port
registers and the clock root sit, and the spare flip-flops' and clock gates'
CLK pins were left open, since the flow tied only pins of signal type and
CLK is of clock type. The spare report found the open pins (153 tie faults),
and sign-off timing found the ME branch at 2.059 ns, so me_prev_ready met
setup by only 0.024 ns. The clock report at the tree stage read as below.

.. code-block:: text

   FAIL  clk core tree mean                       2.342 ns                 under 2.3 ns
   FAIL  clk ME port registers max                2.029 ns                 under 1.85 ns

The ME front end became a zone without spares (250 um into the core, 60 um
beyond the ME ports and clk), and CLK pins are tied with the rest. The
second layout passed sign-off timing with setup +0.100 ns and hold
+0.030 ns, and the clock report of the routed layout passed with the ME
branch at 1.732 ns and the mean at 2.098 ns.

3. Whole sign-off
=================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on the second layout
passed 30 checks, with the kit's extra DRC rules (4,227 s), LVS, equivalence
with the spares in the netlist, and structure. It failed one, faults:

.. code-block:: text

   ERROR faults       5 of 6 items passed, 102 s
        error clock_sram_on_root: the command fails without the fault: make[1]: *** [Makefile:351: clock-report] Error 1

The planted clock fault runs the clock report on the tree stage, and there
the tree read the ME branch at 1.905 ns and the mean at 2.190 ns, so the
clean run failed before any fault was planted. The routed figures passed,
but the tree as built missed the plan by 0.2 ns, where release 1.0 had
built it on target. The spare groups stand among the tree's buffers, and the
tree comes out later where they stand.

4. Fix
======

The latency plan moved down by that margin: 1.9 ns for the tree, 1.5 ns for
the ME port registers and 1.5 ns for the SRAM clock pins (specification,
section 15). The tree stage was tried with the plan as it was, with only the
ME target lowered (1.55 ns), and with the whole plan lowered. Only the last
passed every clock target at the tree stage. The layout was then rebuilt
from the tree stage on.

.. table:: Clock figures before and after the fix (slow corner, ns)

   =======================  ==========  ==============  ==============
   Figure                   Target      Plan 2.0/1.65   Plan 1.9/1.5
   =======================  ==========  ==============  ==============
   ME branch, tree stage    under 1.85  1.905           1.665
   tree mean, tree stage    under 2.3   2.190           1.932
   ME branch, routed        under 1.85  1.732           1.470
   tree mean, routed        under 2.3   2.098           1.822
   SRAM clock lead, routed  0.3 to 0.5  0.394 to 0.484  0.386 to 0.430
   setup slack, sign-off    0 or more   +0.100          +0.328
   hold slack, sign-off     0 or more   +0.030          +0.031
   =======================  ==========  ==============  ==============

The setup slack rose because the worst path, me_prev_ready, starts from an
ME port register, whose clock now arrives earlier. The sign-off checks that
produce the record's figures (size, placement, routing, power, slack,
constrained, exceptions) were run again on the rebuilt layout with
``--record``, and runs/signoff.csv holds their figures with the bench figure
of the whole run, since the RTL is unchanged.

5. Spares and decap
===================

The spare and decap reports of the rebuilt layout passed. Their summaries
are below.

.. code-block:: text

   PASS groups         51 groups, expected 51
   PASS ties           1836 spare inputs, 0 tie faults
   INFO area           spares 17118.9 um2, 2.44% of the logic cell area 700166.1 um2
   PASS reach          largest 359.8 um, from clkbuf_5_0_0_tck to group 1, limit 400.0 um
   SPARE_REPORT PASS 8 checks

   class    bins  share   free_um2  decap_8  decap_4  decap_um2  of_free  placed_pF  required_pF  droop_mV
   clock     563  0.600   482839.4    21297     1220   279343.2   57.85%      777.3        675.2      31.3
   vote      239  0.600   163232.5     6664      848    90792.6   55.62%      251.6        105.4      15.1
   block    1932  mixed  1720691.8    46992     2277   613361.5   35.65%     1707.6            -      90.6
   PASS  decap kept    0 missing, 0 added, 0 moved           none, against the placing stage
   DECAP_REPORT PASS 7 checks

Each report was seen to fail on a planted fault: with the busiest group
removed the spare report gave ``FAIL groups 50 groups, expected 51, missing
34``, and with ten decap cells refilled as plain fill the decap report gave
``FAIL decap kept 10 missing``. Both faults are listed for the sign-off
command.

6. Not run
==========

The whole sign-off with the extra DRC rules ran on the second layout, not on
the rebuilt one. The rebuilt layout differs from it from the clock tree on.
Its DRC with the extra rules was run on its own as run drc-1, and the
release runs judge the rest (runs release-2 and release-3).
