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

S9: signed off
--------------

S9 ran ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of
bd93e02, which allows the ignored inputs and lists setup's joined
registers, with the testbench of 9f003cc. Every check that applies passed:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  coverage     4 of 4 items passed      lines 936 of 936, branches 297 of 297
   PASS  mutants      2 of 2 items passed      26 of 30, control 18 of 20
   PASS  slack        45 of 45 items passed
   PASS  ir           2 of 2 items passed      0.09% on VSS, 0.08% on VDD
   PASS  rtl          7 of 7 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS malanga_ewa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures equal S8's: setup slack +0.616 ns, hold slack +0.112 ns,
power 134.0 mW (76.0 mW of it in the SRAMs), clock latency 4.01 ns, clock
skew 0.257 ns, port skew 0.200 ns, clock slew 129 ps, utilization 44.4%.
The project's own checks after it passed as well: floorplan and
utilization of the final layout, supplies, equivalence of the placed
netlist (26 s), the four-state reset simulation and the scan shift
simulation through all nine chains. The run took 48 minutes after the
flow, 45 of them in DRC. ``runs/signoff.csv`` is the command's record of
this run.

Not judged here: ``frozen`` (no ECO yet), ``rebuilt`` (no committed
views), ``levels`` (a flat block) and ``faults`` (no project-specific
fault is listed).
