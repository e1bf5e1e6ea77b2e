# Malanga-EWA

Malanga-EWA is the elliptical weighted-average antialiasing prefilter of
an SD DVE processor. For each output pixel it takes a footprint (a source
center and three ellipse coefficients), reads the source samples under the
ellipse from eight line banks, weights each by a Gaussian of its elliptical
radius and divides by the weight sum. It is one flat block, `malanga_ewa`,
on sky130hd at 81 MHz, with eight `sky130_sram_2kbyte_1rw1r_32x512_8`
banks and 37,889 synthesized cells, and it delivers one 4:2:2 pixel every
six cycles (13.5 Mpixel/s).

![Routed layout: met2 to met4 and the SRAM outlines](doc/layout.png)

The picture shows the frozen close of run B18 (commit 4f482f8, the layout
that S10b signs off), with the routing layers met2 to met4 and the SRAMs,
drawn by `make layout-picture`. The ECO layout differs from it by 42 cells
added, 21 removed and 112 nets routed again.

## Release 1.0

Release 1.0 is commit a3c68b7. It holds two layouts of the block:

- the frozen close, signed off on the original kit (S10b), and
- the ECO, the same layout after the foundry's late kit update (mux4_1,
  xor3, xnor3 and dlygate4sd1_1 banned, wire capacitance on li1 to met3
  raised by 10%), signed off against the updated kit (S11).

Both sign-off configurations were recorded with `--record` (S10b, S11) in
`runs/signoff.csv`. Then `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout of a3c68b7 (run R1) rebuilt both layouts and passed
`signoff run --release` on both, with every figure within its record, and
the project's own checks passed on both layouts. The chip should take the
ECO's views ([integration notes](doc/integration.rst)).

Power and IR drop count each SRAM at what its typical Liberty gives at the
workload's activity (4.50 mW) plus the specification's 5 mW, which the
sign-off command adds to every instance, so 76.0 mW of the total is in the
eight SRAMs and the drop is computed at that total
([runs/signoff.rst](runs/signoff.rst)).

## Targets and results

Timing is signed off at ss_100C_1v60 with maximum RC and ff_n40C_1v95 with
minimum RC, with 5% OCV and 10% on the SRAMs, whose views are typical only,
so SRAM paths and power are estimates. The ECO is timed with the updated
Liberty and the raised extraction rules. Each figure names its run; the
runs are in [runs/](runs/README.rst).

| target | specification | frozen close (S10b, commit 978072b) | ECO on the updated kit (S11, commit 3555b34) |
|---|---|---|---|
| core clock | 81 MHz (12.35 ns) at ss, 1.60 V, 100 C, OCV, 0.37 ns setup uncertainty | setup slack +0.861 ns (S10b) | setup slack +0.731 ns (S11) |
| hold | at ff as well, 50 ps uncertainty | hold slack +0.095 ns (S10b) | hold slack +0.099 ns (S11) |
| APB clock, scan shift | 50 MHz asynchronous; shift at 25 MHz | both modes met at every corner, 45 of 45 items (S10b) | the same (S11) |
| port budgets | fp 5.6, ln 4.9, bypass 6.2, px 6.2, APB 9.0 ns | met, from the mean clock arrival (S10b) | met (S11) |
| throughput | 13.5 Mpixel/s, one pixel in 6 cycles | 6.000 cycles a pixel (S10b, bench `workload`) | 6.000 (S11) |
| latency | at most 24 cycles | 23 cycles (S10b) | 23 cycles (S11) |
| bypass latency | exactly 2 cycles | 2 cycles (S10b) | 2 cycles (S11) |
| utilization | 44% | 44.4% (S10b) | 44.4% (S11) |
| outline | about 1.6:1, long side east-west; die 6.69 to 6.70 mm2 | core 3164.3 x 1977.4 um (1.60:1), die 3184.6 x 2102.6 um, 6.696 mm2 (S10b) | unchanged (S11, frozen) |
| pin edges | fp north; ln, bypass_in west; px, bypass_out east; APB, clocks, scan south | as specified (floorplan check); pin order in `doc/malanga_ewa.pins` | unchanged (S11, frozen; pin order check) |
| layers | signals li1 to met4, grid met4 and met5 | as specified (S10b, routing) | as specified (S11) |
| static IR drop | within 2% per rail, SRAMs at 5 mW | 0.080% on VDD, 0.091% on VSS (S10b) | 0.087% on VDD, 0.091% on VSS (S11) |
| power | (no target) | 134.1 mW, 76.0 mW of it in the SRAMs (S10b) | 135.5 mW, 76.0 mW of it in the SRAMs (S11) |
| size | about 38,000 cells (ROWS 6 to 8) | 37,889 synthesized at ROWS 7 (B18; 33,705 at 6 and 41,167 at 8 in the trial synthesis) | the same netlist, its 22 banned cells replaced (S11) |
| DRC, LVS | clean | clean, SRAMs as the kit's black boxes (S10b) | clean (S11) |
| verification | testbench, coverage, mutants | 12 runs pass; 100% of lines and branches; 26 of 30 and 18 of 20 mutants (S10b) | the same (S11) |
| kit update | no banned instance; every target at +10% wire capacitance | 22 banned instances (not judged) | 0 banned instances; every target met (S11) |
| size of the ECO | an ECO, not a new layout | -- | 42 cells added, 21 removed, none moved, 112 nets rerouted, within 52, 21, 10 and 128 (S11) |

## Status

Closed: the specification, reference model, full RTL at `ROWS` = 7, the
self-checking testbench, the review table, the flow from synthesis to GDS,
the ECO of the kit update as scripted stages on the frozen routed
database, the hand-off views and reports of both layouts, and CI. There is
no `signoff/pending`, since nothing is open. The ECO needed no change to
the RTL or the testbench, so `eco/` holds no patch.

RTL freeze of release 1.1 is at commit 625aa9e: the SRAM port gates
(82c8816) and the register clock gating (625aa9e) are its only changes
from release 1.0, whose RTL freeze was fbcc9a5.
The outline is frozen at 9e27fa8 and is held by the specification's limit
on die area.

The requirements plan nine SRAMs. The trial synthesis set `ROWS`, the rows
walked in parallel, to 7 by the plan's own rule (the count nearest 38,000),
so the block has eight banks and a 7-line window, which serves rotations
of about 0.24 degrees at 1:1 instead of 0.3.

Known weaknesses:

- The general mutant draw passes with no margin (26 of 30), and the
  control draw catches 18 of 20. Of the general survivors, two in the
  pre-check (lines 495 and 501) change only how the outermost columns are
  taken, and an enumeration of every reachable column pattern in the model
  tests (`model/tests/test_precheck_columns.py`) finds no footprint that
  shows them. In the walker, line 184 only adds the read of a bank whose
  lane weights are zero, and line 253 lets `fp_ready` rise a cycle earlier
  at a field start, a cycle that the specification leaves free. The two
  control survivors, pre-check lines 526 and 529 in the Cr word box, have
  not been analyzed and stand as open weaknesses of the testbench.
- The flow's own antenna check does not see a stub at an SRAM pin, which
  only the sign-off command finds ([runs/antenna.rst](runs/antenna.rst)).
- The IR drop is computed with the block's met5 straps as ideal supplies,
  because the chip's grid continues over them; the chip's own drop adds.
  The drop in the hand-off reports is the flow's own estimate at the
  timer's default activity (0.65 to 0.88%), not the signed-off figure. It
  is seven to ten times the sign-off command's, and the doubled power
  explains only part of that; the rest has not been traced.
- The ECO's equivalence check compares the ECO layout with the frozen
  synthesized netlist as written in the updated kit's cells
  (`eco/map_banned.py` turns its one xnor3_1 into an xor2 and an xnor2),
  because the updated Liberty cannot read a banned cell. The RTL check
  compares the ECO layout with the RTL itself.
- The ECO's rule for mux4_1 and its antenna repair loop have not run on
  this design, which has no mux4_1 and whose ECO left no antenna
  violation.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's tests, the sign-off command's lock, design, bench,
coverage and mutant checks, the flow through detailed placement with its
supply check, the floorplan check, equivalence of the placed netlist with
the RTL, the kit update with its check and the banned-cell count, the
sign-off command's early check on the placed design, and the project's
four-state reset and scan shift simulations. Each of the project's own
checks is also run on a bad input and must fail there. It took 12
minutes on a fresh clone with an empty HOME.

| target | result |
|---|---|
| `make` | synthesis to GDS, the ECO, and the hand-off views and reports of both layouts (`make handoff`) |
| `make synth` ... `make place` ... `make final` | one stage each of the frozen close, from the checkpoint of the one before |
| `make eco-kit`, `make eco` | the updated kit, and the ECO stages on the frozen routed database |
| `make bench`, `make bench-sim` | the twelve testbench runs in Verilator and in the simulator |
| `make signoff` | everything from a clean checkout: the frozen close and its sign-off, then the ECO and its sign-off, each followed by the project's own checks |

A stage is redone when the content of its inputs changes. `build/` may be
a link to a scratch disk.

The project needs the installed `signoff` command, which is the project's
sign-off and judges every check named above, OpenROAD, Verilator, KLayout,
Magic and Netgen, the sky130A PDK under `$PDK_ROOT`, OpenROAD-flow-scripts'
sky130hd platform under `$FLOW_HOME`, and the synthesis, layout, simulation
and equivalence tools named in [tools/README.rst](tools/README.rst).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan,
  clocking and the kit update's ECO
- [doc/interface.rst](doc/interface.rst): ports, registers, and what happens
  where requests meet
- [doc/design_review.rst](doc/design_review.rst): the review findings and
  what covers each
- [doc/integration.rst](doc/integration.rst): notes for chip integration,
  and the two view sets
- [doc/malanga_ewa.pins](doc/malanga_ewa.pins): the pin order, for the
  neighbors
- [runs/](runs/README.rst): the table of layout and sign-off runs and a
  record of each run that decided something
