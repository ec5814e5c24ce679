.. ===========================================================================
.. power-1.rst : release 1.4 power with the SRAM accesses counted
.. ===========================================================================

==================================================
Run power-1: release 1.4 with counted SRAM power
==================================================

The sign-off power analysis books release 1.4 at 27.979 mW (run release-6).
It weights each SRAM clock-edge state by the product of the MEN, WEN and REN
duties, which undercounts the PF banks, whose WEN and REN are exclusive and
only high with MEN (design review W1). This run gives the release its
counted figure.

``make macro-count`` ran the workload case on the RTL of commit 71d38ff,
which equals release 1.4 in function and in every SRAM enable, with a port
monitor on each of the 14 macros, and priced each port's clock edges by
state and each pin toggle with the macros' typical Liberty
(doc/generated/macro_count_release-6.tsv). ``make macro-power-toml`` took
the difference to the per-instance table of run release-6 and wrote it as
the sign-off command's per-macro power input: 1.2734 mW for each PF bank and
nothing for the WB banks, which the table books within 0.01% of the count.
The release 1.4 layout of commit 05e71c2, in its own build of run release-6,
was then run under a local copy of its sign-off configuration with that file
added to the include list, ``signoff run ... -j 4 --only power,ir``:

.. code-block:: text

   PASS  power        5 of 5 items passed, 303 s
   PASS  ir           2 of 2 items passed, 764 s
   figures: power_mw=38.166

``make macro-power-check`` on that run passed: PF banks 13.0672 mW counted
against 13.0675 mW in sign-off, WB banks 3.6057 against 3.6057.

.. table:: Release 1.4 as reported and as counted

   ======================  ==================  ==================
   Figure                  Run release-6       Run power-1
   ======================  ==================  ==================
   PF banks                2.888 mW            13.075 mW
   WB banks                3.607 mW            3.607 mW
   Block power             27.979 mW           38.166 mW
   Static IR drop          0.324% (3.887 mV)   0.378% (4.539 mV)
   Workload                4,209,843.7 ns      4,209,843.7 ns
   ======================  ==================  ==================

The power table by group is doc/generated/power_table_release-6.rst. The
count's simulated workload time equals the sign-off figure exactly, and
counting with the Liberty copies that sign-off writes for its run gave the
same result as with the kit's files. Only the power and IR checks ran, and
the local configuration is not committed, because main no longer builds the
release 1.4 layout.
