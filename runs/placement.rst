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
