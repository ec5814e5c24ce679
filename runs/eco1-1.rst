.. ===========================================================================
.. eco1-1.rst : metal fix eco1, development runs of the mapping and route
.. ===========================================================================

=============================================
Run eco1-1: saturating counters on the spares
=============================================

1. Mapping
==========

The release 1.3 database was rebuilt from the unchanged RTL, constraints and
flow in 9.5 minutes. Its synthesis netlist, DEF, routed netlist and GDS equal
release 1.3's (7ee7803f, f8b34904, bbfe6b82, 8e301a7c). The mapping script
found each counter's next-state cone on that database.

.. table:: Counter cones on the release 1.3 database

   =======  =====  ===========================  ===========
   Counter  Cells  Event net                    Event loads
   =======  =====  ===========================  ===========
   count    15     u_me_input.err_count_event   3
   phase    15     u_me_input.err_phase_event   2
   flag     15     u_me_input.err_flag_event    2
   =======  =====  ===========================  ===========

Synthesis folded the event into the incrementer's carry chain (the first
carry is a nand3 of bits 0 and 1 and the event), so no net of the netlist
equals the AND of the low seven bits. A carry that holds the event cannot
form full, since event AND NOT full would then feed its own input. Full is
therefore built from the eight register outputs: four NAND2, two NOR2, an
inverter on the event and one aoi21 that gives event AND NOT full, eight
gates a counter and 24 in all.

The first mapping took for each gate the group with the least largest
distance to the cells it joins, gate by gate. It used an aoi21 of group 19
as a NAND2, so the flag counter's output gate went to group 29, and a fault
in the script's comparison of distances (compared as text) put one NOR2 in
group 14, 1,003 um away. Taking the three output gates first and comparing
numbers gave 24 gates in groups 10, 19, 20 and 29, all within 309 um.

2. Route on held wiring
=======================

Every unchanged net was made special with its wires as special shapes
(40,363 nets, 790,714 shapes), and only the 62 changed nets were routed. The
three route attempts below, at four threads, decided the stage.

.. table:: Route attempts

   =======  =========================================  ==============================================
   Attempt  Result                                     Change that followed
   =======  =========================================  ==============================================
   1        DRT-0073: no access point for              spare_29_oai21_0 left out of the mapping
            spare_29_oai21_0/Y, shut in by held        (eco/eco1/excluded_spares.tsv); the flag
            Metal2 wiring                              counter's NAND2 of bits 6 and 7 moved to
                                                       spare_29_aoi21_0
   2        routed with 0 violations and 0 antenna     the held wiring is dropped before the DEF is
            violations, then write_def stopped on      written; the splice takes only the changed
            ODB-0465 (a held patch of 165 x 45 nm is   nets, vias and fill from it
            too small for special wiring)
   3        0 violations, 0 antenna violations;        none
            1,799 fill shapes cut back, 3,281 redrawn
   =======  =========================================  ==============================================

The first splice stopped because the scratch DEF lists every held net in its
NETS section without wiring. The splice now takes the wiring of the changed
nets only and checks that every other net keeps its pins.

3. Result
=========

At the flow's eight threads the route stage took 187 s. The final DEF, written
again from the spliced database, differs from release 1.3's only in the 62
changed nets and the fill: the entries of the other 40,339 nets are
identical line by line. The sign-off command's frozen check passed with

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 136 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=63

that is the 51 mapped nets, the 11 tie nets that give up a spare input and
the fill. The flow's own timing on the fixed layout read a worst setup slack
of +0.07 ns and hold of +0.08 ns, against +0.07 and +0.07 ns on release 1.3.
