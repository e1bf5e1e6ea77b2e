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

S12: release 1.1 recorded
-------------------------

S12 ran ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of
4c3feb0, the first whole sign-off of release 1.1: synthesis and layout on
the updated kit, the hand-off views and reports, every check of the
command with the updated Liberty and extraction rules at all three
corners, then the project's own checks. It took 62 minutes, 47 of them in
DRC.

.. code-block:: text

   PASS  corners      17 of 17 items passed
           note: ss_100C_1v60 takes the project's own build/kit_update/sky130_fd_sc_hd__ss_100C_1v60.lib,
                 build/kit_update/rules.openrcx.sky130A.max.calibre as given
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 822 of 18604 compare points rest on 20000 random cycles
                 (u_normalizer.chroma_value[0], u_normalizer.chroma_value[1], u_normalizer.chroma_value[2] and 819 more)
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN malanga_ewa (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Figures: power 105.98 mW at the workload (the goal is at most 110), setup
slack +0.730 ns at ss and hold slack +0.094 ns at ff, clock-pin slew
138 ps at tt (the bar is 150), static drop 0.068% (1.22 mV), utilization
44.7% of the placed and routed layout, die 6.696 mm2, 39,363 synthesized
cells as the command counts them, 44,790 placed. Coverage is 100% of the
lines and 96.2% of the branches: the twelve branches not taken are the
hold sides of gated registers, which only shift reaches.

The one open item is the general mutant draw, 25 of 30 against the bar of
26. Its fifth survivor and the test that catches it are below. The
control draw catches 17 of 20. The project's own checks passed: floorplan
and utilization, the pin order against ``doc/malanga_ewa.pins`` and its
failing case, supplies, equivalence of the placed netlist (31 s), the
four-state reset, scan shift through all nine chains with the capture
cycle, no banned instance in the synthesized and final netlists, and the
port traces of all twelve runs equal to release 1.0's.

The ``rtl`` check leaves 822 compare points to random cycles, in the same
four units as in release 1.0 (below): registers fed by multipliers in the
normalizer, tap array, setup and pre-check. Paired register by register,
with the twelve removed bits added back as for 1.0, the equivalence tool
proves every register and gate latch of 1.1's synthesized netlist, 6,046
of them over 705 compare points, in 505 to 604 s. A wall budget of 1,500 s
ran out first, so the proof needs more than the project's own check gets
(``tools/logs/normalizer_equivalence.txt``).

R2: release 1.1
---------------

R2 ran ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of
15e2b1d (release 1.1), which holds S12's record. The layout came
out with S12's figures to the last digit (power 105.98 mW, setup +0.730
ns, hold +0.094 ns), and every figure lies within its record. Under the
release bars nothing may be open, so the pending mutant draw fails:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  goals        7 of 7 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL malanga_ewa (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The project's own checks passed after it: floorplan and utilization, pin
order and its failing case, supplies, equivalence of the placed netlist
(27 s), four-state reset, scan shift with the capture cycle, no banned
instance, and port traces equal to release 1.0's on all twelve runs. The
run took 62 minutes, 46 of them in DRC.

S13: release 1.1 with the extra runs
------------------------------------

S13 ran ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of
ced7cb6, which adds the three extra runs of the testbench (below, under
"Mutant survivors new in release 1.1") as an extra bench and takes the
mutant row out of ``signoff/pending``. The design, flow and record are
those of S12, and the layout came out with S12's figures to the last
digit, so the record did not change:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 65 s
   PASS  mutants      2 of 2 items passed, 871 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
   PASS  lvs          10 of 10 items passed, 1159 s
   PASS  drc          3 of 3 items passed, 2146 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS malanga_ewa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The general draw catches 26 of 30 (bar 26) and the control draw 18 of 20,
with the survivors of 1.0 left: walker lines 193 and 263 and pre-check
lines 551 and 557 in the general draw, and the Cr word box lines 582 and
585 (1.0's 526 and 529) in the control draw. The project's own checks
passed: floorplan and utilization (44.7%), the pin order and its failing
case, supplies, equivalence of the placed netlist (24 s), the four-state
reset, scan shift through the nine chains with the capture cycle, no
banned instance in the synthesized and final netlists, and the port traces
of all twelve runs equal to release 1.0's. The run took 43 minutes.

R3: release bars with the extra runs
------------------------------------

R3 ran ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of
bab8ed6, which holds S13's configuration and the unchanged record. The
layout came out with S12's figures again, and every figure lies within
its record. Under ``--release`` the command counts the design's own bench
alone, so the three extra runs pass but catch nothing there, and the
general draw falls back to 25 of 30:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 16 s
   FAIL  mutants      1 of 2 items passed, 878 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 2492 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL malanga_ewa (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The project's own checks passed after it, as in S13 (equivalence of the
placed netlist in 28 s). The run took 48 minutes. Release 1.1 therefore
cannot pass the release bars while the specification locks the testbench
and its twelve runs: the mutant that the fifth slot draws is caught only
by a run that the locked testbench does not have.

Release 1.1.1
-------------

Release 1.1.1 is 1.1's RTL, flow and layout with the twelve runs
extended (below, under "Mutant survivors new in release 1.1"). Its
configuration has no extra bench and no pending row. ``runs/signoff.csv``
now holds the rows of ``malanga_ewa`` alone: the rows of the ECO's level
``malanga_ewa_eco``, which the head no longer builds, were taken out, and
release 1.0's record stands at its commit, a3c68b7. The rows of
``malanga_ewa`` are S12's, unchanged by S13.

R4: release 1.1.1 under the release bars
----------------------------------------

R4 ran ``make signoff SIGNOFF_FLAGS=--release`` alone, in a clean checkout
of 61b365e, the release commit of 1.1.1, with an empty build folder: the
flow from synthesis to the hand-off views, the whole sign-off, then the
project's own checks, 61 minutes in all (DRC 49 of them). The layout came
out with S12's figures (39,363 synthesized cells, setup +0.730 ns at ss,
hold +0.094 ns at ff, power 105.98 mW at the workload), so every figure
lies within its record and the record was not rewritten. Lines of the
report:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 20 s
   PASS  coverage     4 of 4 items passed, 25 s
   PASS  slack        45 of 45 items passed, 388 s
   PASS  power        4 of 4 items passed, 828 s
   PASS  mutants      2 of 2 items passed, 1051 s
           all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
           control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   PASS  lvs          10 of 10 items passed, 1698 s
   PASS  drc          3 of 3 items passed, 2964 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS malanga_ewa: 30 passed; not applicable: frozen, rebuilt, levels, faults

The two mutant lines are the items of the ``mutants`` check in the
report's JSON. Coverage is 948 of 948 lines and 301 of 313 branches
(96.166%). The survivors are those of run S14 below (``--only`` on the
same sources): walker lines 193 and 263 and pre-check lines 551 and 557
in the general draw, the Cr word box lines 582 and 585 in the control
draw. The mutant figures
before and after the twelve runs were extended, each counted by the
design's own bench:

=============  ========  =================  =================  ==============
draw           bar       R2 (1.1)           R3 (1.1, extra     R4 (1.1.1)
                                            runs uncounted)
=============  ========  =================  =================  ==============
general        85%       25 of 30 (83.3%)   25 of 30 (83.3%)   26 of 30 (86.7%)
control        70%       17 of 20 (85%)     17 of 20 (85%)     18 of 20 (90%)
=============  ========  =================  =================  ==============

The project's own checks passed after it: floorplan and utilization
(44.7%), the pin order against ``doc/malanga_ewa.pins`` and its failing
case, supplies, equivalence of the placed netlist (35 s), the four-state
reset, scan shift through the nine chains, no banned instance in the
synthesized and final netlists, and the port traces of all twelve runs
equal to release 1.0's, made again from a3c68b7's RTL (12 of 12).

Findings on release 1.0
-----------------------

Two notes of the release 1.0 sign-off (R1, a3c68b7) were left open: the
registers whose equality with the RTL rests on random cycles in the
command's ``rtl`` check, and the two survivors of the control mutant draw.
Both were worked through on 1.0's own RTL and netlists, without changing
the design, the testbench or the flow.

Registers that rest on random cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``rtl`` check of the frozen close proves 5159 of 5999 registers' next
states and leaves 840 to 64 random runs of 20,000 cycles:

.. code-block:: text

   PASS  registers  5159 of 5999 registers' next states proved equal to the RTL
   PASS  random     0 differences from the RTL in 64 random runs of 20000 cycles
   note  not a full proof: 840 of 18588 compare points rest on 20000 random cycles
         (u_normalizer.chroma_value[0], u_normalizer.chroma_value[1], ... and 837 more)

The note names the normalizer first only because its list is sorted. The
840 registers lie in four units, and every one of them is fed by a
multiplier or by a comparison with a product:

==========  =========  ==============================================================
Unit        Registers  Cones
==========  =========  ==============================================================
normalizer  37         ``luma_value`` and ``chroma_value`` (20): stage 3, the 25-bit
                       product sum times the 17-bit reciprocal plus 2^29, bits 39:30,
                       the clamp to 1023 and black for a zero weight sum. Luma and
                       chroma load the same result. ``reciprocal_2`` (17): stage 2,
                       the table value less the top bits of slope times fraction
                       (10 by 8 bits)
tap array   392        each lane's sample-by-weight product (21 x 14), the adder
                       trees' partial sums (65) and products (21), ``weight_4`` (12)
setup       225        the radius seeds: ``expand_f``, ``expand_q``, ``term_a0`` and
                       the products of the coefficients with the offsets
pre-check   186        stage 1 half products (90), A'C' and B'^2 (46), fu / 3 (9),
                       chroma shift (3), candidate rows (4), inside masks (34)
==========  =========  ==============================================================

The ECO's ``rtl`` check leaves 825 registers to random runs. Its netlist
is the frozen synthesized netlist written in the updated kit's cells, and
its list is the frozen list less 15 registers of the same units.

The project's own equivalence check does not cover these registers one by
one. It compares the placed netlist with the RTL with registers free, and
its compare points are the 119 outputs, the 472 SRAM input pins and 21
others. It proves all 612 and ends in a pass with a checked certificate
(exit 0, 23 s in R1), so a register can only differ from the RTL in ways
that never reach a port or an SRAM pin. It says nothing about each
register's next state.

To prove those, we ran the equivalence tool with registers paired one to
one on 1.0's synthesized netlist (``build/malanga_ewa/1_synth.v``, the
``synth`` input of R1) against 1.0's RTL, with ``scan_en`` held at 0.
The registers column gives the registers paired against those of the
RTL side:

=============================================  ===========  ==============  ======  ====================
Netlist                                        Registers    Compare points  Time    Verdict
=============================================  ===========  ==============  ======  ====================
whole netlist as written                       --           --              30 min  no answer (budget)
normalizer cut                                 139 / 139    27              3 s     equal (exit 0)
normalizer cut, one nand2 made a nor2          --           27              4 s     different (exit 1)
tap array cut                                  2476 / 2476  52              8 s     equal (exit 0)
whole netlist, 12 removed bits added back      6018 / 6034  621             46 s    equal (exit 0)
the same, one nand2 made a nor2                --           --              94 s    no answer, differs
ECO's netlist, 12 removed bits added back      6018 / 6034  621             46 s    equal (exit 0)
=============================================  ===========  ==============  ======  ====================

The whole netlist as written gets no answer because synthesis removed 28
register bits as unread. Sixteen are bits 31:30 of the banks' read data,
which hold no component (a word packs three 10-bit components in bits
29:0). The other twelve are bits 3:0 of
the pre-check's stage 1 half products ``low_a_1``, ``low_b_1`` and
``low_c_1``. The RTL still adds them, but only into sum bits 3:0, which no
later stage uses, so the strict mode finds compare points of the RTL that
rest on registers without a partner and stops.

The cuts take one unit's cells out of the flat netlist, with the
inverters that sit between it and its neighbors, and name each input after
the register that drives it. The normalizer cut has exactly the 49 input
bits of ``ewa_normalizer``: the tap array's sum registers, the core reset
and ``clk`` and ``scan_en``. The tap array cut is compared with a wrapper
that builds ``seed_q``, ``seed_d`` and ``seed_k`` from setup's row
registers as ``ewa_setup`` does. One nand2 on ``reciprocal_2[14:13]``
turned into a nor2 was found at ``pixel_data[13]`` and ``pixel_data[14]``.

For the whole netlist we added the twelve removed bits back as registers
with the RTL's next state (four product bits of ``fp_a``, ``fp_b`` and
``fp_c`` with the sharpness, from a synthesized 62-cell block) that
nothing reads. Every register of the netlist is then paired and proved:
6006 registers and clock gates, and the 12 added. The 16 read data bits
stay unpaired on the RTL side, with nothing resting on them. The same
netlist with the swapped gate found a register whose data differs but
ended without an answer, so only the normalizer cut showed a proved
difference.

So every register's next state in release 1.0's synthesized netlist, the
840 among them, is proved equal to the RTL, and so is every register of
the ECO's netlist, the 825 among them. The sign-off command's ``equiv``
check ties the routed netlist to the synthesized one register by register
(5999 of 5999). The command's own note will stay, because its
``rtl`` check does not use these proofs.

Not covered: scan mode (``scan_en`` at 0 throughout), glitches on clocks
and resets, which the whole-netlist runs leave out as the project's check
does, and the setup and pre-check units alone, which have logic at the
top level of the flat netlist and were proved only within the whole
netlist. If the RTL stopped registering bits 3:0 of the half products, the
project's check could pair registers on the netlist as synthesized.

Control survivors 93 and 95
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both survivors sit in ``chroma_words_cr``, the word box of kind K = 1 over
the chroma columns. It is the own chroma box of a Cr footprint out of
turn, and at a Cb footprint it is stored as the chroma box of the Cr that
follows. The box takes the ten candidate positions fu - 4 to fu + 5
(columns 0 to 9), each with an offset: the word of the position less the
center word, which rises with the column (for K = 1, -1 or -2 at column 0
and 1 or 2 at column 9). ``high`` and ``low`` are the box's word limits
around the center from ``BOX.WORDS`` and ``COLUMNS``. The low limit is
never below -1 and the high limit never above 1.

The box is not empty when some inside column has an offset at or below
``high`` (``first_ok``, line 526), some inside column has one at or above
``low`` (``last_ok``, line 529), and ``low <= high``. Only the nonempty
flag reads ``first_ok`` and ``last_ok``. The first word, the last word and
du0 come from the first and last inside columns and the limits.

Mutant 93 holds ``inside_columns[0]`` at 1 in column 0's ``last_ok``
term. If ``offset[0] >= low``, every inside column's offset is at least
``low`` too, so ``last_ok`` already means "some column is inside". The
fault changes ``last_ok`` only when no column is inside, and ``first_ok``
is then 0. No box changes, whatever the registers hold. No column is
inside only when the chroma column bound h2 is below 64, because the
nearest candidate is at most half a sample away. The chroma shift keeps h2
above 2^(20 + n) / A' > 512 (a search with the model's extent found 516 at
least), so that case does not arise either.

Mutant 95 holds ``offset[0] <= high`` at 1 in column 0's ``first_ok``
term. It changes ``first_ok`` only when column 0 is inside and
``offset[0] > high``, which needs ``high <= -2``. That is a center word two
or more words right of ``COLUMNS.LAST``. The low limit is then above the
high one, so the box is empty with the fault or without it. The fault
hides only because stage 3 never writes a low limit below -1, and with
``low = -3`` it would make boxes.

``model/tests/test_precheck_mutants.py`` enumerates the pre-check's
reachable inputs as ``test_precheck_columns.py`` does (remainder, every
column pattern of every u fraction and extent, every pair of word limits)
with both faults in the Cr box:

=======================================  ========  ================  ============
Fault                                    Patterns  first_ok/last_ok  Box differs
                                                   differs
=======================================  ========  ================  ============
line 529, column 0 (mutant 93)           12,450    150               0
line 526, column 0 (mutant 95)           12,450    600               0
line 526, column 0, low -3 and high -2   12,450    1,200             1,200
line 529, column 7                       12,450    1,245             114
line 526, column 4                       12,450    5,100             180
=======================================  ========  ================  ============

The twelve locked runs never reach either change. We counted, in a copy of
1.0's RTL with counters in the pre-check and the locked testbench in
Verilator with the twelve runs' arguments (all passed), the cycles with a
footprint in stage 4:

=========================================  ======
Condition, over 29,170 stage 4 cycles      Cycles
=========================================  ======
no chroma column inside (mutant 93)        0
column 0 inside                            4,305
high limit of K = 1 at -2 or below         108
both together (mutant 95)                  0
=========================================  ======

Column 0 is inside only for wide footprints (workload, flat, settings,
apb_reset), and the high limit reaches -2 only where ``COLUMNS`` ends left
of the footprint (fields, settings).

No test at the ports can catch either one. Mutant 93 changes no box for
any register values, and mutant 95 none for the limits that stage 3 can
write. A port test reaches mutant 95's changed ``first_ok``, though not
its output: a Cr footprint out of turn, or a Cb footprint, whose chroma
center word lies two words right of ``COLUMNS.LAST`` (``COLUMNS.LAST`` =
10 and fu at 36, say) and whose chroma ellipse takes
position fu - 4. Its chroma box is empty, and the pixel's chroma is black
with the mutant and without it. Both survivors are equivalent mutants, and
the next job that changes the testbench needs no test for them.

Mutant survivors new in release 1.1
-----------------------------------

The general draw on the 1.1 RTL holds a fifth survivor, so the twelve
locked runs miss its bar by one (25 of 30). The new survivor was drawn
because slot 17 of the draw, ``stored_v_fraction[0]`` on the hold input of
the pre-check's stored Cb box, is now set aside: behind its clock gate
that input is reached only in scan shift. The four old general survivors
keep 1.0's analysis (README, known weaknesses).

The mutant check on the 1.1 RTL catches 25 of 30 mutants in the general
draw and 17 of 20 in the control draw with the twelve runs. Four general
survivors are those of 1.0 under new line numbers, and two of the control
survivors are 1.0's Cr word box lines. Two survivors are new: general
mutant 22 on a bit of the pre-check's column extent, and control mutant
97 on the flush term of the stage 1 load. Both are real gaps of the
twelve runs, and each is caught by one short run.

In release 1.1 the specification locked the testbench, its data and its
twelve runs, so these short tests were three further runs of the same
testbench with data of their own, run as an extra bench (S13). The
sign-off command counts an extra bench everywhere but under
``--release`` (R3). Release 1.1.1 moves their stimulus into the data of
two of the twelve runs, written by ``tests/gen_cases.py`` through the
model, and the extra runs, their data and the extra bench are gone. Each
scenario follows its run's own last STATUS read, which stays as it was:

=================  ============  ==================================================
scenario           run           footprints added after the run's last STATUS read
=================  ============  ==================================================
column extent      ``chroma``    166: the probe on a new field of white columns
early window       sd_rotation   1440: on the SD field's last lines, so that every
                                 line is consumed before ``LINE_WORDS`` changes to
                                 4 (with ``COLUMNS.LAST`` 3, ``LINES.LAST`` 11);
                                 1441 and 1442: the Cb and its Cr; 1443 to 1446:
                                 four Cbs on the pair's lines; 1447 and 1448: the
                                 field's lower lines, to its last
line drop          sd_rotation   1449 to 1451, on a new field, the footprint source
                                 released 100 cycles after the line source
=================  ============  ==================================================

Nothing that a run applied and checked before is lost. The data of the
other ten runs and of ``workload`` are byte for byte unchanged, the
expected pixels, admission bounds, footprints and line words of the two
runs are unchanged up to the added ones, and with ``+verbose`` every
transfer and APB operation of the old data is logged at the same time in
the new run, up to the old run's last STATUS read and the old line words
sent after it (Verilator, both runs). Only the limits that release the
sources after that read now name the next pause point.

Each scenario passes on the RTL, in Verilator and in the simulator, and
fails on a copy of the RTL with its fault, made under ``build/faults``
with ``sed`` on ``rtl/ewa_precheck.sv`` (general 22: ``c_extent_product =
{c_fixed_3[20:13], 1'b0, c_fixed_3[11:0]} * recip_3``; control 97:
``load_1 = fp_valid``) and run with ``make bench`` and ``make bench-sim``,
``BENCH_RTL`` naming the copy. Every other run passes on both copies:

==============  ==========  =============================================  ==========================
scenario        fault       failure with the fault, in Verilator           in the simulator
==============  ==========  =============================================  ==========================
column extent   general 22  footprint 166: pixel 0x00000, 0x01404          the same
                            expected
early window    control 97  footprint 1443 accepted after 4850 line        4849, then 4855, 4856
                            words, 4840 to 4848 expected; 1444 to 1446     and 4856
                            after 4856 each
line drop       control 97  footprint 1450 accepted after 4930 words,      4929; the same pixel and
                            4920 to 4928 expected; its pixel Y 244 for     watchdog
                            Y 94; then the watchdog at footprint 1451
==============  ==========  =============================================  ==========================

The simulator orders the testbench's word count and its admission check
differently within the clock edge, so it reads one word fewer at some
acceptances. In 1.1's extra run the early window was caught by the first
Cb behind the Cr alone, one word outside its bound in the simulator. The
four Cbs behind it now give it a margin of seven to eight words: each is
accepted later, and by then the writer, with the window a line early, has
taken the whole of line 6 (8 words at 4 words a line). No larger margin
is possible at this line length, because the writer holds at most one
line beyond the window, so a window that is one line early shows as at
most one line of words more. The run without the fault sits on its bound
(4848), as the writer always holds the next line.

With the twelve runs so extended, the mutant check catches 26 of 30 in
the general draw (86.7%, bar 85%) and 18 of 20 in the control draw (90%,
bar 70%), on the same draw and the same RTL (run S14: ``--only
lock,design,bench,coverage,mutants`` on the working tree of the release's
sources, ``mutants`` 793 s, bench 23 s for the twelve runs). The
survivors are 1.0's: walker lines 193 and 263 and pre-check lines 551 and
557 in the general draw, and the Cr word box lines 582 and 585 in the
control draw. Line coverage stays 100% and branch coverage 96.2%.

General 22: ``c_fixed_3[12]`` stuck at 0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stage 3 keeps C' shifted left by the leading zeros of Dq
(``c_fixed_3``, 21 bits, with ``c_big`` set for anything larger), and
stage 4 multiplies it by ``recip_3``. The bits of that product from
16 - n up are the column extent h2 of "Rows and columns of the ellipse",
with n = 0 for luma and the chroma shift for chroma. Bit 12 therefore
weighs recip / 16 in the luma h2, 16 to 32 in units of 1/256 sample
squared, and 2^n times that in the chroma h2. With the bit held at 0,
h2 drops by that amount whenever the bit is set and ``c_big`` is clear.
A candidate column whose square falls in the gap leaves the inside mask,
and the box loses a word when that column was the first or the last
inside one and alone in its word. h2 overestimates the exact extent by up
to about 2%, so the gap reaches inside the ellipse only for columns at
its very edge. The taps lost there weigh 1 in luma and at most 3 in
chroma (among 300,000 random footprints with A and C up to 8). The pixel
moves by a few codes at most, and only where the lost taps differ from
the rest.
The twelve runs of release 1.1 hid it because most of their footprints
are unit circles (A' = C' = 1024, so ``c_fixed_3`` = 2^17 with bit 12
clear), and the few boxes that change lie on flat fields:

=============================================  =====
footprints in the twelve runs of 1.1           5,594
``c_fixed_3[12]`` set, ``c_big`` clear         326
a column square in the gap (flat, settings)    41
another luma or chroma box                     13
of those, on a flat field                      12
of those, an in-turn Cr (own box unused)       1
another pixel                                  0
=============================================  =====

Test (the column extent, run ``chroma``, footprint 166). ``SHARPNESS``
0x40, ``BOX`` 7 rows and 3 words, ``LINE_WORDS`` 8, ``COLUMNS.LAST`` 7,
``LINES.LAST`` 15, as the run has them. The field
has 12 lines with luma 1023 at samples 8 and 12 and 0 elsewhere, and Cb
1023 at chroma components 8 and 12 (Cb 4 and 6) and 0 elsewhere. One
footprint, start of field and end of line: ``fp_u`` 640 (10.0), ``fp_v``
264 (4.125), ``fp_a`` = ``fp_c`` = 4064 (0.992, a circle of radius 2.008
samples, as a 0.4% downscale gives), ``fp_b`` 0, Cb. Columns 8 and 12 have
the square 1024, inside the exact extent (1032), and h2 falls from 1035 to
1019:

=====================  ===============  ==============  ======================
                       luma words       chroma words    pixel
=====================  ===============  ==============  ======================
specified              2 to 4           2 to 4          Y 4, Cb 5 (0x01404)
``c_fixed_3[12]`` = 0  3                3               Y 0, Cb 0
=====================  ===============  ==============  ======================

Control 97: ``!flush`` stuck at 1 in ``load_1``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flush`` is ``accept || config_load``. It is high with ``fp_valid`` at
every acceptance and at a configuration load while a footprint waits on
the link (9 times in the twelve runs of 1.1). Stage 1 then skips its
load and clears ``valid_1``, so the footprint behind enters an empty
pipeline.
With the fault, stage 1 loads the footprint on the link again, and sets
``valid_1``. A copy of the accepted footprint, or after a load one with
products of the old sharpness, then runs one cycle ahead of the next
footprint. It reaches stage 4 in the third cycle after the acceptance if
``fp_valid`` stays high, and is overwritten a cycle later. This copy
reaches the ports in three ways:

* ``head_start_of_field`` is ``valid_1 && flags_1[0]``. In the cycle
  after a start-of-field footprint is accepted, ``field_ready`` is already
  low and the window is in the writer's field, so ``drop_lines`` rises for
  one cycle. The writer drops the line it holds, or the one whose last
  word it takes in that cycle, and the next line is written in its place.
  From then on the window takes line y + 1 as line y.
* ``fp_ready`` from the copy in stage 4. After an acceptance this is
  masked, because ``setup_free`` is low for four cycles. After a load,
  ``fp_ready`` can rise a cycle early on the rows that the footprint needs
  under the old sharpness, and the footprint is then taken with its new
  boxes, even if these need a line that is not yet in the window.
* ``need_newer`` from the copy. After a paired Cr is accepted,
  ``expected_cr`` is already 0, so the copy is taken on its own and asks
  for its own chroma rows (24 of the 28 cases below). If these reach a
  line that the pair did not need, the window takes it early.

In the twelve runs of 1.1 every start-of-field footprint is accepted
while the next line is still arriving, so the extra ``drop_lines`` never
meets a held line or a line end. The early window moves only took lines that a
later footprint needed (every run moves the window as often as without
the fault), and the early acceptances found their rows present:

================================================  =====  ==============
event in the twelve runs of 1.1, with the fault   count  seen at a port
================================================  =====  ==============
acceptances, stage 1 reloaded                     5,594  --
copy reached stage 4                              5,218  --
extra ``drop_lines`` after a start of field       47     --
with a held line or a line end                    0      --
``need_newer`` from the copy, field open          28     --
of those, the window moved, for a line used next  13     ``ln_ready``
``fp_ready`` from the copy after a load           6      ``fp_ready``
of those, rows of the new boxes missing           0      --
================================================  =====  ==============

Test (the line drop, run ``sd_rotation``, footprints 1449 to 1451). The
first case drops a line. ``LINE_WORDS`` 4, ``COLUMNS.LAST`` 3,
``LINES.LAST`` 11, as the early window leaves them, default ``SHARPNESS``
and ``BOX``. Every line before the field is consumed. The field has 6
lines with flat luma 64 + 150 y on line y and chroma 512, and starts at
line word 4896. The line source is released first and the footprint
source 100 cycles later, so the writer holds line 0. All footprints are
Cb with end of line and B = 0, and the word counts are the field's own:

=====  ====================  ===========  ==========================  ============================
index  center, A = C         needs lines  specified                   with the fault
=====  ====================  ===========  ==========================  ============================
1449   (5.0, -10.0), 1       none         black, start of field       black
1450   (5.0, 0.0), 1         0 to 2       Y 94, after 24 to 32 words  Y 244, after 34 words
1451   (5.0, 3.0), 4         1 to 5       Y 514                       watchdog, waits for a line 6
=====  ====================  ===========  ==========================  ============================

Footprint 1451 lets the line source run to the end of the field. Without
it the fault still ends the run, by the watchdog at footprint 1450.

A second case (the early window, run ``sd_rotation``, footprints 1441 to
1448) shows the early window, seen only by the admission check.
``LINE_WORDS`` 4, ``COLUMNS.LAST`` 3, ``LINES.LAST`` 11, 12 lines from
line word 4800 with flat luma 64 + 70 y and chroma 100 + 70 y, both
sources free, and A = C = 2 (chroma shift 1) throughout. The footprints
are a Cb at (5.0, 2.0) with start of field, its Cr at (6.0, 3.0), whose
own chroma rows reach line 5 while the pair needs lines 0 to 4, four Cbs
at (7.0, 2.0), (9.0, 2.0), (3.0, 2.0) and (8.0, 2.0), each with end of
line and on the pair's lines, and Cbs at (5.0, 8.0) and (5.0, 10.5) with
end of line. The four Cbs behind the pair must be accepted after 40 to 48
of the field's line words. With the fault the first is accepted after 50
and the other three after 56 (Verilator's counts). The pixels are the
same.

Not checked: the early acceptance after a load was not turned into a run,
because it needs the load to land while a footprint is held in stages 1
to 4.

Static drop: hand-off report against sign-off
---------------------------------------------

The hand-off drop report now draws the workload's power. Every cell takes
its activity from the simulation of the final netlist, and each SRAM is
counted at its Liberty power at that activity plus the specification's
5 mW. The grid is fed at the met5 pin shapes of each supply (84 on VDD,
87 on VSS), and the vias take the kit's resistance per cut. Sign-off uses
the same sources and layer and via resistances, at the same corner
(typical, 1.80 V). On the frozen close of release 1.0 the two agree at the
standard cells but not at the SRAMs:

=====  ===========================  ===============  ========
Net    Worst drop                   Hand-off report  Sign-off
=====  ===========================  ===============  ========
VDD    at the standard cells        1.34 mV          1.45 mV
VDD    at the SRAM supply pins      5.71 mV          1.41 mV
VSS    at the standard cells        0.93 mV          0.93 mV
VSS    at the SRAM supply pins      5.46 mV          1.65 mV
=====  ===========================  ===============  ========

Two differences remain. The first is power: 134.6 mW against 134.1 mW,
because the flow's own extraction gives 3.7% more wire capacitance
(390.9 against 377.0 pF) and so spreads the power a little differently.
The worst VDD cells, setup buffers at the west edge, draw slightly less in
the flow's extraction. With the sign-off's power for every instance, the
layout tool gives 1.46 mV (VDD) and 0.93 mV (VSS) at the cells, within
0.01 mV of sign-off.

The second difference is in the layout tool's grid solver, and it is all
of the gap at the SRAMs. With the sign-off's powers, sources and
resistances on the same layout, the layout tool still gives 5.71 mV at
the SRAM pins, while OpenROAD's analyzer, which sign-off uses, gives
1.41 mV. The layout tool's figure grows by 0.6 mV for every milliwatt
that an SRAM draws. It behaves as if each macro's 5.3 mA entered its met4
ring at one point, while OpenROAD's figure is that of a current spread
along the ring under the six met5 straps. The report therefore lists the cells and the
SRAMs apart. The cell figures are the ones to compare with sign-off. The
SRAM figures are an upper bound and stay below 0.32% of the supply, well
inside the 2% limit.
