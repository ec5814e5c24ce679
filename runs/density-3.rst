.. ===========================================================================
.. density-3.rst : density and extra DRC rules on the release 2.0 GDS
.. ===========================================================================

===================================================
Run density-3: release 2.0 under density rules
===================================================

``signoff run signoff/myrtle_vfi_density.toml -j 4 --only drc`` was run on
the GDS of the main build of commit 4108d3e (8c8277fe), which run release-7
rebuilt with the same checksum, with the kit's density rules and extra rules
on. It took 4,251 s for the check (71 minutes in all), beside the record run
signoff-4. Every rule passed but TopMetal2's global minimum, which the
density configuration keeps open by its pending row, as in runs density-1
and density-2:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 4251 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1385.28, 923.52) in myrtle_vfi [open: ...]
   SIGNOFF PARTIAL myrtle_vfi_density (not signed off): 0 passed; open: drc; not run: ...

The project's density table on the same GDS gives the lowest margin on
Metal5's window minimum, 25.04% against 25%.
