.. ===========================================================================
.. power-2.rst : workload power of the release 2.0 layout
.. ===========================================================================

==============================================
Run power-2: release 2.0 layout, 32.702 mW
==============================================

The power revision was judged in three power runs of the sign-off command
(``signoff run signoff/myrtle_vfi.toml --only power``), each on the routed
layout of the main build as the changes landed. The SRAM power is counted
from the workload's enable states in every figure below (``make
macro-count``), and the per-macro power input was regenerated from each run
(``make macro-power-toml``).

.. table:: Power runs of the revision (counted mW)

   ===============  ========================================================  =========
   Run              Layout                                                    Power
   ===============  ========================================================  =========
   release-6        release 1.4 (run power-1)                                 38.166
   trial 1          PF write skip and SRAM enables, vote array gates, stock   35.084
                    tree
   trial 2          trial 1 with pf_window gates and the tree's load ratio    34.912
                    of 0.75
   power-2          every change: MBIST, me_input and apb_regs gates, tree    32.702
                    clustering of 150 um, insertion trim
   ===============  ========================================================  =========

Trial 2 saved less in the tree than the tree stage had promised, because the
new gates made the tree deeper, and its insertion missed release 1.4's by
0.12 to 0.22 ns (clock report). The clustering diameter and the trim of clk
and pclk brought the insertion back (clk 1.812, output port registers 1.870,
pclk 0.871, tck 2.726 ns, every clock report check passing) and the tree to
5.21 mW. The groups before and after are listed below, from
doc/generated/power_table_release-6.rst and
doc/generated/power_table_power-2.rst.

.. table:: Power by group, release 1.4 and release 2.0 (counted mW)

   ================================  ===========  ===========  ========
   Group                             Release 1.4  Release 2.0  Change
   ================================  ===========  ===========  ========
   PF banks                          13.075       10.827       -2.248
   WB banks                          3.607        3.022        -0.585
   vote array flip-flops             4.516        3.868        -0.648
   MBIST flip-flops                  0.480        0.027        -0.453
   apb_regs flip-flops               0.340        0.086        -0.254
   pf_window flip-flops              0.344        0.098        -0.246
   me_input flip-flops               0.823        0.712        -0.111
   other flip-flops                  3.399        3.385        -0.014
   clk tree                          6.185        5.211        -0.974
   pclk and tck trees                0.153        0.116        -0.037
   clock gates and muxes             0.222        0.254        +0.032
   buffers of the layout flow        2.002        1.949        -0.053
   synthesized logic                 2.983        3.110        +0.127
   decap, fill, spares, ties         0.038        0.036        -0.002
   total                             38.166       32.702       -5.464
   ================================  ===========  ===========  ========

``make macro-power-check RUN=...`` on this run: PF banks 10.8195 mW counted
against 10.8197 mW in sign-off, WB banks 3.0216 against 3.0215, both within
1%. Without the per-macro input the run books 21.41 mW, with the PF banks at
2.21 mW and the WB banks at 0.34 mW against 10.83 and 3.02 mW counted:
holding WEN and REN low with MEN makes the WB banks' duty products square,
as design review W1 foresaw.

Only the power check ran in these runs. The release 2.0 runs of record are
the record run and run release-7.
