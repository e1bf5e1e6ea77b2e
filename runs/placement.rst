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
