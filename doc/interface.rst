.. ===========================================================================
.. interface.rst : ports, registers and test access of Myrtle-VFI
.. ===========================================================================

=====================================
Myrtle-VFI interface
=====================================

1. Ports
========

The top module is myrtle_vfi. Its ports are listed below by edge. Every
output is driven from a register. Word formats are those of the
specification, section 2.

.. table:: Ports

   ====================  =====  ======  =====  ===================================================
   Port                  Dir    Width   Clock  Function
   ====================  =====  ======  =====  ===================================================
   clk                   in     1       -      core clock, 118.8 MHz (west)
   rst_n                 in     1       async  core reset, active low (west)
   me_prev_valid         in     1       clk    previous-field stream valid (west)
   me_prev_ready         out    1       clk    previous-field stream ready, straight from a flop
   me_prev_data          in     32      clk    previous-field stream word
   me_next_valid         in     1       clk    next-field stream valid (west)
   me_next_ready         out    1       clk    next-field stream ready, straight from a flop
   me_next_data          in     32      clk    next-field stream word
   out_valid             out    1       clk    output stream valid (east)
   out_ready             in     1       clk    output stream ready
   out_data              out    32      clk    output word
   pclk                  in     1       -      APB clock, 50 MHz (north)
   presetn               in     1       async  APB reset, active low
   apb_addr              in     12      pclk   byte address
   apb_sel               in     1       pclk   select
   apb_enable            in     1       pclk   enable (access phase)
   apb_write             in     1       pclk   write
   apb_wdata             in     32      pclk   write data
   apb_rdata             out    32      pclk   read data
   apb_ready             out    1       pclk   transfer done
   apb_slverr            out    1       pclk   transfer error
   tck                   in     1       -      test clock, 20 MHz (north)
   jtag_trst_n           in     1       tck    TAP reset, active low, release timed to tck
   jtag_tms              in     1       tck    test mode select
   jtag_tdi              in     1       tck    test data in
   jtag_tdo              out    1       tck    test data out, changes on the falling edge
   scan_in               in     8       tck    scan chain inputs
   scan_out              out    8       tck    scan chain outputs
   scan_en               in     1       tck    scan shift enable, also clock-gate test enable
   test_mode             in     1       -      scan test mode, static
   ====================  =====  ======  =====  ===================================================

2. Streams
==========

2.1 Input streams
-----------------

Both input streams use valid/ready. A word moves on a rising clk edge with
valid and ready high. The source may raise valid at any time and must hold
the word until it is taken. The block takes previous word i before next word
i of a field and each skid buffer holds two words, so a source must feed both
streams in parallel. A source that waits for one stream's word to be taken
before it offers the other stream's word can stall the block. Both ready outputs are low
while rst_n is low, while the window is being cleared after reset or after
MBIST, and while an MBIST test holds the core.

2.2 Output stream
-----------------

A field's words are sent in raster order, W x H words, with sof on the
first. out_valid and out_data change only after a word is taken or while
out_valid is low, except when the core is reset. out_valid is low while
rst_n is low and while an MBIST test holds the core in reset (specification,
section 12.3). A word not taken by then is lost with its field.

3. APB registers
================

The APB slave takes 32-bit transfers with no wait state: apb_ready is high in
the first access cycle. Addresses are decoded on apb_addr[11:2]. Unmapped
addresses read 0 and writes to them are ignored, both with apb_slverr high.
A write to a read-only register is ignored with apb_slverr high. apb_ready is
low while presetn is asserted and for the two pclk cycles of the reset
synchroniser after its release, so the first transfer after presetn can see
up to two wait states.

.. table:: Register map

   =======  ===============  ======  ==========  ============================================
   Offset   Name             Access  Reset       Contents
   =======  ===============  ======  ==========  ============================================
   0x000    ID               RO      0x4D564649  block identifier
   0x004    FIELD_SIZE       RW      0x000087F0  [7:0] W, [15:8] H
   0x008    VOTE_THRESHOLD   RW      0x00000010  [5:0] T
   0x00C    STATUS           RO      0x00000001  [0] settings transfer pending (live),
                                                 [1] core running, [2] MBIST holding the core
   0x010    FIELD_COUNT      RO      0           [15:0] fields whose last word has been
                                                 taken, wraps
   0x014    ERROR_COUNT      RO      0           [7:0] count errors, [15:8] phase errors,
                                                 [23:16] flag errors, each saturates at 255
   =======  ===============  ======  ==========  ============================================

FIELD_SIZE stores W clamped to 8 to 240 and H clamped to 8 to 135, and reads
back the stored values. Unused bits read 0.

STATUS[2:1], FIELD_COUNT and ERROR_COUNT are one snapshot of the core's state,
refreshed continuously through the clk-to-pclk handshake, so they are at most
a few cycles of each clock old and always consistent with each other. The
core's counters are reset by rst_n only. After presetn alone the snapshot
registers read 0 until the first snapshot arrives. After rst_n alone they keep
the last snapshot taken before the reset until the first one after it, so a
read in the first pclk cycle after rst_n returns the counts from before the
reset (specification, section 11.2).

STATUS[1] is set while the core is out of reset with the window cleared. It is
0 while rst_n is asserted, during the window clear and while an MBIST test
holds the core in reset.

STATUS[0] is the APB side's own state. It is set by presetn and by a write of
FIELD_SIZE or VOTE_THRESHOLD, until the core holds the values.

From release 1.4 each error count of ERROR_COUNT stops at 255 and holds that
value until rst_n, while FIELD_COUNT wraps. In release 1.3 the error counts
wrap from 255 to 0 (specification, section 3.5).

4. Test access port
===================

4.1 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Data and
instructions shift least significant bit first. jtag_tdo changes on the
falling edge of tck and is 0 outside Shift-IR and Shift-DR. The instruction
register captures 0101, takes a new instruction at the falling edge of tck in
Update-IR and IDCODE at the falling edge in Test-Logic-Reset, and resets to
IDCODE.

.. table:: Instructions

   ======  =============  =======  ============================================
   Code    Instruction    DR bits  Function
   ======  =============  =======  ============================================
   0001    IDCODE         32       reads 0x05646001
   1000    MBIST_CTRL     8        reads and writes the MBIST control register
   1001    MBIST_STATUS   16       reads the MBIST result, writes are ignored
   1111    BYPASS         1        bypass; every other code also selects it
   ======  =============  =======  ============================================

4.2 MBIST registers
-------------------

MBIST_CTRL is written at the falling edge of tck in Update-DR, so that a
write takes effect with tck stopped in that state, and captures its own value
on Capture-DR. A write that sets run must come with busy clear, and
MBIST_CTRL must not be written again for three clk cycles after it, so that
the engine takes a settled macro and port.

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
selection with no such port (macro 14 or 15, or port B of a PF bank) runs
through the hold and restart of the core, tests nothing and ends with done
and fail set and the address field 0. Test-Logic-Reset reached through TMS
leaves MBIST_CTRL unchanged, so a running test runs on to its end.

.. table:: Macro numbers

   ======  =======  ======  =======
   Number  Bank     Number  Bank
   ======  =======  ======  =======
   0..7    PF0..7   11      WB2_1
   8       WB1_0    12      WB3_0
   9       WB1_1    13      WB3_1
   10      WB2_0    -       -
   ======  =======  ======  =======

MBIST_STATUS is captured on Capture-DR.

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

done and fail are cleared when run rises. A test takes about 5,200 core
cycles (10 operations on each of 512 words, plus hold and restart), so a
reader polls MBIST_STATUS until done is set, and then clears run. A run bit
cleared within two clk cycles of its rise may start no test. MBIST_STATUS
then keeps its last result.

5. Ordering and contention
==========================

Wherever two requests can meet on one address or resource, the outcome is
fixed as below.

.. table:: Outcomes where requests meet

   ===============================================  ===========================================================
   Case                                             Outcome
   ===============================================  ===========================================================
   Two updates to one projected-field word in one   Applied in input order. The second reads the first's
   R R W W frame                                    result from the bypass register.
   Vote read and projector update on one bank in    The vote read takes the slot. The update waits for the
   one slot                                         next slot, and the order of updates is kept.
   Pass-3 clear and a later update of the same      The clear is written before the update is read
   word                                             (specification, sections 8.3 and 13.2).
   APB write to FIELD_SIZE or VOTE_THRESHOLD while  The field in progress keeps its settings. The new value
   fields are in flight                             applies from the next field start after the transfer.
   Two APB writes faster than the transfer          The later value wins. An earlier one may never reach
                                                    the core.
   APB read of the snapshot registers               Returns the last complete snapshot.
   MBIST start during traffic                       The field in progress is lost and not sent. Words in
                                                    flight on the inputs are held by ready low.
   MBIST abort (run cleared, or jtag_trst_n)        The test stops, and the core restarts as after rst_n.
   MBIST_CTRL written while a test runs             The selection is ignored until run falls.
   rst_n, presetn or jtag_trst_n alone              Specification, section 11.2.
   ===============================================  ===========================================================
