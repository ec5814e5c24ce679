.. ===========================================================================
.. density-2.rst : density and extra DRC rules on the release 1.4 GDS
.. ===========================================================================

===================================================
Run density-2: the fix's layout under density rules
===================================================

``signoff run signoff/myrtle_vfi_eco1_density.toml -j 4 --only drc`` was run
on the eco1 GDS of the main build (3a5372ba, equal to that of run
release-6), with the kit's density rules and extra rules on. It took 3,462 s
for the check (58 minutes in all). Every rule passed but TopMetal2's global
minimum, which the fix's density configuration keeps open by its pending
row, as release 1.3's did in run density-1:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 3462 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1385.28, 923.52) in myrtle_vfi [open: ...]
   SIGNOFF PARTIAL myrtle_vfi_eco1_density (not signed off): 0 passed; open: drc; not run: ...

The fill that the fix cut back and redrew therefore meets the density rules
of Metal2 to Metal5 globally and by window. Two earlier starts of this run,
on the layout of the record run and beside the release run, were stopped:
the first when that layout was found to fail the fill spacing rules (run
eco1-record), the second to free memory for the two sign-off runs of run
release-6, when less than 3 GB was left.
