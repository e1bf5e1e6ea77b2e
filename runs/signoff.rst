Whole sign-off
==============

S8 ran ``make signoff`` in a clean checkout of f8d25e8: the flow from
synthesis to GDS (about 4 minutes), then every check of the sign-off
command in both modes at every corner (48 minutes, most of it DRC), then
the project's own checks.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  structure    5 of 6 items passed
           fail unread_input: 16 unread inputs not listed under [[allow]]
   PASS  equiv        6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  ir           2 of 2 items passed
   FAIL  mutants      1 of 2 items passed
   FAIL  rtl          5 of 6 items passed
           fail registers: 815 of 6140 registers' next states differ from the RTL
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL malanga_ewa (not signed off): 26 passed; failed: mutants, rtl, structure, record

Figures: setup slack +0.616 ns, hold slack +0.112 ns, power 134 mW, die
6.70 mm2, core 6.26 mm2, 38,226 synthesized cells as the command counts
them, wire 2.43 m. The project's checks passed: floorplan and utilization
of the final layout (44.4%), supplies, equivalence of the placed netlist
(29 s), the four-state reset simulation and the scan shift simulation.

Causes and fixes:

* ``structure``: the unread inputs are APB address bits 1:0, the APB data
  bits that no register field uses (15:11 and 31:27), and the two lowest
  fraction bits of ``fp_u`` and ``fp_v``, which the radius does not use.
  The specification ignores all of them, so they are allowed with their
  reasons.
* ``rtl``: the failing and unpaired registers are all setup's seed rows
  (``row_q1``, ``row_q2``, ``row_d0`` to ``row_d2``, ``expand_f``), whose
  equal or constant bits synthesis joins although registers are kept by
  name. The equivalence check proves the placed netlist equal to the RTL
  with registers free, so setup is listed as moved, and what it feeds
  rests on the command's random runs.
* ``mutants``: the testbench of f8d25e8 caught 24 of 30. The better tests
  of 9f003cc caught 26 of 30 and 18 of 20 in CI.
* ``record``: there was no ``runs/signoff.csv``. The next run records it.
