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

The picture shows the routed layout of run S8 (commit f8d25e8), with the
routing layers met2 to met4 and the SRAMs, drawn by `make layout-picture`.

## Targets and results

Figures are from the sign-off command's whole run on a clean checkout of
commit f8d25e8 (`make signoff`, run S8 in [runs/](runs/README.rst)) unless
the row names another run. Timing is signed off at ss_100C_1v60 with
maximum RC and ff_n40C_1v95 with minimum RC, with 5% OCV (10% on the
SRAMs, whose views are typical only, so SRAM paths are estimates).

| target | specification | result | source |
|---|---|---|---|
| core clock | 81 MHz (12.35 ns) at ss, 1.60 V, 100 C, OCV, 0.37 ns setup uncertainty | setup slack +0.616 ns | S8, slack |
| hold | at ff as well, 50 ps uncertainty | hold slack +0.112 ns | S8, slack |
| APB clock, scan shift | 50 MHz asynchronous; shift at 25 MHz | both modes met at every corner (45 of 45 items) | S8, slack |
| port budgets | fp 5.6, ln 4.9, bypass 6.2, px 6.2, APB 9.0 ns | met, from the mean clock arrival | S8, sdc, slack |
| throughput | 13.5 Mpixel/s, one pixel in 6 cycles | 6.000 cycles a pixel | bench `workload` |
| latency | at most 24 cycles | 23 cycles | bench `workload` |
| bypass latency | exactly 2 cycles | 2 cycles | bench `workload` |
| utilization | 44% | 44.4% (cells, taps and macros over the core) | S8, placement |
| outline | about 1.6:1, long side east-west | core 3164.3 x 1977.4 um (1.60:1), die 3184.6 x 2102.6 um | frozen at 9e27fa8 |
| pin edges | fp north; ln, bypass_in west; px, bypass_out east; APB, clocks, scan south | as specified | floorplan check |
| layers | signals li1 to met4, grid met4 and met5 | as specified | S8, routing |
| static IR drop | within 2% per rail, SRAMs at 5 mW | 0.08% on VDD | S8, ir |
| power | (no target) | 134 mW, with the SRAMs at 5 mW each | S8, power |
| size | about 38,000 cells (ROWS 6 to 8) | 38,499 at ROWS 7 (33,705 at 6, 41,167 at 8) | [trial synthesis](runs/trial_synthesis.rst) |
| DRC, LVS | clean | clean (SRAMs black boxes) | S8, drc, lvs |

## Status

RTL freeze is declared at commit f8492a9, the last change to `rtl/`. From
there on an RTL change needs a reason from a report, a review or a failing
test. The outline is frozen at 9e27fa8.

Closed:

- Specification, reference model, full RTL at `ROWS` = 7, the self-checking
  testbench (twelve runs), the review table, the flow from synthesis to GDS
  and hand-off views, CI.
- In the whole sign-off run S8, 26 checks pass: lock, design, size, bench,
  coverage (100% of lines and branches, one written exclusion), crossings,
  antenna, equiv, placement, grid, parasitics, electrical, slack, corners,
  macros, gatesim, power, constrained, clocks, exceptions, routing, sdc,
  ir, lvs, drc and goals.
- The project's own checks pass on the final layout: floorplan and
  utilization, supplies, equivalence of the placed netlist, the four-state
  reset simulation and the scan shift simulation through all nine chains.

Open, from S8 (SIGNOFF FAIL):

- `mutants`: 24 of 30 caught on f8d25e8. The better tests of 9f003cc catch
  26 of 30 and 18 of 20 in CI; the four left change no output (their
  analysis is in the testbench's commit).
- `structure`: 16 unread inputs that the specification ignores, now
  allowed with their reasons (bd93e02).
- `rtl`: 815 registers of setup that synthesis joins have no partner by
  name; equivalence proves them, and they are now listed as moved
  (bd93e02).
- `record`: `runs/signoff.csv` did not exist yet.


Known weaknesses:

- Some registers take a clock gate as their only load enable, so the block
  filters correctly only with `test_mode` low (stated in the specification).
- The general mutant draw passes with no margin.
- The flow's own antenna check does not see a stub at an SRAM pin, which
  only the sign-off command finds ([runs/antenna.rst](runs/antenna.rst)).
- The SRAM clock pins and their capture flops are balanced with each
  other at about 1.1 ns of latency, 2.6 ns ahead of the other flops. That
  meets timing, but it takes margin from the address paths into the SRAMs.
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
took 13 minutes on a fresh clone.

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
