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

S10: the close after the review, stopped
----------------------------------------

S10 ran ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of
9859cb3, which holds the review's changes: the outline's goal in the
limits, setup's registers declared from bit 0 with the copy bits gone and
the ``[[retimed]]`` entry removed, the clock gates on ``scan_en``, the
repair margin of 0.4 ns, and the enumeration of the pre-check mutants.
Every check that finished passed, ``rtl`` among them with every register
paired by name (7 of 7 items), and ``lvs``. The run then stopped in
``drc``: the kernel ended it for want of memory, because the ECO's
sign-off (S11) had been started beside it. No figure was recorded. The
project's own checks after it passed. S10b repeats the run alone.

S10b: the close after the review, signed off
--------------------------------------------

S10b ran ``make signoff-frozen SIGNOFF_FLAGS=--record`` alone, in a clean
checkout of 978072b (the changes of S10, the ECO's files and the committed
pin order, none of which touches the frozen layout):

.. code-block:: text

   PASS  rtl          7 of 7 items passed      every register paired by name, no [[retimed]] entry
   PASS  equiv        6 of 6 items passed
   PASS  slack        45 of 45 items passed    setup 0.86079 ns u_setup.group_slot[0][1] to u_setup.expand_q[0][28]
                                               hold 0.094895 ns (ff) u_precheck.u_1[17] to a tap lane's radius[0]
   PASS  ir           2 of 2 items passed      0.091389 % on VSS, 0.080444 % on VDD (at most 2)
   PASS  goals        6 of 6 items passed      die_area_um2 6.6958e+06 (6.69e+06 to 6.7e+06)
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS malanga_ewa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks after it passed: floorplan and utilization of
the final layout, the pin order against ``doc/malanga_ewa.pins`` (and its
failing case), supplies, equivalence of the placed netlist (32 s), the
four-state reset, and scan shift through all nine chains with the capture
cycle. Against S9:

=====================================  ===============  ===============
figure                                 S9 (bd93e02)     S10b (978072b)
=====================================  ===============  ===============
setup slack at ss                      +0.616 ns        +0.861 ns
hold slack at ff                       +0.112 ns        +0.095 ns
registers out of the RTL check         setup (815)      none
clock gates' test enable               ``test_mode``    ``scan_en``
clock latency at ss                    4.01 ns          3.22 ns
clock skew                             0.257 ns         0.356 ns
port skew                              0.200 ns         0.252 ns
clock slew at tt                       129 ps           96 ps
power (SRAMs)                          134.0 (76.0) mW  134.1 (76.0) mW
static drop, VDD and VSS               0.08%, 0.09%     0.080%, 0.091%
synthesized cells (as signed off)      38,226           37,881
registers                              6,013            5,999
cell area                              435,359 um2      437,422 um2
wire length                            2.425 m          2.455 m
utilization                            44.4%            44.4%
lines, branches covered                100%, 100%       100%, 100%
mutants, general and control           26/30, 18/20     26/30, 18/20
=====================================  ===============  ===============

Setup gained 0.25 ns from the repair margin of 0.4 ns after the tree and
at global route. The clock latency figure of S9 (4.01 ns) and of S10b
(3.22 ns) are the command's mean arrival at ss; the tree itself is the
builder's in both. The design's figures are otherwise where S9 left them.

S11: the ECO signed off
-----------------------

S11 ran ``make signoff-eco SIGNOFF_FLAGS=--record`` in a clean checkout of
3555b34: the frozen close rebuilt from its scripts (the layout of B18 and
S10, byte for byte), the updated kit, the ECO stages (E1), and the
sign-off command on ``signoff/malanga_ewa_eco.toml``, against the updated
Liberty and the raised extraction rules at every corner:

.. code-block:: text

   PASS  frozen       5 of 5 items passed      ports, pins, pin_order, outline, clock_tree: 0 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        45 of 45 items passed    setup 0.73122 ns fp_a[0] to u_precheck.low_a_1[12]
   PASS  ir           2 of 2 items passed      0.091389 % on VSS, 0.086611 % on VDD (at most 2)
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed    compared 538047 instances, 47654 nets and 372 ports
   PASS  goals        10 of 10 items passed    cells_added 42 (at most 52), cells_removed 21 (at most 21),
                                               cells_moved 0 (at most 10), nets_rerouted 112 (at most 128)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS malanga_ewa_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Figures: setup slack +0.731 ns at ss, hold slack +0.099 ns at ff, power
135.5 mW, clock latency 3.28 ns at ss, clock skew 0.338 ns, port skew
0.235 ns, clock slew 100 ps, utilization 44.4%, 100% of lines and
branches, mutants 26 of 30 and 18 of 20. The project's own checks passed
on the ECO layout: no banned instance (0 among 43,892), floorplan and
utilization, supplies, scan shift through all nine chains with the
capture cycle (22 gated registers kept their value), and the four-state
reset. The sign-off command took 46 minutes, as long as its DRC, which
ran beside the other checks.

Power and the SRAMs
-------------------

The power check adds the specification's 5 mW to each SRAM (``power.
macro_mw`` in the limits) on top of what the SRAM's typical Liberty gives
at the workload's activity, 4.50 mW each. The 76.0 mW of SRAM power in
S9 and S11 is therefore 8 x 4.50 mW from Liberty plus 8 x 5 mW, and the
static drop is computed at that total, 135.5 mW in S11. Counting each
SRAM at 5 mW alone would lower the total by 36 mW, so the drop stands on
the high side of the specification's count.

R1: release 1.0
---------------

R1 ran ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of
a3c68b7, which holds both records: the frozen close rebuilt and signed
off, its own checks, then the updated kit, the ECO and its sign-off, and
the ECO's own checks. Both configurations pass the release bars, and
every recorded figure lies within its record:

.. code-block:: text

   PASS  record       18 of 18 items passed
   SIGNOFF PASS malanga_ewa: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  goals        10 of 10 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS malanga_ewa_eco: 31 passed; not applicable: rebuilt, levels, faults

The figures equal those of S10b and S11 to the last digit (setup +0.861
and +0.731 ns, hold +0.095 and +0.099 ns). The project's own checks passed
on both layouts: floorplan and utilization, pin order, supplies,
equivalence of the placed netlist, the four-state reset and scan shift
with the capture cycle, and no banned instance in the ECO netlist. The run
took 90 minutes, most of it in the two DRC runs (39 and 40 minutes).
