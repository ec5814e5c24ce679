.. ===========================================================================
.. spec.rst : Myrtle-VFI block specification
.. ===========================================================================

==================================
Myrtle-VFI block specification
==================================

1. Design
=========

Myrtle-VFI builds the motion field of each interpolated 1080p field of a
240 Hz frame-rate converter. It takes the previous-field and next-field
vectors of the motion estimator, one vector for each 8x8 block, moves every
vector to the interpolated instant, keeps the two best candidates of each
block, and picks one vector a block in three occlusion-voting passes. The
third pass labels each winner normal, covered or uncovered, and the output
stage streams the winners to the pixel interpolator.

A field is 240 x 135 blocks by default. Three fields are interpolated between
two input frames, at the phases 1/4, 2/4 and 3/4, so 180 fields a second must
be built. At the core clock of 118.8 MHz, four fifths of the 148.5 MHz pixel
clock, a field must therefore be finished in 660,000 core cycles.

The data path is shown below.

.. code-block:: text

   me_prev_* --+                                                   +-- WB1..WB3 (512x32 2P, 2 each)
               +-- me_input -- projector -- 8 PF banks -- vote ----+
   me_next_* --+                (RMW x8)    (512x64 1P)   array    +-- output_stage -- out_*
                                                          pass 1,2,3

2. Word formats
===============

Every stream word uses the layout below. Vectors are signed quarter-pel and
always give the motion from the previous to the next field.

.. table:: Stream word

   ===============  ========  ==============================================
   Field            Bits      Meaning
   ===============  ========  ==============================================
   vx               [31:21]   two's complement, -1024 to +1023 quarter-pel
   vy               [20:11]   two's complement, -512 to +511 quarter-pel
   err              [10:3]    match error, 0 is best
   first (input)    [0]       first word of a field
   phase (input)    [2:1]     phase 1, 2 or 3, read on the first word only
   label (output)   [2:1]     00 normal, 01 covered, 10 uncovered
   sof (output)     [0]       first word of a field
   ===============  ========  ==============================================

A slot is a 31-bit candidate. A slot whose two source bits are both zero is
empty, and an empty slot has every other bit zero too.

.. table:: Slot

   ===========  ========  ===============================================
   Field        Bits      Meaning
   ===========  ========  ===============================================
   from_prev    [30]      supported by the previous field
   from_next    [29]      supported by the next field
   vx           [28:18]   as received
   vy           [17:8]    as received, not clamped
   err          [7:0]     lowest match error of the merged updates
   ===========  ========  ===============================================

A projected-field word is 64 bits. Slot 0 sits in bits [30:0], slot 1 in bits
[61:31], and bits [63:62] are zero. Slot 0 is never worse than slot 1, and
slot 1 is empty whenever slot 0 is.

A winner word is 32 bits, laid out as a stream word. In WB1 and WB2 bit [2] is
from_prev, bit [1] is from_next and bit [0] is zero. In WB3 bits [2:1] hold
the label and bit [0] is zero. The output stage sets bit [0] on the first word
of each field.

3. Input streams
================

3.1 Acceptance
--------------

Each stream has its own valid/ready handshake and a two-word skid buffer.
A word is accepted on a rising clk edge with valid and ready both high.
me_prev_ready and me_next_ready come straight from flip-flops.

me_input consumes the two streams in a fixed order within a field: previous
word i, then next word i, then previous word i+1. A stall on one stream
therefore stalls the other once its skid buffer is full. The order fixes the
order in which every block sees its updates, so the result depends on the
data alone and never on the handshake timing.

3.2 Field start and resynchronisation
-------------------------------------

After reset, after an MBIST run and after any error, each stream is out of
step. A stream out of step drops every word until one whose first bit is set,
without counting them. That word is kept at the head of its stream and waits.
The phases are compared only once both streams hold a first word.

When both streams hold a first word, their phases are compared.

* Both phases are valid (1 to 3) and equal. The field starts, and both words
  become word 0 of the field.
* A phase is 0. That word is dropped, its stream stays out of step, and the
  flag error counter counts once. When both phases are 0, both words are
  dropped and the counter counts once.
* The phases differ. One of them is exactly one ahead of the other in the
  cyclic order 1, 2, 3, 1. The word that is ahead is kept. The other stream's
  word is dropped, that stream stays out of step, and the phase error counter
  counts once. Streams that are one field apart therefore realign within one
  field.

At field start the field settings (width W, height H and vote threshold T)
are taken from the staged copy of the APB registers and stay with that field
through every stage (section 8.5).

3.3 Counting and errors
-----------------------

A field has exactly W x H words on each stream, in raster order. Word k is
block (x, y) = (k mod W, k div W).

* A word with its first bit set arrives on a stream before its W x H words are
  complete. This is a short field. The count error counter counts once and the
  field is ended (section 3.4). The word that ended it is kept as the first
  word of the next field on its stream, and the other stream drops words up
  to its next first word. When the next stream ends the field at word k,
  previous word k has already been consumed and projected.
* After a field completes, each stream waits for a first word. Any other word
  is dropped, and the count error counter counts once for each stream's run of
  dropped words, so at most once a stream between two fields.

3.4 An ended field
------------------

A field that ends early is completed with absent vectors. Its rows are still
voted, cleared and sent, so the output port always carries exactly W x H words
for every field that started. The next field starts in fresh rows after it
(section 8).

3.5 Error counters
------------------

The count, phase and flag error counters of sections 3.2 and 3.3 are 8 bits
wide, sit in the clk domain and are read in ERROR_COUNT (Myrtle-VFI interface,
section 3). Only rst_n clears them. From release 1.4 each error counter
saturates. It counts up to 255 and then holds 255 until rst_n, while the other
two count on. The field counter read in FIELD_COUNT still wraps. The counters
of each release are listed below.

.. table:: Counters by release

   ============  ====  ==================  ===========  ================
   Counter       Bits  Register field      Release 1.3  From release 1.4
   ============  ====  ==================  ===========  ================
   count errors  8     ERROR_COUNT[7:0]    wraps        saturates at 255
   phase errors  8     ERROR_COUNT[15:8]   wraps        saturates at 255
   flag errors   8     ERROR_COUNT[23:16]  wraps        saturates at 255
   fields sent   16    FIELD_COUNT[15:0]   wraps        wraps
   ============  ====  ==================  ===========  ================

Release 1.4 made the change as the metal fix eco1 on the spare cells of the
release 1.3 layout (section 18). From release 2.0 the saturating counters are
part of the RTL in rtl/.

4. Projection
=============

Each accepted vector is projected to the interpolated instant t = p/4, where
p is the field's phase. Positions are kept in sixteenths of a pixel. The
vertical component is first clamped to -144 to +144 quarter-pel (36 lines):
vyc = min(max(vy, -144), 144).

.. table:: Landing point of the block's top-left corner, in 1/16 pixel

   ===========  ==============================  ===============================
   Source       Px                              Py
   ===========  ==============================  ===============================
   previous     128 x + p vx                    128 y + p vyc
   next         128 x - (4 - p) vx              128 y - (4 - p) vyc
   ===========  ==============================  ===============================

The projected 8x8 square covers [Px, Px + 128) by [Py, Py + 128). It overlaps
block columns bx0 = floor(Px / 128) and, when Px is not a multiple of 128,
bx0 + 1. Rows are found the same way from Py. The footprint is every
overlapped block inside the field (0 <= bx < W, 0 <= by < H), so at most 2x2
blocks. Each footprint block receives one update: a slot with the source bit
of the vector's stream, vx and vy as received, and err.

The clamp bounds the vertical move to 27 lines (3 x 144 / 16), so input row y
writes only rows y - 4 to y + 4. This distance is D = 4.

5. Projected-field update
=========================

Updates reach a block in input order (section 3.1). An update u is merged
into or inserted in the block's word (s0, s1) by the first rule that applies.

.. table:: Update rules

   ====  ============================================  ===========================================
   Step  Condition                                     Result
   ====  ============================================  ===========================================
   1     s0 not empty and s0.v = u.v                   s0 takes u's source bit, err = min(s0.err, u.err)
   2     s1 not empty and s1.v = u.v                   s1 takes u's source bit, err = min(s1.err, u.err);
                                                       then s0 and s1 swap if s1.err < s0.err
   3     s0 empty                                      s0 = u
   4     u.err < s0.err                                s1 = s0, s0 = u
   5     s1 empty or u.err < s1.err                    s1 = u
   6     otherwise                                     u is dropped
   ====  ============================================  ===========================================

Here v = (vx, vy) compared whole. An equal err never displaces a kept
candidate, so the earlier candidate stays ahead.

6. Voting
=========

6.1 Candidates and voters
-------------------------

Voting pass p (1, 2 or 3) gives each block B a winner W_p(B). The pass-0
winner W_0(B) is B's slot 0. Pass p scores ten candidates in the order below.

.. table:: Candidate order

   =====  ===========================================
   Index  Candidate
   =====  ===========================================
   0      B's slot 0
   1      B's slot 1
   2..9   W_(p-1) of B's neighbours at (x-1, y-1), (x, y-1), (x+1, y-1),
          (x-1, y), (x+1, y), (x-1, y+1), (x, y+1), (x+1, y+1)
   =====  ===========================================

A candidate is valid when its block lies inside the field and it is not
empty. The voters are W_(p-1) of the nine blocks of B's 3x3 neighbourhood,
B included, that lie inside the field and are not empty.

6.2 Score and winner
--------------------

Each valid candidate c is scored against every voter w:

score(c) = sum over w of (256 - w.err) x max(0, T - abs(c.vx - w.vx) - abs(c.vy - w.vy))

The highest score wins. A tie goes to the lower err and then to the lower
candidate index. The winner keeps the candidate's source bits, vx, vy and
err. A block with no valid candidate gets an empty winner: vx = vy = 0,
err = 255 and no source bit, sent as 0x000007F8 (plus sof). T is 6 bits, so a term is at most 256 x 63 and a
score fits in 18 bits.

6.3 Label
---------

Pass 3 labels its winner w. A candidate that carries both source bits also
carries the other source.

.. table:: Label of a pass-3 winner

   =========  =================================================================
   Label      Condition
   =========  =================================================================
   normal     w carries both source bits, or some valid candidate carries the
              other source bit and lies within T of w
              (abs(c.vx - w.vx) + abs(c.vy - w.vy) < T), or w is empty
   covered    otherwise, when w carries from_prev alone
   uncovered  otherwise, when w carries from_next alone
   =========  =================================================================

7. Output
=========

The output stage sends one word for every block of every started field, in
raster order, on a valid/ready stream. out_valid and out_data come from
registers. A word is taken on a rising clk edge with out_valid and out_ready
high. sof is set on the word of block (0, 0) only. Output stalls of any
length are allowed. They stop the voting once WB3 holds four unsent rows, and
the projector and the inputs in turn.

8. Row pipeline
===============

8.1 Running row count
---------------------

Rows are numbered by a running count R that carries on across fields. After
reset and after an MBIST run the first field starts at R = 0. Field n
occupies the rows base(n) to base(n) + H(n) - 1 and is followed by four blank
rows, so base(n+1) = base(n) + H(n) + 4. A blank row holds no block, needs no
input and sends no output. Row and field positions use y only to mask the
field edges.

8.2 Periods
-----------

The voting runs in row periods. In period a, pass 1 works on row a, pass 2 on
row a - 2 and pass 3 on row a - 4. A pass whose row is blank or outside the
field is idle. Within a period the vote array takes block x of pass 1, then
of pass 2, then of pass 3, then moves to x + 1. The four blank rows let
passes 2 and 3 finish the last rows of a field before the next field's pass 1
starts, so two fields never share a period.

Period a may start when all three conditions hold.

* Every projected row that pass 1 reads is complete: input rows up to
  min(y + 5, H - 1) of the period's field are projected and written, where
  y = a - base. A field that has ended (normally or early) counts as fully
  projected, and a blank row needs no input.
* Period a - 1 has finished, with every winner and clear written.
* WB3 has a free row: the output stage has issued the last read of every row
  up to a - 8. Its output register holds the words already read.

8.3 Projector lead
------------------

The projected-field window holds 17 rows. While period a runs, rows a - 4 to
a + 1 are read by the passes. The projector may project input row r only once
period r - 9 has finished, because row r writes rows up to r + 4, whose slot
last held row r - 13, which pass 3 clears in period r - 9. The projector can
therefore run up to three input rows ahead of what period a needs (rows a + 6
to a + 8), and the rule holds across field boundaries.

8.4 Clearing
------------

A projected-field word is cleared by the write that follows pass 3's read of
it. Every word of every bank (512 a bank, two a frame, 1,024 cycles) is
cleared after reset and after every MBIST run, before the ready outputs rise.

8.5 Field settings
------------------

The settings of a field (W, H, T) are taken at its start on the input side
(section 3.2) and travel with it. The voting uses a field's settings from its
first period on, and the output stage from its first word on. Because two
fields never share a period, every pass of a field uses one T, and every row
is masked with its own field's size. Settings written over APB while fields
are in flight apply from the next field that starts on the input side after
the write has reached the core.

.. table:: Field settings

   ==========  =======  ==========  =========================================
   Setting     Bits     Range       Notes
   ==========  =======  ==========  =========================================
   W           8        8 to 240    blocks a row; writes are clamped to range
   H           8        8 to 135    rows a field; writes are clamped to range
   T           6        0 to 63     vote threshold
   ==========  =======  ==========  =========================================

9. Memories
===========

9.1 Macros and mapping
----------------------

All fourteen SRAMs are kit macros behind wrappers. Bit masks are tied high,
because every write is a whole word. A_DLY and B_DLY are tied to 1, as the
datasheet requires. Each macro's read data goes only to a capture register
in its wrapper.

.. table:: Banks

   ==========  ================================  =====  ==================================
   Banks       Macro                             Count  Content
   ==========  ================================  =====  ==================================
   PF0..PF7    RM_IHPSG13_1P_512x64_c2_bm_bist   8      17-row window, 510 of 512 words
   WB1_0..1    RM_IHPSG13_2P_512x32_c2_bm_bist   2      pass-1 winners, four rows
   WB2_0..1    RM_IHPSG13_2P_512x32_c2_bm_bist   2      pass-2 winners, four rows
   WB3_0..1    RM_IHPSG13_2P_512x32_c2_bm_bist   2      labelled pass-3 winners, four rows
   ==========  ================================  =====  ==================================

The mappings are given below for block column x of row R.

.. table:: Address mapping

   ===========  ====================  =================================
   Memory       Bank                  Address
   ===========  ====================  =================================
   PF           (x + 2R) mod 8        (R mod 17) x 30 + floor(x / 8)
   WBp          R mod 2               (floor(R / 2) mod 2) x 240 + x
   ===========  ====================  =================================

A 2x2 footprint at (x, y) hits the banks b, b + 1, b + 2 and b + 3, and the
three rows a - 1, a and a + 1 of one column hit b - 2, b and b + 2, so
neither ever needs one bank twice. In WB, port A writes and port B reads.

Every functional port holds WEN and REN low while its MEN is low. The wrapper
takes each enable through the port's MEN after the shift guard, so the rule
holds in every mode, and a WB port drives WEN (port A) and REN (port B) equal
to MEN instead of tying them high. An idle port then draws no clock energy in
its macro. The BIST enables come from the MBIST engine, which holds its
shared BIST WEN and REN low outside a run.

9.2 Bank frame
--------------

Every PF bank runs the same four-cycle frame, R0 R1 W0 W1, from a shared
phase counter. Slot s is read in cycle Rs and written in cycle Ws, two cycles
later. A read address is presented in cycle Rs and sampled at its end, the
data is captured in the wrapper at the end of the next cycle, and in cycle Ws
one cycle of compare, merge, slot select and bypass drives the write pins
from that capture register. When slot 1 reads the word that slot 0 of the
same frame writes, slot 1 takes slot 0's result from a bypass register in
place of the stale read data. Slot 0 of a frame reads after slot 1 of the
previous frame has written, so no other bypass is needed.

An update whose result equals the word it read is not written, and MEN and
WEN stay low in its W cycle. The word is unchanged in two cases: a merge into
a kept slot (step 1, or step 2 without a swap) that adds no source bit and
lowers no err, and a dropped update (step 6). Every update carries a source
bit, so a swap or an insert always changes the word. The decision is taken
from the selects of the update rules and not from a compare of the two
words, because it lies on the one-cycle path to the write pins. Clears are
always written. The bypass register takes the result whether or not slot 0
wrote it, so slot 1 reads the right word in both cases. In the workload 46%
of the updates (118,323 of 255,869) are not written.

Each slot of each bank carries one operation: a projector update, a vote read,
or a pass-3 read followed by a clear in its W slot. Vote reads take a slot
first, and a projector update that needs a bank already taken in that slot
waits for the next slot. All the banks of one update (at most four) go in one
slot, so one vector takes one slot, and the projector can place two vectors a
frame.

10. Throughput
==============

The vote array holds VOTE_COMPARATORS comparators in lanes of nine, one lane
a candidate, so the parameter takes the values 18 or 27, both within the
accepted range of 15 to 30. A block-pass makes 90 comparisons in
ceil(90 / VOTE_COMPARATORS) cycles: five at 18, four at 27. The figures below
are for a 240 x 135 field at 18 comparators.

.. table:: Cycle budget of one field

   ==============================================  ===========
   Item                                            Cycles
   ==============================================  ===========
   135 periods of 3 x 240 block-passes x 5         486,000
   4 blank periods of 2 x 240 x 5                  9,600
   fill: input rows 0 to 5 at 2 cycles a vector    5,760
   last output row                                 240
   total, expected                                 about 501,600
   available (118.8 MHz / 180)                     660,000
   ==============================================  ===========

Projection needs 129,600 cycles (64,800 vectors at two cycles each) and runs
under the voting. The margin of about 24% covers the few cycles of
pipeline fill at each period and row start. The workload measures the figure
from the first accepted input word to the last sent output word.

11. Clocks, resets and modes
============================

11.1 Clocks
-----------

The three clocks are asynchronous to each other. Their rated periods are
listed below.

.. table:: Clocks

   =====  ============  ===========================  ==========================
   Clock  Rated period  Domain                       Uncertainty setup / hold
   =====  ============  ===========================  ==========================
   clk    8.417 ns      core, memories, MBIST         0.253 / 0.05 ns
   pclk   20 ns         APB registers                 0.6 / 0.05 ns
   tck    50 ns         TAP                           1.5 / 0.05 ns
   =====  ============  ===========================  ==========================

Each clock may run at any frequency up to its rated one, in any ratio to the
others. After rst_n the core takes the APB settings again only once pclk
runs.

In test_mode a clock mux wrapper puts the core and APB domains on tck, so tck
reaches every register. Every crossing goes through a synchroniser wrapper or
a four-phase handshake whose data is held while the request is up. A
four-phase handshake survives a reset of either side alone, because each side
returns to idle from its own reset and waits for the other.

.. table:: Crossings

   ==============================  ============  =====================================
   Signals                         Direction     Scheme
   ==============================  ============  =====================================
   field settings (W, H, T)        pclk to clk   held data, four-phase handshake
   counters and status             clk to pclk   held data, four-phase handshake
   MBIST_CTRL (run, port, macro)   tck to clk    run synchronised, selection held
   MBIST result                    clk to tck    done and busy synchronised, result
                                                 held while done
   ==============================  ============  =====================================

11.2 Resets
-----------

rst_n resets the core and presetn the APB registers. Each is asserted
asynchronously and released through a reset synchroniser. jtag_trst_n resets
the TAP directly, and its release is timed as a tck input, so that the TAP
leaves Test-Logic-Reset on the first tck edge with TMS low. A reset of one
domain alone has the effects below.

.. table:: Reset of one domain alone

   ============  ======================================================================
   Reset         Effect
   ============  ======================================================================
   rst_n         Core and MBIST engine stop at once. Both ready outputs and out_valid
                 are low while it is asserted. After release the window is cleared,
                 the ready outputs rise, each stream drops words up to its next first
                 word, and the next field starts at R = 0. The field in progress is
                 lost and not sent. APB and TAP registers keep their values, and
                 the core takes the APB settings again within one handshake.
                 rst_n clears MBIST_STATUS. Its done and busy bits follow two tck
                 edges later, through their synchronisers.
   presetn       APB registers return to their defaults and apb_ready stays low while
                 it is asserted. The core runs on. The field in progress and the
                 fields already started keep their settings, and fields that start
                 while presetn is held keep the settings the core holds. The
                 defaults reach the core within one handshake after presetn is
                 released, for the next field start after that.
   jtag_trst_n   TAP returns to Test-Logic-Reset and MBIST_CTRL to zero. A running
                 MBIST test is aborted and the core restarts as after rst_n. With no
                 test running, the core is not affected.
   ============  ======================================================================

The snapshot registers of the APB side (STATUS[2:1], FIELD_COUNT and
ERROR_COUNT) change only when a complete snapshot arrives. After rst_n alone
they keep the last snapshot taken before the reset until the first snapshot
after it arrives, a few cycles of each clock after the release. A read in the
first pclk cycle after rst_n therefore returns the counts from before the
reset, which from release 1.4 may be saturated. After presetn alone they read 0
until the first snapshot arrives.

No port accepts a transfer while the logic behind it is in reset.

The gated registers with an asynchronous reset are listed below. Only the
pf_window gates and the settings gates of apb_regs are also enabled while
their reset is asserted, so that their registers take the reset value at a
clock edge as well. The other registers take it only on a falling edge of
their reset net. In a two-state simulation whose reset nets start low they
keep their start values, so such a simulation must release the resets with
the clocks running before it first asserts them. Silicon is not affected.
In the table, core stands for rst_n or the restart of an MBIST test (section
12.3).

.. table:: Gated registers with an asynchronous reset

   ==========  ===============  ======================  ========  =============
   Unit        Gate             Registers               Reset     Open in reset
   ==========  ===============  ======================  ========  =============
   pf_window   u_clear_gate,    clear, period, count    core      yes
               u_period_gate,   and limit
               u_count_gate,
               u_limit_gate
   apb_regs    u_cg_size,       FIELD_SIZE and          presetn   yes
               u_cg_threshold   VOTE_THRESHOLD
   apb_regs    u_cg_count       core counters           rst_n     no
   apb_regs    u_cg_cfg         core copy of the        rst_n     no
                                settings
   apb_regs    u_cg_rdata       response (slverr)       presetn   no
   apb_regs    u_cg_snap        snapshot                presetn   no
   me_input    u_field_gate,    row base, in-field and  core      no
               u_item_gate      turn flags
   mbist       u_cg_engine      engine                  rst_n     no
   vote_array  u_gate_period,   period and sequence     core      no
               u_gate_sequence
   ==========  ===============  ======================  ========  =============

11.3 Modes
----------

The timing modes are listed below. In the two scan modes tck is the only
clock.

.. table:: Timing modes

   ============  ================  =============================================
   Mode          Clocks            Case analysis
   ============  ================  =============================================
   func          clk, pclk, tck    test_mode 0, scan_en 0, macro BIST enable 0
   mbist         clk, pclk, tck    test_mode 0, scan_en 0, macro BIST enable 1
   jtag          clk, pclk, tck    test_mode 0, scan_en 0, BIST enable free
   scan_shift    tck               test_mode 1, scan_en 1
   scan_capture  tck               test_mode 1, scan_en 0
   ============  ================  =============================================

11.4 Clock gating
-----------------

Registers that hold in most cycles are clocked through the clock gate
wrapper (sg13g2_slgcp_1), which passes the clock while its enable or scan_en
is high. A gated register takes the same value on the same edge as it would
on the free-running clock with a load enable. Synchronisers, the handshake
levels of the crossings, and the skid entries with their ready, fill and
slot registers on the motion-estimator inputs stay on the free-running
clock, so that the ME branch of the tree stays short (section 15).

The gates added in release 2.0 outside the vote array (section 15.1) and
pf_window, and the existing gates that took further registers, are listed
below.

.. table:: Clock gates of release 2.0

   ========  =====================  ===================================  ===========================================
   Unit      Gate                   Enable                               Registers
   ========  =====================  ===================================  ===========================================
   me_input  field settings gate    field start                          row base of the next field
   me_input  item gate              item load                            in-field and turn flags
   apb_regs  response gate          APB setup                            PSLVERR register
   apb_regs  u_cg_size              FIELD_SIZE write, or presetn         width, height
                                    asserted
   apb_regs  u_cg_threshold         VOTE_THRESHOLD write, or presetn     threshold
                                    asserted
   apb_regs  u_cg_count             any field-sent or error event        FIELD_COUNT and the three ERROR_COUNT
                                                                         counters
   mbist     u_cg_engine            start, or a state other than IDLE    every engine register but the run
                                                                         synchroniser, settle and run-low-seen
   ========  =====================  ===================================  ===========================================

The MBIST gate is open from the cycle in which a test starts until the
engine is back in IDLE. The run synchroniser, the settle register and the
run-low-seen register stay on the free-running clock, because a start needs
run seen low after rst_n. An abort by clearing run or by jtag_trst_n leaves
the engine outside IDLE, so steps 4 and 5 of section 12.3 are clocked and the
core is released as after rst_n.

The settings registers of the APB side keep their write condition, so the
edge that releases presetn loads nothing through their gates, which are open
during the reset (section 11.2). A saturated error counter is still clocked
on its event and holds (section 3.5).

12. Test
========

12.1 Scan
---------

Full scan covers every functional flip-flop. The spare flip-flops (section
18) stay outside the chains. Eight chains are stitched by placement after
the first global placement, balanced to within 2% in length, with no stitch
net longer than 200 um. A lockup latch (sg13g2_dllrq_1, reset tied high)
joins every change of functional clock domain. No chain ends on the first
stage of a synchroniser. Clock gates are sg13g2_slgcp_1 with their test
enable on scan_en. In test_mode each reset wrapper passes its reset port
straight through, past the synchroniser and past the MBIST restart, and the
tester holds the resets inactive while shifting. Leaving test_mode requires
all three resets asserted. Each scan_out[k] leaves through an AND gate with
test_mode, so it is 0 outside test_mode whatever register ends the chain.

Every macro enable, functional and BIST, is gated low while scan_en is high
(design review S3). Shifting therefore never reads or writes a macro, and a
macro keeps its words and its read data from one scan load to the next.

12.2 Macro test
---------------

The macros are also tested through their functional pins, by scan patterns
in the scan_capture setup. In each pattern the chains are loaded, one
capture pulse lets every macro port write a word, read a word or stay idle
with BIST_EN low, and the unload carries out the capture registers. A word
read at one capture pulse is taken into its capture register at the next,
so consecutive patterns form a read pipeline. The register values are found
by SAT on the routed netlist. Every address bit of every port is driven both
ways with pairs of addresses that differ in that bit, and every DIN and DOUT
bit that the function can set is written and read both ways. Pins that the
function ties, and the DOUT of WB port A, which only MBIST captures, are
listed with their proofs in the Myrtle-VFI test description, section 9.

12.3 MBIST
----------

MBIST runs March C- on one macro port at a time through the macro's BIST
pins, at core speed. It is started and read over the TAP (Myrtle-VFI
interface, section 4).

.. table:: March C- elements, on a background of all zeros

   =======  ===============  ===================
   Element  Address order    Operations
   =======  ===============  ===================
   M0       either           w0
   M1       up               r0, w1
   M2       up               r1, w0
   M3       down             r0, w1
   M4       down             r1, w0
   M5       either           r0
   =======  ===============  ===================

All 512 addresses are tested. A run goes through the steps below.

1. A rising run bit selects the macro and port and holds the core: both ready
   outputs fall, the current R R W W frame completes, and no functional
   macro operation follows.
2. The core is then held in reset, so every functional memory enable is low.
   The selected macro's BIST enable rises at least one cycle later.
3. The March elements run. Read data is compared from the capture register
   beside the macro, one cycle after the read.
4. BIST memory enable falls, BIST enable falls one cycle later, and the core
   leaves reset one cycle after that. The core restarts as after rst_n and
   clears the window.
5. done is set with the result. Clearing run before the end aborts the test
   and takes steps 4 and 5 with done left low.

13. Unit interfaces
===================

The units are those of the plan, one module a file. Clock gates, clock muxes,
synchronisers, reset synchronisers and SRAMs sit behind wrapper modules.

.. table:: Units

   ================  ===========================================================
   Unit              Function
   ================  ===========================================================
   me_input          skid buffers, input order, field start, checks, resync
   projector         phase scaling, footprint, bank and address mapping, dispatch
   pf_window         frame phase, arbitration, row counts, period control, clear
   pf_rmw (x8)       one bank: slot registers, merge and insert, bypass, SRAM
   vote_window (x3)  3x3 winner window and own slots of one pass, column fetch
   vote_array        period sequencing, comparators, scores, winner, label
   wb_port (x3)      two winner banks of one pass, write and read sequencing
   output_stage      WB3 reader, output register and handshake
   apb_regs          APB slave, settings, counters, pclk side of the crossings
   mbist             March C- engine, macro and port select, core hold and restart
   jtag_tap          TAP controller, instruction register, data registers
   sram_pf, sram_wb  SRAM wrappers with capture registers and BIST pins
   clock_gate        sg13g2_slgcp_1 wrapper, test enable on scan_en
   clock_mux         test_mode clock select
   sync_bit          two-flop synchroniser
   reset_sync        reset synchroniser with test_mode bypass and restart input
   ================  ===========================================================

13.1 Vote read port
-------------------

The vote side reads the projected field through one request port of
pf_window with three lanes. Pass 1 uses three lanes (rows a - 1, a and a + 1
of one column), passes 2 and 3 use lane 0, and pass 3 sets clear. Enabled
lanes always address different banks. pf_window accepts a request only in
the cycle before an R slot (phase W1 for slot 0, phase R0 for slot 1), gives
it priority over the projector, and returns the data of every enabled lane
exactly three cycles after acceptance, with zero on disabled lanes.

A pass reads each column of its rows once a period and keeps the words in
its window for the next two blocks, so no word is read twice in one period.
Over a field each block's word is read five times: by pass 1 in periods
a - 1, a and a + 1 (as the row below, the centre row and the row above), by
pass 2 in period a + 2 and by pass 3, with its clear, in period a + 4. The
lanes above the first row and below the last row of a field are disabled, so
a field of W x H blocks takes 5WH - 2W vote reads (161,520 at 240 x 135).
Keeping pass 1's rows from one period to the next would save 64,320 reads a
field but needs about 14,900 bits of storage, so the window does not do it.

13.2 Period control
-------------------

pf_window offers the next period when its input is complete (section 8.2).
The offer carries R of pass 1's row, R mod 17 of that row, y of that row
relative to the base of the field whose rows the period holds, and that
field's W, H and T. The vote side takes the offer when WB3 has a free row,
runs its block-passes, and reports the period finished four cycles after its
last clear was accepted, so that the clear is written before any projector
update is read from that row slot. The projector likewise reports an input
row projected four cycles after its last update was accepted.

14. Floorplan
=============

14.1 Outline
------------

The die is a 3:2 rectangle sized from 53% starting utilisation, counted as
synthesised cell area plus macro area over the core. The derivation is given
below for the synthesis of the full RTL at 18 comparators.

.. table:: Outline derivation

   ======================================  ======================
   Item                                    Value
   ======================================  ======================
   synthesised cell area                   523,828 um2
   macro area (8 x 150,102 + 6 x 150,651)  2,104,720 um2
   core at 53%                             4.96 mm2, 1,818 um high at 3:2
   WB column (6 x 219.77 + 3 x 144 + 80)   1,830.62 um
   core (485 rows of 3.78 um)              2,750.40 x 1,833.30 um
   die (width / 1.5 high)                  2,770.56 x 1,847.04 um
   utilisation at the floorplan            52.2%
   ======================================  ======================

The WB column at full core height sets the height, so the core is 0.9%
larger than 53% alone would give. The die adds 10.08 um on each side of the
core and takes its height from its width, so it is exactly 3:2 at
5,117,335 um2. The core stands on whole rows from the die's origin, 7.56 um
above the lower edge and 6.18 um below the upper one.

14.2 Macros and channels
------------------------

The PF banks stand in face-to-face pairs across channels that hold their
read registers and merge logic, and the WB banks in one column at full
height beside them. Only R0 and MX are used, so the macros' Metal4 supply
pins stay vertical. Every macro keeps a 20 um keep-out and stands at least
40 um from its neighbours, and no cell is placed in a channel narrower than
40 um. The arrangement is listed below, north first.

.. table:: Macro rows

   =========================  =================  ===========================
   Row                        Orientation        Faces
   =========================  =================  ===========================
   north strip                -                  APB, TAP, MBIST, synchronisers
   PF6, PF7                   R0, pins down      RMW channel B
   PF4, PF5                   MX, pins up        RMW channel B
   central band (648 um)      -                  ME front end, projector,
                                                 vote array and windows
   PF2, PF3                   R0, pins down      RMW channel A
   PF0, PF1                   MX, pins up        RMW channel A
   WB3_0 .. WB1_1 (column)    R0 and MX pairs    WB channels of 144 um
   east strip                 -                  output stage, east ports
   =========================  =================  ===========================

The SRAM read data goes to capture registers placed in bands within 30 um of
each macro's pin edge, because the read leaves only about 1.2 ns of the cycle
(section 17).

14.3 Pins
---------

The ME ports and clk sit at mid-height on the west edge beside the central
band, the output ports on the east edge, and the APB, JTAG and scan ports on
the north edge. Signals use Metal1 to Metal5. The supply grid uses Metal5 and
TopMetal1, and TopMetal2 is the chip's.

15. Clock tree
==============

The tree is built with the targets below, all at the slow corner.

.. table:: Clock tree targets

   ===========================================  ==========================
   Group                                        Target
   ===========================================  ==========================
   ME port registers (insertion from clk pin)   under 1.85 ns
   mean arrival of the core tree                under 2.3 ns
   registers on any port path                   within 0.5 ns of the mean
   SRAM clock pins, BIST clock pins included    0.3 to 0.5 ns before the
                                                registers around them
   TAP registers in the scan modes              within 1.5 ns of the tck mean
   leaf fanout                                  at most 8
   ===========================================  ==========================

Each test_mode clock mux is placed beside its functional clock port, so that
the functional clock does not cross the die before the tree begins, and tck
takes the long way, which only the scan modes see. The tree is built to a
latency plan: 1.9 ns for the core registers, 1.5 ns for the ME port
registers and 1.5 ns for every SRAM clock pin. The built tree comes out
0.1 to 0.25 ns above the plan, more so since the spare groups (section 18)
stand among its buffers, so the plan lies below the targets by that much.

The ME port registers hang on a short branch near the clock port because
their budget counts from the clock pin. Clocking the SRAMs early relieves the
0.85 to 1.05 ns hold time of their address and data pins and adds margin to
the read. scan_en is built as a buffer tree.

From release 2.0 the chip's view of the tree is held to release 1.4's. The
mean insertion of clk over all registers, of the output port registers, of
pclk and of tck in the functional mode must each stay within 0.1 ns of the
release 1.4 figures below, measured by the clock report on the routed layout
at the slow corner, because the chip balances its own tree against them.

.. table:: Insertion held from release 1.4 (slow corner)

   ==========================  ===========  =========
   Group                       Release 1.4  Tolerance
   ==========================  ===========  =========
   clk, all registers          1.829 ns     0.1 ns
   clk, output port registers  1.839 ns     0.1 ns
   pclk, all registers         0.853 ns     0.1 ns
   tck, functional registers   2.724 ns     0.1 ns
   ==========================  ===========  =========

From release 2.2 the timing models are held to release 1.4's as well (the
drop-in target of release 2.0): at the slow corner, at 0.174 ns input
transition and 0.020 pF load, the earliest and latest register of each clock
tree and the clock-to-output arcs of out_data and out_valid must each stay
within 0.1 ns of release 1.4's model.

The tree builder aims at no mean of its own, and the clock gates of release
2.0 made its tree deeper and later. The tree is therefore built with a
relaxed leaf slew aim (load ratio 0.75) and sink clusters of at most 175 um,
which puts the clk mean close to the figure above. Once the tree is built,
each register that drives an out_* port moves beside its pin, with the gated
branch that clocks only such registers; moved before the tree was built,
they put the clk tree 0.04 to 0.12 ns later. The ECO setup stage then trims
each clock on the routed layout's extraction: an early tree gets a delay
chain behind its clock mux or at the root of its own branch; a late tck tree
is sized up; a late pclk tree is sized up or loses buffers and pairs of
inverters, each move judged by the root mean square of every register's
distance from the target, with no register taken more than 0.07 ns below
it, so that no branch moves away from the rest; and of a late clk tree only
the trunk above its first branch is sized. clk registers more than 0.06 ns
behind the mean have their own branches sized up, and the output port
registers are brought to 1.789 ns, 0.05 ns below release 1.4's figure, by a
delay chain in front of their clock gate or by sizing their own branch, after
each register's scan load gets a buffer of its own. An SRAM clock pin left
less than 0.33 ns ahead of the core mean has its own leaf buffer moved one
stage up the tree. Leaves keep at most eight sinks, the Liberty fanout limit
that sign-off applies to clock nets.

The port stage that follows times the out_* arcs as the timing model takes
them and puts a delay cell, or two, in front of the port buffer of each port
whose arcs come out earlier than release 1.4's, whose own arcs differ by
0.2 ns from port to port. It also puts back in front of the APB clock mux's
tck input the time that the pclk trim took off pclk's tree, sized on the
fast corner's scan-mode hold of the APB outputs, so that those outputs need
no delay cells of their own, which would lengthen their functional arcs.

15.1 Clock gating of the vote array
-----------------------------------

The vote array clocks each register group through a clock gate that opens
only in the cycles in which the group loads. Pipeline registers whose
contents change with every step stay on the gate of their stage valid. The
valid bits, the step counter, the read-port registers and the winner write
enable stay on the free-running clock.

Column and pass are fixed through a block-pass, because the sequencer changes
them only at a block end. The window's voters are fixed too, because a window
shifts only after the block's last distance cycle and a block starts only
when its window holds no pending shift. The registers that carry column, pass
and the voter weights therefore load with the block's first step alone. Any
change to the window's shift or ready rules must keep this property.

The gate of each register group is listed below, with its enable and its duty
on the workload.

.. table:: Vote array clock gates

   ====================================  =====  ===============  ========================  ======
   Group                                 Flops  Gate             Enable                    Duty
   ====================================  =====  ===============  ========================  ======
   run_r4, run_r17, run_y, run_width,    41     u_gate_period    period_take               0.03%
   run_height, threshold, pass_active
   state, column, pass, period_done      13     u_gate_sequence  state other than RUN, or  21.2%
                                                                 block_end
   s0_pass, s0_column                    11     u_gate_s0_block  issue at step 0           19.4%
   s1_pass, s1_column, s1_weight,        108    u_gate_s1_block  s0_valid at step 0        19.4%
   s1_voter_source
   s2_pass, s2_column and the own-slot   32     u_gate_own       s1_valid at step 0        19.4%
   registers
   s3_pass, s3_column                    11     u_gate_s3_block  s2_valid at step 0        19.4%
   wr_x, wr_row                          10     u_gate_write     s3_valid at the last      19.4%
                                                                 step
   stage 0 to 3 data registers           522    u_gate_s0 to     issue, s0_valid,          97.2%
                                                u_gate_s3        s1_valid, s2_valid
   best_key, best_word                   61     u_gate_best      s3_valid                  97.2%
   step, stage valid bits, port_locked,  22     none             every cycle               100%
   port_owner_held, tag_valid,
   tag_owner, wr_en
   ====================================  =====  ===============  ========================  ======

16. Power grid
==============

Standard-cell rails on Metal1 join vertical TopMetal1 straps through a via
stack at every crossing. Horizontal Metal5 stripes over the macros cross
their Metal4 supply pins and join the TopMetal1 straps. VDDARRAY joins VDD.
The chip feeds each rail through five taps on TopMetal1 at
x = (2i + 1) W / 10 (i = 0 to 4, W the die width) on the horizontal centre
line, VDD 10 um left and VSS 10 um right of each point.

The static drop limit is 2% of the supply at 1.25 times the workload's power,
so 1.6% at the workload's power, which is what sign-off measures. At the
typical 1.2 V this is 19.2 mV on each rail. The workload's power is the one
with each SRAM's access energy counted from its enable states, given to the
sign-off analysis through its per-macro power input, because the analysis
alone weights each SRAM state by the product of the enable duties and books
the PF banks at a fraction of their energy (design review W1). Release 1.4
drew 38.17 mW counted (27.98 mW as booked), release 2.0 34.65 mW (run
signoff-4), release 2.1 33.03 mW (run signoff-7) and release 2.2 draws
33.10 mW (run signoff-8), against the goal of at most 34.4 mW.

17. Timing budgets
==================

The port budgets follow from the shares of the period that the chip gives to
the logic outside. The ME ports count from the clock pin, because the motion
estimator's netlist is frozen and its flops are clocked from the same pin.
The other ports count from the mean clock arrival.

.. table:: Port budgets

   ==============  ===============  ===============  ==========================
   Ports           Outside          Inside           Reference
   ==============  ===============  ===============  ==========================
   me_*            65%, 5.471 ns    2.946 ns         clk pin
   out_*           40%, 3.367 ns    5.050 ns         mean arrival of clk
   apb_*           50%, 10 ns       10 ns            mean arrival of pclk
   jtag_*, scan_*  40%, 20 ns       30 ns            mean arrival of tck
   others (scan)   40% of tck       30 ns            mean arrival of tck
   ==============  ===============  ===============  ==========================

For me_prev_ready and me_next_ready the 2.946 ns, less 0.253 ns of
uncertainty and 5% derate, must hold the ME branch's insertion delay and
about 0.7 ns of clock-to-output and port buffer, which sets the 1.85 ns
branch limit. The ME inputs see a minimum outside delay of zero, so they need
hold delay equal to that insertion, up to about 2 ns at the slow corner.

The SRAM read takes 6.4 to 6.7 ns at the slow corner plus 5% derate, which
leaves about 1.2 ns of the 8.417 ns cycle for the wire to the capture
register and its setup. The merge path of a PF bank then runs from the
capture register to the macro's write pins in one cycle (section 9.2).

Every crossing between the three asynchronous clocks is bounded by the
faster clock's period with the tree delays left out, and has no hold
relation. rst_n and presetn are bounded by one period of their own clock,
since their release is resynchronised.

18. Spare cells
===============

18.1 Group
----------

Spare cells stand in groups, so that a logic fix after mask release can be
made in the metal layers alone. The mix of a group covers what a typical late
fix needs and is listed below. A group takes three rows and 30.72 x 11.34 um,
with 335.7 um2 of cells.

.. table:: Spare group

   =========  ================  =====  ==========================================
   Type       Cell              Count  Use
   =========  ================  =====  ==========================================
   inv        sg13g2_inv_2      2      inversion, a high level from a tied input
   nand2      sg13g2_nand2_2    2      gating, decode
   nor2       sg13g2_nor2_2     2      gating, decode
   aoi21      sg13g2_a21oi_1    1      and-or term
   oai21      sg13g2_o21ai_1    1      or-and term
   mux2       sg13g2_mux2_1     1      select, a hold path
   xor2       sg13g2_xor2_1     1      compare, parity, polarity
   buf2       sg13g2_buf_2      1      short repeater, delay
   buf8       sg13g2_buf_8      1      long wire, high fanout
   flop       sg13g2_sdfrbpq_1  2      state bit, scan flip-flop with reset
   gate       sg13g2_slgcp_1    1      clock gate with test enable
   tie        sg13g2_tielo      5      the group's own ties
   =========  ================  =====  ==========================================

Every input is tied low by a tie cell of the group, eight loads to a tie at
most, and every output is open. The spare flip-flops hold RESET_B and CLK low,
so their outputs are 0. Spare cells are placed FIRM (FIXED in the DEF), and
the gates and ties are marked dont_touch, so that no later stage uses, moves,
resizes or removes them. The spare flip-flops carry no dont_touch, because
the clock tree builder stops on a dont_touch flip-flop. The group ties are
made after the tie rebuild of the placement stage, which therefore never
sees them.

18.2 Count and spread
---------------------

The spares take about 2% of the placed standard-cell area: 2% of 653,494 um2
at placement gives 39 groups. The core is cut into tiles of 375 um, and each
tile that holds logic gets groups by its share of the cell area, at least
one. Within a tile the cells are split by recursive bisection of their area,
and each group goes to the centre of its part, so that groups stand closer
where the logic is dense. The minimum of one group in every tile raises the
count to 49 groups, 980 cells and 16,449 um2, which is 2.5% of the placed
area (flow builds of releases 2.1 and 2.2). The count follows the placement: releases
1.1 to 2.0 had 51 groups.

A group takes the free footprint nearest its target that lies whole on rows
and 10 um from other groups, outside the zones below. Cells placed there
before are moved by the legaliser.

.. table:: Zones without spares

   ===============================  ==============================================
   Zone                             Reason
   ===============================  ==============================================
   rows within 50 um of a PF        capture registers of the SRAM read
   bank's pin edge, over the bank   (section 14.2)
   and its keep-out
   channel between PF4 and PF5,     worst spot of the global route
   60 um beyond both ends
   ME front end, 250 um into the    ME port registers on their short clock
   core and 60 um beyond the ME     branch and the hold cells of the ME inputs
   ports and clk                    (section 17)
   ===============================  ==============================================

18.3 Reach
----------

A fix reaches a spare over a detour of twice the distance d from the logic it
changes, once to the spare's input and once back from its output. At the slow
corner a drive-2 spare takes about 2.2 ns/pF, and a signal wire has
0.173 fF/um and 2.07 ohm/um, so the detour adds about
2 x 0.173 x 2.2 = 0.76 ps for every um of d, plus the wire's own delay of
2 x 0.5 x 2.07 x 0.173 x d^2 fs. The detour is held to 0.4 ns, about 5% of
the period, which gives a reach of d = 400 um (0.30 ns for the load and
0.06 ns for the wire). Every logic cell must have the centre of a group within
400 um, counted as the Manhattan distance from the cell's centre. A 375 um
tile leaves at most 375 um from a centred group to its corner.

18.4 Treatment by the checks
----------------------------

Spares are outside the scan chains, and the chain check lists them apart.
They stand in the netlist that sign-off compares, with their inputs tied and
outputs open. make spare-report checks the group count, the mix, the ties and
the reach on the routed layout, and fails on a layout with a group removed.
A metal-only fix on the spares follows the procedure of the integration
notes, section 8.

19. Decoupling capacitance
==========================

19.1 Switched charge
--------------------

The charge drawn from the supply in one cycle is Q = P / (V f), at 1.2 V and
118.8 MHz. The powers below are those of the workload in the sign-off power
analysis, of run release-1 for the decap sizing and of run signoff-4 for
release 2.0, whose SRAM power is counted from the enable states (section
16). The SRAM macros carry the capacitance of their own arrays and are not
counted.

.. table:: Charge per cycle

   =======================  ==================  ==================
   Group                    Run release-1       Run signoff-4
   =======================  ==================  ==================
   block                    28.55 mW, 200.3 pC  34.65 mW, 243.1 pC
   SRAM macros              6.49 mW, 45.6 pC    13.85 mW, 97.1 pC
   logic without the SRAMs  22.06 mW, 154.7 pC  20.80 mW, 145.9 pC
   clock network            6.93 mW, 48.6 pC    7.48 mW, 52.5 pC
   vote array flip-flops    4.55 mW, 31.9 pC    3.87 mW, 27.2 pC
   =======================  ==================  ==================

The decap requirement of section 19.3 is kept as derived from run
release-1. The decap report judges the droop at the power groups of the
release's own record run (doc/generated/power_groups.tsv). For release 2.2
that is run signoff-8, where the clock network draws 5.67 mW (39.8 pC) and
the vote array flip-flops 3.88 mW (27.2 pC), so the clock droop is 32.3 mV.

19.2 Droop allowance
--------------------

The chip's supply is taken as 1.2 V within 5%, so at least 1.14 V. The static
drop takes up to 2% (24 mV, section 16), and the slow corner is characterised
at 1.08 V, which leaves 36 mV for the droop at a clock edge.

19.3 Requirement
----------------

Within the first nanosecond after the rising edge, the clock tree draws half
its cycle charge (one edge, 24.3 pC), and the vote array, whose paths fill the
cycle, its charge at the average rate (3.8 pC). This charge must come from
capacitance beside the load, since the grid and package cannot deliver it
within the step. At 36 mV the clock tree needs 675 pF beside its large
drivers, and the vote array 105 pF in its region. The capacitance of idle
logic and of the grid is not counted.

19.4 Cells and placement
------------------------

The kit's decap cells measure as below at 1.2 V, 1 MHz and the typical
models.

.. table:: Decap cells

   ==============  =========  ===========  ============
   Cell            Area       Capacitance  Density
   ==============  =========  ===========  ============
   sg13g2_decap_8  12.70 um2  35.5 fF      2.79 fF/um2
   sg13g2_decap_4  7.26 um2   17.9 fF      2.47 fF/um2
   ==============  =========  ===========  ============

Decap is placed after global routing and before detailed routing, so that
the router keeps clear of it and rule M1.b holds. The core is cut into bins
of 84 sites by 10 rows (40.32 x 37.8 um), and each bin fills a share of its
free sites according to its class. The decap cells are LOCKED, so that the
fill removals of the ECO stages leave them in place, and the later refills
are plain fill. Every share leaves at least 40% of the free sites to the
setup and hold repair of the ECO stages.

.. table:: Decap classes, highest rank first

   =======  =====  ==============================================================
   Class    Share  Bins
   =======  =====  ==============================================================
   keepout  0      capture rows of the PF banks (section 18.2), channel between
                   PF4 and PF5
   capped   0.15   capture rows of the WB banks, the ME input hold cells and
                   the bins around them
   vote     0.60   bins where the vote array has half the cell area, and two
                   bins around them
   clock    0.60   bins of the clock tree's drive-16 cells, and two bins
                   around them
   base     0.30   every other bin
   =======  =====  ==============================================================

make decap-report counts the decap of the routed layout by class, checks it
against the placing stage and the shares, and compares the droop that the
placed capacitance implies with the allowance.


20. Fill
========

From release 1.2 the block is delivered filled inside its outline, so that
the chip places it whole and the kit's density rules hold over it. The
chip does not fill over the block again, except on TopMetal2.

20.1 Layers
-----------

The block fills Activ, GatPoly, Metal1 to Metal5 and TopMetal1. TopMetal2 is
the chip's layer (section 14.3): the block draws nothing on it, and its GDS
holds no seal ring and no no-fill marker on any layer, so that the chip's
own fill covers TopMetal2 over the block. The block cannot meet TopMetal2's
global minimum of 25% alone; that rule stays open until the chip fills.

20.2 Density rules
------------------

The kit's rules count drawn and fill shapes together over the block's
outline, globally and in every 800 x 800 um window stepped by 400 um.

.. table:: Density rules of the kit

   ==========================  ========  ========  ===========  ===========
   Layer                       Global    Global    Window       Window
                               minimum   maximum   minimum      maximum
   ==========================  ========  ========  ===========  ===========
   Activ                       35%       55%       25%          65%
   GatPoly                     15%
   Metal1 to Metal5            35%       60%       25%          75%
   TopMetal1, TopMetal2        25%       70%
   ==========================  ========  ========  ===========  ===========

Without fill the layout of release 1.1 misses every global minimum but
GatPoly's, and the window minimum on Metal2 to Metal5 (the table of section
20.6). No maximum is broken. The SRAMs, 41% of the die, carry only the grid's
Metal5 stripes and TopMetal1 straps above their own Metal4, and rows of fill
and decap cells carry little metal beyond their Metal1 rails, so the fill has
to raise the minima.

20.3 Metal fill
---------------

Metal fill is added to the routed database by a stage of its own after the
last routing stage (the ECO), just before the final database, its DEF and
netlists are written. The routing checks and the GDS thus see the fill
against every wire, and no later stage reroutes through it. The shapes are
rectangles on the fill datatype, laid by the router's fill command on a grid
of their own pitch, larger shapes first.

.. table:: Metal fill shapes and spacings

   ==========  ==================================  ========  ==========  ========
   Layer       Shapes (x by y, um)                 To fill   To wires    Outline
   ==========  ==================================  ========  ==========  ========
   Metal1      5 x 2 in the rows; 5 x 2, 5 x 1,    1.78;     0.6         5
               2 x 1 elsewhere                     0.6
   Metal2      2 x 5, 1 x 5, 1 x 2                 0.6       0.6         5
   Metal3      5 x 2, 5 x 1, 2 x 1                 0.6       0.6         5
   Metal4      2 x 5, 1 x 5, 1 x 2                 0.6       0.6         5
   Metal5      5 x 2, 5 x 1, 2 x 1                 0.6       1.0         5
   TopMetal1   5 x 10                              3.0       3.0         10
   ==========  ==================================  ========  ==========  ========

The shapes run along each layer's preferred direction and keep within the
kit's fill widths (1 to 5 um on Metal1 to Metal5, 5 to 10 um on TopMetal1)
and spacings (0.42 um to metal and to other fill on Metal1 to Metal5, 3 um on
TopMetal1).

* Rows. The 2 um Metal1 shape does not fit the 3.78 um row at the fill
  command's usual pitch, so Metal1 is first laid in a pass of its own on the
  row pitch, 0.86 um above the row edge, where it clears both rails of fill
  and decap cells by 0.64 and 0.70 um.
* SRAMs. Metal1 to Metal4 stay out of the macros, whose abstracts close
  those layers. Metal5 and TopMetal1 are filled over them between the
  grid's stripes and straps. No no-fill marker is drawn over a macro.
* Pins and taps. No fill stands within 5 um of a signal pin, on any layer,
  nor on TopMetal1 within 25 um of the chip's supply taps (section 16), where
  TopVia2 lands from above.
* Clock. No fill stands within 2 um of a clock wire on its own layer, nor
  within 1 um of it on the layers above and below. Measured with fill as
  grounded metal (section 20.5), fill at 1 um from every wire added 8.4% to
  the clock nets, moved the ME branch by 0.12 ns and the SRAM clock lead
  beyond 0.5 ns; with the clock keep-out the clock nets gain 1.1%.
* Spacing to signal wires. It is taken from the same measurement: 0.6 um on
  Metal2 to Metal4, which the window minimum in the vote region needs, and
  1.0 um elsewhere. A wider spacing (2 um on every net) lowered the setup
  loss only from 0.21 to 0.16 ns and cost 3 to 4 points of density on
  Metal2 to Metal5, below the window minimum; the loss of hold came from
  the clock branches, which the keep-out serves better.

20.4 Front-end fill
-------------------

Activ and GatPoly fill are added at the GDS step, since the database holds no
such layer. They go only where no cell stands: each instance's drawn extent,
wells included, grown by 1.2 um (the kit asks 1.0 to 1.1 um from fill to
NWell, GatPoly, Cont and Activ), and the die less 5 um at the outline. The
free area is cut into 5 um tiles from the die's corner. Three tiles in four
hold a 4.4 um Activ square, 0.6 um from the next; the fourth, at odd column
and odd row, holds a 3.4 um GatPoly square 1.1 um from the Activ around it.
Activ, short of its global minimum, takes the larger share; GatPoly meets its
own without fill. No fill lies over a cell, and none crosses another layer's
fill.

20.5 Timing with the fill
-------------------------

The sign-off extraction builds its context from the nets and does not read
fill, so the sign-off slack of a filled layout equals that of the same
layout without fill. The fill timing check (``make fill-timing``) makes up
for it: on a scratch copy of the final DEF it redraws every metal fill shape
as a wire of a grounded special net, which the extractor counts, extracts
both copies as the flow extracts a routed layout, and times every mode at
the slow and fast corners with and without the fill, one corner a session.
It reports the capacitance that fill adds on the nets of each worst setup
and hold path and on the clock nets, and the clock tree figures of section
15, and fails on any negative slack, any missed clock target with or
without fill, and any input that it cannot read. Its figures for each
release stand in the release notes.

20.6 Figures
------------

The fill stage reports the shapes and area per metal layer
(build/flow/reports/metal_fill.txt), and the GDS step the Activ and GatPoly
fill. ``make density-table`` gives each layer's density, globally, in its
lowest and highest window and over the SRAMs, the rows and the rest of the
die, against the kit's rules; the tables of the layout before and after fill
stand in the release notes.
