=================================
Malanga-EWA integration notes
=================================

Malanga-EWA is hardened flat as one macro, ``malanga_ewa``, with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` banks inside. This note is for the
chip team that places it between the input block, the address generator
and the mixer. Ports, registers and their behaviour are in the interface
specification ("Malanga-EWA interface"), and the arithmetic in the
specification ("Malanga-EWA specification and plan"). Release 1.2 adds a
nine-bank derivative of the same block (see The nine-bank derivative).

Releases
========

Each release is named by its commit; a clone needs no tags. An older
release is built at its commit: ``git checkout a3c68b7``, then ``make``,
builds release 1.0.

=======  ============================  ========================================
release  commit                        what it holds
=======  ============================  ========================================
1.0      a3c68b7                       the frozen close and the ECO of the kit
                                       update on it, two view sets; signed off
                                       under the release bars (run R1)
1.1      15e2b1d                       power recovery with a new layout on the
                                       updated kit; signed off outside the
                                       release bars only, and failed at a
                                       release on the general mutant draw alone
                                       (runs S12, R2)
1.1.1    61b365e                       1.1's RTL, flow, layout and views, with
                                       the testbench runs extended; signed off
                                       under the release bars (run R4)
1.2      1071438                       ``malanga_ewa`` as in 1.1.1, signed off
                                       under the release bars (run R6, after
                                       R5 on the same checkout stopped for
                                       want of memory), and the nine-bank
                                       derivative ``malanga_ewa_r8``, whose
                                       sign-off on the same commit ends open
                                       on one mutant bar (run S18), so that
                                       it fails at a release; the mutant that
                                       holds the bar is proved to change no
                                       output
1.2.1    4e83bf5                       both levels with the layouts, netlists
                                       and views of 1.2, and the read rule of
                                       the line banks under test; both signed
                                       off under the release bars in one
                                       ``make signoff`` (runs R7, R8)
1.3      5b48cc2                       ``malanga_ewa`` as in 1.2.1, and the
                                       derivative with 57 clusters of spare
                                       cells in its layout for metal-only
                                       fixes; its interface, pins, die and
                                       views' names are unchanged; both
                                       signed off under the release bars in
                                       one ``make signoff`` (runs R9, R10)
=======  ============================  ========================================

The views of 1.1 and 1.1.1 are the same layout. The runs that sign each
release off are in the README and the run records.

Views
=====

Release 1.1 hands over one view set, laid out afresh on the foundry's
updated kit. ``make handoff`` writes it to ``build/malanga_ewa/final``:

=================================  ============================================
file                               content
=================================  ============================================
``malanga_ewa.gds``                layout, with the kit's cells and the SRAMs
``malanga_ewa.lef``                abstract, pins and obstructions
``malanga_ewa_<corner>.lib``       timing view at ss_100C_1v60, tt_025C_1v80
                                   and ff_n40C_1v95, each written alone, from
                                   the updated kit's Liberty
``malanga_ewa.v``                  final netlist
``malanga_ewa_<corner>.spef``      parasitics at the slow, typical and fast
                                   corners, with the raised capacitance
``malanga_ewa_func.sdc``,          constraints of each mode, with the port
``malanga_ewa_shift.sdc``          budgets resolved against the clock tree
``malanga_ewa.sdc``                the functional constraints of the views
``malanga_ewa.pins``               pin order by edge, for the neighbors (equal
                                   to the committed ``doc/malanga_ewa.pins``)
``reports/``                       setup and hold in both modes at ss and ff,
                                   power and static drop at tt
=================================  ============================================

The drop in ``reports/`` is computed at the workload's activity, from a
simulation of the final netlist, with each SRAM at its Liberty power plus
the specification's 5 mW and the grid fed at every met5 pin shape, as the
sign-off feeds it. It gives the cells and the SRAMs apart. The cell figure
agrees with the sign-off's. The SRAM figure reads about four times the
sign-off's, because the layout tool's solver feeds each macro as at one
point of its ring, and is an upper bound. The signed-off figure is the
sign-off command's.

Release 1.0's views (the frozen close and its ECO) are built at its
commit: ``git checkout a3c68b7``, then ``make handoff``.

The constraints of both modes are in ``constraints/``: the functional mode
is ``clocks_func``, ``case_func``, ``environment``, ``ports_func`` and
``crossings``, and scan shift is the same with the ``shift`` files.

Placement and pins
==================

The block is about 3.19 by 2.10 mm, with its long side east-west. It must
be placed unrotated or mirrored about the vertical axis only if the pin
order of the neighbors is mirrored with it, because the SRAMs inside are
never turned by 90 degrees. The footprint link enters on the north edge,
the line link and the fill-and-key bus on the west, the pixel link and
the fill-and-key bus on the east, and APB, clocks, resets and scan on the
south. Pins are on met2 (north and south) and met3 (west and east).

Signals inside use li1 to met4. The block's supply pins are its met5
straps, VDD and VSS, along their whole length, and the chip's met5 grid
continues over the block and connects to them. The chip may route over
the block on met5 only.

Clocks and timing
=================

``clk`` (81 MHz) and ``pclk`` (50 MHz) are asynchronous. The port budgets
of the interface specification are outside the block and count from the
mean arrival of the clock at the block's registers, so the chip must
deliver each clock to the pin with the insertion delay of its own tree
and account for the block's latency, which the timing views give. Every
input is budgeted for a ``sky130_fd_sc_hd__buf_4`` driver and every output
for a 10 fF load, the chip's convention of a buffer at each block pin.

Resets
======

``rst_n`` and ``presetn`` are asserted asynchronously and released inside
the block through its own synchronizers, so they need no timing at the
chip level beyond their bound in ``crossings.sdc``. The fill-and-key
registers have no reset. After a core reset the line source must start
again at a field (``ln_sof``), and the address generator at the
start-of-field footprint: until then the block drops line words and
returns black pixels.

Line source
===========

The line link's ``ln_ready`` can stay low for up to an output line while
the block holds a completed line that no footprint needs yet. The input
block must hold its next line that long, and it must send every line of
the active picture, because the window moves only one line at a time.

Scan
====

Nine chains are stitched by placement: chains 0 to 7 on ``clk`` (727 or
728 flops each) and chain 8 on ``pclk`` (177 flops). In test mode
(``test_mode`` = 1) the reset synchronizers pass the reset ports directly,
and the resets must be held inactive during shift. ``scan_en`` selects
shift and opens every clock gate. In a capture cycle the gates follow
their functional enables.

Power and IR drop
=================

Each SRAM is counted at its Liberty power at the workload's activity plus
the specification's 5 mW. The static drop inside the block is
reported at sign-off against the specification's 2% of each rail. That
limit is the block's own share. The chip's grid adds its drop to the
block's at the met5 pins, so the chip must budget its own share on top.

Changes from release 1.0
========================

Nothing changes at the interface. The ports, their names, pin positions,
layers and order (``doc/malanga_ewa.pins``), the die and the outline, the
port budgets, the clocks and modes, the registers and the behaviour at
the ports are those of release 1.0. On the twelve testbench runs the ports
are equal to 1.0's cycle for cycle, which the project's port-trace
comparison checks in CI. A floorplan made for 1.0 serves 1.1.

Inside, each SRAM port now takes its clock through a clock gate that opens
only in the cycles in which the port is selected, and twelve gates hold
the registers that load once a footprint or more seldom. In scan shift
every gate is open by ``scan_en``, as before. The gated SRAM clocks are
balanced with the rest of the tree: every bank clock pin arrives within
the spread of the other flops at ss and ff. The clock tree was built
again and aims at a slower edge, within the sign-off's clock-slew limit.

The layout is new, on the updated kit: no banned cell, the raised wire
capacitance in every view, and 44.7% utilization. The workload's power
falls from 135.5 mW (1.0's ECO layout) to the figure in the README, and
the static drop falls with it. The timing views differ from 1.0's in
their arcs and latencies, so the chip's timing must be run again with the
1.1 views.

The nine-bank derivative
========================

Release 1.2 adds ``malanga_ewa_r8`` for a chip that needs the
configuration of the requirements: 8 rows walked in parallel, nine banks
and an 8-line window, which serves rotations of about 0.3 degrees at 1:1
instead of 0.24. It is built from the same RTL as ``malanga_ewa`` and
shares its top module, so its cell name is also ``malanga_ewa``. A chip
carries one of the two. In release 1.2 its whole sign-off (run S18,
commit 1071438) passed every check but the general mutant draw, 25 of 30
against a bar of 26. Release 1.2.1 tests the read rule of the line banks,
which catches one more mutant, and the derivative is signed off under the
release bars (run R8, commit 4e83bf5) with the layout and views of 1.2.
The views of 1.2 and 1.2.1 come from one layout: the final DEFs and
synthesized netlists are byte-identical.

Release 1.3 lays the derivative out again from detailed placement on,
with 57 clusters of spare cells on a lattice over the band (927 cells,
9,786 um2), so that a fix after tape-out can be made in the metal masks
alone. Its ports, pin positions and order, die, macro places, grid and
synthesized netlist are those of 1.2.1, and its port budgets are met as
before. Its views are written again from the new layout, and the final
netlist and DEF carry the spares as cells with open outputs. Spare cells are named ``spare_*``.
Every input of a spare is tied to the tie cell of its own cluster, a spare
flop's clock low and its reset high, so the spares never switch and add
only their leakage. A chip-level tool should not remove them as unloaded
logic. No metal-only fix has been made on them yet.

Views of the derivative
-----------------------

``make handoff LEVEL=malanga_ewa_r8`` builds the derivative and writes its
views, each with ``r8`` in its file name, to
``build/malanga_ewa_r8/final/``:

=====================================  ==============================================
file                                   content
=====================================  ==============================================
``malanga_ewa_r8.gds``                 layout, with the kit's cells and the SRAMs
``malanga_ewa_r8.def``                 placed and routed layout
``malanga_ewa_r8.lef``                 abstract, pins and obstructions
``malanga_ewa_r8_ss_100C_1v60.lib``    timing view at the slow corner
``malanga_ewa_r8_tt_025C_1v80.lib``    timing view at the typical corner
``malanga_ewa_r8_ff_n40C_1v95.lib``    timing view at the fast corner
``malanga_ewa_r8.v``                   final netlist
``malanga_ewa_r8_slow.spef``           parasitics at the slow corner
``malanga_ewa_r8_typical.spef``        parasitics at the typical corner
``malanga_ewa_r8_fast.spef``           parasitics at the fast corner
``malanga_ewa_r8_func.sdc``            functional constraints, with the port budgets
                                       resolved against the clock tree
``malanga_ewa_r8_shift.sdc``           scan shift constraints, resolved alike
``malanga_ewa_r8.sdc``                 the functional constraints of the views
``malanga_ewa_r8.pins``                pin order by edge, written from the final
                                       layout
=====================================  ==============================================

The Liberty and parasitics come from the updated kit with the raised wire
capacitance, as for ``malanga_ewa``.

Outline and pins of the derivative
----------------------------------

The die is 3368.58 by 2216.80 um (7.47 mm2), with a core of 3348.34 by
2091.68 um, long side east-west. It is placed under the same rule as
``malanga_ewa``: unrotated, or mirrored about the vertical axis together
with the neighbors' pin order. The edges and the pin layers are those of
``malanga_ewa`` (met2 north and south, met3 west and east), but the
positions and the order are new. They are designed from the derivative's
floorplan and committed in ``doc/malanga_ewa_r8.pins``, and the pin-order
check holds the final layout to that file.

=====  ===================================================  ====  ======================
edge   group                                                pins  position (um)
=====  ===================================================  ====  ======================
north  footprint link, ``fp_valid`` first                   89    x 1405.53 to 1526.97
west   ``bypass_in``, bit 0 lowest                          60    y 519.86 to 680.34
west   line link, ``ln_valid`` first                        36    y 759.90 to 855.10
east   ``bypass_out``, each bit level with ``bypass_in``    60    y 519.86 to 680.34
east   pixel link, ``px_valid`` first                       24    y 1074.74 to 1137.30
south  APB, clocks, resets and scan                         101   ``clk`` at x 1466.25
=====  ===================================================  ====  ======================

Supplies of the derivative
--------------------------

The supplies are those of ``malanga_ewa``. The block's supply pins are
its met5 straps, VDD and VSS, along their whole length, and the chip's
met5 grid continues over the block and connects to them. The chip may
route over the block on met5 only. Each SRAM is counted at its Liberty
power at the workload's activity plus the specification's 5 mW, and the
specification's 2% of each rail is again the block's own share of the
static drop.

Differences from malanga_ewa
----------------------------

==========================  ==========================  ============================
level                       ``malanga_ewa``             ``malanga_ewa_r8``
==========================  ==========================  ============================
line banks                  8                           9
window                      7 lines                     8 lines
lanes                       21                          24
``BOX.ROWS`` after reset    6 (7 rows)                  7 (8 rows)
rotation served at 1:1      about 0.24 degrees          about 0.3 degrees
die                         3184.58 x 2102.56 um        3368.58 x 2216.80 um
pin order                   ``doc/malanga_ewa.pins``    ``doc/malanga_ewa_r8.pins``
==========================  ==========================  ============================

The ports and their names, the registers, the clocks and modes, the port
budgets, the resets, the nine scan chains and the behaviour at the ports
are those of ``malanga_ewa``, and so are the notes above on the line
source, resets and scan. ``BOX.ROWS`` takes values up to 7, which at 8
rows selects the whole window. A chip floorplan made for ``malanga_ewa``
does not serve the derivative, because the outline and every pin
position change, and the chip's timing must be run with the derivative's
own views. At the workload the derivative draws 118.60 mW at sign-off
(run S18) against 105.98 mW for ``malanga_ewa`` (run R6), most of the
difference in the ninth bank and the three extra lanes.
