.. ===========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ===========================================================================

==========================
Myrtle-VFI design review
==========================

1. Findings
===========

The plan was checked against the requirements by working concrete cases
through it: budgets, floorplan sizes, clock and power plans, and the design's
own hazards. Each fault found is listed below with its failing case, its
severity, the fix taken into the specification, and the bench run or flow
check that covers it. Bench runs are named as in design.json.

1.1 First review
----------------

The first review covered the architecture as planned before any RTL.

.. table:: First review

   ====  ========  ==============================================  ==============================================  =====================================
   Id    Severity  Failing case                                    Fix                                             Covered by
   ====  ========  ==============================================  ==============================================  =====================================
   F1    high      Next-field vectors landed at (1 - t) v in       Landing point in 1/16 pixel: 128 x + p v for    run motion (uniform motion at phases
                   quarter-pel, 24 px off at +16 px and phase 1,   previous, 128 x - (4 - p) v for next; the       1, 2 and 3 against the model)
                   with a reach of 108 lines.                      slot keeps v as received (spec 4).
   F2    high      A flat area with equal errors filled both       Equal vectors merge into one slot with both     run motion (flat area with tied
                   slots from the previous field and labelled      source bits and the lower err (spec 5, step     errors, all labels normal)
                   everything covered.                             1 and 2).
   F3    high      Row slots restarted at y = 0 each field (135    Running row count R across fields for PF and    run fields (four back-to-back
                   is no multiple of 17 or 4), overwriting rows    WB slots; y only masks edges (spec 8.1).        fields, long out_ready stalls across
                   still read, and WB3 rows still streaming.                                                       each boundary)
   F4    medium    The output stage was to compute the label       Pass 3 computes the label and writes it into    every run, through the label bits of
                   after its inputs were cleared.                  WB3 (spec 6.3).                                 each output word
   F5    high      MBIST on WB1_0 in mid-field: pass 1 writes      A start holds the core and lets the frame end;  run mbist (start and abort in
                   corrupted March data, BIST_EN changed while     MEN is low around each BIST enable change;      mid-traffic by run and by
                   MEN was active, and an abort left March data    every end or abort restarts the core and        jtag_trst_n, then a clean field)
                   in live rows.                                   clears the window (spec 12.3).
   F6    medium    After rst_n alone in mid-field the streams      Words are dropped up to each stream's next      runs core_reset and errors
                   resumed mid-field 41 rows off; disagreeing      first word; a field starts only with both
                   streams had no outcome.                         first words in and phases equal (spec 3).
   F7    medium    A synchronised TAP reset held Test-Logic-       jtag_trst_n resets the TAP directly; its        run tap_reset (IDCODE scan from the
                   Reset for two edges, breaking a TMS sequence    release is timed as a tck input (spec 11.2).    first tck edge after release)
                   started on the first edge.
   F8    medium    In scan shift the reset synchronisers sat in    In test_mode the reset wrappers pass the reset  scan shift simulation through every
                   the chains, so a shifted 0 reset a domain.      ports through (spec 12.1).                      chain of the routed netlist; bench
                                                                                                                   run test_mode
   F9    high      The drawn floorplan needed 2,759 um of a        West strip removed, WB column at full height    floorplan check in CI and the
                   2,740 um core, and the WB stack left 37 um      with 144 um channels, macros 40 um apart.       placement picture
                   channels.
   F10   high      Metal1 rails and Metal5 stripes were both       Metal1 rails join vertical TopMetal1 straps;    signoff grid and ir checks (run
                   horizontal, so most rails had no path to        Metal5 stripes serve the macros' Metal4 pins.   route-1: drop 0.26%)
                   TopMetal1.
   F11   medium    A 1.5 ns ME branch under a 1.8 to 2.2 ns tree   ME branch under 1.85 ns, tree mean under        signoff clocks check in every mode
                   left no legal window for the port registers;    2.3 ns, ME input hold padding up to 2 ns, TAP   and corner, and the clock report
                   the TAP sat 1.7 to 1.9 ns from the tck mean.    branch delayed in scan modes.                   (run route-1)
   ====  ========  ==============================================  ==============================================  =====================================

1.2 Second review
-----------------

The second review took cases from the plan and the requirements without
running anything. The results are listed below.

.. table:: Second review

   ====  ========  ==============================================  ==============================================  =====================================
   Id    Severity  Failing case                                    Fix                                             Covered by
   ====  ========  ==============================================  ==============================================  =====================================
   S1    high      Streams one field apart (one stream took its    On a phase mismatch the stream that is one      run errors (streams one field
                   phase-1 first word before rst_n, the other      ahead in the order 1, 2, 3, 1 keeps its first   apart)
                   did not) dropped first words for ever, since    word and only the other stream drops up to its
                   both resynchronised alike.                      next first word (spec 3.2).
   S2    high      An error in input row 60 dropped the field:     The rest of an ended field counts as absent     run errors (short field)
                   rows already sent left a truncated field, and   vectors; all its rows are voted, cleared and
                   leftover candidates merged into the next        sent, so the output always carries W x H
                   field.                                          words; the next field starts in fresh rows
                                                                   (spec 3.4).
   S3    high      No production test writes and reads the 14      Every macro enable is held low while scan_en    macro-test on the routed netlist,
                   macros through their functional pins, so a      is high, so words and DOUT survive a scan       and macro-test-bad (PF3 A_ADDR[4]
                   stuck functional address pin passes MBIST and   load; scan patterns then write and read every   tied low fails that port)
                   scan.                                           port through its functional pins (spec 12.2,
                                                                   test description 9).
   S4    high      With no input after a field, rows 126 to 134    Four blank rows follow every field in R; a      run fields (the last field drains
                   never left: period a needed input row a + 5.    blank row and a row beyond the field edge need  with no further input)
                                                                   no input (spec 8.1, 8.2).
   S5    medium    Settings shadowed at the next field's start     Settings travel with their field through each   run fields (T and size changed
                   applied to the last rows of the previous        stage; the blank rows keep fields out of one    between fields)
                   field still being voted.                        period (spec 8.5).
   ====  ========  ==============================================  ==============================================  =====================================

1.3 Review of the release 1.1 plan
----------------------------------

The plan for spare cells, decoupling capacitance and a metal-only ECO was
checked against the requirements, the released flow and the sign-off
command's documentation before any of it was built. The results are listed
below.

.. table:: Release 1.1 review

   ====  ========  ==============================================  ==============================================  =====================================
   Id    Severity  Failing case                                    Fix                                             Covered by
   ====  ========  ==============================================  ==============================================  =====================================
   R1    high      Decap cells are spacers, and the ECO stages'    Decap is placed LOCKED before detailed route,   decap-report (decap kept against the
                   remove_fillers deletes every unlocked spacer    the refills stay plain fill, and decap is       placing stage), fault
                   before the refill, so the final layout would    counted from the final DEF (spec 19.4).         decap_lost_in_refill
                   hold no decap while the report claimed it.
   R2    high      Spare flip-flops with a tied clock stop the     Spares are created in a stage of their own      CI flow through placement (check_setup
                   scan stitch's clock tracer and fail the         after detailed placement, so the stitch and     on placed.def), scan-check coverage
                   placement stage's unconstrained-endpoint        the placement checks never see them, and the    listing the spare flip-flops
                   check.                                          spare flip-flops carry no dont_touch.
   R3    high      dont_touch spares collide with the tie          Spares get ties of their own after the tie      spare-report (ties, tie fanout,
                   rebuild, which destroys and remakes tie nets    rebuild, and FIRM placement (spec 18.1).        fixed)
                   and marks the new ties dont_touch.
   R4    high      A home-made compare of the base layers would    No ECO stage is built before a real change;     integration notes, section 8
                   duplicate the sign-off command's frozen check   the procedure uses the frozen check with the
                   and miss the nets that the router moves.        release's layout as its start.
   R5    medium    Spares and decap in the capture rows of the PF  Zones without spares or decap, capped decap     spare-report (reach), decap-report
                   banks, at the mouth of the channel between PF4  where hold and repair cells go, and the droop   (keepout, shares, droop)
                   and PF5, or dense at the clock root take the    that the placed decap implies is reported
                   sites that capture registers, ME hold cells     (spec 18.2, 19.4).
                   and setup repair need.
   ====  ========  ==============================================  ==============================================  =====================================

1.4 Review of the release 1.2 plan
----------------------------------

The plan for fill, density rules and timing with fill was checked against
the requirements, the released flow, the kit's rules and the sign-off
command's documentation before any of it was built. The results are listed
below.

.. table:: Release 1.2 review

   ====  ========  ==============================================  ==============================================  =====================================
   Id    Severity  Failing case                                    Fix                                             Covered by
   ====  ========  ==============================================  ==============================================  =====================================
   D1    high      The sign-off extraction builds its context      The documents say that sign-off timing does     fill-timing (50 checks: slack, clock
                   from nets and never reads fill, so "timing      not see fill. A check on a scratch copy         targets, fill counted), spec 20.5
                   holds with the fill in" proves nothing, and a   turns the fill into grounded metal, times
                   slow-corner bound says nothing of hold, since   every mode at both corners with and without
                   fill also loads the capture clock branches.     it, and limits the worse slack per endpoint;
                                                                   the spacing comes from it (spec 20.3).
   D2    high      The ECO stages after the fill stage remove      Metal fill is added after the last routing      metal_fill stage after eco (Makefile),
                   fillers and reroute, so metal fill already in   stage, just before the final database;          integration notes, section 8
                   the database shorts to or blocks new wires.     Activ and GatPoly at the GDS step. The ECO
                                                                   procedure cuts fill back and fills again.
   D3    high      The density failures are minima: SRAMs are      Minima and maxima of the unfilled layout are    density-table (before and after,
                   41% of the die with only grid stripes above,    read first, by region; Metal5 and TopMetal1     doc/generated), run density-1
                   rows carry Metal1 rails alone, the stock        are filled over the SRAMs, rows get a Metal1
                   Metal1 shape does not fit a row, and a          pass on the row pitch, no GatPoly no-fill
                   GatPoly no-fill over an SRAM breaks GFil.i.     marker is drawn (spec 20.3).
   D4    high      No installed script fills TopMetal1 without     The project's own fill covers Activ, GatPoly    fill-layers, fill-layers-bad (CI)
                   TopMetal2; the stock rules fill TopMetal2 at    and Metal1 to TopMetal1 with a space to the
                   zero space to the outline, and a TopMetal2      outline; a check finds nothing on TopMetal2
                   no-fill marker would stop the chip's fill.      and no seal ring or no-fill marker.
   D5    high      The density setting belongs to a                Density runs under its own configuration,       run density-1, signoff/pending
                   configuration and pending rows apply by name:   signoff/myrtle_vfi_density.toml, whose name
                   a TopMetal2 row read by the release run, with   keys its one row; the release configuration
                   density off, fails it.                          keeps density off.
   ====  ========  ==============================================  ==============================================  =====================================

1.5 Review of the release 1.3 plan
----------------------------------

The plan for release 1.3, the tester pattern files simulated on the routed
netlist with the layout's delays at the slow and fast corners, was reviewed
against the requirements, the released bench, patterns, constraints and flow,
the kit's cell and SRAM models and the simulator's options. Each finding
below changed the plan before work began.

.. table:: Release 1.3 review

   ====  ========  ==============================================  ==============================================  =====================================
   Id    Severity  Failing case                                    Fix                                             Covered by
   ====  ========  ==============================================  ==============================================  =====================================
   T1    high      The Liberty times the SRAM read only from       The annotation check lists every path and       tester-annotation, tester-annotation-
                   A_CLK, so the SDF has no BIST-clock read arc;   check left at its model default and fails on    bad (without the BIST-clock read and
                   the model keeps 1.0 ns there, and with both     any outside a reasoned list; the BIST clock's   without PF3), tester-timed-bad read
                   clock pins on one net reads appear 5.4 ns       read takes the Liberty's read delay in the      (PF3's read delay raised fails
                   early. A check of unannotated instances and     simulation copy of the SDF; the byte-mask       mbist_macro03)
                   unmatched arcs passes this.                     conditions take the model's (test 14.2).
   T2    high      Exempting stage-1 data checks alone leaves a    The list of checks left out is generated from   tester-async-bad, tester-crossings
                   recovery check on the reset synchroniser's      the netlist (stage-1 data checks, recovery      (both corners, early runs judged as
                   second stage that fires near a core edge; two   and removal of both reset stages) and held      late ones must fail)
                   runs half a core period apart bracket no one    against the constraints; each crossing is
                   crossing.                                       placed on its edge and run on both sides.
   T3    high      A period cut below the worst path proves        The period is cut below the need of the worst   tester-timed-bad period and race
                   nothing, since the worst endpoints never        toggling register input, found in a probed
                   toggle in a passing March; a race planted past  run, and the report must name it; the race
                   clock-to-Q plus data is hidden by the negative  clears the earliest change less the
                   hold limits.                                    (negative) hold limit plus 0.1 ns, and needs
                                                                   the hold row and the chain's mismatches.
   T4    medium    Margins against the constraints' output         Inputs are timed to the register pins from      tester-margins, tester-margins-bad
                   delays flag a correct TDO, input margins at     the drive time, outputs from their launch to
                   the port leave out the input's path, and the    the strobe, TDO from the falling edge, each
                   constraints count from the mean clock arrival.  against the constraint window moved to the
                                                                   port (test 14.6).
   T5    high      Fill loads the clock nets too, so fast without  One parasitics stage writes both extractions    parasitics stage, tester-timed (four
                   fill is not the worst hold case; the filled     ahead of the views, the SDF writer, the timed   cases), views unchanged by checksum
                   extraction came after the views, and committed  runs and the fill check; every corner runs
                   SDF would be routed-netlist delays.             with and without fill; SDF is a built view.
   ====  ========  ==============================================  ==============================================  =====================================

1.6 Review of the release 1.4 plan
----------------------------------

The plan for release 1.4, the three error counters of ERROR_COUNT made to
saturate at 255 by a metal-only fix on the spare cells of the release 1.3
layout, was reviewed against the requirements, the released RTL, the
specification, the integration notes and the sign-off configuration. Each
finding below changed the plan before work began.

.. table:: Release 1.4 review

   ====  ========  ==============================================  ==============================================  =====================================
   Id    Severity  Failing case                                    Fix                                             Covered by
   ====  ========  ==============================================  ==============================================  =====================================
   E1    high      Naming Metal2 to Metal5 and Via1 to Via4 as     The frozen check keeps ports, placement, base   frozen check of myrtle_vfi_eco1;
                   frozen layers fails on the first new via and    layers, clock tree, pins, pin order and         eco1-xor against the release 1.3
                   on every redrawn fill shape, while Metal1 and   outline, with TopVia1 and TopMetal1 as layers.  GDS, and eco1-xor-bad (one Metal1
                   the top layers go uncompared. Metal1 cannot     A GDS comparison with release 1.3 holds Metal1  shape moved must fail)
                   be named either, since each via is filed        and the front-end fill drawn outside the DEF.
                   under every layer it spans.
   E2    high      A bound of nets_rerouted at the mapped nets     The mapping derives the bound as mapped nets,   goals of myrtle_vfi_eco1 (63);
                   fails: each used group gives up tie nets, the   cut tie nets and the fill. Held nets go back    eco1-rerouted lists the nets from
                   fill counts as a net, and a held net left as    to their regular wiring before the splice, and  both DEFs and eco1-rerouted-bad (one
                   special wiring is read back with a width.       the list of changed nets must equal the fix's.  wire moved outside the fix) fails
   E3    medium    A gate-by-gate mapping needs 18 NAND2 from 9    The mapping reuses a carry of the low bits      eco/eco1/mapping.tsv, checked
                   groups, but only about two groups lie within    where the netlist has one, forms event AND NOT  against each rebuild by eco1-map;
                   400 um of the counters, beyond the 2 x 400 um   full in one aoi21, takes oai21 and aoi21 as     spare-report with the mapping; the
                   detour that the timing budget allows            NAND2 with a tied input, and lists each pin's   counter endpoint table
                   (spec 18.3).                                    group and distance within 400 um.
   E4    low       The release bars' record check needs rows of    myrtle_vfi_eco1 runs once with --record and     run eco1-record ahead of run
                   the new configuration in the run table, so the  its rows are committed before the release run.  release-6
                   first release run of the fix cannot pass.
   ====  ========  ==============================================  ==============================================  =====================================

The fix's scripts and checks named in the table belong to release 1.4 and are
built from its commit (05e71c2).

1.7 Review of the release 2.0 plan
----------------------------------

The plan for release 2.0, a new implementation for lower power on the
sustained workload with the function, outline, pins and supply taps of
release 1.4, was reviewed against the requirements, the released RTL,
specification, integration notes and sign-off configuration, the release 1.4
sign-off power table and activity, the macro and cell Liberty, and the
sign-off command's documentation. Each finding below changed the plan before
work began.

.. table:: Release 2.0 review

   ====  ========  ==============================================  ==============================================  =====================================
   Id    Severity  Failing case                                    Fix                                             Covered by
   ====  ========  ==============================================  ==============================================  =====================================
   W1    high      Sign-off weights each SRAM state by the         SRAM access energy is counted edge by edge on   macro-count, macro-power-toml,
                   product of the pin duties. PF WEN and REN are   the workload and given to sign-off as its       macro-power-check and its bad twin
                   exclusive and only high with MEN, so 1.55 mW    per-macro power input, with an own check that   (one bank +10%); run power-1 gives
                   of accesses a bank is booked as 0.27 mW, and    sign-off's macro power equals the count within  release 1.4 at 38.166 mW counted
                   WEN and REN held low with MEN low would cut     1%. The target is 90% of release 1.4 counted
                   the booked WB power by 3.28 mW while real       the same way, 34.4 mW.
                   power fell by 0.58 mW.
   W2    high      The Liberty fanout limit of 8 binds clock nets  Leaves stay at eight sinks at most; clock       clock-tree (fails on a cell over
                   at sign-off, so a leaf of nine sinks fails.     power is saved above the leaves.                eight sinks) and clock-tree-bad;
                                                                                                                   sign-off electrical
   W3    high      The chip balances its tree against the          clk mean, output port registers, pclk and tck   clock report on the final layout
                   block's insertion figures; a lower latency      stay within 0.1 ns of release 1.4's; views are  (four insertion checks) and
                   plan launches out_* early at the chip and       compared with release 1.4's.                    clock-insertion-bad; check-dropin
                   moves every arc of the timing model.                                                            and check-dropin-bad
   W4    medium    Gating MBIST on the synchronised run never      Run synchroniser, settle and run-low-seen       bench runs mbist and resets;
                   starts a run after rst_n; gating on a state     registers stay on the free clock; the rest is   formal-mbist; netlist-mbist on the
                   other than IDLE never leaves IDLE; after an     gated on start or a state other than IDLE.      routed netlist
                   abort the clock stops with BIST enable set.
   W5    medium    A gate at the root of each 32-entry skid slot   Skid entries, ready and fill registers stay on  clock report (ME port registers
                   puts 0.29 to 0.37 ns above four leaves and      the ungated ME branch.                          under 1.85 ns) and fill-timing on
                   takes the ME branch over its 1.85 ns limit.                                                     the fill extraction
   ====  ========  ==============================================  ==============================================  =====================================
