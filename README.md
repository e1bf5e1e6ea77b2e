# Malanga-EWA

Malanga-EWA is the elliptical weighted-average antialiasing prefilter of
an SD DVE processor. For each output pixel it takes a footprint (a source
center and three ellipse coefficients), reads the source samples under the
ellipse from eight line banks, weights each by a Gaussian of its elliptical
radius and divides by the weight sum. It is one flat block, `malanga_ewa`,
on sky130hd at 81 MHz, with eight `sky130_sram_2kbyte_1rw1r_32x512_8`
banks and 38,499 synthesized cells, and it delivers one 4:2:2 pixel every
six cycles (13.5 Mpixel/s).

![Routed layout: met2 to met4 and the SRAM outlines](doc/layout.png)

The picture shows the signed-off layout of run S9 (commit bd93e02), with
the routing layers met2 to met4 and the SRAMs, drawn by
`make layout-picture`.

## Targets and results

The block is signed off: the sign-off command's whole run on a clean
checkout of commit bd93e02 (`make signoff`, run S9 in
[runs/](runs/README.rst)) ends in SIGNOFF PASS, and the project's own
checks pass after it. Figures are from that run unless the row names
another. Timing is signed off at ss_100C_1v60 with maximum RC and
ff_n40C_1v95 with minimum RC, with 5% OCV and 10% on the SRAMs, whose
views are typical only, so SRAM paths and power are estimates.

| target | specification | result | source |
|---|---|---|---|
| core clock | 81 MHz (12.35 ns) at ss, 1.60 V, 100 C, OCV, 0.37 ns setup uncertainty | setup slack +0.616 ns | S9, slack |
| hold | at ff as well, 50 ps uncertainty | hold slack +0.112 ns | S9, slack |
| APB clock, scan shift | 50 MHz asynchronous; shift at 25 MHz | both modes met at every corner (45 of 45 items) | S9, slack |
| port budgets | fp 5.6, ln 4.9, bypass 6.2, px 6.2, APB 9.0 ns | met, from the mean clock arrival | S9, sdc, slack |
| throughput | 13.5 Mpixel/s, one pixel in 6 cycles | 6.000 cycles a pixel | S9, goals (bench `workload`) |
| latency | at most 24 cycles | 23 cycles | S9, goals |
| bypass latency | exactly 2 cycles | 2 cycles | S9, goals |
| utilization | 44% | 44.4% (cells, taps and macros over the core) | S9, placement |
| outline | about 1.6:1, long side east-west | core 3164.3 x 1977.4 um (1.60:1), die 3184.6 x 2102.6 um | frozen at 9e27fa8 |
| pin edges | fp north; ln, bypass_in west; px, bypass_out east; APB, clocks, scan south | as specified | floorplan check |
| layers | signals li1 to met4, grid met4 and met5 | as specified | S9, routing |
| static IR drop | within 2% per rail, SRAMs at 5 mW | 0.08% on VDD, 0.09% on VSS | S9, ir |
| power | (no target) | 134.0 mW, 76.0 mW of it in the SRAMs | S9, power |
| size | about 38,000 cells (ROWS 6 to 8) | 38,499 at ROWS 7 (33,705 at 6, 41,167 at 8) | [trial synthesis](runs/trial_synthesis.rst) |
| DRC, LVS | clean | clean, SRAMs as the kit's black boxes | S9, drc, lvs |
| verification | testbench, coverage, mutants | 12 runs pass; 100% of lines and branches; 26 of 30 and 18 of 20 mutants caught | S9 |

## Status

Closed and signed off at bd93e02 (S9): specification, reference model,
full RTL at `ROWS` = 7, the self-checking testbench, the review table, the
flow from synthesis to GDS and the hand-off views (GDS, LEF, Liberty at
three corners, netlist, SPEF at three corners, SDC and the pin order), and
CI. There is no `signoff/pending`, since nothing is open.

RTL freeze is declared at commit f8492a9, the last change to `rtl/`. From
there on an RTL change needs a reason from a report, a review or a failing
test. The outline is frozen at 9e27fa8.

The requirements plan nine SRAMs. The trial synthesis set `ROWS`, the rows
walked in parallel, to 7 by the plan's own rule (the count nearest 38,000),
so the block has eight banks and a 7-line window, which serves rotations
of about 0.24 degrees at 1:1 instead of 0.3.

What comes next is the foundry's late kit update, taken by ECO on the
routed database of this close.

Known weaknesses:

- The general mutant draw passes with no margin (26 of 30). Of the four
  survivors, two in the pre-check (lines 495 and 501) change only how the
  outermost columns are taken. An enumeration of every reachable column
  pattern in the model tests (`model/tests/test_precheck_columns.py`) finds
  no footprint that shows them. In the walker, line 184 only adds the read
  of a bank whose lane weights are zero, and line 253 lets `fp_ready` rise
  a cycle earlier at a field start, a cycle that the specification leaves
  free.
- The flow's own antenna check does not see a stub at an SRAM pin, which
  only the sign-off command finds ([runs/antenna.rst](runs/antenna.rst)).
- The IR drop is computed with the block's met5 straps as ideal supplies,
  because the chip's grid continues over them; the chip's own drop adds.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's tests, the sign-off command's lock, design, bench,
coverage and mutant checks, the flow through detailed placement with its
supply check, the floorplan check, equivalence of the placed netlist with
the RTL, the sign-off command's early check on the placed design, and the
project's four-state reset and scan shift simulations. Each of the
project's own checks is also run on a bad input and must fail there. It
took 12 minutes on a fresh clone with an empty HOME.

| target | result |
|---|---|
| `make` | synthesis to GDS and the hand-off views (`make handoff`) |
| `make synth` ... `make place` ... `make final` | one stage each, from the checkpoint of the one before |
| `make bench`, `make bench-sim` | the twelve testbench runs in Verilator and in the simulator |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off, then the project's own checks |

A stage is redone when the content of its inputs changes. `build/` may be
a link to a scratch disk.

The project needs the installed `signoff` command, which is the project's
sign-off and judges every check named above, OpenROAD, Verilator, KLayout,
Magic and Netgen, the sky130A PDK under `$PDK_ROOT`, OpenROAD-flow-scripts'
sky130hd platform under `$FLOW_HOME`, and the synthesis, layout, simulation
and equivalence tools named in [tools/README.rst](tools/README.rst).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan and
  clocking
- [doc/interface.rst](doc/interface.rst): ports, registers, and what happens
  where requests meet
- [doc/design_review.rst](doc/design_review.rst): the review findings and
  what covers each
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/](runs/README.rst): the table of layout and sign-off runs and a
  record of each run that decided something
