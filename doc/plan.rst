=====================================
Malanga-EWA specification and plan
=====================================

Malanga-EWA is the elliptical weighted-average antialiasing prefilter of the
SD DVE processor. For each output pixel the address generator sends a
footprint: a source-space center and the three coefficients of an ellipse,
already projected through the local Jacobian. The block reads the source
samples under the ellipse from eight line banks, weights each sample by a
Gaussian of its elliptical radius, and divides the weighted sum by the
weight sum. It runs on one core clock of 81 MHz (12.35 ns) on sky130hd and
delivers one 4:2:2 pixel every six cycles, which is 13.5 Mpixel/s.

This document is the specification. The reference model in ``model/``
follows it bit for bit, and the testbench takes its expected pixels from
that model. Ports, registers and the outcome of colliding requests are in
the interface specification, "Malanga-EWA interface".

Data flow
=========

Source video arrives on the line link as 32-bit words. Bits 9:0, 19:10 and
29:20 hold three 10-bit components and bits 31:30 are ignored. A line is
sent as its luma half (Y0 Y1 Y2 ...) followed by its chroma half
(Cb0 Cr0 Cb1 Cr1 ...), each of ``LINE_WORDS`` words. The line writer stores
word i of the luma half at bank address i and word i of the chroma half at
address 256 + i, so one 512x32 bank holds one line of up to 768 samples of
each kind. SD needs 240 words of each.

``ROWS`` + 1 banks form a ring, where ``ROWS`` is the number of rows walked
in parallel. The trial synthesis set ``ROWS`` to 7 (see ``runs/``), so there
are eight banks. The derivative of release 1.2 walks 8 rows with nine
banks. One bank is being written and the other seven hold up to
seven complete lines of the current field, which we call the window.
For each footprint the setup unit scales the coefficients, finds the rows
and word columns that the ellipse covers, and seeds the radius recurrence
of each lane. The walker then reads one word column per cycle from all
seven window banks, luma columns first and chroma columns second. Each of
the 21 lanes (7 rows by 3 samples) steps its radius, looks up a weight,
and multiplies its sample by it. Adder trees and accumulators sum the
products and the weights of every column. The normalizer divides the two
sums, once for luma and once for chroma, and the pixel leaves through a
small output FIFO.

Footprint arithmetic
====================

Every quantity below is an integer, and every division is a floor, so that
the reference model and the RTL agree to the bit. ``>>`` is an arithmetic
shift (a floor for negative numbers).

Formats
-------

=============  ========  ===================================================
field          bits      format
=============  ========  ===================================================
``fp_u``       18        signed, 6 fraction bits, luma sample positions
``fp_v``       18        signed, 6 fraction bits, source lines of the field
``fp_a``       16        unsigned, 12 fraction bits
``fp_b``       16        signed, 12 fraction bits
``fp_c``       16        unsigned, 12 fraction bits
``SHARPNESS``  8         unsigned, 6 fraction bits (64 is 1.0)
=============  ========  ===================================================

Luma sample x of a line sits at u = x, and line y at v = y. The ellipse is
the set where Q(du, dv) = A du^2 + B du dv + C dv^2 is below 4, with du and
dv the distance from the center in samples and lines.

The radius uses the center to 1/16 of a sample:

.. code-block:: text

   u16 = fp_u >> 2        fu = u16 >> 4      (floor of u)
   v16 = fp_v >> 2        fv = v16 >> 4      (floor of v)

Scaled coefficients
-------------------

The sharpness register S scales all three coefficients. The results have
10 fraction bits and saturate:

.. code-block:: text

   A' = min(fp_a * S >> 8, 16383)
   C' = min(fp_c * S >> 8, 16383)
   B' = max(min(fp_b * S >> 8, 16383), -16384)
   Dq = 4 A' C' - B'^2

Chroma shift
------------

Chroma samples of one kind lie two luma positions apart, so a small
ellipse that finds a luma sample can miss every chroma sample and return
black chroma. The chroma weights therefore use Q divided by 2^n, where n is
the smallest value from 0 to 4 for which

.. code-block:: text

   M = A' + (|B'| >> 1) + (C' >> 2)  <  2^(11 + n)

M bounds Q' at one sample and half a line from the center, the farthest
that the nearest chroma sample of either kind can be. Q' / 2^n there is
below 2, half the table's reach of 4, so that sample always gets a weight.
For example the circle A = C = 1 (radius 2) has M = 1280 and n = 0, and
the circle A = C = 4 (radius 1) has M = 5120 and n = 2.

Luma has no such shift. A circle with A' = C' above 8192 (A = C above 8 at
a sharpness of 1.0) centered halfway between samples and lines has no luma
sample with Q' below 4, so its luma weight sum is zero and it returns black
luma with ``ZERO_WEIGHT`` set. The address generator must not send
footprints that small.

Rows and columns of the ellipse
-------------------------------

A row at distance k from the center holds points of the ellipse when
k^2 (4AC - B^2) <= 16A, and a column at distance j when
j^2 (4AC - B^2) <= 16C. We evaluate both with a bound h2 that is never
smaller than the exact one, so the rows and columns that we read always
contain the ellipse. For a coefficient T (A' for rows, C' for columns) and
a shift s (0 for luma, n for chroma):

.. code-block:: text

   if Dq <= 0:   h2 = 65535                       (not an ellipse: take all)
   else:
       e    = bit length of Dq                    (1 to 30)
       mant = Dq >> (e - 7)   if e >= 7
              Dq << (7 - e)   otherwise           (64 to 127)
       recip = ceil(32768 / mant)                 (259 to 512)
       h2   = T * recip << (14 + s - e)   if 14 + s - e >= 0
              T * recip >> (e - 14 - s)   otherwise
       h2   = min(h2, 65535)

Line y is inside when (16 y - v16)^2 <= h2, and luma position x when
(16 x - u16)^2 <= h2. Because the test is monotonic in the distance, the
lines inside form one interval, and so do the positions.

Boxes
-----

Each kind (luma, chroma) has a box of rows and of word columns, found from
its own center (u16, v16), its h2 values and the settings.

Rows. With ``BOX.ROWS`` = R (1 to ``ROWS``), the candidate lines are
fv - floor((R - 1) / 2) to fv + floor(R / 2). For R = 7 these are fv - 3
to fv + 3, and for R = 8 (with ``ROWS`` at 8) fv - 3 to fv + 4. The box rows are the candidates inside the ellipse that also lie
between ``LINES.FIRST`` and ``LINES.LAST``.

Columns. The candidate positions are fu - 4 to fu + 5, and the box takes
the interval [xl, xr] of those inside the ellipse. For luma the word of
position x is floor(x / 3). For chroma of kind K (0 for Cb, 1 for Cr),
position x holds component x + K of the chroma half, whose word is
floor((x + K) / 3). With ``BOX.WORDS`` = W (1 to 3) and cw the word of position fu
(floor(fu / 3) for luma, floor((fu + K) / 3) for chroma of kind K),
the box words are

.. code-block:: text

   max(word(xl), cw - floor((W - 1) / 2), COLUMNS.FIRST)
   to
   min(word(xr), cw + floor(W / 2), COLUMNS.LAST)

A kind's box is empty when it has no row or no word. A footprint whose two
boxes are both empty returns black without a walk.

Chroma of a pixel pair
----------------------

In 4:2:2, Cb(k) and Cr(k) are co-sited with luma sample 2k. A pixel pair
is a Cb footprint (``fp_cr`` = 0) followed by a Cr footprint
(``fp_cr`` = 1). Both chroma values of the pair are filtered about the Cb
footprint's center with its coefficients, so the Cr footprint's chroma is
computed as if it had been part of the Cb footprint: with the Cb
footprint's u16, v16, A', B', C', n, its settings and its chroma rows, and
with K = 1 for its words. The Cr footprint's luma uses its own fields.

The kind is expected to alternate, starting with Cb after a core reset and
after a footprint that carries the end-of-line flag. A footprint of the
other kind sets the status bit ``CHROMA_ORDER`` and is taken as it comes.
A Cr footprint out of turn uses its own center and coefficients for chroma.
After an out-of-turn footprint the expected kind is the opposite of the
kind that came.

Taps and weights
----------------

The walk of a kind covers its box words (luma words are read at bank
address w, chroma words at 256 + w) and every line of the window. A tap is
one component of one word of one line:

* Luma: component s of word w of line y is sample x = 3w + s.
* Chroma of kind K: component s of word w is chroma component m = 3w + s.
  Only components with m mod 2 = K count, and they sit at x = m - K.

A tap counts when its line is one of the kind's box rows and is present in
the window. Its radius and weight are

.. code-block:: text

   du = 16 x - u16          dv = 16 y - v16
   Q  = A' du^2 + B' du dv + C' dv^2
   i  = Q >> (14 + s)       (s = 0 for luma, n for chroma)
   w  = GAUSS[i]  if Q >= 0 and i < 64,  else 0

With du and dv in 1/16 units and the coefficients in 1/1024 units, Q has
18 fraction bits, so i is floor(16 Q' / 2^s) for the real radius Q'. Every
tap that counts satisfies ``|du| < 112`` and ``|dv| < 80``, so ``|Q| < 2^29`` and a
30-bit radius register never wraps for such a tap. Taps that do not count
may wrap, and their weight is forced to zero.

The weight table is fixed, the way the numerically controlled oscillator of
"Design of Digital Down Converter and Sample Rate Converter for Digital
Front-End of SDR" (section 4.3.1, ROM-LUT based DDC) truncates its phase
accumulator to address a sine table:

.. code-block:: text

   GAUSS[i] = round(255 * 2^(-(2 i + 1) / 16)),  i = 0 to 63

It runs from 244 down to 1, so every tap inside the ellipse has a weight of
at least 1. The edge of the ellipse (Q' = 4) is at exp(-5.5) of the peak.

Sums and normalization
----------------------

For each kind, W is the sum of the weights of its taps (at most
9 ``ROWS`` x 255, which is 16,065 at ``ROWS`` = 7 and fits 15 bits even at
``ROWS`` = 8) and P the sum of weight times sample (25 bits).
The result is black when W = 0 (Y = 64, C = 512). Otherwise:

.. code-block:: text

   lz   = 15 - bit length of W
   Wn   = W << lz                        (16384 to 32767)
   j    = (Wn >> 8) & 63
   f    = Wn & 255
   R    = RV[j] - ((RV[j] - RV[j + 1]) * f >> 8)
   out  = min(1023, (P * R + 2^(29 - lz)) >> (30 - lz))

   RV[j] = round(2^22 / (64 + j)),  j = 0 to 64    (65536 down to 32768)

R approximates 2^30 / Wn by a table of value and slope. The relative error
of R is below 1.2e-4, so P / W comes back to within half a step of the
exact quotient plus 0.13 for any 10-bit sample. In particular a flat field
of any value p returns p exactly, for every possible weight sum. The model
tests check that for every weight sum up to 18,360 (the bound at ``ROWS``
= 8) and all 1024 values.

The zero-weight status bit is set when a kind's box is not empty and its
weight sum is zero.

Output
------

The pixel carries Y in ``px_data[9:0]`` and the chroma of its footprint's
kind (Cb or Cr) in ``px_data[19:10]``, with ``px_flags`` = ``fp_flags`` of
the footprint. Pixels leave in the order in which their footprints were
accepted.

Window and admission
====================

Lines are numbered from the word that carries ``ln_sof``, which is line 0
of a field. The window holds the newest lines received, up to ``ROWS``, each
of the current field. It moves on demand only: the line writer fills the
write bank and then holds the completed line there, with ``ln_ready`` low,
until a footprint needs that line or a later one. Then, once no accepted
footprint that is still reading needs the oldest line, the oldest bank
becomes the write bank and the held line joins the window.

A footprint needs the box rows of each kind whose box is not empty. While
``fp_valid`` is high, a registered pre-check computes these rows from the
held fields and compares them with the window. ``fp_ready`` is a register,
and rises only when

* the newest line needed is in the window, or the field has ended (see
  below),
* the output FIFO has room for the pixel,
* setup is free for the footprint,
* the configuration has been loaded since the last core reset.

The window (write bank, newest line and the number of valid lines) and the
settings are taken when a footprint is accepted, and travel with it and
each of its columns down to the lanes. A line needed by the footprint that
has already left the window, or that the field never delivered, gets
weight zero and sets the status bit ``LATE_ROW``. A window bank that the
footprint does not need is not read, and its samples and weights are zero.

Because the window only moves when the footprint at the head of the link
needs a newer line, the window seen by each footprint follows from the
footprint sequence and the field lengths alone while the settings do not
change within the field: after accepting a footprint whose newest needed
line is L, the window holds the lines
max(0, N - ROWS + 1) to N of its field, where N is the largest line needed so far
in the field (capped at the field's last line), and no line is ever
skipped. The reference model computes it so.

With a 7-line window and an ellipse four rows high, v can fall by about
three lines along an output line before rows start to leave the window.
This bounds the rotation that the block serves to about 0.24 degrees at 1:1
(three lines over 720 samples).

Fields
------

* At ``ln_sof`` the next field's first line waits in the write bank until
  the start-of-field footprint (``fp_flags[0]``) reaches the head of the
  link, so that the old field's last footprints keep their lines. The
  start-of-field footprint then empties the window and starts the new
  field.
* While the start-of-field footprint waits at the head of the link and the
  writer is still in the old field, the writer drops its held line and
  accepts and drops old-field words until ``ln_sof``. Lines that no
  footprint needs, below a cropped picture for example, therefore never
  block the next field.
* Once the writer has taken the ``ln_sof`` word of the next field,
  footprints of the old field no longer wait for lines. The lines that
  they need and that the field never delivered count as late.

Line length
-----------

A line ends at the word that carries ``ln_eol``. When that word is not
word 2 * ``LINE_WORDS`` - 1 of the line, the status bit ``LINE_LENGTH`` is
set, and the line is kept as it came. Words past the chroma half wrap
within addresses 256 to 511. A word with ``ln_sof`` starts line 0 of a new
field even in the middle of a line, and the cut line is dropped with
``LINE_LENGTH`` set.

The check applies to every line from the first ``ln_sof`` after a core
reset, including old-field lines that the writer drops while a
start-of-field footprint waits, so the status does not depend on timing.
Words dropped after a core reset and before ``ln_sof`` are not checked.

``COLUMNS.LAST`` must be below ``LINE_WORDS``, because bank words that the
current line did not write hold whatever an earlier line left there.

Configuration
=============

The APB registers live in the ``pclk`` domain. Configuration crosses to the
core by a four-phase request and acknowledge handshake. The APB side starts
one whenever a register was written, after an APB reset, and when the core
asks for one after its own reset. The request rises only while the
synchronized acknowledge is low, so a handshake cut by either reset is
never answered by a stale acknowledge. When the request rises, the APB side
copies the registers into a snapshot, which has no reset and does not
change while the request is high. The core copies the snapshot into its
staged set when it sees the request, then raises the acknowledge. Each
footprint takes the staged set at acceptance, so no footprint sees a mix of
old and new settings. The line writer takes ``LINE_WORDS`` from the staged
set at the first word of each line.

Status bits are sticky in the core and cross to ``pclk`` as levels through
two-flop synchronizers, because a one-cycle event at 81 MHz would miss a
50 MHz edge 38% of the time. A clear written over APB travels to the core
in the snapshot and is applied when the core loads it.

Latency and throughput
======================

================================================  ======
stage                                             cycles
================================================  ======
footprint input register                          1
setup                                             6
walker address register to SRAM                   1
SRAM read, captured at the next edge              1
compaction mux and unpack to lane inputs          1
radius to weight                                  1
weight times sample                               1
adder trees                                       2
column accumulate                                 1
five more columns in the worst footprint          5
normalizer                                        3
output register                                   1
total                                             24
================================================  ======

The latency from acceptance to ``px_valid`` is at most 24 cycles whenever
the FIFO is empty and ``px_ready`` is high. Setup takes one footprint every
six cycles, and the walk of the previous footprint (at most six columns)
overlaps it, so the block sustains one pixel every six cycles with the
worst footprints back to back while every line that they need has
arrived. A footprint that needs a line not yet received waits for it, and
the window takes one line at a time. An output line that needs two new
source lines therefore takes up to 2 ``LINE_WORDS`` + 10 cycles more:
4,810 cycles for 720 pixels at ``LINE_WORDS`` 240, within the 5,148-cycle
SD line period. The workload run measures the rate over the steady state,
from the first pixel to the last.

Clocks, resets and test
=======================

=========  =========  ========  =========
clock      source     ``func``  ``shift``
=========  =========  ========  =========
``clk``    ``clk``    12.35 ns  40 ns
``pclk``   ``pclk``   20 ns     40 ns
=========  =========  ========  =========

Timing is signed off at ss_100C_1v60 with maximum RC for setup and at
ff_n40C_1v95 with minimum RC for hold, with 5% OCV on cells and nets and
10% on the SRAMs, which have a typical view only. Setup uncertainty is
0.37 ns and hold uncertainty 50 ps. ``clk`` and ``pclk`` are asynchronous,
and every crossing is a synchronizer or held data qualified by one.

Each reset is asserted asynchronously and released through its own
synchronizer.

* A core reset (``rst_n``) alone empties the window, the walker, the
  pipeline and the FIFO, clears the status bits, and holds ``fp_ready``,
  ``ln_ready`` and ``px_valid`` low. After it, ``fp_ready`` and
  ``ln_ready`` stay low until the first configuration load completes,
  because the writer needs ``LINE_WORDS``. The line writer then drops words
  until one carries ``ln_sof``, and footprints without the start-of-field
  flag are accepted and return black, with no status, until one carries
  it. These black footprints take no part in the Cb/Cr pairing. A core
  reset in mid-field therefore recovers at the next field.
* An APB reset (``presetn``) alone returns the registers to their defaults
  and starts a load, so that footprints accepted after that load take the
  defaults. Footprints already accepted keep their settings. A handshake
  cut by the reset never loads a mix, because the snapshot is not reset.
  The status bits live in the core and are not cleared, and ``STATUS``
  shows them again about three ``pclk`` cycles after the reset ends. The
  APB side leaves reset two ``pclk`` edges after ``presetn`` rises and
  holds ``apb_pready`` low until then, so an access in those cycles
  waits.
* The bypass registers have no reset, so the fill-and-key bus keeps its two
  cycles of latency through a core reset.

Scan is full. Every flop is a scan flop, and the chains are stitched by
placement after the first global placement: chains 0 to 7 on ``clk`` and
chain 8 on ``pclk``, so no lockup latches are needed. In test mode
``ewa_reset_sync`` passes the reset port directly, held inactive during
shift, because a synchronizer stage in a chain would clear the domain's
flops as data shifts through it. No chain ends on a synchronizer's first
stage. Clock gates are ``sky130_fd_sc_hd__sdlclkp`` behind
``ewa_clock_gate``, with the test enable driven by ``scan_en``. They stop
setup, the tap array and the normalizer when no footprint is in flight.
Every gate is open while a scan chain shifts, and in a capture cycle it
works as in function, so a register whose only load enable is its gate
(a tap lane's radius, for one) keeps its value when the enable is low,
and the enable logic is tested by scan. The block filters correctly
whenever ``scan_en`` is low, whatever ``test_mode`` holds. The scan
simulation checks a capture cycle with setup's gate closed.

Units
=====

===========================================  ==========================================
module                                       function
===========================================  ==========================================
``malanga_ewa``                              top, wiring and reset synchronizers
``ewa_precheck``                             footprint register, scaling, boxes, admission
``ewa_setup``                                radius seeds for the lanes
``ewa_walker``                               window state, column loop, bank addresses
``ewa_line_writer``                          line link, write bank, line counts, fields
``ewa_line_bank``                            SRAM wrapper and read capture
``ewa_tap_array``, ``ewa_tap_lane``          compaction, 3 ``ROWS`` lanes, adder trees, sums
``ewa_normalizer``                           reciprocal and division
``ewa_pixel_fifo``                           output FIFO and credits
``ewa_apb_regs``, ``ewa_config_cdc``         registers and the handshake into the core
``ewa_bypass``                               fill-and-key bus
``ewa_clock_gate``, ``ewa_sync``,            wrappers
``ewa_reset_sync``
===========================================  ==========================================

``ROWS`` is the number of rows walked in parallel, planned at 8 and allowed
from 6 to 8. The bank count is ``ROWS`` + 1, the lane count 3 ``ROWS``, and
the row clamp follows. The trial synthesis set it to 7 for ``malanga_ewa``
(see ``runs/``), and the derivative ``malanga_ewa_r8`` has 8.

Floorplan
=========

Each bank is a ``sky130_sram_2kbyte_1rw1r_32x512_8`` of 683.1 by 416.54 um.
Port 0 writes and port 1 reads. Port 1's data pins lie on the macro's top
edge and port 0's on its bottom edge. Read data leaves the macro half a
cycle after the rising edge, and its Liberty allows only 27.6 fF on
``dout1``, so the 32 capture flops of each bank are placed against its
pins.

Four banks stand in a north row, mirrored (MX) so that their read pins face
south, and four in a south row (R0) with their read pins facing north.
These are the eight banks of ``malanga_ewa``. The derivative
``malanga_ewa_r8`` has a ninth bank at the west end of the middle band,
beside the line input, unmirrored (R0) with its read pins on its top edge
and the bypass corridor kept clear below it (see Release 1.2). Macros are
never turned by 90 degrees. Write ports face the outer edges, where a
channel free of standard cells carries the write bus from the line writer.
The tap array sits at the centroid of the read pins in the middle of the
band, setup and the walker west of it under the footprint pins, and the
normalizer and output FIFO east of it beside the pixel pins. The placer
puts both bypass stages together near the middle of the band (x 1,494 to
1,984 um in ``malanga_ewa``, 1,571 to 1,875 um in the derivative), which
the bypass budgets allow, so nothing holds a stage at each edge.

In ``malanga_ewa`` the pins keep the positions and order of release 1.0.
The footprint link enters on the north edge between the first and third
north banks, and APB, clocks, resets and scan on the south edge in the same
span. The line link enters on the west edge in the upper half of the band,
and ``bypass_in`` below it, in the lower half, where the bypass corridor
runs east to the pixel link and ``bypass_out`` on the east edge. The
derivative's pins are designed for its own floorplan (see Release 1.2).
Signals use li1 to met4, and the grid is met1 rails, vertical met4 straps
and horizontal met5 straps. The met5 straps cross the macros and are the
block's supply pins.

Each port has its own clock gate (release 1.1). The read gate goes
wherever the placer puts it, near ``clk1`` on the band side. ``clk0`` is on
the macro's west edge, 41.5 um from its write edge, and faces either the
60 um channel to the west or, for the two western banks, the core's west
edge, where no row runs. Left to the placer, every port-0 gate would stand
about 380 um from its pin. The floorplan therefore fixes each port-0 gate
before placement: in the channel against the macro's halo, on the row of
``clk0``, with the channel's soft blockage cut for four rows there, or for
a western bank in the first row of the band at the macro's west end. The
derivative's ninth bank also has the core's edge to its west, so its gate
goes in the row below it, near ``clk0``. A fixed gate takes the
orientation of its row, because a gate placed R0 on a flipped row has its
supply pins off the rails.

The outline is sized from the synthesized netlist, with taps and an
allowance for clock tree and repair buffers, for 44% utilization (cells,
taps and macros over the core) at about 1.6:1, long side east-west. The
derivation and the frozen figures of ``malanga_ewa`` are recorded in
``runs/``, and the derivative's outline is derived in Release 1.2.

Clock tree
==========

The ``clk`` tree has one root at the ``clk`` pin on the south edge, and
its sinks are every register clock pin and the clock gates, whose
branches are built below them. In release 1.1 each bank's two clock pins
are behind gates of their own. Banks are
sinks like any flop, so a bank and the flops that capture its read data
arrive together. The tree is built to a skew bound of 0.15 ns. The
sign-off holds the registers of the port paths within 2% of the period
(0.25 ns) of the mean arrival at every corner, and 0.15 ns at ss keeps
them inside that band at ff too, where the tree's spread shrinks with its
delay.

The latency follows from the outline. The builder roots the tree at the
middle of the core, and the farthest sinks, the east banks of the south
row and the second bypass stage, lie about 3.3 mm of wire from the pin
(north to the middle, east, and south again). That branch takes about
2.9 ns at ss, and every nearer branch is padded to it within the bound,
which gives the deepest branch 15 cells. The routed tree of run B18 has
3.0 to 3.45 ns of latency at ss and 1.10 to 1.26 ns at ff, with the banks
inside that range (``runs/``). Copying the clock gates beside their
registers shortens the tree by two levels and 0.2 ns, but it balances the
gated branches less closely and costs 0.17 ns of setup, so it is not
used.

Kit update
==========

After the close of release 1.0, the foundry's update changed the kit in
two ways. It bans ``sky130_fd_sc_hd__mux4_1``, every drive of the xor3 and
xnor3 cells and ``sky130_fd_sc_hd__dlygate4sd1_1``, and it raises the unit
wire capacitance of li1, met1, met2 and met3 by 10%. ``kit/kit_update.py``
writes the updated kit under ``build/kit_update/`` from the installed one
at build time: the three corners' Liberty without the banned cells, the
min, nom and max extraction rules with every li1 to met3 capacitance
times 1.10, and the flow's own wire RC raised alike. It checks its output
against the kit before any stage reads it.

Release 1.0 took the update as an ECO on its frozen routed layout. That
ECO, its stages and its sign-off configuration are kept at commit
a3c68b7 (release 1.0), where ``make signoff`` rebuilds the frozen close
and the ECO from a clean checkout. Release 1.1 is a new
layout and reads the update natively: synthesis and every repair step
take their cells from the updated Liberty and also bar the banned names,
the flow's wire RC and extraction carry the raised capacitance, and the
sign-off uses the updated Liberty and rules at every corner. The
banned-cell count (``kit/count_banned.py``) must read zero on the
synthesized and final netlists.

Release 1.1: power recovery
===========================

Release 1.0 draws 135.5 mW at the workload (run S11). The workload is
4,058 core cycles: 600 worst-case footprints back to back, one every six
cycles with seven rows of each kind, and 192 line words, with 458 idle
cycles. Power saved only in idle cycles is therefore small, and power
saved in every walk cycle counts. Release 1.1 brings the workload's
power to at most 110 mW with every other target of 1.0 held: the same
ports, pin positions and pin order, the same die and a utilization of
about 44%, the locked testbench passing unchanged, and the ports behaving
cycle for cycle as in 1.0 on its twelve runs.

The figure is the sign-off command's ``power_mw`` over the whole workload
run, at tt with extracted parasitics. Each SRAM counts the specification's
5 mW plus what its Liberty gives at the simulated activity. All of the
Liberty part is the internal power of the two clock pins: 13.8 pJ on every
edge of ``clk0`` and of ``clk1``, selected or not, so a port clocked in
every cycle draws 2.24 mW, busy or not. The 40 mW of the specification's
share cannot be recovered.

The levers, with their budgets from S11's per-instance power, are worked
out in the power run record. In short:

#. SRAM port clocks (about 21.8 mW). Each bank's port has its own clock
   gate, enabled by the registered ``write_enable`` or ``read_enable``
   that already drives the chip select. The enable path starts at a flop,
   and the gate opens exactly the edge at which the macro samples its
   select. Port 0 then runs in 192 of 32,464 port-cycles and port 1 in
   25,200. ``clk0`` is on the macro's west edge, far from the band, so the
   floorplan fixes the port-0 gates beside it (see Floorplan). In shift
   the gates are open by ``scan_en``, as all others are.
#. Register clock gating (about 3 mW). Registers that load once a
   footprint or more seldom sit behind gates that share one enable over at
   least eight flops: the pre-check's and the walker's footprint
   registers, the staged settings and APB registers, the line writer and
   the pixel FIFO. An idle flop on ``clk`` draws about 3.3 uW through its
   clock pin and about 1 uW behind a closed gate. The bypass registers load
   in every cycle and stay ungated.
#. Repair and the clock tree. Placement and timing repair price the
   workload's power, played from a dump of its ports, and give setup slack
   beyond their target to it. The target stays above 0.37 ns at ss, the
   3% of the period that is kept for later ECOs. The clock tree is built
   again for the new sinks.
#. Data is gated only where it cannot change a sum. An unused lane keeps
   loading its zero weight, so that its product is zero in every column:
   the adder trees add every lane without a mask, and a lane that held an
   old weight would add a wrong tap.

Every power enable is written so that holding it high changes no output.
A gated register keeps its own load condition in its process, and the
gate's enable is true whenever that condition is (it may be true more
often). Holding a gate's enable at 1 then only adds loads that nothing
uses, and the sign-off command's mutant proof replaces such a mutant
instead of counting it as a survivor. The capture registers of the banks
stay ungated: they load zero in every cycle in which their bank was not
read, from the first edge after reset on, so a bank unread since power-up
never gives X, and a gate there would save about 0.1 mW.

Release 1.2: the nine-bank derivative
=====================================

Released ``malanga_ewa`` walks 7 rows, because the trial synthesis counted
38,499 cells at 7 and 41,167 at 8 against the planned 38,000. The
requirements describe 8 rows, with nine banks and 24 lanes. Release 1.2
adds that configuration as a second level, ``malanga_ewa_r8``, built from
the same RTL. ``malanga_ewa`` stays exactly as released in 1.1.1, and the
head of ``main`` builds and signs off both levels.

What differs
------------

==========================  ======================  =========================
level                       ``malanga_ewa``         ``malanga_ewa_r8``
==========================  ======================  =========================
``ROWS``                    7                       8
line banks                  8                       9
lanes                       21                      24
window                      7 lines                 8 lines
row clamp                   7 rows                  8 rows
``BOX.ROWS`` after reset    6 (7 rows)              7 (8 rows)
rotation served at 1:1      about 0.24 degrees      about 0.3 degrees
core                        3164.34 x 1977.44 um    3348.34 x 2091.68 um
die                         3184.58 x 2102.56 um    3368.58 x 2216.80 um
floorplan                   two rows of four banks  the same, and bank 0 at
                                                    the west end of the band
pin order                   release 1.0's           designed
                            (``malanga_ewa.pins``)  (``malanga_ewa_r8.pins``)
synthesized cells           39,371                  42,017
==========================  ======================  =========================

Register defaults follow ``ROWS``. ``BOX.ROWS`` holds the row count less
one, so it resets to 7 in the derivative, and at 8 rows no value of its
three bits exceeds ``ROWS``. The 8-line window lets v fall by about four
lines along an output line before rows leave it, which serves rotations of
about 0.3 degrees at 1:1. The extra bank and lanes also add power (see
Power below).

What stays
----------

Every target of the requirements holds for the derivative unchanged: the
clocks, uncertainties, corners and OCV, both modes, the port budgets, a
latency of at most 24 cycles, a bypass latency of exactly 2, one pixel in
six cycles, the edges, the layers, 44% utilization at about 1.6:1, and a
static drop within 2% per rail with each SRAM counted as 5 mW. The ports
and their names, the registers, the clocks ``clk`` and ``pclk``, the modes
``func`` and ``shift`` and the nine scan chains are those of
``malanga_ewa``. So are the SRAM port gates and the register gating of
release 1.1 and the flow's stages. The derivative takes the kit update
natively, as 1.1 does: no banned cell, and the raised wire capacitance at
every corner.

Choosing a level
----------------

``ROWS`` is set by one define, ``EWA_ROWS``, which gives the top's
parameter its default. We use a define because a testbench cannot
override a parameter. Without the define the RTL is that of release 1.1.1.

Each level is named by the make variable ``LEVEL`` (``malanga_ewa`` by
default), which selects the following:

=====================  ===============================  =======================================
selects                ``LEVEL=malanga_ewa``            ``LEVEL=malanga_ewa_r8``
=====================  ===============================  =======================================
design description     ``design.json``                  ``designs/malanga_ewa_r8.json``
                                                        (``EWA_ROWS=8``)
build folder           ``build/malanga_ewa``            ``build/malanga_ewa_r8``
flow settings          ``flow/levels/malanga_ewa.tcl``  ``flow/levels/malanga_ewa_r8.tcl``
test data              ``tests/cases/RUN/``             ``tests/cases/r8/RUN/``
sign-off               ``signoff/malanga_ewa.toml``     ``signoff/malanga_ewa_r8.toml``
=====================  ===============================  =======================================

The level's flow settings are read after the common settings and hold its
bank count, its frozen outline and its pin file, and for the derivative a
placement region (see Floorplan of the derivative). The description's
defines and its data folder reach every tool that reads the RTL or runs
the bench: synthesis, the equivalence reference, Verilator and the
simulator, the scenario-fault check, the port-trace check and the
workload simulation that placement and repair use to price power. Every
stage's key hashes the level's description and settings, so the two
levels never share a netlist. Each data folder names its rows in
``rows.hex``, and a run whose define and data belong to different levels
fails. For example, ``make place LEVEL=malanga_ewa_r8`` builds the
derivative through detailed placement in ``build/malanga_ewa_r8``.

``malanga_ewa``'s synthesized netlist must stay equivalent to release
1.1.1's, its figures within its record and its ports equal to 1.0's on the
twelve runs. Its data, written again into a scratch folder, must equal
the committed data byte for byte.

Test data of the derivative
---------------------------

The twelve runs keep their names and seeds and are written at 8 rows by
``tests/gen_cases.py`` through the model. The model reads ``ROWS`` once,
before it derives the window and the served fall of v, so one process
writes the data of one level. Each scenario whose premise depends on the
window is derived again for 8 rows, and the generator checks the premise
and fails when the scenario no longer tests its finding. For example, the
``scan`` run's far footprint stands at v + ``ROWS``, so that it evicts the
line that the near one is still reading, and the ``settings`` run writes
``BOX.ROWS`` as 7 and checks a box of 8 rows. The same holds for the
rotation bounds, late lines, the early window, the line drop and the
column extent. The workload is 600 worst-case footprints with 8 rows of
each kind, and the twelve runs together must finish within 40 s. The
mutant check runs on the derivative's first data, before that data is
settled, and must meet its bars with the twelve runs alone. It does not:
at 8 rows the general draw catches 25 of 30, one short of its bar, on the
first data and on the final data alike. The fifth survivor, the
normalizer's pixel-flags load (line 185), changes no output of the
block: the project proves that the pixel path gives the same outputs with
it under the contract that the sums follow, and that the whole block
keeps that contract, while the command's prover leaves the mutant
undecided (``runs/signoff.rst``).

Outline of the derivative
-------------------------

Nine banks take 2,560,846 um2. As for ``malanga_ewa``, the floorplan
script sizes the core from the synthesized netlist, here 390,576 um2 of
cells with the 15% growth allowance, the macros and the taps, for 44%
utilization at 1.6:1. It asked for 3348.3 x 2092.7 um. Rounded to whole
sites and rows, the core is frozen at 7,279 sites by 769 rows, which is
3348.34 x 2091.68 um (7.00 mm2, 1.601:1). The die adds the margins of
``malanga_ewa`` and is 3368.58 x 2216.80 um (7,467,468 um2). The placed
design is at 44.1% utilization and the final layout at 44.5%.

Floorplan of the derivative
---------------------------

Five banks side by side would need 3,416 um without channels, more than the
core is wide, so the derivative keeps the arrangement first planned for
nine banks. Banks 1 to 4 stand in the north row (MX) and banks 5 to 8 in
the south row (R0), at the same four x positions and 60 um apart. Bank 0
stands R0 at the core's west edge in the band, with its centre about 100 um
above the band's middle. Its read pins on its top edge face the band, and
its write pins and the open bypass corridor lie below it. East of x 2922 um
the core holds no macro. The nine banks' read pins have their centroid at
about x 1342 um, and the tap array is placed near it.

Left alone, the placer crowds the datapath west of the middle and leaves
the east of the band nearly empty, far from the pixel pins. The
derivative's settings therefore hold the normalizer and the pixel FIFO to
an inclusive region in the east of the band (x 2250 to 3340 um, y 500 to
1720 um). The port-0 gates are fixed as in release 1.1 (see Floorplan),
and the ninth bank's gate goes in the row below it. The bank positions
and the two placements that decided the region are in ``runs/``.

Flow settings of the derivative
-------------------------------

Four of the derivative's settings differ from ``malanga_ewa``'s, each
found at sign-off on its first layouts and fixed in the stage that made
it (``runs/``).

* The clock-tree stage removes placement regions before the tree is
  built, because the builder balances a gated branch inside a region
  poorly (the pixel FIFO's branch came 0.5 ns late).
* The electrical repair at global route runs once more after setup
  repair, with a 25% slew margin, because the routed estimate reads about
  15% low on the long nets that setup repair's buffers drive.
* The clock tree is aimed at 210 ps at the register pins at ss, against
  250 ps, because at 8 rows its largest pin lands on the aim and tt reads
  0.64 of ss after routing (the sign-off allows 150 ps at tt).
* After detailed routing, OpenROAD's antenna check reads the routed DEF,
  and an ECO stage puts a diode beside each input pin that it lists and
  reroutes those nets. The layout tool's own check credits a gate with
  the driver's diffusion where the net reaches it only through a higher
  metal, which the sign-off's check does not.

Pin order of the derivative
---------------------------

The pins are designed from the floorplan rather than left to the placer.
``scripts/design_pins.tcl`` writes them from the frozen die size into
``doc/malanga_ewa_r8.pins`` (``make design-pins``). Each bus stands in bit
order along its edge. North and south pins take every third met2 track
(1.38 um), and west and east pins every fourth met3 track (2.72 um).

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 22 22

   * - edge
     - pins in order
     - pins
     - position (um)
     - reason
   * - north
     - ``fp_valid``, ``fp_ready``, ``fp_u``, ``fp_v``, ``fp_a``, ``fp_b``,
       ``fp_c``, ``fp_cr``, ``fp_flags``
     - 89
     - x 1405.53 to 1526.97
     - over the north row's middle channel, the way down to setup and the
       pre-check
   * - west
     - ``bypass_in[0]`` to ``bypass_in[59]``
     - 60
     - y 519.86 to 680.34
     - in the bypass corridor, low in the band
   * - west
     - ``ln_valid``, ``ln_ready``, ``ln_sof``, ``ln_eol``, ``ln_data``
     - 36
     - y 759.90 to 855.10
     - below the ninth bank, beside the line writer
   * - east
     - ``bypass_out[0]`` to ``bypass_out[59]``
     - 60
     - each at the height of its ``bypass_in`` bit
     - the bus runs straight along its corridor
   * - east
     - ``px_valid``, ``px_ready``, ``px_flags``, ``px_data``
     - 24
     - y 1074.74 to 1137.30
     - the middle of the band, beside the FIFO
   * - south
     - ``apb_paddr``, ``apb_pwdata``, ``apb_psel``, ``apb_penable``,
       ``apb_pwrite``, ``pclk``, ``presetn``, ``clk``, ``rst_n``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``,
       ``apb_pready``, ``apb_pslverr``, ``apb_prdata``
     - 101
     - over the south row's middle channel, ``clk`` at x 1466.25
     - the way up through the south row, with ``clk`` on the channel's
       centre

The middle channels of both rows are centred at x 1466.25 um, between
banks 2 and 3 and between banks 6 and 7, and the 89 footprint pins span
121.44 um over that point. The pin-order check compares the final
layout's pins with the committed file, every line after the first (which
names the writer), and a copy with two pins swapped must fail it.

Power
-----

The requirements set no power target for the derivative. Its workload
power is reported beside ``malanga_ewa``'s 105.98 mW (run R4), with the
same breakdown by unit and kind. We expected about 6 mW more for the ninth
bank, its 5 mW count and its gated port clocks, and about 3 mW more for
the three extra lanes. The layout's own report gives 119.22 mW against
106.07 mW for ``malanga_ewa``'s layout (run S15, ``runs/``): the bank and
the lanes add 7.1 and 2.9 mW as planned, and the clock tree, with more
registers and a sharper aim, most of the other 3 mW.

Hand-off and CI
---------------

The derivative's hand-off views carry ``r8`` in their file names and keep
the cell name ``malanga_ewa``, because the top module is shared, and a
chip carries one of the two (see the integration notes). CI builds both
levels through placement with the sign-off command's early check, side by
side, each in its own build folder (``build/ci/LEVEL``). ``make signoff``
builds and signs off both.


Release 1.2.1: the read rule under test
=======================================

The table "Where requests meet" in the interface notes states two rules of
the read ports: the write bank is never read, and a window bank that a
footprint does not need is not read for it. Since release 1.1 each read
port is clocked only when selected, so a read that breaks either rule
costs power and changes no pixel, because those lanes carry zero weight.
Release 1.2 had no test of either rule, and the general mutant at walker
line 193 (in ``banks_of``, on the arm for the banks above the write bank,
stuck at 1 in the ``read_enable`` copy) survived at both levels for that
reason. Release 1.2.1 adds the test and changes nothing else: the RTL, the
flow and both layouts are release 1.2's.

The read check
--------------

* It lives in the bench's model of the kit's SRAM macro, so that the RTL,
  mutant and netlist simulations all have it: a package,
  ``sram_read_check``, in ``tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv``. Each
  macro reports its port-0 writes at address 0, where every line starts,
  and its port-1 reads, with address bit 8 as the kind. A macro is known
  by its own instance path; the bench names no instance inside the design.
* The bench switches it on by the plusarg ``+read_check``, which every one
  of the twelve runs carries in both design descriptions. The scan-shift,
  reset and power simulations do not pass it, and the check then only
  returns. Writes and reads count from the release of ``rst_n``.
* The bench numbers lines by its own count of line starts on the link (a
  word starts a line when it is the first, carries ``ln_sof`` or follows a
  word with ``ln_eol``). A write at address 0 belongs to the last line
  whose first word was transferred half a clock or more before it, since
  the bank takes it one clock after the transfer.
* The expected reads come from the model, not from a copy of
  ``banks_of``: for each accepted footprint and each kind, each box word
  reads each box row that its window holds once, and an empty box or a
  late row reads nothing. ``tests/gen_cases.py`` writes them per
  footprint as ``reads.hex`` (``reads_reset.hex`` for the table after a
  core reset in traffic): for each kind the union and the intersection of
  the lines read over the sets that the footprint can take, and the
  fewest and most box words and reads.
* Reads are counted per line and kind. ``core_reset``, ``settings`` and
  ``apb_reset``, whose footprints can be lost to a reset or take one of
  several setting sets, are held between bounds: at most the reads of
  every accepted footprint in its largest set, at least those of every
  footprint whose pixel was checked in its smallest. The other nine runs
  are held to equality, which the generator also asserts of their data.
* A read of a bank whose latest line no accepted footprint needs fails at
  once: that is the bank receiving a line beyond the window. A line that
  has just joined the window may be read before the next line's first
  word, since it is the bank's latest line and an accepted footprint
  needs it.
* Each run prints its reads per kind with the bounds (``reads:``).

Failing cases
-------------

``make test-read-check`` runs both, at the level given, and expects
``BENCH FAIL`` with the read check's own message in the runs that it
names, and ``BENCH PASS`` in the others:

* the single-bit mutant that the level's draw names at walker line 193
  (mutant 1 at both levels), run from the sign-off's repeat command
  ``mutants/runs/1.log.cmd`` with each run's plusargs;
* an RTL copy whose ``banks_of`` also enables the write bank, which must
  fail the write-bank rule in every run.

CI runs it at both levels after its function step, from that step's mutant
folder, and the sign-off's own checks run it from the sign-off's. The
scenario-fault check, which wants exactly one run to fail for each fault,
runs its benches with the read check off.

What must not move
------------------

The check only observes. Each level's workload VCD, which prices power in
placement, must stay byte-identical to 1.2's, and both synthesized
netlists and both final DEFs must keep 1.2's hashes. With mutant 1 caught,
the general draw is expected at 27 of 30 for ``malanga_ewa`` and 26 of 30
for the derivative, whose row in ``signoff/pending`` then covers nothing
and is removed. The proof of the mutant at normalizer line 185 stays as a
record. The design, the draw, its seed and ``[[mutants.keep]]`` do not
change.


Release 1.3: spare cells in the derivative
==========================================

A fix found after tape-out is far cheaper when it changes only the metal
masks, and a metal-only fix needs cells that are already in the base
layers. Release 1.3 puts clusters of spare cells into the layout of the
derivative ``malanga_ewa_r8``, the configuration that the requirements
describe. ``malanga_ewa`` keeps its 1.1.1 layout. The RTL, the testbench,
its data, both synthesized netlists, the derivative's outline, die, macro
places, pin order and grid, and every target and limit stay as they are.
The derivative's layout is new from detailed placement on.

The spares are a provision of the layout for later fixes, not logic of
the design, so the size figure stays the synthesized netlist's and does
not count them.

Cluster mix
-----------

A cluster holds what a typical fix at a register needs, in one place, so
that a patch finds its gates together. The gates are of drive 2, because
a patch cannot add a buffer, and its wires between clusters can reach
300 um, which is more than a drive-1 gate's maximum load at ss with the
raised wire capacitance.

================  ======  ==========================================
Cell              Count   Why
================  ======  ==========================================
``inv_2``         2       inversion, and with NAND2 or NOR2 an AND or OR
``buf_4``         1       a long wire, or a load split between clusters
``nand2_2``       2       the netlist's most used gate (6,374 ``nand2_1``)
``nor2_2``        2       the second most used gate (3,234 ``nor2_1``)
``a21oi_2``       1       an enable term or a load condition
``o21ai_2``       1       the same, in the other polarity
``a22oi_2``       1       the AND-OR of two pairs (see below)
``mux2_2``        1       a select or a held value
``xor2_2``        1       a parity or a compare bit, with INV an XNOR
``sdfrtp_1``      2       a register (see below)
``diode_2``       1       a diode for a rerouted net
``conb_1``        1       the cluster's own tie cell
``sdlclkp_2``     0 or 1  a clock gate, in every fourth cluster
================  ======  ==========================================

The mix is read from the derivative's synthesized cell counts. Two
counts decide more than the plan's list:

* The AND-OR of two pairs is the netlist's most used complex function:
  2,750 ``a22o_1`` and 525 ``a22oi_1``, 3,275 cells or 7.8% of 42,008.
  Built from the list alone, one such term takes three NAND2s, more than a
  cluster holds, so each cluster gets an ``a22oi_2``.
* 6,164 of the 6,501 registers are ``dfxtp`` without a reset, and 249 are
  ``dfrtp``. The scan swap turns them into ``sdfxtp`` and ``sdfrtp``. A
  spare ``sdfrtp_1`` with its reset tied high behaves as an ``sdfxtp``,
  and with the reset connection cut it serves a reset register, so one
  kind covers both.

The full adder (3,178 cells) is left out. A fix inside an adder changes
its carry chain, which takes more cells than a cluster can offer. The
other kinds of the netlist are made from the cluster's gates.

The clock gate is the ``sdlclkp`` kind that the register gating of
release 1.1 uses, in its drive-2 size.

Lattice
-------

Clusters stand on a regular lattice over the band, not by cell density,
because density would leave the sparse areas far from any cluster. The
lattice is taken from the floorplan by query: the band runs between the
macro rows less their halos, 480.90 to 1,733.06 um in y (1,252.16 um),
across the core's 3,348.34 um in x. Each point stands in the middle of a
lattice cell, so that no place of the cell is more than half the cell's
diagonal from it.

The plan's first figure was 4 rows of 14, a cell of 239.2 by 313.0 um and
a half diagonal of 197.0 um. That leaves 3 um of the 200 um reach for the
cluster's own width and its legalization, and its placement measured
198.6 um, 1.4 um from the bound (run N8). The lattice is therefore 4 rows
of 15: a cell of 223.2 by 313.0 um, a half diagonal of 192.2 um, and 8 um
left. The three points of row 2 in columns 0 to 2 fall on bank 0 or its
halo and are left out, which moves no cell of the band further from a
cluster, since the bank covers those lattice cells. That gives 57
clusters, 15 of them with a clock gate.

=====================  ============================================
Figure                 Value
=====================  ============================================
Clusters               57 (4 rows of 15, less 3 on bank 0)
Cells                  927: 57 clusters of 16, and 15 clock gates
Area                   9,785.6 um2
Utilization            44.58% with the spares, 44.44% without
Largest distance       193.5 um from a cell of the band, bound 200 um
=====================  ============================================

Utilization and distance are those of the final layout (runs N10 and
S24). The
distance is straight-line, from the centre of each cell of the band that
has a signal pin (taps, fill and decap cells have none) to the centre of
its nearest cluster.

The 571 cells outside the band, in the 60 um channels between the banks
of each row and beside the east banks, are up to 586 um from a cluster.
They are mostly the banks' port gates and tie cells. The bound is the
band's, and a fix there needs a longer wire or a buffer from the
cluster's ``buf_4``.

Insertion
---------

* The stage ``6_spares`` (``flow/spares.tcl``) creates the clusters
  after the scan stitch, so that the stitch never sees them, and
  detailed placement legalizes them with the rest. It runs only at the
  levels that the make variable ``SPARE_LEVELS`` names, the derivative
  alone.
* Cells are named ``spare_rROW_cCOLUMN_KIND_N`` and their tie nets
  ``spare_rROW_cCOLUMN_tie_lo`` and ``_tie_hi``.
* Every input is tied to the cluster's own tie cell, so that a patch frees
  a pin by cutting one metal connection. Outputs stay open. A spare
  flop's clock, data, scan enable and scan input are tied low and its
  reset high, so it never toggles and is not a sink of the clock tree.
* The gates, the tie cell and both tie nets are ``dont_touch``, so that
  repair, the tie-fanout repair and the tree builder leave them. Flops
  stay free of ``dont_touch``, which stops the tree builder.
* A cluster whose point lies in the placement region of the normalizer
  and pixel FIFO joins the region's group, because the legalizer keeps
  other cells out of a region. Left out, the clusters there moved up to
  270 um and the reach was 467 um (run N7).
* The placement stage's check of unclocked registers allows exactly the
  spare flops' clock pins.

Checks
------

* The floorplan check counts spare flops apart (named ``spare_*``, with
  the clock on a tie cell), fails if one is on a chain, and still fails on
  any other scan cell off the chains. Its failing case renames one spare
  flop into the design (``make test-floorplan-spare-check``).
* ``scripts/spare_measure.tcl`` measures the spares of a placed or final
  DEF: count and area by kind, utilization with and without them, the mix
  and the ties of each cluster, and the largest distance from a cell of
  the band to its nearest cluster. It fails above 200 um. Its failing
  case (``make test-spare-measure``) moves every spare into the band's
  south-west corner. CI runs the measure and both failing cases on the
  placed layout (``check-spares``), and the sign-off's own checks run it
  on the final one (``check-final-spares``).
* The scan-shift simulation, the four-state reset simulation and the
  equivalence of the placed netlist run on the layout with the spares.

What comes later
----------------

No metal-only ECO is made in this release, because there is no fix to
make. The first real fix brings its own ECO stage on the final routed
database, with its own sign-off configuration that includes the
derivative's limits and a ``[frozen]`` table keeping ``base_layers``,
``ports``, ``pins``, ``pin_order`` and ``outline``. Neither the
equivalence checks nor ``[frozen]`` trace scan chains, so that stage also
writes its own netlist and chain record and runs the scan-shift
simulation and the chain trace on its own layout.

The spares change the derivative's figures, so its record in
``runs/signoff.csv`` is renewed with ``--record`` on the release
candidate. Release 1.3 is then one ``make signoff`` on a clean checkout of
that commit, both levels under the release bars.
