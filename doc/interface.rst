==============================
Malanga-EWA interface
==============================

This is what a neighbor of the block sees at its ports and registers. The
arithmetic behind each pixel is in "Malanga-EWA specification and plan".

Links
=====

The footprint, line and pixel links are valid/ready links on ``clk``. A
transfer happens on a rising edge where both valid and ready are high. The
sender must hold valid and its data from the cycle valid rises until the
transfer. Ready may rise and fall while valid is low, and the block never
accepts a transfer while the logic behind the port is in reset.

Ports
=====

=====================  ====  =====  ====  =====================================================
port                   dir   width  edge  meaning
=====================  ====  =====  ====  =====================================================
``clk``                in    1      S     core clock, 81 MHz
``rst_n``              in    1      S     core reset, asserted low, asynchronous assertion
``fp_valid``           in    1      N     footprint valid
``fp_ready``           out   1      N     footprint ready, driven by a register
``fp_u``, ``fp_v``     in    18     N     center, signed, 6 fraction bits
``fp_a``, ``fp_c``     in    16     N     coefficients, unsigned, 12 fraction bits
``fp_b``               in    16     N     coefficient, signed, 12 fraction bits
``fp_cr``              in    1      N     chroma kind of the pixel, 0 Cb, 1 Cr
``fp_flags``           in    2      N     bit 0 start of field, bit 1 end of line
``ln_valid``           in    1      W     line word valid
``ln_ready``           out   1      W     line word ready
``ln_data``            in    32     W     components in 9:0, 19:10, 29:20
``ln_sof``             in    1      W     first word of a field
``ln_eol``             in    1      W     last word of a line
``bypass_in``          in    60     W     fill-and-key bus from the input block
``px_valid``           out   1      E     pixel valid
``px_ready``           in    1      E     pixel ready
``px_data``            out   20     E     chroma in 19:10, luma in 9:0
``px_flags``           out   2      E     ``fp_flags`` of the footprint
``bypass_out``         out   60     E     ``bypass_in`` two ``clk`` cycles later
``pclk``               in    1      S     APB clock, 50 MHz, asynchronous to ``clk``
``presetn``            in    1      S     APB reset, asserted low, asynchronous assertion
``apb_psel``           in    1      S     APB select
``apb_penable``        in    1      S     APB enable
``apb_pwrite``         in    1      S     APB write
``apb_paddr``          in    8      S     APB byte address
``apb_pwdata``         in    32     S     APB write data
``apb_prdata``         out   32     S     APB read data
``apb_pready``         out   1      S     APB ready
``apb_pslverr``        out   1      S     APB error
``scan_en``            in    1      S     scan shift enable
``test_mode``          in    1      S     test mode
``scan_in``            in    9      S     chains 0 to 7 on ``clk``, chain 8 on ``pclk``
``scan_out``           out   9      S     chain outputs
=====================  ====  =====  ====  =====================================================

Port timing
-----------

Budgets are outside the block and count from the mean clock arrival at the
block's registers. Every input is driven by ``sky130_fd_sc_hd__buf_4`` and
every output sees 10 fF.

==============================  =======  ===============
ports                           clock    outside budget
==============================  =======  ===============
``fp_*``                        clk      5.6 ns
``ln_*``                        clk      4.9 ns
``px_*``                        clk      6.2 ns
``bypass_in``, ``bypass_out``   clk      6.2 ns
``apb_*``                       pclk     9.0 ns
``scan_*``, ``test_mode``       clk      half the period
every port in scan shift        its      half of 40 ns
==============================  =======  ===============

Footprint link
==============

``fp_ready`` is a register. It rises only for the footprint that is held on
the link, once the pre-check of that footprint has found its rows in the
window (or the field ended), the FIFO has room, setup is free, and the
configuration has been loaded since the last core reset. The pre-check
takes a few cycles after ``fp_valid`` rises. At most one footprint is
accepted every six cycles. A footprint whose rows are not yet in the window
waits on the link, never after the transfer. The latency from the transfer
to ``px_valid`` is at most 24 cycles while ``px_ready`` is high.

Line link
=========

Each line is ``2 * LINE_WORDS`` words, the luma half and then the chroma
half, with ``ln_eol`` on its last word. ``ln_sof`` marks the first word of
line 0 of a field. ``ln_ready`` is low while the writer holds a completed
line that no footprint needs yet, which can last up to an output line, so
the line source must be able to hold a line that long. After a core reset
the writer drops words until one carries ``ln_sof``.

Pixel link
==========

``px_valid`` and ``px_data`` come from the output FIFO. Pixels leave in the
order in which their footprints were accepted. ``px_ready`` may be held low
for any time. The FIFO then fills, and ``fp_ready`` stays low until it has
room.

Bypass
======

``bypass_out`` equals ``bypass_in`` from exactly two ``clk`` edges earlier.
It has no reset and keeps flowing while the core is in reset.

Registers
=========

A write takes effect in its access phase (``apb_psel`` and ``apb_penable``
both high), and a setup phase alone changes nothing. APB accesses take no
wait states: ``apb_pready`` is high in every access
phase once the APB side is out of reset. That side leaves reset two
``pclk`` edges after ``presetn`` rises, and an access in those cycles
waits with ``apb_pready`` low. Addresses are byte addresses of 32-bit
registers and bits 1:0 are ignored. An access at 0x1C or above returns
``apb_pslverr`` high, reads zero and writes nothing. A write to any
register from 0x00 to 0x14 starts a configuration load, even when it
changes no bit. A write to ``LOAD`` starts none.

======  ==============  ======  =================================  =============================================================
offset  register        access  reset                              fields
======  ==============  ======  =================================  =============================================================
0x00    ``SHARPNESS``   RW      0x40                               7:0 scale of A, B and C, 6 fraction bits
0x04    ``COLUMNS``     RW      0x00EF0000                         7:0 ``FIRST``, 23:16 ``LAST`` active word column
0x08    ``LINES``       RW      0x011F0000                         10:0 ``FIRST``, 26:16 ``LAST`` active line
0x0C    ``BOX``         RW      0x00000206 (0x00000207 at ROWS 8)  2:0 ``ROWS`` - 1, 9:8 ``WORDS`` - 1 (3 reads as 3, acts as 2)
0x10    ``LINE_WORDS``  RW      0xF0                               8:0 words in each half of a line, 1 to 256
0x14    ``STATUS``      RW1C    0                                  sticky events, write one to clear
0x18    ``LOAD``        RO      0                                  0 ``BUSY``: a change is not yet loaded in the core
======  ==============  ======  =================================  =============================================================

Unused bits read zero. ``BOX.ROWS`` above the block's ``ROWS`` (7, or 8 in
``malanga_ewa_r8``) acts as ``ROWS``. ``LINE_WORDS`` of 0, or above 256, acts as 256.

``STATUS`` bits:

===  ================  ==========================================================
bit  name              set when
===  ================  ==========================================================
0    ``ZERO_WEIGHT``   a kind's box is not empty and its weight sum is zero
1    ``LATE_ROW``      a needed line has left the window or never came
2    ``LINE_LENGTH``   a line ended at a word count other than 2 ``LINE_WORDS``
3    ``CHROMA_ORDER``  a footprint's ``fp_cr`` is not the expected kind
===  ================  ==========================================================

A status bit reads one about three ``pclk`` cycles after its event in the
core. A core reset clears the bits, and an APB reset does not. A write of one to a bit clears it once the following configuration
load reaches the core. An APB reset can drop a clear whose load has not
yet reached the core.

Where requests meet
===================

==================================  ===========================================================================
requests                            outcome
==================================  ===========================================================================
footprint and line, on the window   The window moves only when the footprint at the head of the link needs the
                                    held line or a later one, and only once no accepted footprint still reading
                                    needs the oldest line. An accepted footprint keeps the window it was
                                    accepted with. Its pixel does not depend on when lines arrived, unless a
                                    configuration load lands while a footprint waits at the head. The window
                                    may then have moved for that footprint's need under the older settings,
                                    and later footprints of the field can find their oldest rows late.
write and read, on one bank         The write bank is never read. A window bank that a footprint does not need
                                    is not read for it, and its samples and weights are zero, so a read that
                                    meets a write never reaches the sums.
APB write and configuration load    The snapshot is taken when the request rises and does not change while it
                                    is high. A write during a load changes the register at once and starts
                                    another load after this one. Which footprint first takes a new setting
                                    depends on the clocks and is free, but each footprint takes one whole set,
                                    and every footprint accepted after ``LOAD.BUSY`` reads zero takes the
                                    written values.
status event and its clear          When a clear and an event of the same bit meet in one core cycle, the bit
                                    stays set.
two APB accesses                    APB serializes them. A read of ``STATUS`` returns the synchronized core bits.
core reset and traffic              Links go quiet (``fp_ready``, ``ln_ready``, ``px_valid`` low). Footprints
                                    and pixels in flight are lost. After release, ``fp_ready`` waits for a
                                    configuration load (``ln_ready`` too), the writer drops words until ``ln_sof``, and footprints
                                    return black until the start-of-field footprint. The APB side and the bypass
                                    are not affected.
APB reset and traffic               Registers return to their defaults and a load follows. Pixels keep flowing
                                    with the staged settings until that load.
start-of-field footprint and lines  The footprint waits at the head of the link. Old-field lines are dropped
                                    until ``ln_sof``, and the new field's line 0 then joins an empty window.
==================================  ===========================================================================
