Placement and the test pins in the flow
=======================================

B0 placed the first full netlist (``ROWS`` = 8) with no repair: setup
-1.751 ns at ss, TNS -95.0 ns, hold +0.268 ns. The worst paths ran from
``fp_a`` and ``fp_b`` straight into the pre-check's coefficient products,
with about 0.86 ns of each spent in the input buffer driving the long wire
from the north pins. The RTL then registered the footprint fields before
multiplying (see ``trial_synthesis.rst``).

B2 added ``repair_timing -setup`` at placement with both corners loaded.
It left one failing endpoint, -4.762 ns:

.. code-block:: text

   test_mode -> u_apb_reset (reset bypass mux) -> ... -> apb_pready
   timed from clk's input delay into pclk's 9.0 ns output budget

``test_mode`` is held by case analysis in both sign-off modes (0 in
``func``, 1 in ``shift``), so this path never exists in either. The flow
reads ``constraints/case_flow.sdc``, which holds ``test_mode`` at 0 during
layout. B3 then met setup at +0.402 ns.

B4 built the clock tree and repaired again, and failed by -1.273 ns,
TNS -205 ns, on ``scan_en`` into the scan-enable pins of the ``pclk``
registers, timed as a crossing from ``clk`` within 12.35 ns. ``scan_en``
only moves in shift, where both clocks run at 40 ns. B5 bounds it in the
flow by the shift period and cuts its hold check there (a plain false path
left the pins unconstrained and failed the flow's check). Setup came back
to +0.537 ns.

=====  ========  ========  ========
run    WNS       TNS       hold
=====  ========  ========  ========
B0     -1.751    -95.0     +0.268
B2     -4.762    -4.8      +0.042
B3     +0.402    0         +0.042
B4     -1.273    -205      +0.100
B5     +0.537    0         +0.041
=====  ========  ========  ========

The sign-off modes keep their own case analysis, so neither flow setting
hides a real path.

With ``ROWS`` at 7 (B15, the same flow as B16) setup at placement is
-0.989 ns before repair (65 endpoints, TNS -28.0 ns, worst at
``u_precheck.high_a_1[19]``) and +0.684 ns after it. The worst placed
paths after repair, from ``placed_setup.rpt`` (ss, ideal clocks):

.. code-block:: text

   0.684  u_tap_array.gen_lane[8].u_lane.weight_late[0] -> u_tap_array.weight_4[11]
   0.743  u_tap_array.gen_lane[8].u_lane.weight_late[0] -> u_tap_array.weight_4[9]
   0.747  u_setup.operand[48]                            -> u_setup.product_a_du[21]
   0.762  fp_b[3]                                        -> u_precheck.high_b_1[14]

The derivative's floorplan and placement
----------------------------------------

The derivative ``malanga_ewa_r8`` is placed from its own synthesized
netlist (42,017 cells, ``trial_synthesis.rst``) with the settings of
``flow/levels/malanga_ewa_r8.tcl``.

Outline. The floorplan script sizes the core from the netlist: 390,576 um2
of cells with the 15% growth allowance, 2,560,846 um2 for the nine banks,
and the taps, for 44% at 1.6:1. It asked for 3348.3 x 2092.7 um. We froze
the core at 7,279 sites by 769 rows (3348.34 x 2091.68 um, 7.00 mm2,
1.601:1) in a die of 3368.58 x 2216.80 um (7,467,468 um2). Utilization is
44.1% placed and 44.5% in the final layout.

Banks. The two outer rows stand at the same four x positions, 60 um
apart, and the ninth bank stands at the west end of the band. East of
x 2922 um the core holds no macro.

=========  ===========  ===========  ========================================
bank       orientation  lower left   place
                        (um)
=========  ===========  ===========  ========================================
0          R0           10.12,       west end of the band, read pins on its
                        998.76       top edge, write pins and the open bypass
                                     corridor below it
1 to 4     MX           y 1737.06    north row, x 10.12, 753.02, 1496.38
                                     and 2239.28
5 to 8     R0           y 60.36      south row, the same x
=========  ===========  ===========  ========================================

Port-0 gates. The floorplan script places them as in release 1.1. Nine
banks brought out a fault that had lain hidden there. Every gate was
placed R0, and a gate that landed on a flipped (odd) row had its supply
pins off the rails, so the power grid check failed. Each gate now takes
its row's orientation. All of ``malanga_ewa``'s gates stand on R0 rows,
so its layout is unchanged, and its placed DEF is byte-identical to
1.1.1's. The ninth bank's west edge is the core's, so its gate goes below
the bank, near its ``clk0``.

Pins. The pins follow the designed order in ``doc/malanga_ewa_r8.pins``,
written by ``scripts/design_pins.tcl 3368.58 2216.80`` and derived in the
plan. The footprint pins stand over the north row's middle channel, and
APB, clocks, resets and scan over the south row's, with ``clk`` at its
centre (x 1466.25 um). On the west edge the bypass lies low in the band and
the line pins above it, below the ninth bank. On the east edge each
``bypass_out`` bit stands level with its ``bypass_in`` bit, and the pixel
pins lie at the middle of the band. The pin-order check compares the
layout's pins with the file, every line after the first, and fails on two
swapped pins.

Two placements
~~~~~~~~~~~~~~

Both use the same netlist, outline and pins, at 8 threads (runs N1 and
N2). A is the placer's own arrangement. B holds the normalizer and the pixel FIFO
(2,238 cells) to an inclusive region in the east of the band, x 2250 to
3340 um and y 500 to 1720 um.

In A the datapath gathers west of the middle. The cell centroids are at
x 1105 um for the tap array, 1288 for setup, 1631 for the pre-check, 1557
for the normalizer and 2007 for the FIFO, and the band east of x 2100 um
is nearly empty. The nine banks' read pins have their centroid at about
x 1342 um, so the tap array sits west of its data and the normalizer far
from the pixel pins. In B the normalizer spans x 2250 to 2516 um and the
FIFO 2250 to 2685 um, against the region's west side, and the tap array
moves east to 1487 um.

=========================  ==========  ==========
figure                     A           B
=========================  ==========  ==========
tap array centroid (um)    1105        1487
placed setup (ns)          +0.210      +0.240
final setup (ns)           +0.391      +0.478
final hold (ns)            +0.099      +0.110
final cells                46,932      47,759
router DRC                 0           0
=========================  ==========  ==========

Placed figures are before the clock tree, where A's hold is +0.045 ns.
A's worst placed path is in the tap array's adder tree, and B's in the
setup unit. Detailed routing took 12 to 20 s on each. B is better at placement and after routing, so it is kept,
and the region stands in the level's settings.

B's final slack came partly from skew: the region left the FIFO's gated
clock branch 0.5 ns late, which the sign-off's clock checks failed. The
flow now removes the region before the clock tree, and the classes that
only the sign-off measured are closed in ``closure_r8.rst``.
