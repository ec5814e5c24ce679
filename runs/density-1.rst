.. ===========================================================================
.. density-1.rst : density and extra DRC rules on the release 1.2 GDS
.. ===========================================================================

=====================================================
Run density-1: density and extra rules, one row open
=====================================================

1. Result
=========

``signoff run signoff/myrtle_vfi_density.toml --only drc -j 4`` was run on
the main build of commit a2b498a, whose GDS (8e301a7c) equals that of run
release-4 and of a second clean build. The configuration is the block's own
with the density setting on, so the kit's main rules, its extra rules and
its density rules ran together in one run (4,431 s). Every main and extra
rule passed, and of the density rules only TopMetal2's global minimum
failed, which the one row of signoff/pending keeps open for this
configuration. The verdict lines are copied below.

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 4431 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1385.28, 923.52)
           in myrtle_vfi [open: TopMetal2 is the chip's layer (specification, section 20.1): the block draws
           nothing on it, and the chip's fill covers it over the block]
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   SIGNOFF PARTIAL myrtle_vfi_density (not signed off): 0 passed; open: drc; not run: lock, design, ...

The marker files of the run hold no marker but the one of TM2.c: front,
back, wells and the six parts of the extra rules are empty.

2. Densities
============

The densities of the same GDS, tabled by ``make density-table``
(doc/generated/density_1.2.rst), are below beside those of release 1.1
(doc/generated/density_1.1.rst, the GDS of run release-3).

.. table:: Density before and after fill

   ==========  ============  ============  ==============  ==============
   Layer       Global 1.1    Global 1.2    Lowest window   Lowest window
                                           1.1             1.2
   ==========  ============  ============  ==============  ==============
   Activ       32.44%        35.99%        30.32%          33.77%
   GatPoly     22.57%        23.27%        18.95%          19.78%
   Metal1      29.50%        39.97%        27.49%          38.15%
   Metal2      19.61%        39.65%        9.42%           25.86%
   Metal3      22.64%        40.22%        10.40%          25.98%
   Metal4      23.46%        41.70%        10.91%          27.18%
   Metal5      11.94%        43.08%        6.18%           25.96%
   TopMetal1   12.47%        39.15%        11.89%          32.96%
   TopMetal2   0             0             0               0
   ==========  ============  ============  ==============  ==============

The highest window of any layer is 51.7% (Metal5), against maxima of 65%
(Activ) and 75% (metals). The thinnest margin is the window over the vote
array, (800, 400) to (1600, 1200), where Metal2, Metal3 and Metal5 stand
0.9 to 1.0 points above their 25% minimum.
