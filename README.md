# Malanga-EWA

Malanga-EWA is the elliptical weighted-average antialiasing prefilter of
an SD DVE processor. For each output pixel it takes a footprint (a source
center and three ellipse coefficients), reads the source samples under the
ellipse from eight line banks, weights each by a Gaussian of its elliptical
radius and divides by the weight sum. It is one flat block, `malanga_ewa`,
on sky130hd at 81 MHz, with eight `sky130_sram_2kbyte_1rw1r_32x512_8`
banks and 39,363 synthesized cells, and it delivers one 4:2:2 pixel every
six cycles (13.5 Mpixel/s).

![Routed layout: met2 to met4 and the SRAM outlines](doc/layout.png)

The picture shows the layout of releases 1.1 and 1.1.1, run S12 (commit 4c3feb0), with
the routing layers met2 to met4 and the SRAMs, drawn by
`make layout-picture`.

## Releases

Each release is named by its commit on `main`; no instruction needs a
tag. To build an older release, check out its commit and run `make`
there (for release 1.0: `git checkout a3c68b7`, then `make`, which builds
its frozen close, the ECO of the kit update on it and both view sets).
The head of `main` builds and signs off the latest release alone.

| release | commit | holds | sign-off |
|---|---|---|---|
| 1.0 | a3c68b7 | the frozen close and the ECO of the kit update on it, two view sets | R1: `--release` on a clean checkout, `SIGNOFF PASS` for both configurations |
| 1.1 | 15e2b1d | power recovery: SRAM port gates, register gating, a new layout native on the updated kit | R2: `--release`, `SIGNOFF FAIL` on the general mutant draw alone (25 of 30, bar 26); signed off outside a release with three extra runs (S13, ced7cb6, `SIGNOFF PASS`) |
| 1.1.1 | 61b365e | the RTL, flow and layout of 1.1, with the twelve testbench runs extended | R4: `--release` on a clean checkout, `SIGNOFF PASS` (30 passed; general mutants 26 of 30, control 18 of 20; record 18 of 18) |

Release 1.1 recovers power with the interface of release 1.0. Each SRAM
port is clocked only in the cycles in which it is selected, twelve clock
gates hold the registers that load once a footprint or more seldom, and
the clock tree is built again with a slower edge. The layout is new and
native on the foundry's updated kit (no banned cell, 10% more wire
capacitance on li1 to met3). Ports, pin positions and order, die and
utilization are those of 1.0, and on the twelve testbench runs the ports
behave as in 1.0 cycle for cycle. The workload draws 105.98 mW, against
135.49 mW for 1.0 on the updated kit ([runs/power.rst](runs/power.rst)).

Release 1.1 was signed off outside the release bars only. The whole
sign-off on a clean checkout of 4c3feb0 (run S12, `--record`) ended in
`SIGNOFF OPEN` with the general mutant draw at 25 of 30, one short of its
bar, and `--release` on a clean checkout of 15e2b1d (run R2) failed on
that draw alone. The two survivors new in 1.1 (pre-check line 407,
`c_fixed_3[12]` stuck at 0, and control mutant 97, `!flush` at 1 in the
pre-check's stage-1 load) were then caught by three extra runs of the
same testbench, with which the whole sign-off passed outside a release
(S13), while `--release`, which counts the twelve runs alone, still
failed (R3).

Release 1.1.1 keeps 1.1's RTL, flow and layout and moves the stimulus of
those three runs into the data of two of the twelve runs, `chroma` and
`sd_rotation`, after each run's own last STATUS read, so that every
transfer that a run checked before is still applied and checked. With
the twelve runs alone the mutant check catches 26 of 30 in the general
draw and 18 of 20 in the control draw (run R4 under `--release`,
[runs/signoff.rst](runs/signoff.rst)), and the ports still equal 1.0's
on all twelve runs.

Power and IR drop count each SRAM at what its typical Liberty gives at the
workload's activity plus the specification's 5 mW, which the sign-off
command adds to every instance. In 1.1 the eight SRAMs take 54.2 mW of the
total, 40 mW of it the specification's share.

## Targets and results

Timing is signed off at ss_100C_1v60 with maximum RC and ff_n40C_1v95 with
minimum RC, with 5% OCV and 10% on the SRAMs, whose views are typical only,
so SRAM paths and power are estimates. Both columns are timed with the
updated Liberty and the raised extraction rules. Each figure names its
run; the runs are in [runs/](runs/README.rst).

| target | specification | release 1.0, ECO on the updated kit (S11, commit 3555b34) | releases 1.1 and 1.1.1, one layout (S12, commit 4c3feb0) |
|---|---|---|---|
| power | at most 110 mW at the workload (release 1.1) | 135.49 mW, 76.0 of it in the SRAMs (S11) | 105.98 mW, 54.2 of it in the SRAMs (S12) |
| core clock | 81 MHz (12.35 ns) at ss, 1.60 V, 100 C, OCV, 0.37 ns setup uncertainty | setup slack +0.731 ns (S11) | setup slack +0.730 ns (S12) |
| setup margin kept for later ECOs | at least 0.37 ns at ss (release 1.1) | -- | +0.730 ns (S12) |
| hold | at ff as well, 50 ps uncertainty | hold slack +0.099 ns (S11) | hold slack +0.094 ns (S12) |
| APB clock, scan shift | 50 MHz asynchronous; shift at 25 MHz | both modes met at every corner, 45 of 45 items (S11) | the same (S12) |
| port budgets | fp 5.6, ln 4.9, bypass 6.2, px 6.2, APB 9.0 ns | met, from the mean clock arrival (S11) | met (S12) |
| clock-pin slew | at most 150 ps at tt | 100 ps (S11) | 138 ps (S12) |
| throughput | 13.5 Mpixel/s, one pixel in 6 cycles | 6.000 cycles a pixel (S11, bench `workload`) | 6.000 (S12) |
| latency | at most 24 cycles | 23 cycles (S11) | 23 cycles (S12) |
| bypass latency | exactly 2 cycles | 2 cycles (S11) | 2 cycles (S12) |
| ports | as release 1.0, cycle for cycle on the twelve runs | -- | equal on all twelve runs (port-trace check, S12) |
| utilization | about 44% | 44.4% (S11) | 44.7% (S12) |
| outline | about 1.6:1, long side east-west; die 6.69 to 6.70 mm2 | die 3184.6 x 2102.6 um, 6.696 mm2 (S11) | the same die and core (S12) |
| pins | edges as specified; 1.1: the committed pin order of 1.0 | pin order in `doc/malanga_ewa.pins` (S11) | equal to `doc/malanga_ewa.pins` (pin-order check, S12) |
| layers | signals li1 to met4, grid met4 and met5 | as specified (S11) | as specified (S12) |
| static IR drop | within 2% per rail, SRAMs with the specification's 5 mW | 0.087% on VDD, 0.091% on VSS (S11) | 0.068% worst (1.22 mV, S12) |
| size | about 38,000 cells (ROWS 6 to 8) | 37,881 synthesized at ROWS 7 as the command counts (S11) | 39,363 (S12), the updated kit having no xor3, xnor3 or mux4_1 |
| kit update | no banned instance; every target at +10% wire capacitance | 0 banned, as an ECO of 42 added and 21 removed cells (S11) | 0 banned in the synthesized and final netlists; native (S12) |
| DRC, LVS | clean | clean, SRAMs as the kit's black boxes (S11) | clean (S12) |
| verification | testbench, coverage, mutants | 12 runs pass; 100% of lines and branches; 26 of 30 and 18 of 20 mutants (S11) | 1.1: 12 runs pass, 25 of 30 (bar 26) and 17 of 20 mutants (S12, R2); 1.1.1: 12 extended runs pass (bench 20 s), 100% of lines, 96.2% of branches, 26 of 30 (bar 26) and 18 of 20 mutants (R4, `--release`) |

## Status

Closed: the specification with its release 1.1 section, the review table
with findings P1 to P5, the RTL changes of 1.1 (RTL freeze at commit
625aa9e: the SRAM port gates of 82c8816 and the register gating of
625aa9e), the port-trace comparison with 1.0 on the twelve runs as they
now stand, the flow on the updated kit with pins from the committed order
and the port-0 gates placed beside their pins, the power budget and each
lever's measured saving ([runs/power.rst](runs/power.rst)), the hand-off
views and reports, the twelve runs extended so that they catch the two
survivors new in 1.1, the mutant bars with the twelve runs alone, and CI.
The outline is the frozen one of 1.0 (commit 9e27fa8), held by the
specification's limit on die area.

Release 1.1.1 is signed off under the release bars: `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of 61b365e (run R4) ended in
`SIGNOFF PASS`, 30 checks passed, every recorded figure within its record
(18 of 18), and the project's own checks passed after it
([runs/signoff.rst](runs/signoff.rst)).

Open: nothing that a target or the release bars require. The weaknesses
below stay.

The requirements plan nine SRAMs. The trial synthesis set `ROWS`, the rows
walked in parallel, to 7 by the plan's own rule (the count nearest 38,000),
so the block has eight banks and a 7-line window, which serves rotations
of about 0.24 degrees at 1:1 instead of 0.3.

Findings on release 1.0, worked through on its own RTL and netlists
([runs/signoff.rst](runs/signoff.rst)):

- The RTL check of 1.0 left 840 of 18,588 compare points (825 in the ECO's
  run) to 20,000 random cycles: registers fed by multipliers in the
  normalizer (37, `luma_value`, `chroma_value`, `reciprocal_2`), the tap
  array (392), setup (225) and the pre-check (186). Paired register by
  register, with the twelve unread bits that synthesis removed added back,
  the project's equivalence tool proves every register of 1.0's
  synthesized netlist and of the ECO's netlist equal to the RTL
  ([tools/logs/normalizer_equivalence.txt](tools/logs/normalizer_equivalence.txt)).
  In 1.1 the same check leaves 822 of 18,604 points to random cycles, in
  the same four units, and the tool proves every register of 1.1's
  synthesized netlist the same way (6,046 paired, 705 compare points, in
  505 to 604 s; a budget of 1,500 s ran out before the end).
- The two control survivors of 1.0 (pre-check lines 526 and 529) change no
  Cr word box for any input that the pre-check can reach; the model test
  `model/tests/test_precheck_mutants.py` enumerates every pattern. No test
  at the ports can catch them.
- The hand-off drop report now uses the workload's activity and the
  sign-off's supplies. At the cells it agrees with the sign-off within
  0.11 mV. At the SRAMs it reads about four times high, because the
  layout tool's solver feeds each macro as at one point of its ring; it
  lists cells and SRAMs apart. On 1.1 it gives 0.235% worst on VDD, the
  sign-off 0.068%.

Known weaknesses:

- Mutants: the four general survivors left are 1.0's. Two in the
  pre-check (now lines 551 and 557) change only how the outermost columns
  are taken, and an enumeration of every reachable column pattern
  (`model/tests/test_precheck_columns.py`) finds no footprint that shows
  them. In the walker, line 193 only adds the read of a bank whose lane
  weights are zero, and line 263 lets `fp_ready` rise a cycle earlier at a
  field start, a cycle that the specification leaves free. The two
  survivors new in 1.1 were real gaps of 1.1's twelve runs and are caught
  by the scenarios that 1.1.1 adds to `chroma` and `sd_rotation`
  ([runs/signoff.rst](runs/signoff.rst)). The early window's fault shows
  by seven to eight line words in the simulator, the most that a window
  one line early can show at 4 words a line.
- Branch coverage is 96.2%: the twelve branches not taken are the hold
  sides of gated registers, which only scan shift reaches.
- The flow's own antenna check does not see a stub at an SRAM pin, which
  only the sign-off command finds ([runs/antenna.rst](runs/antenna.rst)).
- The IR drop is computed with the block's met5 straps as ideal supplies,
  because the chip's grid continues over them; the chip's own drop adds.
- SRAM timing and power rest on the macro's typical view only.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's tests, the sign-off command's lock, design, bench,
coverage and mutant checks, the port-trace comparison with release 1.0,
the check that each scenario written for a fault catches it, the flow
through detailed placement with its supply check, the floorplan check,
equivalence of the placed netlist with the RTL, the kit update with its
check and the banned-cell count, the sign-off command's early check on
the placed design, and the project's four-state reset and scan shift
simulations. Each of the project's own checks is also run on a bad input
and must fail there. On a fresh clone of c035ac0 with an empty HOME it
passed its 11 steps in 14 minutes.

| target | result |
|---|---|
| `make` | synthesis to GDS on the updated kit, and the hand-off views and reports (`make handoff`) |
| `make synth` ... `make place` ... `make final` | one stage each, from the checkpoint of the one before |
| `make kit-update` | the updated kit, written from the installed one and checked |
| `make bench`, `make bench-sim` | the twelve testbench runs in Verilator and in the simulator |
| `make check-port-trace` | the ports of the twelve runs against release 1.0's, cycle for cycle |
| `make check-scenario-faults` | each scenario written for a fault fails on an RTL copy with that fault, in Verilator and in the simulator, and the other runs pass |
| `make power-report POWER_STAGE=8_clock_tree` | power of a saved stage at the workload, by unit and kind |
| `make clock-arrivals` | clock arrivals of the final layout at ss and ff, with each bank's gated port clocks |
| `make signoff` | everything from a clean checkout: the layout, its sign-off, then the project's own checks |

A stage is redone when the content of its inputs changes. `build/` may be
a link to a scratch disk.

The project needs the installed `signoff` command, which is the project's
sign-off and judges every check named above, OpenROAD, Verilator, KLayout,
Magic and Netgen, the sky130A PDK under `$PDK_ROOT`, OpenROAD-flow-scripts'
sky130hd platform under `$FLOW_HOME`, and the synthesis, layout, simulation
and equivalence tools named in [tools/README.rst](tools/README.rst).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan,
  clocking, the kit update and release 1.1's power recovery
- [doc/interface.rst](doc/interface.rst): ports, registers, and what happens
  where requests meet
- [doc/design_review.rst](doc/design_review.rst): the review findings and
  what covers each
- [doc/integration.rst](doc/integration.rst): notes for chip integration,
  the views, and what changed from release 1.0
- [doc/malanga_ewa.pins](doc/malanga_ewa.pins): the pin order, for the
  neighbors
- [runs/](runs/README.rst): the table of layout and sign-off runs and a
  record of each run that decided something
