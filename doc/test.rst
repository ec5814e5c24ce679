.. ===========================================================================
.. test.rst : scan chains, shift procedure and test access
.. ===========================================================================

=================================
Myrtle-VFI test description
=================================

1. Scan design
==============

Every flip-flop of Myrtle-VFI is a scan flip-flop. After the floorplan each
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
instance name and placed centre. That file is the chain order of the
hand-off.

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
   clk         tck through u_clk_mux_core    5,648        rising
   pclk        tck through u_clk_mux_apb     130          rising
   tck         tck directly                  54           rising
   tck         tck through an inverter       1            falling (TDO)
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
for hold. A falling-edge flip-flop at the end of a chain takes the bit that
the flip-flop before it took on the same cycle, so it adds no shift cycle.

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

6. Synchronisers
================

The first stage of a synchroniser (the stage1_q register of every sync_bit
and reset_sync instance) never ends a chain and is never followed by a lockup
latch, so in the functional modes its output reaches only the second stage and
the scan multiplexer that scan_en holds closed.

7. TAP and MBIST
================

The TAP instructions (IDCODE, MBIST_CTRL, MBIST_STATUS and BYPASS), the MBIST
control and status registers and the macro numbers are specified in the
Myrtle-VFI interface description, section 4. The TAP's own registers are
scanned like every other flip-flop. The falling-edge TDO register ends one
chain, so in shift mode jtag_tdo follows that chain's scan_out.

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
   coverage        every scan flip-flop in exactly one chain, no plain flip-flop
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
effect at zero delay; shift timing is left to sign-off's scan_shift mode.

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
function ties those DIN bits.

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

The order serves the enables. Side 1 is written before side 0, so a port A
MEN stuck at 1 on side 1 takes side 0's words, and pattern 80 does the same
for side 0. The idle read ports of patterns 80 and 81 address a word other
than the one on DOUT, so a port B MEN stuck at 1 changes the captured DOUT.
A PF read drives the complement of the stored word on DIN, so a WEN stuck at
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
values. A pattern without a model, or a problem that runs past 60 s, stops
the generator and names the port that cannot be set alone.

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
   WB port A (6)      152     84        68          832 or 1,472
   WB port B (6)      152     85        67          832 or 1,472
   all 20 ports       4,064   3,214     850         40,704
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
   WB A WEN               1          tied to 1
   WB A REN               0          tied to 0
   WB A REN               1          a write-through only changes DOUT, which is not captured
   WB A DOUT[31:0]        0 and 1    captured only with BIST_EN high
   WB B DIN[31:0]         0          tied to 0
   WB B DIN[31:0]         1          port B never writes (WEN tied to 0)
   WB B WEN               0          tied to 0
   WB B REN               1          tied to 1
   WB B DOUT[0]           0          the function never stores a 1 in bit 0
   =====================  =========  ==========================================================

9.5 Limits
----------

The fault model acts at the capture pulses only. A MEN stuck at 1 also acts
while the chains shift, when the macro sees the shifting registers on its
pins. That is not modelled, so the detection of a WB port A MEN stuck at 1
rests on the capture pulses alone. The simulation has zero delay, and the
capture pulse is timed by sign-off in the scan_capture mode. The address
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
