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

The chains of the routed layout are given in the table below. The placer
is not exactly repeatable, so the order and lengths move a little with each
layout. A stage is one
rising tck edge, and the longest chain sets the number of shift cycles.

.. table:: Chains of the routed layout (commit b75b1a1)

   =====  ===========  ======  =======  =========  =====================================
   Chain  Flip-flops   Stages  Lockups  Repeaters  Domains from scan_in
   =====  ===========  ======  =======  =========  =====================================
   0      740          740     0        1          clk
   1      746          745     1        0          clk, pclk, tck falling edge
   2      744          744     0        0          clk
   3      746          746     0        0          clk
   4      739          739     0        0          clk
   5      741          741     0        0          clk
   6      741          741     0        0          clk
   7      740          740     2        0          clk, tck, clk
   =====  ===========  ======  =======  =========  =====================================

The 5,937 flip-flops give chains of 739 to 746 flip-flops, a spread of 0.95%
against the specification's 2%, and the longest hop between chain neighbours
stays under the specification's 200 um (147 um in the placed layout of the
first stitch). The chain numbers, lengths and lockup count follow
the placement, which differs from run to run, so the chain file of the
hand-off run is the one that counts.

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
   longest chain (746 in the routed layout above). The tester drives scan_in[k]
   after each rising edge and samples scan_out[k] before the next rising
   edge. A chain of n stages keeps the last n bits driven on its scan_in, so
   the load of a shorter chain is padded at the start with L - n bits, and
   its unload is complete after n cycles.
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
elements of one chain exchanged in its tables fails on that chain.

The results on the routed layout with the scan_out gates are given below.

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
