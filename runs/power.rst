Power recovery (release 1.1)
============================

Release 1.0 draws 135.49 mW at the workload in its ECO layout (run S11,
updated kit). Release 1.1 must draw at most 110 mW with every other target
held. This record gives the budget that was taken from S11 before the RTL
changed, and what each lever saved.

Every table here comes from a per-instance power table through
``scripts/power_breakdown.py``, which sorts instances into units by their
hierarchical names (cells that the layout added go to clock tree, setup
repair, hold repair, port buffers and so on by their names) and into four
kinds: SRAM (each macro with the specification's 5 mW added), clock (the
tree's cells and the clock gates; for a sign-off run, the command's own list
of clock cells), sequential (flip-flops and latches) and combinational.
The sign-off figures are the sign-off command's per-instance power at tt
on the whole workload run (``power/instances.tsv`` of a run, with
``--only power`` for the lever runs). The flow's figures come from
``make power-report``, which simulates the workload on a stage's netlist
and reads every net's activity. On release 1.0's frozen close it gives
134.57 mW at the final stage where the sign-off gives 134.12 (+0.34%, from
the flow's own extraction, 3.7% more wire capacitance) and 135.97 mW at
the clock-tree stage (+1.4%, from the placement estimate).

Budget from S11
---------------

=================  =====  =========  ==========  ===============  ==================  ==========
Unit               Cells  SRAM (mW)  clock (mW)  sequential (mW)  combinational (mW)  Total (mW)
=================  =====  =========  ==========  ===============  ==================  ==========
line banks         551    75.99      0.00        1.32             0.27                77.58
tap array          17511  0.00       0.03        11.42            8.98                20.43
clock tree         567    0.00       12.46       0.00             0.00                12.46
setup repair       3367   0.00       0.00        0.00             9.67                9.67
setup              8296   0.00       0.02        3.70             2.20                5.92
precheck           5748   0.00       0.00        2.33             0.67                3.00
normalizer         1689   0.00       0.01        0.61             1.19                1.81
synthesis remap    3088   0.00       0.00        0.00             0.74                0.74
pixel fifo         444    0.00       0.00        0.64             0.02                0.65
bypass             120    0.00       0.00        0.64             0.00                0.64
port buffers       338    0.00       0.00        0.00             0.63                0.63
walker             387    0.00       0.00        0.44             0.04                0.48
config cdc         306    0.00       0.00        0.42             0.00                0.42
line writer        212    0.00       0.00        0.34             0.00                0.34
apb regs           217    0.00       0.00        0.20             0.00                0.20
other              974    0.00       0.01        0.01             0.49                0.51
-----------------  -----  ---------  ----------  ---------------  ------------------  ----------
total              43815  75.99      12.53       22.06            24.91               135.49
=================  =====  =========  ==========  ===============  ==================  ==========

"other" gathers design repair, top-level glue, antenna diodes, hold
repair, the setup unit's clock gate and the reset synchronizers, each
under 0.4 mW. The clock kind is the sign-off's own list of clock cells:
the tree's buffers and inverters and the clock gates. Repair also uses
clkbuf and clkinv cells on data paths, and those count as combinational.

The budget by lever, corrected from these figures:

#. SRAM port clocks. The Liberty part of the eight banks is 35.99 mW,
   2.25 mW a port, all of it clock-pin energy. Port 0 is selected in 192
   of 32,464 port-cycles and port 1 in 25,200 (seven banks in each of the
   3,600 walk cycles), so gating saves 17.88 + 4.03 = 21.9 mW. This agrees
   with the plan.
#. Register gating. The six units whose registers load once a footprint
   or more seldom hold 1,306 flops and 4.37 mW of sequential power. An idle
   flop on ``clk`` draws about 3.3 uW, and about 1 uW behind a closed gate.
   By flop count and the measured opening rates of the twelve gates, the
   saving is 1.7 mW. The plan's 3 mW also counts the leaf buffers behind
   the gates and the logic behind the pre-check's stages, which stops
   toggling while a footprint waits; neither was estimated beforehand.
#. Repair and the tree. The data correct the plan here: repair's own cells
   draw 9.67 mW (3,367 buffers and inverters that setup repair added,
   mostly inverter pairs on the datapath) and the tree 12.46 mW, more than
   a tenth of the total between them. Placement and repair that price the
   workload's power were expected to save 1 to 2 mW.

Levers
------

=====  ================================================  ===========  =====  =====  =====  =====  ======  =====
run    change                                            measured by  SRAM   clock  seq.   comb.  total   saved
=====  ================================================  ===========  =====  =====  =====  =====  ======  =====
W0     release 1.0 ECO layout (S11)                      sign-off     75.99  12.53  22.06  24.91  135.49  --
W1     SRAM port gates, native on the updated kit,       sign-off     54.20  13.56  22.11  24.14  114.01  21.48
       power priced in placement and repair (0d803ee)
W2     register gating, twelve gates (625aa9e)           sign-off     54.20  11.48  19.29  21.35  106.32  7.69
W3     pins placed from the committed order (04757f1)    flow, tree   54.21  12.88  19.44  22.27  108.80  --
W4     clock tree aimed at 250 ps at the pins (4c3feb0)  flow, tree   54.21  10.17  19.49  22.20  106.07  2.73
S12    W4 signed off, clean checkout of 4c3feb0          sign-off     54.20  9.63   19.52  22.63  105.98  29.51
=====  ================================================  ===========  =====  =====  =====  =====  ======  =====

Power in mW. "flow, tree" is the flow's report at the clock-tree stage,
which read 1.5 mW above the sign-off on W2 (107.83 against 106.32) and
0.1 mW above it on W4 (106.07 against S12's 105.98). S12's saving is
counted from W0: 29.51 mW, 21.8%.

By unit (total mW, the units that changed):

=================  ======  ======  ======  ======
unit               W0      W1      W2      S12
=================  ======  ======  ======  ======
line banks         77.58   55.72   55.72   55.75
tap array          20.43   20.68   20.21   21.13
clock tree         12.46   13.43   11.31   9.45
setup repair       9.67    9.73    7.46    7.57
setup              5.92    5.89    5.86    6.04
precheck           3.00    3.04    1.72    1.76
pixel fifo         0.65    0.65    0.18    0.18
walker             0.48    0.47    0.27    0.27
config cdc         0.42    0.42    0.08    0.08
line writer        0.34    0.34    0.06    0.06
apb regs           0.20    0.20    0.07    0.07
synthesis remap    0.74    0.16    0.28    0.58
=================  ======  ======  ======  ======

The port gates saved 21.79 mW in the banks, as budgeted. The tree grew by
0.97 mW in W1: sixteen new gated branches, and the two western banks'
port-0 nets, which reach about 395 um from the band's edge, each got a
buffer.

Register gating saved 7.69 mW, four times the estimate by flop count. Of
that, 2.74 mW is in the gated units themselves, 2.12 mW in the clock tree
(the leaf buffers behind the gates switch only when a gate opens) and
2.27 mW in setup repair's cells, most of which sit on the pre-check's
datapath: with each stage loading only when its next valid bit is set,
the logic between the stages stops toggling while a footprint waits on
the link. The tap array, whose registers load in every walk cycle, moved
by under 0.5 mW.

W3 is not a lever. The first 1.1 layouts placed pins by region, which
gave a pin order that differs from release 1.0's on 266 lines. The pins
now stand exactly where ``doc/malanga_ewa.pins`` puts them, as the
interface requires. That costs about 1 mW at the clock-tree stage (flow
estimate 108.80 mW against 107.83 for W2 at the same stage), mostly in the
clock tree (+1.4 mW) and setup repair (+0.8 mW), and 1,475 cells more at
the final stage, because ports and the logic that they serve were placed
together before.

The tree (W4). The tree builder aims at a slew from the libraries, 163 ps
at ss, and built 792 buffers and 131 mm of wire for the 5,838 sinks of
``clk``, with leaves of at most 64 pins and a latency of 4.0 ns. The
sign-off's bar on clock-pin slew is 150 ps at tt, and on this tree tt
reads 0.61 of ss at the same pin (131 against 215 ps at the worst pin of
W3), so about 245 ps at ss. Three aims were built from the same placement
and judged at the clock-tree stage:

========  =======  ==========  =======  ================  =========  ==========
aim (ps)  buffers  wire (mm)   latency  worst pin, ss     tree (mW)  total (mW)
========  =======  ==========  =======  ================  =========  ==========
163       792      130.8       4.0 ns   162 ps            12.69      108.80
200       670      129.0       4.1 ns   200 ps            11.51      107.63
250       422      121.8       3.6 ns   220 ps            9.99       106.07
300       385      119.0       3.3 ns   259 ps            9.69       105.81
========  =======  ==========  =======  ================  =========  ==========

The aim of 300 ps puts 259 ps at a pin, about 158 ps at tt, over the bar.
The aim of 250 ps is kept: its worst pin is about 134 ps at tt, it saves
2.7 mW, and setup at the tree stage is unchanged (0.559 against 0.554 ns).
The flops' own clock-pin power did not rise measurably with the slower
edges (sequential 19.44 against 19.49 mW).

Tries that saved little or nothing:

- Power-priced placement and repair (the layout tool plays the workload's
  port dump and gives slack beyond the repair's target to power). At the
  clock-tree stage of the first 1.1 layout, the flow's slow-corner estimate
  fell from 60.2 to 59.7 mW, 0.8%: the sizing moves are few, because most
  of the repair's cells are on paths that miss without them. It is kept,
  since it costs nothing, and the final setup slack is set by the repair
  margin, which it does not spend.
- Power recovery by sizing alone after the tree, with a 0.45 ns setup
  margin: the repair found nothing to change and was taken back (no area
  or power saved, worst slack 0.706 ns unchanged).

The capture registers of the banks stay ungated. In the workload their
banks are unread in 22% of the port-cycles, which would save about 0.1 mW
at 256 flops, and they must still give zero for every unread bank from
power-up on.

Port-0 gates (review finding P5)
--------------------------------

The floorplan fixes each bank's port-0 gate before placement. On the final
layout of W3 (``make clock-arrivals``), the six gates in channels stand
8.8 to 9.8 um from their ``clk0`` pin, with 5.3 to 5.4 um of routed net.
The two western banks' gates stand at the band's edge, and the tree
builder put a buffer on each gated net (``clkinv_8`` and ``inv_12``),
387.9 and 396.5 um from the pin, with 394.2 and 399.3 um of routed net.
Every bank clock pin arrives inside the spread of the other flops:

==========================  ===============  ===============
pins                        ss (ns)          ff (ns)
==========================  ===============  ===============
bank write clocks (clk0)    3.942 to 4.287   1.406 to 1.545
bank read clocks (clk1)     3.947 to 4.297   1.408 to 1.555
read-data capture flops     3.874 to 4.175   1.402 to 1.530
other clk flops             3.898 to 4.271   1.405 to 1.568
==========================  ===============  ===============

The derivative at its workload
------------------------------

``malanga_ewa_r8`` was priced the same way on its final layout (run S15,
commit 6db396f, ``make power-report POWER_STAGE=final
LEVEL=malanga_ewa_r8``), with its own workload of 600 worst-case
footprints at 8 rows. The left column is ``malanga_ewa``'s final layout of
1.1 and 1.1.1 (commit 4c3feb0), measured by the same report: the kinds
from row W4 and the units from column S12 above. The
requirements set no power target, so the figure is reported, not bounded.

=================  ==============  ==============  ======
kind or unit       malanga_ewa     malanga_ewa_r8  change
                   (4c3feb0, mW)   (S15, mW)       (mW)
=================  ==============  ==============  ======
SRAM               54.21           61.13           +6.92
clock              10.17           12.05           +1.88
sequential         19.49           21.92           +2.43
combinational      22.20           24.12           +1.92
total              106.07          119.22          +13.15
line banks         55.75           62.88           +7.13
tap array          21.13           24.00           +2.87
clock tree         9.45            11.87           +2.42
setup repair       7.57            7.86            +0.29
setup              6.04            6.36            +0.32
=================  ==============  ==============  ======

The plan expected about 9 mW more: about 6 for the ninth bank (its 5 mW
count and its gated port clocks) and about 3 for three more lanes. The
bank and the lanes came out as planned (+7.13 and +2.87 mW). The other
3 mW are mostly the clock tree, which drives 6,501 register pins instead
of 5,999 and is aimed at 210 ps instead of 250 to hold the clock-pin slew
at tt (``closure_r8.rst``).
