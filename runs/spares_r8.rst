Spare clusters in the derivative
================================

Release 1.3 adds spare clusters to the layout of ``malanga_ewa_r8``. The
stage ``6_spares`` (``flow/spares.tcl``) creates them on a lattice over
the band after the scan stitch, and the layout is new from detailed
placement on. The netlist, floorplan, global placement and scan stitch are
R8's: the synthesized netlist's sha256 is still ``d65b1312a14821f6``. The
runs are in the order that they were made, each on the layout of the
one before, with one fix.

N7: clusters pushed out of the placement region
-----------------------------------------------

The first placement had the plan's lattice of 4 rows of 14 (53 clusters,
862 cells). The spare measure failed::

   FAIL: largest distance from a cell of the band to its nearest cluster 467.0 um, bound 200 um
         (45599 cells; u_pixel_fifo.entry[9]$_DFFE_PP_ at (2689.8, 1116.6), nearest spare_r2_c10)

Cluster ``spare_r2_c10`` had been created at (2514.8, 1262.1) um and was
legalized at (2244.4, 1261.4) um, just west of the placement region that
holds the normalizer and the pixel FIFO (x 2250 to 3340 um). The
legalizer keeps cells that are not in a region's group out of it, so
every cluster whose point lay in the region moved to its edge. The
spare stage now adds each such cluster to the region's group (325
cells). The region is removed before the clock tree, as before.

N8: 4 rows of 14 reach 198.6 um
-------------------------------

With the clusters in place the measure passed, but narrowly::

   ok: largest distance from a cell of the band to its nearest cluster 198.6 um, bound 200 um
       (45626 cells; output5137 at (3356.8, 1105.7), nearest spare_r1_c13)

The lattice cell of 239.2 by 313.0 um has a half diagonal of 197.0 um,
and the cell found is a port buffer at the core's east edge, at the top
of lattice row 1, almost in the corner of its lattice cell. The cluster's
centre lay 3.6 um from its point, after the two rows of cells had been
legalized. That leaves nothing for a later placement. The lattice is
now 4 rows of 15 (223.2 by 313.0 um, half diagonal 192.2 um), 57
clusters once the three points on bank 0 are left out.

N9: spare flops not recognized, clock pins open
-----------------------------------------------

At 4 rows of 15 the floorplan check failed::

   FAIL: 6501 of 6615 scan registers are on a chain

The check counts a spare flop apart only when its clock pin is on a tie
cell, and every spare flop's ``CLK`` was open: the spare stage tied pins
of signal type ``SIGNAL`` only, and Liberty's clock pins are of type
``CLOCK``. The same held for the clock gates' ``CLK``. The spare measure,
run on the same DEF after its own check of the ties was extended to
clock pins, failed on all 129 of them::

   FAIL: spare_r0_c00_sdfrtp_1_0/CLK is not tied to its cluster's low tie

The spare stage now ties clock pins too.

N10: the layout of release 1.3
------------------------------

The layout closed in the flow at every stage. Global route left no edge
short of tracks, the router reported no violation, and the antenna check
listed one net after routing, which the antenna stage repaired as in R8
(0 after it). The final DEF's sha256 starts with ``cd74fafe335095dc``.
Its spare measure::

   total                             927     9785.6
   utilization 44.58% with the spares, 44.44% without (spares 9786 of 7003656 um2)
   ok: 57 clusters of the planned mix, 15 with a clock gate, inputs tied and outputs open
   ok: largest distance from a cell of the band to its nearest cluster 193.5 um, bound 200 um
       (47678 cells; output5137 at (3356.8, 1105.7), nearest spare_r1_c14)
   outside the band: 571 cells in the channels between banks and beside them, largest distance 586.1 um (not bound)

S23 ran the ``structure``, ``equiv``, ``placement``, ``electrical`` and
``slack`` groups of the sign-off on it, and all passed: the spares'
open outputs and tied inputs raise nothing in ``structure``, and the
final netlist is still proved equal to the synthesized one. Setup at ss
was +0.583 ns against R8's +0.731 ns. The worst paths are the tap array's
product registers (``gen_lane[2].u_lane.product[17]`` from
``weight_late[2]``), which R8 also had among its worst. The clusters take
sites among the lanes, where legalization moves cells, and setup repair at
placement works to zero margin, so the placed paths differ. The plan
keeps 0.37 ns for later fixes, and +0.583 ns holds it.

S24: the whole sign-off with ``--record``
-----------------------------------------

``make signoff-level LEVEL=malanga_ewa_r8 SIGNOFF_FLAGS=--record`` on the
working tree of 87ebc2a, on N10's layout, with nothing else of size
running::

   PASS  lvs          10 of 10 items passed, 840 s
   PASS  drc          3 of 3 items passed, 1587 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=42008 die_area_um2=7.4675e+06 core_area_um2=7.0037e+06 cell_area_um2=4.8824e+05
            wire_length_um=2.796e+06 power_mw=117.92 period_ns=12.35 setup_slack_ns=0.58294 hold_slack_ns=0.10426 ...
   SIGNOFF PASS malanga_ewa_r8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

LVS passed with the spares in the layout netlist. The mutant draws are
R8's (26 of 30 and 18 of 20), since the RTL and the seed are unchanged.
The project's own checks passed after it, among them the floorplan check
(``114 spare flops, clock tied, off the chains``), the equivalence of the
placed netlist, the scan shift, the four-state reset on the synthesized
and on the placed netlist, and the spare measure on the final layout.
``runs/signoff.csv`` holds S24's figures for the derivative.

Before and after
----------------

=============================  =========================  =========================
figure                         R8 (release 1.2.1)         S24 (spares)
=============================  =========================  =========================
setup at ss                    +0.731 ns                  +0.583 ns
hold at ff                     +0.104 ns                  +0.104 ns
power at the workload          118.60 mW                  117.92 mW
clock-pin slew at tt           125 ps                     124.5 ps
static drop, worst rail        0.068%                     0.068% (1.22 mV)
final cells (flow)             48,100                     49,176, 927 of them spares
cell area                      483,850 um2                488,243 um2
utilization                    44.5%                      44.6% (44.44% without spares)
wire length                    2.778 m                    2.796 m
timed endpoints                27,867                     27,866
DRC, LVS, antenna              clean                      clean
synthesized netlist sha256     ``d65b1312a14821f6``       the same
=============================  =========================  =========================

Power fell by 0.7 mW although the spares add cells. Their leakage is a
few microwatts, and the difference comes from the clock tree and repair,
which were built again on a new placement.

Not run or not bound
--------------------

* The 571 cells outside the band, in the channels between the banks and
  beside the east banks, are up to 586 um from a cluster. The bound is the
  band's.
* No metal-only ECO was made on the spares. Nothing shows yet that a
  patch routes to them without a base-layer change; the first real fix
  will.
