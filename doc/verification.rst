.. ===========================================================================
.. verification.rst : top-level testbench, seeds and mutant answers
.. ===========================================================================

=============================
Myrtle-VFI verification
=============================

1. Testbench
============

The top-level testbench (myrtle_vfi_tb) holds the block once, as dut, and
drives every interface: two motion-estimator stream sources, an APB master
and a TAP master. Each run reads one or more case folders in tests/cases,
which the reference model writes. A case holds the words of both input
streams, the expected output words, the APB settings with the stream
positions at which they are written, and the counter values that the APB
registers must show at the end.

The output checker compares every word taken on the output port with the next
expected word. Port assertions check that no ready output and no out_valid is
high while rst_n is low, that these outputs are known after reset, and that
out_data holds while out_ready is low. Each reset is released in the first
cycle of an access on its own interface. A watchdog ends a run at about twice
the clk cycles that it needs, and 20 failures end it at once.

A run prints its stimulus signature (section 3) and then BENCH PASS or BENCH
FAIL as its last line of its own.

2. Runs
=======

Sign-off runs the bench in Verilator once for each entry of the design
description, and adds +period_ns with the period of clk. A run is named after
its plusargs (test=stalls,seed=2). Run saturate came with release 1.4 and is
the twelfth entry. The specification's limit is twelve runs, so the update
check of the TAP (below) ends run mbist. The runs are listed below.

.. table:: Testbench runs

   =====================  ==========================  ==================================================================
   Plusargs               Cases                       Checks
   =====================  ==========================  ==================================================================
   +test=workload         workload                    one 240 x 135 field against the model, FIGURE field_cycles, and
                                                      the activity for power
   +test=fields           fields                      four back-to-back fields of two sizes and thresholds, with long
                                                      output stalls one row before and at every field start
   +test=motion           motion                      uniform motion at phases 1, 2 and 3, and a flat field whose
                                                      labels must all be normal
   +test=edges            edges                       vectors at and past the clamp, many updates of one block,
                                                      thresholds 63 and 0
   +test=errors           errors                      short and long fields, a phase error, streams one field apart,
                                                      and the error counters
   +test=resets           core_reset, apb_reset,      each reset alone in mid-traffic, with an access in the first
                          tap_reset, reset_clear      cycle after it ends, and the window clear after a core reset
   +test=mbist            mbist                       March C- on all 20 ports, two selections with no such port, a
                                                      rewrite of MBIST_CTRL during a test, aborts in mid-traffic
                                                      by run and by jtag_trst_n, and the TAP's update check
   +test=stalls           stalls                      30 % gaps on both input streams and out_ready low in 40 % of
                                                      cycles, at the default stimulus
   +test=stalls +seed=2   stalls                      the same at seed 2
   +test=apb              apb                         every register: reset values, clamps, byte addresses, read-only
                                                      and unmapped addresses, then one field
   +test=test_mode        apb                         one field, all resets in test_mode with the core and APB on tck,
                                                      a field there, and a field after leaving test_mode
   +test=saturate         none, streams built by      each error counter driven past 255 on 8 x 8 fields and
                          the bench                   ERROR_COUNT read at 254, 255 and 259 events of each, then rst_n
                                                      alone and counting from 0 again (release 1.4 only)
   =====================  ==========================  ==================================================================

Run resets takes its four cases in turn. Between two cases every reset is
asserted, the next case is loaded and the resets are released again as at
power-up, so each case starts from the same state as a run of its own. The
steps are given in the table below.

.. table:: Steps of run resets

   ===========  ================================================================================
   Case         Steps
   ===========  ================================================================================
   core_reset   rst_n falls between clk edges in the middle of the first field, the ready
                outputs and out_valid must be low 1 ns later, FIELD_SIZE is read while rst_n is
                low, and the second field follows the release
   apb_reset    presetn is asserted half way through the first field, FIELD_SIZE is read in the
                first pclk cycle after its release, and the defaults reach the core for the
                next field
   tap_reset    every instruction is scanned and checked, jtag_trst_n is asserted in
                mid-traffic, and IDCODE is read with a TMS sequence that starts on the first
                tck edge after the release
   reset_clear  the steps of core_reset, with fields that make a missed clear of word 0 of PF
                bank 0 visible in the first output word after the release (section 4.1)
   ===========  ================================================================================

Run saturate loads no case. It builds its own streams of 8 x 8 blocks and
checks the output words for their number and their sof alone. Flag errors
pass 255 first, then phase errors, then count errors, and ERROR_COUNT and
FIELD_COUNT are read whenever one of the three reaches 254, 255 or 259
events. rst_n is then asserted alone in the third block row of a field. The
snapshot taken before the reset must still read 0x00ffffff while rst_n is low
and in the first pclk cycle after it ends, and ERROR_COUNT must read 0 once
the core is ready. The run takes 193,897 clk cycles.

A selection with no such port (macro 14, or port B of a PF bank) must hold
both ready outputs low for exactly 1,039 clk cycles, the length measured on
the RTL. That time is the hold, the restart of the core and the window clear,
so the check catches a restart that ends early or late. A full March test
holds them low for at least 6,144 cycles (5,120 operations and the 1,024
cycles of the clear).

The update check that ends run mbist shows that a write of MBIST_CTRL takes
effect within Update-DR. After the run's last field the core is idle with
both ready outputs high. An IR scan selects MBIST_CTRL, and a DR scan from
Run-Test/Idle shifts 0x01 (PF0, port A, run set) with TMS high on the last
bit and then once more to enter Update-DR. tck falls once in Update-DR and
is then held low while clk runs on, as IEEE 1149.1 allows in any state. Both
ready outputs must be low within 8 clk cycles of that falling edge. With the
update stage on that edge they fall after 4 (two synchroniser stages, the
hold register and the ready register), and the other 4 cycles are margin for
the phase of tck against clk. tck then runs again, MBIST_STATUS is polled
until done is set, the test must pass on macro 0, and run is cleared. The
check adds 6,299 clk cycles to run mbist (142,838 in all). +test=tap_update
runs the same check after one field of case apb, in 9,368 clk cycles, for a
short run outside the sign-off list.

An update stage on the rising tck edge that leaves Update-DR loads
MBIST_CTRL only when tck runs again, so the ready outputs stay high and the
check fails with the line below. Run mbist and run tap_update pass in
Verilator with MBIST_CTRL and the instruction register updated on the falling
edge in Update-DR and Update-IR, and fail with the rising-edge update; run
tap_update does the same in the project simulator.

.. code-block:: text

   TAP: ready outputs 11 8 clk cycles after tck stopped low in Update-DR, expected both low within 8

3. Seeds and stimulus
=====================

The random stimulus is the gap decision of each stream source (a word is
offered when a draw from 0 to 99 is at least the gap percentage) and, in run
stalls, the level of out_ready (high when a draw is at least 40). In the other
runs the gap is 0 % and out_ready is high or follows a fixed plan, so their
stimulus does not depend on the seed.

Without +seed the bench draws from the simulator's $urandom, which each
driver seeds with $urandom(7919 + offset) as the bench always did, so the
workload run, whose cycle count and activity sign-off records, keeps its
stimulus. With +seed=N
each driver runs its own xorshift32 generator, started from N x 7919 plus the
driver's offset (1 for the previous-field source, 2 for the next-field source,
3 for out_ready). A seed then gives the same stimulus in every simulator, and
it is not affected by +verilator+seed or by a reseed of $urandom. Note that
+seed=1 is not the default stimulus.

The earlier bench seeded $urandom from +seed alone. That seed did reach the
stimulus in both Verilator 5.046 and the project simulator: run stalls at
seeds 1 and 2 gave different signatures in each, but different ones in the
two simulators. The own generator was added so that a seed names one
stimulus in every simulator and in sign-off's gate-level runs, which reseed
$urandom.

Every run ends with a line of three CRC-32 values (polynomial 0xEDB88320,
start value 0xFFFFFFFF), one bit a step: the gap decisions of the
previous-field source, those of the next-field source, and out_ready at
every falling clk edge.

.. code-block:: text

   stimulus signature: previous 8f4286e8, next 63fd380f, out_ready d25d0e53

make bench-seeds builds the bench in Verilator, runs stalls at seeds 1 and 2,
and fails when either run fails or the two signatures are equal. From a clean
build folder it took 96 s with bench-seeds-bad, on four threads. make
bench-seeds-bad runs seed 1 twice and passes only when that comparison fails.
make bench-seeds-sim repeats bench-seeds in the project simulator. The
signatures measured on the working tree of 2026-12-20 are listed below.

.. table:: Stimulus signatures of run stalls

   ==========  ==========  ===========================================
   Simulator   Plusargs    previous, next, out_ready
   ==========  ==========  ===========================================
   Verilator   (none)      8471258b, 52aa21c4, 427f0154
   Verilator   +seed=1     835eb1b5, 9425d8ee, 87bf11e3
   Verilator   +seed=2     8f4286e8, 63fd380f, d25d0e53
   simulator   (none)      353be348, 52c90597, 25cc4e32
   simulator   +seed=1     835eb1b5, 9425d8ee, 87bf11e3
   simulator   +seed=2     8f4286e8, 63fd380f, d25d0e53
   ==========  ==========  ===========================================

The default stimulus was compared with that of the bench before the seed
change, with the same signature lines added to a copy of the old bench. All
twelve runs of that bench gave the same three signatures and the same cycle
counts in Verilator (+verilator+seed+1, as sign-off runs it), and the workload
run printed field_cycles 498741 in both. Run stalls also gave the same
signatures and cycles without +seed in the simulator, and the workload run the
same field_cycles. The first sign-off function run of section 5 printed the same
signatures for every run that kept its name, and field_cycles 498741.

4. Mutant survivors
===================

The sign-off function run before these changes left four mutants uncaught.
Each is answered in the table below, either by a run of the bench or by a
proof that it changes no output.

.. table:: Answers to the surviving mutants

   ======  =================================  ===============================  =====================================
   Number  Change                             Answer                           Result
   ======  =================================  ===============================  =====================================
   0       jtag_tap, line 59: bit 2 of the    proof, make formal-tap (bad      Equal after the case is resolved
           UPDATE_DR case item inverted, so   twin make formal-tap-bad)        into a mux tree: 83 of 83 points
           it also matches EXIT1_IR                                            proved. Not proved in the parallel
                                                                               form, where the next state in
                                                                               EXIT1_IR is undefined: a weakness
   9       pf_rmw, line 38: phase of bank 0   run resets, case reset_clear     Caught by run test=resets, in the
           never reset                        (section 4.1)                    mutated bench and in the second
                                                                               sign-off function run of section 5
   31      mbist, line 237: restart_q held    run mbist, exact hold of a       Caught by run test=mbist. The
           for one cycle only                 selection with no such port      simulator showed 1,037 cycles
                                                                               against 1,039
   97      mbist, line 138: port_q inverted   proof, make formal-mbist (bad    Proved equal (PDR, from a start of
           for every reader, its own hold     twin make formal-mbist-bad)      zeros, any inputs)
           path included
   ======  =================================  ===============================  =====================================

Mutant 0 makes two items of one case match state EXIT1_IR: the mutated
UPDATE_DR item and EXIT1_IR's own, which stands later in the case. Yosys
reads the case as a parallel selection ($pmux), in which two selected items
with different values leave the next state undefined, so no proof in that
form can pass and sign-off keeps listing it. The proof of make formal-tap
resolves the selection into a mux tree (pmuxtree), where the later item
wins, and in that form the TAP is unchanged (83 of 83 points). Note that a
first-match reading of the source, where the UPDATE_DR item stands first,
would change the TAP's path out of EXIT1_IR. Every IR scan passes through
EXIT1_IR and no run caught the mutant, so the simulated mutant evidently
takes EXIT1_IR's own item as well. The proof is
therefore complete only for the resolution that the mux tree makes, and the
mutant stays listed as a weakness.

Mutant 97 inverts port_q also in its own hold path, so the register toggles
in every cycle between the start of a test and the check of the selection.
The number of clk edges between them is fixed and odd, so the inverted read
gives back the port that was written, and the engine's outputs do not change.
Sign-off's own proof of the whole block left it undecided, so it may still be
listed there as a survivor.

4.1 Mutant 9
------------

Without its reset, the phase copy of bank 0 follows frame_phase + 1 while the
core is held in reset, so it is one phase ahead in the first cycle after the
release. That cycle issues the first write of the window clear, to word 0,
and bank 0 does not load it into its slot register. Word 0 of bank 0 then
keeps its old contents after every core reset and MBIST restart. The word
holds block 0 of row R = 0, the first block of the first field after the
reset. In the earlier cases the stale word never changed an output word in
Verilator, so no run caught the mutant.

Case reset_clear is the last case of run resets. Its first field is a
uniform pan of (128, 0) quarter-pel at phase 1 with err 0, which leaves a
candidate of that vector with err 0 in block (0, 0). The core is reset in the
middle of that field, before pass 3 has read row 0. The second field has the
same pan at phase 2 with errs from 10 to 60. An update of the same vector
merges with a stale candidate and keeps the lower err, so a missed clear
gives err 0 in the first output word where the model gives 10.

The bench was built in Verilator with the mutated netlist that sign-off
simulates, in which every mutant sits behind a select. Run test=resets
passed with no mutant selected and failed with mutant 9 at the first word
after the reset, as shown below. It failed the same way with the memories
started at random values (+verilator+rand+reset+2).

.. code-block:: text

   OUT: expect.hex word 192, field 1 word 0 is 0x10000005 (vx 128, vy 0, err 0, label 10, sof 1)
   at 237484.407 ns, expected 0x10000055 (vx 128, vy 0, err 10, label 10, sof 1)

In the four-state simulator a copy of pf_rmw without bank 0's phase reset
already fails in case core_reset, because word 0 of bank 0 is then never
cleared after power-up and its unknown value reaches the output. Sign-off
runs the bench in two states, where the memories start at all ones, and such
a word loses every err compare. Run resets takes 31,089 clk cycles with the
new case, against 24,393 before.

4.2 Saturation compare
----------------------

The saturation of release 1.4 rests on one compare for each counter
(count_err_q != 8'hFF, and the same for phase_err_q and flag_err_q, in
apb_regs). Sign-off's mutant draw does not reach it. In the function run
eco1-function of release 1.4, three of the 54 mutants in the report
lie in apb_regs (the reset of flag_err_q, a bit of send_threshold_q and the
slverr condition), and none on the three compares. Neither the design nor the
sign-off command may change for this, so make own-mutants stands in for the
draw on the compare.

The check copies rtl/ under build/mutants once for each mutant and changes
one line of the file that its list names (apb_regs here) by a sed edit, taken
from the list in tests/mutants/saturation.txt. It then runs the list's bench
case (saturate) on the copy in the project simulator, with the bench's models
and period, four runs at a time on one thread each. The
unmutated copy runs first and must pass. An edit that does not change exactly
one line, and a run that ends without the bench's verdict line (a compile
error, a crash or the 300 s time-out), fail the check. Every mutant must make
the bench fail, and the check then ends on OWN_MUTANTS PASS saturation: 12 of 12
killed. These mutants are not counted in sign-off's mutant figures.

The twelve mutants and the first failing read of each are listed
below. The errors column gives the count, phase and flag events at the read.

.. table:: Mutants of the saturation compare, make own-mutants

   =================  ========================  ==============  ============  ============
   Mutant             Compare after the edit    Errors at read  Read          Expected
   =================  ========================  ==============  ============  ============
   count_removed      1'b1                      259, 304, 340   0x00ffff03    0x00ffffff
   phase_removed      1'b1                      176, 259, 299   0x00ff03b0    0x00ffffb0
   flag_removed       1'b1                      106, 153, 259   0x0003996a    0x00ff996a
   count_inverted     count_err_q == 8'hFF      2, 0, 0         0x00000000    0x00000002
   phase_inverted     phase_err_q == 8'hFF      104, 150, 254   0x00fe0068    0x00fe9668
   flag_inverted      flag_err_q == 8'hFF       104, 150, 254   0x00009668    0x00fe9668
   count_limit_254    count_err_q != 8'hFE      255, 302, 338   0x00fffffe    0x00ffffff
   phase_limit_254    phase_err_q != 8'hFE      172, 255, 297   0x00fffeac    0x00ffffac
   flag_limit_254     flag_err_q != 8'hFE       104, 150, 255   0x00fe9668    0x00ff9668
   count_limit_bit_7  count_err_q != 8'h7F      172, 254, 297   0x00fffe7f    0x00fffeac
   phase_limit_bit_4  phase_err_q != 8'hEF      172, 254, 297   0x00ffefac    0x00fffeac
   flag_limit_bit_1   flag_err_q != 8'hFD       104, 150, 254   0x00fd9668    0x00fe9668
   =================  ========================  ==============  ============  ============

make own-mutants-bad runs the check on the list tests/mutants/saturation_bad.txt,
with two edits that it must reject: one that matches no line, and the limit
written as 8'd255, which changes nothing and survives. It passes only when
the check fails with the outcomes that the list's @expect lines give.

4.3 Own mutants of release 2.0
------------------------------

The logic that release 2.0 added for power (the PF write skip, the clock gate
enables) changes the ports' behaviour only where it is wrong, and the
sign-off command's draw of about fifty mutants seldom lands on it. Each
change therefore has its own list of mutants in tests/mutants, run by make
own-mutants in the same way as the saturation list. Every list must end with
every mutant killed. Mutants that only turn a saving off (a gate forced open,
a skip never taken) change no port behaviour and cannot be killed by any
bench case, so they are not listed; the lists say so where it applies. The
lists and their outcome on the release 2.0 RTL are given below.

.. table:: Own mutant lists, make own-mutants

   ====================  ===================  ========  =======  ======
   List                  File                 Case      Mutants  Killed
   ====================  ===================  ========  =======  ======
   saturation            rtl/apb_regs.sv      saturate  12       12
   pf_suppress           rtl/pf_rmw.sv        workload  15       15
   vote_gates            rtl/vote_array.sv    stalls    15       15
   vote_reads            rtl/vote_window.sv   edges     11       11
   pf_window_gates       rtl/pf_window.sv     edges     7        7
   gates_mbist           rtl/mbist.sv         mbist     5        5
   gates_me_input        rtl/me_input.sv      errors    4        4
   gates_apb_settings    rtl/apb_regs.sv      apb       4        4
   gates_apb_counters    rtl/apb_regs.sv      errors    4        4
   ====================  ===================  ========  =======  ======

The 77 runs take 4 minutes 24 s at four at once on a shared machine. Two
limits were found while writing the lists. The projector limit lifted at the
start of a period instead of its end (pf_window_gates, limit_on_take)
survives the fields, motion and workload cases and is killed only by edges,
so the rule of specification section 8.3 rests on one case. Removing the
presetn term from the APB size gate survives in the project simulator, which
starts from unknown values and sees a falling reset edge, and is killed only
by the two-state bench of the sign-off command, so it is not an own mutant.

4.4 Mutant 21
-------------

The sign-off runs of releases 2.1 and 2.2 (signoff-5 to signoff-8) left one of the
30 mutants uncaught, number 21: the reset of run_width removed from the
period registers of vote_array (line 173). run_width holds W of the period
that the vote array took last. The mutant keeps that width through a core
reset, and in sign-off's runs it starts at all ones, where the design holds
0 until the first period is taken.

The reset value cannot be seen at the ports. The period registers are
clocked only when a period offer is taken (or while scan_en is high), and
after rst_n or an MBIST restart the sequencer is in IDLE with period_done
low, so the edge that leaves IDLE also loads the new width. The reads of
run_width are listed below, and each of them falls after that load.

.. table:: Reads of run_width and row_width

   ====================  ==============================  ==========================================
   Reader                Read                            Active
   ====================  ==============================  ==========================================
   vote_array            column == run_width - 1         state RUN
   vote_window           width register of each pass     run_start (state START)
   output_stage          row_width into a queue entry    row_push (period_done), and every clock
                                                         while scan_en is high
   ====================  ==============================  ==========================================

A queue entry is used only while it is in the queue, and it enters the queue
only by a push. An entry that scan_en loads with a stale width in or after
a reset has its last flag clear and is rewritten by the next push before it
is read. This agrees with the specification (section 11.2): after rst_n the
field in progress is lost and not sent, and the next field starts at R = 0
with periods taken afresh, so no reset value of run_width is specified that
a test could observe. No bench run can catch the mutant, and none was added.
A copy of the RTL without the reset line passed all twelve runs, started
from all ones as sign-off starts them and from zeros.

``make formal-vote-width`` proves the mutant equal at the ports instead.
The vote array is held once, beside a copy of run_width on the same gated
clock and data without a reset, which is the mutant's register, and its rows
feed two output stages, one on each width. From a start of zeros, with every
input free (rst_n and scan_en included), k-induction of depth 8 shows that
the two widths are equal whenever the sequencer is out of IDLE, which covers
the first two reads above, and that the two output stages give equal outputs
in every cycle. The induction rests on lemmas that the same run proves: while
the widths differ no row has been pushed since the reset and row_push and
row_last are low, and the two output stages hold equal registers except for
the widths of entries outside the queue. ``make formal-vote-width-bad``
also asks for equal widths in IDLE after the reset, in functional mode, and
fails as it must: a period of width 128 is taken at the edge where rst_n
falls, and after the release run_width reads 0 while the copy holds 128.

The proof names registers of output_stage and must follow changes to it.
Sign-off's own proof of the whole block does not decide the mutant within
its time, so it is still listed there as a survivor.

5. Runs of record
=================

The figures in this document come from the runs below.

.. table:: Runs of record

   ======================================  ==================================================================
   Run                                     Result
   ======================================  ==================================================================
   sign-off function run on the bench of   design, bench, coverage and mutants pass. Bench: 11 runs,
   commit d878b51                          17.3 s of simulation on a shared machine, field_cycles
                                           498741. Coverage: 99.38 % of lines and 99.43 % of branches.
                                           Mutants: 28 of 30 and 19 of 20 caught, survivors 0, 9
                                           and 97
   sign-off function run on the bench of   design, bench, coverage and mutants pass. Bench: 11 runs,
   commit ab8ce6d, with case reset_clear   18.6 s of simulation on a shared machine, field_cycles
                                           498741. Coverage: 99.38 % of lines and 99.43 % of branches.
                                           Mutants: 29 of 30 and 19 of 20 caught, mutant 9 by
                                           test=resets, survivors 0 and 97. The workload run kept its
                                           stimulus signature, and run resets took 31,089 clk cycles
   eco1-function, trial: sign-off          design, bench, coverage and mutants pass. Bench: 12 runs,
   function run on the patched copy of     17.4 s of simulation on a shared machine, field_cycles
   release 1.4                             498741, and run saturate 193,897 clk cycles. Both stalls runs
                                           kept the signatures of section 3. Coverage: 99.38 % of lines
                                           and 99.43 % of branches. Mutants: 29 of 30 and 19 of 20
                                           caught, survivors 0 and 97, none on the saturation compare
   make eco1-mutants, eco1-mutants-bad,    the unmutated copy passes and 12 of 12 mutants are killed,
   trial of release 1.4                    in 64 s on four threads of a shared machine. The bad twin
                                           fails as it must, in 31 s
   make own-mutants, own-mutants-bad on    the same 12 of 12 killed, with the same first failing reads,
   the folded RTL, the base of release     on rtl/ with the saturating counters folded in; the bad list
   2.0                                     fails as it must
   make formal-tap, formal-tap-bad,        proofs pass, bad twins fail as they must
   formal-mbist, formal-mbist-bad
   make formal-vote-width,                 the proof passes by k-induction in 2 s, and the bad twin fails
   formal-vote-width-bad                   at step 2 as it must
   bench, twelve runs, on a copy of the    all twelve pass from all ones (+verilator+rand+reset+1) and
   RTL without run_width's reset           from zeros, as they do on rtl/
   make bench-seeds, bench-seeds-bad,      signatures as in section 3
   bench-seeds-sim
   ======================================  ==================================================================

Sign-off's gate-level runs of the bench (gatesim, every run on the
synthesis netlist and the routed netlist) passed 22 of 22 items on both
benches, on the layout of run signoff-2. Run release-1 repeats the sign-off
checks of this document on its own build, and CI runs the seed check, the
three proofs, and own-mutants with its bad twin on every landing.
