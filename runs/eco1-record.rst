.. ===========================================================================
.. eco1-record.rst : first whole sign-off run of the metal fix eco1
.. ===========================================================================

============================================
Run eco1-record: record run of the fix
============================================

1. Run
======

The fix's configuration had no rows in the run table, so a release run of it
could not pass its record check. ``signoff run signoff/myrtle_vfi_eco1.toml
-j 8 --record`` was run once on the eco1 layout of commit c032f73 (79
minutes). It wrote the 14 main figures of myrtle_vfi_eco1 to
runs/signoff.csv, and every check but one passed:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 503 s
   PASS  slack        105 of 105 items passed, 594 s
   PASS  lvs          11 of 11 items passed, 1996 s
   FAIL  drc          3 of 7 items passed, 4683 s
           fail rule/M2Fil.c: 11 of '5.18. M2Fil.c : Min. Metal2:filler space to Metal2 is 0.42 um'
           fail rule/M3Fil.c: 23 of '5.18. M3Fil.c : Min. Metal3:filler space to Metal3 is 0.42 um'
           fail rule/M4Fil.c: 9 of '5.18. M4Fil.c : Min. Metal4:filler space to Metal4 is 0.42 um'
           fail rule/M5Fil.c: 4 of '5.18. M5Fil.c : Min. Metal5:filler space to Metal5 is 0.42 um'
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       6 of 6 items passed, 42 s
   SIGNOFF FAIL myrtle_vfi_eco1 (not signed off): 31 passed; failed: drc; not applicable: levels, record

2. Cause and fix
================

All 47 markers lie between a new wire and a fill shape of release 1.3 that
the cut-back had kept. The route stage cut fill only on the layer of each
guide, and the router had taken some wires onto the next layer: the phase
event net, for one, runs on Metal2 at x = 796.8 um from y = 1,664 to
1,706 um, 0.405 um from a Metal2 fill column. None of the redrawn fill
shapes was at fault.

The route stage now cuts fill on all four layers inside every guide, and
after the route clears any fill within 1 um of a new wire or via on its
layer (40 more shapes), before the redraw. The layout of commit da1b97e cut
back 4,584 fill shapes and redrew 8,642. A KLayout probe of the four rules
over the changed area, not kept in the project, found the same 11, 23, 9
and 4 pairs on the layout of the record run and none on the new one. The
sign-off DRC of the new layout is that of run release-6.

The recorded figures come from the layout before the fix. The fix moves
only fill and the route of the changed nets, and the release run's record
check holds its figures within 2% of these rows.
