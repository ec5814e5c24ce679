.. ===========================================================================
.. test.rst : scan chains, shift procedure and test access
.. ===========================================================================

=================================
Myrtle-VFI test description
=================================

1. Scan design
==============

Every functional flip-flop of Myrtle-VFI is a scan flip-flop, and the spare
flip-flops (section 5.1) stay outside the chains. After the floorplan each
flip-flop is replaced by its scan twin of the same drive, with its scan enable
(SCE) on the scan_en port, and after the first global placement the flip-flops
are stitched into eight chains in the order of their placement. The clock
gates are sg13g2_slgcp_1 cells whose test enable is scan_en, so every gated
register is clocked while shifting. In test_mode the clock muxes put tck on
the core and APB clock trees, and tck is the only clock of the scan modes.

The scan twins are listed below.

.. table:: Scan replacement

   ================  ==================  ===================================
   Flip-flop         Scan twin           Pins added
   ================  ==================  ===================================
   sg13g2_dfrbp_1    sg13g2_sdfrbp_1     SCD (scan data), SCE (scan enable)
   sg13g2_dfrbp_2    sg13g2_sdfrbp_2     SCD, SCE
   sg13g2_dfrbpq_1   sg13g2_sdfrbpq_1    SCD, SCE
   sg13g2_dfrbpq_2   sg13g2_sdfrbpq_2    SCD, SCE
   ================  ==================  ===================================

2. Scan ports
=============

All scan ports stand on the north edge. Their levels while shifting are given
in the table below.

.. table:: Ports in the scan modes

   ===============  =====  ======================================================
   Port             Dir    Scan modes
   ===============  =====  ======================================================
   test_mode        in     1, static for the whole test
   scan_en          in     1 to shift, 0 for the capture cycle
   tck              in     the shift and capture clock, 50 ns period
   scan_in[7:0]     in     chain k takes its data from scan_in[k]
   scan_out[7:0]    out    chain k ends on scan_out[k], 0 outside test_mode
   rst_n            in     1 (inactive) while shifting and capturing
   presetn          in     1 (inactive) while shifting and capturing
   jtag_trst_n      in     1 (inactive) while shifting and capturing
   clk, pclk        in     held at 0
   ===============  =====  ======================================================

scan_in and scan_en are timed as tck inputs that arrive up to 20 ns after the
rising edge. scan_out[k] is valid 30 ns after each rising edge and holds until
the next one.

Each scan_out[k] is driven through an sg13g2_and2_1 and an sg13g2_buf_2
placed beside its port, with the chain end and test_mode on the inputs of the
gate. Most chains end on registers without reset, so the gate holds scan_out
at 0 in the functional, MBIST and JTAG modes, where it would otherwise be
unknown after reset and follow functional data. In the scan modes scan_out[k]
is the chain end.

3. Chains
=========

The chains are cut from one path through all flip-flops, which is ordered so
that neighbours in a chain stand close together. The path crosses between
clock domains as seldom as it can and is cut where it changes domain or makes
its longest hops, within a length spread of 1%. The order is written by the
stitch step to ``scan_chains.tsv`` in the flow's reports, one line for each
element with its chain, position from scan_in, kind, clock domain, edge,
instance name and placed centre. The clock tree stage then moves the output
port registers beside their pins, so a stitch to or from one of them can run
further than 200 um; it gets repeaters (sg13g2_buf_2) evenly spaced on the
way, and the stage writes the chain file of its layout and every later one,
with those repeaters and the registers' new centres, to
``scan_chains_cts.tsv`` beside the stitch step's. The routed checks read
that file and the placed layout's check the stitch step's. ``make
tester-patterns`` copies the routed one, with a header line, to
``patterns/scan_chains.tsv``, which is the chain order of the hand-off.

The chains of the routed layout are given below. A stage is one rising tck
edge, and the longest chain sets the number of shift cycles. The order
follows from the placement and a fixed count of search steps, so a build of
one commit always gives the same chains, and any change to the placement
moves them. The table is generated from the chain file and the routed DEF by
``make doc-tables``, which fails if an element of the chain file is missing
from the layout.

.. include:: generated/scan_chains.rst

The spread is counted as (longest - shortest) / longest against the
specification's 2%, and the longest hop between chain neighbours stays under
the specification's 200 um (147 um in the placed layout of the first
stitch).

A cluster of flip-flops that stands more than 200 um from every other
flip-flop cannot be stitched within the limit by any order. The stitch step
then carries the hop on repeaters (sg13g2_buf_2) set on free row sites along
the shortest way round the macros, each stitch net under 160 um, and puts the
cluster at the start of a chain so that only one hop needs them. This has
happened to the TAP's instruction and state registers when the placer put them
in the north strip above PF7, 250 um from the rest of the TAP, and five
repeaters took the hop round the east end of PF7. The placement above needs
none.

4. Clock domains and lockup latches
===================================

Each flip-flop's domain is its functional clock, found by tracing its clock
pin back through buffers, inverters, clock gates and the functional input of
the clock muxes. The domains are listed below.

.. table:: Clock domains

   ==========  ============================  ===========  ===================
   Domain      Clock path in test_mode       Flip-flops   Edge
   ==========  ============================  ===========  ===================
   clk         tck through u_clk_mux_core    5,752        rising
   pclk        tck through u_clk_mux_apb     130          rising
   tck         tck directly                  44           rising
   tck         tck through an inverter       11           falling (TDO,
                                                          instruction and
                                                          MBIST_CTRL)
   ==========  ============================  ===========  ===================

Where a chain passes from one rising-edge domain to another, a lockup latch
(sg13g2_dllrq_1, RESET_B tied high by its own sg13g2_tiehi) is placed beside
the last flip-flop of the first domain. Its GATE_N pin is on that flip-flop's
clock, so the latch is open while that clock is low and holds the bit through
the high phase. The next domain's first flip-flop therefore samples the bit
half a cycle after it was launched, and a skew between the two clock trees of
up to half a period cannot break the shift.

Falling-edge flip-flops end their chain and need no latch before them, because
a rising-edge launch and a falling-edge capture already leave half a period
for hold. They follow the rising-edge flip-flops of their own clock, so that
outside the scan modes their scan inputs change only on tck's rising edge,
half a period from their own. The first falling-edge flip-flop takes the bit
that the flip-flop before it took on the same cycle, so it adds no shift
cycle, and each further one adds one.

5. Shift and capture
====================

A scan test runs in the steps below.

1. Stop clk and pclk at 0, and assert rst_n, presetn and jtag_trst_n.
2. Set test_mode to 1, then release the three resets. In test_mode each reset
   wrapper passes its reset port straight to its registers, past the
   synchroniser and the MBIST restart, so the resets stay inactive as long as
   the ports are held high.
3. Set scan_en to 1 and apply L tck cycles, where L is the stage count of the
   longest chain (section 3). The tester drives scan_in[k] after each rising
   edge and samples scan_out[k] before the next rising edge. A chain of n
   stages keeps the last n bits driven on its scan_in, so the load of a
   shorter chain is padded at the start with L - n bits, and its unload is
   complete after n cycles.
4. Set scan_en to 0 and apply one capture cycle on tck.
5. Unload and load the next pattern as in step 3.
6. To leave test_mode, assert rst_n, presetn and jtag_trst_n, set test_mode to
   0, and only then start clk and pclk and release the resets.

Leaving test_mode with a reset released would switch a register tree from tck
to its functional clock in mid-cycle and hand the reset wrappers a reset that
the synchronisers have not seen.

5.1 ATPG of the logic
---------------------

No stuck-at pattern set and no fault-coverage figure are delivered for the
standard-cell logic. The scan patterns of the hand-off are the chain flush
and the macro test (section 11), and the only stuck-at faults they count lie
on the macro pins (section 9.3). The chip team generates the logic patterns
by ATPG on the routed netlist, from the inputs listed below.

.. table:: Inputs to ATPG

   ==============  ============================================================
   Input           Source
   ==============  ============================================================
   netlist         routed netlist of the hand-off views (Myrtle-VFI
                   integration notes, section 1), with the kit's cell models
   chain order     patterns/scan_chains.tsv, one line an element with its
                   chain, position from scan_in, kind, domain and edge
                   (section 3)
   lockup latches  elements of kind lockup, sg13g2_dllrq_1 cells open while
                   the clock of the flip-flop before them is low (section 4)
   test setup      port levels of section 2, steps 1 to 5 of section 5
   ==============  ============================================================

In the test setup test_mode is held at 1, clk and pclk at 0, and rst_n,
presetn and jtag_trst_n at 1, so the reset wrappers pass inactive resets
straight to the registers. tck is the shift and capture clock, and scan_en
is 1 while shifting and 0 for the capture cycle. While scan_en is high the
clock gates pass tck to every gated register, and every macro enable is
gated low (Myrtle-VFI block specification, section 12.1), so shifting never
reads or writes a macro. The falling-edge TAP registers end one chain, and
the first of them adds no shift cycle. Patterns for the tester take the timing set of
section 11.1.

The spare cells that release 1.1 adds (instances spare_*) are not in the
chains. Every spare input is tied low by a tie cell of its own group and
every spare output is unconnected, so no pattern can observe a spare. The
spare flip-flops (spare_<g>_flop_<k>, sg13g2_sdfrbpq_1) are scan flip-flops
outside every chain, and the ATPG model must either leave them out or keep
them with their inputs tied, never as scan cells. Faults on the spares are
untestable and are best left out of the fault list.

Release 1.4 took 24 spare gates of four groups into the counters'
next-state logic (the metal fix eco1). Releases 2.0 to 2.2 are new layouts
with the saturating counters in their RTL and every spare free again, so
ATPG must read the routed netlist of release 2.2 with its own chain file
(patterns/scan_chains.tsv). Patterns of earlier releases must not be reused:
the chains, their order and the logic differ, and the clock gates of release
2.0 open under scan_en in shift, so the gated registers shift like the
others.

6. Synchronisers
================

The first stage of a synchroniser (the stage1_q register of every sync_bit
and reset_sync instance) never ends a chain and is never followed by a lockup
latch, so in the functional modes its output reaches only the second stage and
the scan multiplexer that scan_en holds closed.

7. TAP and MBIST
================

The TAP and the MBIST registers are specified in the Myrtle-VFI interface
description, section 4. They are restated here in the form the tester uses,
and the interface description governs where the two differ. The TAP's own
registers are scanned like every other flip-flop. The falling-edge TDO,
instruction and MBIST_CTRL registers end one chain, so in shift mode jtag_tdo
follows one of that chain's last stages.

7.1 Instructions
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Data and
instructions shift least significant bit first. jtag_tdo changes on the
falling edge of tck and is 0 outside Shift-IR and Shift-DR. The instruction
register captures 0101, takes a new instruction at the falling edge of tck in
Update-IR and IDCODE at the falling edge in Test-Logic-Reset, and resets to
IDCODE. The instructions are listed below.

.. table:: TAP instructions

   ======  =============  =============  =======  ==========================================
   Code    Instruction    Data register  DR bits  Function
   ======  =============  =============  =======  ==========================================
   0001    IDCODE         IDCODE         32       reads 0x05646001
   1000    MBIST_CTRL     MBIST_CTRL     8        reads and writes the MBIST control register
   1001    MBIST_STATUS   MBIST_STATUS   16       reads the MBIST result, writes are ignored
   1111    BYPASS         BYPASS         1        bypass, also selected by every other code
   ======  =============  =============  =======  ==========================================

7.2 MBIST registers
-------------------

MBIST_CTRL is written at the falling edge of tck in Update-DR and captures
its own value on Capture-DR. Its fields are given below.

.. table:: MBIST_CTRL

   ======  =========  ===================================================
   Bits    Field      Meaning
   ======  =========  ===================================================
   [0]     run        rising starts a test, falling ends or aborts it
   [1]     port       0 port A, 1 port B (winner banks only)
   [5:2]   macro      macro number, table below
   [7:6]   -          write 0
   ======  =========  ===================================================

The macro and port are taken when run rises and ignored until run falls. A
selection with no such port (macro 14 or 15, or port B of a PF bank) tests
nothing and ends with done and fail set and the address field 0. The macro numbers are given below.

.. table:: Macro numbers

   ======  =======  ==========  ======  =======  ==========
   Number  Bank     BIST ports  Number  Bank     BIST ports
   ======  =======  ==========  ======  =======  ==========
   0..7    PF0..7   A           10      WB2_0    A, B
   8       WB1_0    A, B        11      WB2_1    A, B
   9       WB1_1    A, B        12      WB3_0    A, B
   -       -        -           13      WB3_1    A, B
   ======  =======  ==========  ======  =======  ==========

MBIST_STATUS is captured on Capture-DR. Its fields are given below.

.. table:: MBIST_STATUS

   =======  ==========  ======================================================
   Bits     Field       Meaning
   =======  ==========  ======================================================
   [0]      done        the last test ran to its end
   [1]      fail        the last test found a mismatch (valid with done)
   [2]      busy        a test holds the core
   [11:3]   address     first failing address (valid with fail)
   [15:12]  macro       macro number of the last test
   =======  ==========  ======================================================

done and fail are cleared when run rises. A passing test therefore reads
back as the macro number in bits [15:12] and 001 in bits [2:0], with the
address field at 0 (0x3001 for PF3, 0xB001 for WB2_1).

8. Checks
=========

Two checks hold the layout to this description. The chain check reads the
chain file and the layout's DEF, traces the stitched nets and the clock pins
again, and tests the rules below. It fails on the small bad case kept beside
the small good one in the project's scan test cases, and on a copy of the good
case whose chains reach scan_out without the gate.

.. table:: Chain check

   ==============  ============================================================
   Item            Rule
   ==============  ============================================================
   chains          exactly eight chains
   balance         (longest - shortest) / longest at most 2%
   coverage        every scan flip-flop in exactly one chain, no plain flip-flop,
                   spare flip-flops (spare_*) in no chain and listed apart
   connections     scan_in[k], each element and scan_out[k] joined in order,
                   through buffers only, and the chain end reaching
                   scan_out[k] through an AND gate whose other input is
                   test_mode
   stitch_length   every hop between chain elements under 200 um, from cell
                   centre to cell centre
   lockups         a latch at every change of rising-edge domain and nowhere
                   else, on the clock of the flip-flop before it, and
                   falling-edge flip-flops only at the end
   chain_ends      no synchroniser first stage at the end of a chain or before
                   a lockup latch
   ==============  ============================================================

The scan shift bench simulates the layout's netlist in four states from an
unknown start, with test_mode and scan_en at 1, the resets inactive and tck
as the only clock. It shifts alternating bits, then a walking one, each 16
cycles longer than the longest chain, and then ten loads that give every element the bits of its
own stage number. It compares scan_out with the driven bits after the
chain's stage count on every cycle, every element with its expected bit at
the end of each load, and every lockup latch and falling-edge flip-flop in
the high phase, where it must still hold the bit from before the rising
edge. It prints a PASS or FAIL line for each chain. The same run with two
elements of one chain exchanged in its tables fails on that chain. Its shift
cycle is longer than the 50 ns tck period of the scan modes, which has no
effect at zero delay; shift timing is left to sign-off's scan_shift mode
and to the timed run of the chain flush file (section 14).

The results are given below. The rows of the routed layout come from run
signoff-2 (commit 72cd7d1), and the bad cases from ``make ci`` on the same
commit.

.. table:: Results on the routed layout

   ===========================================  ======================================
   Check                                        Result
   ===========================================  ======================================
   chain check, routed DEF                      7 passed, 0 failed
   chain check, bad case                        0 passed, 7 failed, as required
   chain check, case without the output gates   connections failed, as required
   scan shift, routed netlist                   8 passed, 0 failed
   scan shift, chain 3 positions 100 and 300    7 passed, 1 failed, as required
   exchanged
   ===========================================  ======================================

9. Macro test through the functional pins
=========================================

MBIST reaches each macro through its BIST pins, so a fault on a functional
pin, or in the logic that drives it, passes MBIST. The macro test writes and
reads the 14 macros through their functional pins with scan patterns. While
scan_en is high every macro enable is held low (Myrtle-VFI block
specification, section 12.1), so a macro keeps its words and its DOUT from
one pattern to the next.

9.1 Patterns
------------

A pattern is one scan load, one capture pulse of tck with scan_en low, and
an unload that overlaps the next load, in the procedure of section 5. At the
capture pulse each of the 20 macro ports writes one word, reads one word or
stays idle. Every pin value comes from the loaded registers through the
functional logic, with BIST_EN low on every port. A read word stands on DOUT
after the pulse and is taken into the port's capture register (rd_data in
sram_pf, rd_data_b in sram_wb) at the capture pulse of the next pattern, so
that pattern's load also sets the enable of the register's clock gate. The
unload then carries the word out through the chains. Every unload bit other
than those capture registers is masked, and the registers that do not drive
a macro pin are loaded with 0.

The ports run in step, all PF banks with one program and all WB banks with
another. The 20 test addresses of each program are a walking one (0 and
2^k) and a walking zero (the highest address and that address with bit k
cleared), so every address bit is driven both ways and each bit k has a pair
(A, A xor 2^k) written with different words and read back. WB addresses are
240 x half + x with x at most 255, so their walking zero starts from 495, and
bit 4, whose partner 511 cannot be reached, takes the pair (463, 479). Each
program writes two checkerboard words and then words from a 64-bit
xorshift, seeded differently for each PF bank and for each WB side. PF
words have bits 63 and 62 at 0 and WB words have bit 0 at 0, because the
function ties those DIN bits. From release 2.0 a PF bank writes a word only
when its update changes it, so some words cannot be written at all. A word
that the logic in front of its port cannot give is replaced by the next word
of the same stream (section 9.2).

The PF program is given below. PF banks are idle from pattern 43 on, with
their capture registers still enabled.

.. table:: PF program

   ========  ==================================================================
   Patterns  Operation of each PF bank
   ========  ==================================================================
   0..19     write the 20 test addresses
   20..39    read the 20 test addresses, with the complement of the stored
             word on DIN
   40        write address 0 with the complement of its word
   41        read address 0
   42..86    idle
   ========  ==================================================================

The WB program is given below. Side 0 and side 1 are the two banks of each
pass (u_ram_0 and u_ram_1). Port A pins are shared by the three passes, so
the banks of one side take the same address and word at once. The output
stage reads one side at a time, and every pass follows it.

.. table:: WB program

   ========  ==============================================  =========================================
   Patterns  Port A                                          Port B
   ========  ==============================================  =========================================
   0..19     side 1 writes the 20 test addresses             idle
   20..39    side 0 writes the 20 test addresses             idle
   40..59    idle                                            side 0 reads the 20 test addresses
   60..79    idle                                            side 1 reads the 20 test addresses
   80        side 1 writes address 0 with a new word         idle, address 2 on both sides
   81        side 0 writes address 1 with a new word         idle, address 2 on both sides
   82..85    idle                                            side 0 reads 0 and 1, then side 1 reads
                                                             0 and 1
   86        idle                                            idle
   ========  ==============================================  =========================================

Side 1 is written before side 0, and the idle read ports of patterns 80 and
81 address a word other than the one on DOUT. Both orders aimed at a MEN
stuck at 1 in release 1.4. From release 2.0 every port holds WEN and REN low
while MEN is low, so that fault is untestable (section 9.4), and the orders
are kept so that the program does not depend on that rule. A PF read drives the complement of the stored word on DIN, so a WEN stuck at
1 turns the read into a write-through. The capture after the PF write of
pattern 40 expects DOUT unchanged, which a REN stuck at 1 breaks. Patterns
40, 80 and 81 also write a second word to an address already read, so a
port that never writes is seen whatever the macro held at power-up.

The test takes 87 patterns on the routed layout. Each load takes as many
tck cycles as the longest chain (746) and one capture cycle, and a last
unload follows, so the test takes 87 x 747 + 746 = 65,735 tck cycles, or
3.29 ms at 50 ns.

9.2 Justification
-----------------

The register values of each pattern are found by SAT on the routed netlist
itself. The logic in front of the macro pins is cut out of the netlist at
the register outputs, which are left free, and its cells take their
functions from the kit's Liberty. test_mode is 1, scan_en is 0, and the
resets and other inputs stand at the tester's levels. The problem sets
BIST_EN to 0 on all 20 ports, the capture clock gate enable to 1 on every
port that has a functional capture, and MEN, WEN, REN, ADDR and DIN to the
operation. One problem covers all 20 ports of a pattern. Each model is then
evaluated again through the Liberty functions and must give the same pin
values. When a pattern has no model, each of its writes is solved alone on
its own port's cone, once with its word and once with DIN free. A word
without a model, while the same write of any word has one, cannot be written
by any load, because every register is free. It is replaced by the next word
of its stream, and the patterns are solved again, for at most 10 rounds. A
write without a model for any word, or a problem that runs past 60 s, stops
the generator and names the port that cannot be set alone. The replaced
words are listed in the summary.

The load bits follow from the chain file. The stage of each register is
counted from scan_in as in section 3, and the inversion on every hop is
traced through the netlist from scan_in to scan_out, so a stitch through an
inverter is loaded and compared correctly. The generator fails if the
netlist's scan connections differ from the chain file.

9.3 Coverage
------------

The fault model is a stuck-at 0 and a stuck-at 1 on every bit of MEN, WEN,
REN, ADDR, DIN and DOUT of every port, 4,064 faults in all. Each fault is
simulated over the capture pulses with the kit model's behaviour (write,
write-through when REN is high with WEN, read, and DOUT held otherwise) on
the pin values of the SAT models, with the power-up contents and DOUT
unknown. A fault is detected when a checked bit differs from its expected
value, or when one unknown power-up bit is seen where both 0 and 1 are
expected. A fault that is not detected must be shown untestable by a SAT
proof on the netlist, or the generator fails.

The coverage by port type is given below.

.. table:: Stuck-at faults on the macro pins

   =================  ======  ========  ==========  ==============
   Ports              Faults  Detected  Untestable  Checked bits
   =================  ======  ========  ==========  ==============
   PF port A (8)      280     275       5           4,224
   WB port A (6)      152     83        69          832 or 1,472
   WB port B (6)      152     84        68          832 or 1,472
   all 20 ports       4,064   3,202     862         40,704
   =================  ======  ========  ==========  ==============

Every word written through a WB port A is read through port B of the same
macro, so the bits checked for a WB macro serve both its ports. Side 0 has
more checked bits because its DOUT is known, and compared, while side 1 is
read.

9.4 Untestable faults
---------------------

The faults that the function cannot show are listed below, each with the
SAT proof that shows it. None of them changes the kit model's behaviour in
functional operation. The DOUT faults also lie on the BIST read path, which
MBIST tests.

.. table:: Untestable faults

   =====================  =========  ==========================================================
   Pins                   Stuck at   Reason
   =====================  =========  ==========================================================
   PF DIN[63:62]          0          tied to 0, the word holds two 31-bit slots
   PF DOUT[63:62]         0          the function never stores a 1 in these bits
   PF MEN                 1          WEN and REN are 0 whenever MEN is 0
   WB A DIN[0]            0          tied to 0 (bit 0 of the winner word)
   WB A MEN               1          WEN and REN are 0 whenever MEN is 0
   WB A WEN               1          WEN is 1 whenever MEN is 1, and MEN low masks it
   WB A REN               0          tied to 0
   WB A REN               1          a write-through only changes DOUT, which is not captured
   WB A DOUT[31:0]        0 and 1    captured only with BIST_EN high
   WB B DIN[31:0]         0          tied to 0
   WB B DIN[31:0]         1          port B never writes (WEN tied to 0)
   WB B MEN               1          WEN and REN are 0 whenever MEN is 0
   WB B WEN               0          tied to 0
   WB B REN               1          REN is 1 whenever MEN is 1, and MEN low masks it
   WB B DOUT[0]           0          the function never stores a 1 in bit 0
   =====================  =========  ==========================================================

9.5 Limits
----------

The fault model acts at the capture pulses only. A MEN stuck at 1 also acts
while the chains shift, when the macro sees the shifting registers on its
pins. Every port holds WEN and REN low at the macro while MEN is low, so such
a fault makes no access in shift or in capture, and it is counted as
untestable. The simulation has zero delay, and the
capture pulse is timed by sign-off in the scan_capture mode and by the timed
runs of the macro test file (section 14). The address
sets catch a short between two address bits as well as a stuck bit, but no
bridging fault is counted in the coverage.

9.6 Checks and results
----------------------

``make macro-test`` generates the patterns from the routed netlist and the
chain file, and simulates the routed netlist with Liberty cell models and
the kit's behavioural SRAM models in their functional form. The bench prints
one line for each macro port and a final verdict, and fails on any
mismatch, on a port with no checked bit, or on a check that was not reached.
``make macro-test-bad`` runs the same patterns on a copy of the netlist in
which A_ADDR[4] of PF3 is tied low. It passes only when that port fails with
exactly the number of bits that the fault simulation predicts and every
other port passes.

The results are given below.

.. table:: Results on the routed layout (run signoff-2, commit 72cd7d1)

   ============================================  ==================================================
   Check                                         Result
   ============================================  ==================================================
   generation                                    87 patterns, 40,704 checked bits, 3,214 faults
                                                 detected, 850 shown untestable, none uncovered
   macro test, routed netlist                    20 of 20 ports pass
   macro test, PF3 A_ADDR[4] tied low            PF3 port A fails on 63 of 4,224 bits, as the
                                                 fault simulation predicts, 19 ports pass
   ============================================  ==================================================

Generation takes about 85 s with four SAT runs in parallel, and each
simulation about 30 s.

10. MBIST run and read
======================

Each macro port is tested on its own, at core speed, with clk running at
118.8 MHz and pclk held at 0. test_mode and scan_en stay at 0. The tester
applies the TAP operations below, all from and back to Run-Test/Idle, and
tck runs at 50 ns throughout.

.. table:: TAP operations for one macro

   ====  ====================================  ==========  ======================================
   Step  Operation                             tck cycles  TDO compared
   ====  ====================================  ==========  ======================================
   1     rst_n, presetn and jtag_trst_n low    4           -
   2     resets released                       1           -
   3     TMS high for five cycles, then low    6           -
   4     Run-Test/Idle                         200         -
   5     IR scan, MBIST_CTRL (1000)            10          0101 captured
   6     DR scan of 8 bits, run set            13          last value written (0x00 after reset)
   7     IR scan, MBIST_STATUS (1001)          10          0101 captured
   8     Run-Test/Idle while March C- runs     1,095       -
   9     DR scan of 16 bits                    21          done 1, fail 0, busy 0, address 0,
                                                           macro number
   10    IR scan, MBIST_CTRL (1000)            10          0101 captured
   11    DR scan of 8 bits, run cleared        13          the value of step 6
   12    Run-Test/Idle                         4           -
   ====  ====================================  ==========  ======================================

An IR scan takes four cycles to reach Shift-IR (TMS 1, 1, 0, 0), four shift
cycles with TMS high on the last, and two cycles back to Run-Test/Idle. A DR
scan takes three cycles to reach Shift-DR, one cycle a bit and two back. The
MBIST_CTRL value of step 6 is {00, macro[3:0], port, 1}, so port A of PF3 is
written as 0x0D and port B of WB2_1 as 0x2F.

For a winner bank, steps 5 to 11 are applied for port A and then again for
port B. The port B start in step 6 then reads back the cleared port A value.
scan_out[7:0] is compared at 0 on every cycle, because the test_mode gate
holds it there outside the scan modes.

The wait of step 8 is a quarter longer than the 5,200 core cycles of a test
(interface description, section 4.2), which gives
1.25 x 5,200 / 118.8 MHz = 54.7 us, or 1,095 tck cycles. Step 4 covers the
1,024 core cycles (173 tck cycles) in which the core clears its window after
rst_n. The per-macro sequence takes the cycle counts below.

.. table:: MBIST sequence per macro

   ======  ============  =====  ==============  ==========  =========
   Macros  Banks         Ports  Status          tck cycles  Time
   ======  ============  =====  ==============  ==========  =========
   0..7    PF0..7        A      0x0001..0x7001  1,387       69.35 us
   8..13   WB1_0..WB3_1  A, B   0x8001..0xD001  2,559       127.95 us
   ======  ============  =====  ==============  ==========  =========

A fixed wait is used instead of polling, so every file has a known length.
In simulation of the routed netlist the status of PF3 was complete after a
wait of 862 tck cycles and not after 850 (shortened copies of the MBIST file
of macro 3, run by hand on the routed netlist of run signoff-2), so the wait of 1,095 cycles
leaves 27% against the simulated run.

11. Tester pattern files
========================

The tests of sections 5, 9 and 10 are delivered as cycle-based ASCII files,
one tester cycle a line, in the project's ``patterns`` folder. They are
generated by ``make tester-patterns`` with scripts/tester_patterns.py and
committed with ``make tester-patterns-update``. The generator is
deterministic, and the sign-off configuration lists every committed file as
rebuilt, so that the sign-off command compares it with a fresh build.

11.1 Format
-----------

A file starts with one comment line that names the generator and its
inputs, and a header of keyword lines. The keywords are listed below.

.. table:: Header keywords

   ========  ===================================================================
   Keyword   Content
   ========  ===================================================================
   FORMAT    vfi-cycle 1
   PATTERN   name of the file's test
   TIMESET   tester cycle period (50 ns)
   SIGNAL    one vector column, in column order: pin, direction and timing
   CLOCK     a free-running input and its frequency (clk at 118.8 MHz)
   HOLD      an input held at one level for the whole file
   IGNORE    an output that is never compared
   CYCLES    number of tester cycles, repeat counts expanded
   VECTORS   the vectors follow, up to a line END
   ========  ===================================================================

Lines that start with # are comments and mark the steps of the test. Every
vector line holds one character for each SIGNAL column, with spaces between
column groups that carry no meaning. A line that starts with R and a count
(R1095) is applied that many times. The characters are given below.

.. table:: Vector characters

   =========  ==================================================================
   Character  Meaning
   =========  ==================================================================
   0, 1       input driven low or high, for tck no pulse or one pulse
   L, H       output compared low or high at the strobe
   X          output not compared
   =========  ==================================================================

The columns are the same in every file. They are listed below with the
timing set.

.. table:: Columns and timing set (period 50 ns)

   =====  =============================================  =====  ==========================
   Group  Signals                                        Dir    Timing
   =====  =============================================  =====  ==========================
   1      tck                                            in     pulse, rise 0 ns, fall 25 ns
   2      test_mode, scan_en, rst_n, presetn,            in     drive at 10 ns
          jtag_trst_n
   3      jtag_tms, jtag_tdi                             in     drive at 10 ns
   4      scan_in[7] .. scan_in[0]                       in     drive at 10 ns
   5      scan_out[7] .. scan_out[0]                     out    strobe at 40 ns
   6      jtag_tdo                                       out    strobe at 40 ns
   =====  =============================================  =====  ==========================

The tck edge at the start of a cycle takes the inputs of the cycle before
it, because the inputs change 10 ns after the edge. A strobe sees the state
after the edge of its own cycle: scan_out is valid 30 ns after the rising
edge, and jtag_tdo changes on the falling edge at 25 ns. So in Shift-DR the
cycle that drives a TDI bit also compares the TDO bit shifted out for it.
In the scan files clk is held at 0. In the MBIST files clk runs free,
asynchronous to the tester cycle, from before the first vector. pclk and
the functional inputs (me_prev_*, me_next_*, out_ready, apb_*) are held at
0 in every file.

11.2 Files
----------

The files are listed below, with their cycle counts, from run release-1,
commit ab8ce6d.

.. table:: Pattern files

   =====================  =============================================  =======  ===========  =========
   File                   Test                                           Cycles   Time         Size
   =====================  =============================================  =======  ===========  =========
   chain_flush.vec        chain flush, section 11.3                      2,248    112.40 us    62 kB
   macro_test.vec         functional-pin macro test, section 9           65,741   3,287.05 us  1,451 kB
   mbist_macro00..07.vec  MBIST of PF0..7, port A, section 10            1,387    69.35 us     4 kB each
   mbist_macro08..13.vec  MBIST of WB1_0..WB3_1, ports A and B           2,559    127.95 us    6 kB each
   files.txt              cycle count and time of each file              -        -            1 kB
   all                    16 pattern files                               94,439   4,721.95 us  1,585 kB
   =====================  =============================================  =======  ===========  =========

The scan files start with the reset and test_mode sequence of section 5
(two cycles each of reset with test_mode 0, reset with test_mode 1, and
released resets, with tck stopped). The macro test file then applies the 87
patterns of section 9, each as 746 load cycles and one capture cycle with
scan_en at 0, with the unload of each pattern compared during the next
load and a last unload of 746 cycles: 6 + 87 x 747 + 746 = 65,741 cycles
and 40,704 compared bits.

11.3 Chain flush
----------------

The flush shifts 748 cycles of 0011 repeated, 748 cycles of its complement
and 746 cycles of 0 on every scan_in, with odd chains taking the complement
of even ones. Each scan_out[k] is compared on every cycle that carries a bit
of the first two parts, from the cycle equal to the chain's stage count
(section 3), with the inversions of the chain's stitch taken from the
routed netlist. The file holds 11,968 compares and takes 2,248 cycles.

12. Pattern simulation
======================

The tester pattern player (tb/tester) reads one pattern file, applies it to
the routed netlist with the Liberty cell models and the kit's behavioural
SRAM models, as the macro test does, and compares the outputs at the
strobe. It prints one verdict line a file with its cycle count, compares and
tester time, and the first ten mismatches. An unknown keyword, a line with
the wrong number of characters, a missing END, a cycle count that differs
from CYCLES, or a file with no compare fails the run. These runs have zero
delay. Section 14 runs the same files with the layout's delays.

``make tester-sim`` runs every committed file, four at a time, and fails on
a mismatch, a missing file or a run without a verdict line.
``make tester-sim-bad`` runs the same files on a copy of the netlist in which
bit 63 of the BIST data input of PF3 (A_BIST_DIN[63]) is tied low. It passes
only when the MBIST file of macro 3 fails on its compares and every other
file passes.

The results are given below (run release-1, commit ab8ce6d).

.. table:: Pattern simulation on the routed netlist

   ==========================================  ==========================================================
   Check                                       Result
   ==========================================  ==========================================================
   tester-sim                                  16 of 16 files pass, 94,439 cycles and 265,152 compares
   tester-sim-bad, PF3 A_BIST_DIN[63] tied     mbist_macro03 fails on 1 compare (the MBIST_STATUS fail
   low                                         bit reads 1), the other 15 files pass, as required
   ==========================================  ==========================================================

In run release-1, tester-sim took 93 s with four runs at once. The macro
test file took 35 s of it, and every other file 16 to 26 s.

13. Tester time
===============

Every part takes the whole set of files once. The tester time at a tck
period of 50 ns is given below (run release-1, commit ab8ce6d).

.. table:: Tester time per part

   =====================  ======  ============  ==========
   Set                    Files   tck cycles    Time
   =====================  ======  ============  ==========
   chain flush            1       2,248         0.112 ms
   macro test             1       65,741        3.287 ms
   MBIST, PF banks        8       11,096        0.555 ms
   MBIST, WB banks        6       15,354        0.768 ms
   all                    16      94,439        4.722 ms
   =====================  ======  ============  ==========

The macro test takes 70% of the time. The MBIST files each repeat the 211
cycles of steps 1 to 4 of section 10, which a test program that joins them
into one file can leave out after the first, saving 2,743 cycles.

14. Timed pattern simulation
============================

Every pattern file is also run on the routed netlist with the layout's
delays and the cells' timing checks, at the slow and fast corners, each with
the parasitics of the layout as routed and with its metal fill counted as
grounded metal. The four cases make 64 runs. The player is the one of
section 12, with the pins held low, the resets asserted and every clock
stopped for 50 ns before the first vector, so that the nets leave their
unknown start before any clock edge reaches a register. tck is left
unknown for the first 25 ns of that time and then held low, because a tck
held low from the start would raise the inverted branch of the falling-edge
TAP registers from unknown while their reset clears the scan inputs, which
the cell models report as a setup violation.

14.1 Delays
-----------

The parasitics stage extracts the final layout once as routed and once with
its fill redrawn as a grounded net, each scaled to the slow and fast
corners as sign-off scales them. The views and the fill timing check read
the same files. The STA then writes one SDF a corner and fill state from the
routed netlist, with the drive and load of the ports from the constraints
and no mode, so that no case analysis removes an arc. The slow runs take
the file's maximum values and the fast runs its minimum values.

The SDF writer carries no timing derate: files written with and without the
constraints' 5% on-chip variation derate are identical. The runs therefore
use the corner's nominal delays, and the derate is applied to the tester
margins of section 14.6 instead. The delay files are built views, like the
SPEF, and are not committed. Their checksums stand in the run record.

14.2 Models and timing checks
-----------------------------

The runs read the kit's Verilog cell models with their specify blocks and
the kit's SRAM models in their timed branch (FUNCTIONAL undefined), in place.
Negative timing-check limits act, as the models' delayed signals need them.
Every violation of a timing check is written to the run's report and turns
the register's output unknown. A run passes only when the file passes
(every strobe equal to its expected value, so an unknown or floating output
fails), its violation report is empty and every SDF entry was applied.

The simulator reads a copy of the STA's file that differs in four ways,
each counted in a report beside the copy.

.. table:: Changes in the simulation copy of the SDF

   ================================  =========================================================  ===========
   Change                            Reason                                                     Entries
   ================================  =========================================================  ===========
   BIST-clock read path              The Liberty times A_DOUT (B_DOUT) only from A_CLK          896
                                     (B_CLK). A_BIST_CLK shares that net, so its read takes
                                     the same delay; the model's own 1.0 ns default would
                                     make reads appear 5.4 ns early at the slow corner.
   SRAM data-side conditions         The STA writes each SRAM check's condition on the data     16,087 slow,
                                     and the clock event, and the model qualifies the clock     16,096 fast
                                     event alone, so none of these checks applied.
   Byte-mask check conditions        The Liberty checks A_BM under read or write access, the    7,168
                                     model under write access only. The Liberty's values are
                                     set on the model's checks.
   Checks on asynchronous inputs     Left out, so that they keep the model's zero limits,       36
                                     which never fire (section 14.3)
   ================================  =========================================================  ===========

14.3 Asynchronous inputs
------------------------

The only checks left out are those on asynchronous inputs, generated from
the netlist by scripts/async_checks.py. A synchroniser is a pair of
registers stage1_q and stage2_q in one scope, the second taking the first on
one clock. The data checks of the first stage's D pin are left out, and
for a reset synchroniser (a first stage with a constant 1 on D) the recovery
and removal checks of both stages, which both take the reset on RESET_B.
A first stage samples an input that may change at any phase of its clock,
so a violation there is the expected case and the second stage gives the
value a cycle to settle. A reset synchroniser's stages both see the port's
release at any phase, and the second edge after it resolves it. Each group
is held against the constraints: the clock pair of a data
synchroniser must have a false hold path and a bound, and the port behind a
reset synchroniser the same, or the list fails. The list is tabled in
section 14.7.

The MBIST restart (u_mbist.restart_q) asserts the core reset at a clk edge.
The reset reaches the registers it clears over about 3.5 ns at the slow
corner, and the logic behind their outputs settles up to a period later,
so those outputs change at any phase of clk. A check that fires on a
register held in reset has no effect, and a clock gate whose registers are
all held in reset or have no reset can pass a short pulse without changing
any state that survives the reset. scripts/restart_window.py lists, from the
netlist, every register whose reset pin the restart reaches and every clock
gate on clk whose enable it reaches and whose registers are all of those two
kinds (436 registers and 81 gates on the current layout). A probe in each
run prints the time of each restart, and a violation at a listed instance
within two core periods (16.834 ns) after it is moved to the run's
exempted.tsv and noted in its verdict. Every other violation stands,
including those at the MBIST engine, the TAP, the APB counters and the
SRAMs, and the march, which starts several cycles after the restart, lies
outside the window.

14.4 Annotation check
---------------------

The simulator prints only counts of what it applied. scripts/check_annotation.py
works out each item from the SDF, the netlist and the models' specify
blocks by the SDF annotation rules of IEEE 1364, agrees with every count of
the simulator's summary, and fails unless every instance with a specify
item has its SDF cell, no SDF entry is left unmatched, and every path and
check left at its model default is either exempted (section 14.3) or on the
reasoned list in tb/tester/annotation_defaults.tsv. That list holds one item,
the rising delay of the flip-flops' reset path (negedge RESET_B to Q), which
only ever clears Q. The wires into the block's own output ports (78 nets,
at most 2.2 ps) are applied too.

At the slow corner the simulator reports one infeasible set of negative
limits for each SRAM: the limits that share the SRAM's delayed clock cannot
all be met by one delay. It reports no limit made looser than its own, so
those checks are at least as strict as the Liberty's, and no run violated
them.

14.5 Crossings
--------------

For each synchroniser that MBIST uses and for the core reset, a probed run
of mbist_macro03 gives the time at which the first stage's input changes and
the capturing edge after it. Two runs then place that change 20 ps ahead of
the first stage's check window (setup, or recovery) and 20 ps behind it
(hold, or removal), taken at their magnitude so that the change lies clear of
the window on both sides. Both runs must pass, the change must land within
5 ps of its place, and the synchroniser's output must rise or fall exactly
one capturing cycle later in the second run.

The core clock's start moves the capturing edge of a synchroniser on clk
(the MBIST run request, from tck, and the release of rst_n). It cannot move
the end of the test (busy falling and done rising, from clk to tck), which
follows about 5,135 core cycles after the run request is taken and lies
15 ns before the next tck edge, while a start moves it by at most one core
period. For those two the core period is trimmed by about 4 ps (118.74 MHz) and
the start set so that the run request is taken at the same edge. The busy
rise, three core cycles after the request, lies about 25 ns from the tck
edges on either side, which neither the start nor a period near 118.8 MHz
can change, so it is not bracketed.

14.6 Tester timing margins
--------------------------

scripts/tester_margins.tcl times each pattern file on its own timeset in
STA, with the delays of the simulation's SDF files. An input's margin is
its least slack from the drive time at the port (10 ns after tck rises
there) to every register pin it reaches, against that pin's setup and hold
at the capturing tck edge. An output's margin is the time from its last
change after the launching edge to the 40 ns strobe, with jtag_tdo and the
chain that ends on the falling-edge TAP registers launched on tck's falling
edge, and from the strobe to its first change after the next launch. Inputs that change
only while tck is stopped (test_mode and the resets in the scan files) and
outputs that the file holds constant are not timed.

The constraints count their port delays from the mean tck arrival at the
registers: inputs from 0 to 0.40 of the period after it, outputs by 0.40 of
the period before the next one. Moved to the port by that arrival, every
input window covers the drive after the rising edge and every output window
the capture at the next rising edge. The files pass when every margin is at
least zero as simulated and with the 5% derate, and when the drive and the
strobe lie inside the windows.

.. include:: generated/tester_margins.rst

14.7 Results
------------

``make tester-timed`` runs the 64 runs, ``make tester-annotation`` checks
each case's SDF, ``make tester-crossings`` brackets the crossings and
``make tester-margins`` tables the margins. One timed run of an MBIST file
took 22 s and 340 MB alone, and the macro test file 674 s, so twelve runs go
at once with the macro test's four first. At that load the MBIST files take
30 to 75 s, chain_flush 70 to 105 s and macro_test 11 to 14 minutes, and the
set about 14 minutes (807 s in run release-5). Each of
these checks and of the bad cases below fails on a missing file, a run
without a verdict line or a line it cannot read.

.. table:: Bad cases of the timed simulation

   =====================  ========================================================  ===========================
   Target                 Input                                                     Required failure
   =====================  ========================================================  ===========================
   tester-timed-bad,      slow, mbist_macro03, the core period 0.1 ns below the     a setup row at that input
   period                 need of the worst toggling input of a register or of
                          PF3's BIST port (its latest change after the edge
                          before, in a probed run, plus its setup limit),
                          changes in the restart window left out
   tester-timed-bad,      slow, mbist_macro03, PF3's read delay raised by its       mbist_macro03 fails
   read                   worst read register's slack plus 0.2 ns
   tester-timed-bad,      fast, chain_flush, the clock of u_me_input.entry[78]      a row at that register and
   race                   delayed so that its scan input's earliest change falls    mismatches on the scan
                          in the middle of its check window                         output of its chain
   tester-timed-bad,      the run table with a run missing                          the table fails
   table
   tester-annotation-     slow SDF without PF3, and slow SDF without the            the annotation check fails
   bad                    BIST-clock read paths                                     on both
   tester-async-bad       the constraints without the crossings' false hold paths   the list fails
   tester-windows-bad     a listed gate inside the restart window, the same gate    two of the three violations
                          after it and an MBIST engine register inside it           kept
   tester-crossings       each early run judged as its late one                     the judge fails
   tester-margins-bad     mbist_macro03 strobed at 27 ns, chain_flush driven at     the margins fail
                          0 ns
   =====================  ========================================================  ===========================

The planned race, a delay of the earliest change less the hold limit plus
0.1 ns, puts the new bit clear of the window, which at the fast corner runs
from 0.135 to 0.107 ns before the edge: the register takes it with no row
(run timed-1). Placed in the window, the change gives rows that the
simulator names setup, since the data changes before the edge.

.. include:: generated/timed.rst
