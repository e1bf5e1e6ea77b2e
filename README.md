# Malanga-EWA

Malanga-EWA is the elliptical weighted-average antialiasing prefilter of
an SD DVE processor. For each output pixel it takes a footprint (a source
center and three ellipse coefficients), reads the source samples under the
ellipse from its line banks, weights each by a Gaussian of its elliptical
radius and divides by the weight sum. It is one flat block on sky130hd at
81 MHz that delivers one 4:2:2 pixel every six cycles (13.5 Mpixel/s).

One RTL builds two levels, both with the top module `malanga_ewa`. The
define `EWA_ROWS` sets `ROWS`, the rows walked in parallel, and `make
LEVEL=...` selects the level's design description, build folder
`build/LEVEL`, flow settings (`flow/levels/LEVEL.tcl`) and test data.

| level | `ROWS` | banks | lanes | synthesized cells | die | configuration | test data |
|---|---|---|---|---|---|---|---|
| `malanga_ewa` (release 1.1.1) | 7 | 8 | 21 | 39,371 | 3184.58 x 2102.56 um, 6.696 mm2 | `signoff/malanga_ewa.toml`, `design.json` | `tests/cases/RUN/` |
| `malanga_ewa_r8` (the nine-bank derivative, release 1.2; spare cells in its layout since 1.3) | 8 | 9 | 24 | 42,017 | 3368.58 x 2216.80 um, 7.467 mm2 | `signoff/malanga_ewa_r8.toml`, `designs/malanga_ewa_r8.json` | `tests/cases/r8/RUN/` |

The banks are `sky130_sram_2kbyte_1rw1r_32x512_8`. The derivative is the
configuration that the requirements describe, with an 8-line window that
serves rotations of about 0.3 degrees at 1:1 (0.24 for `malanga_ewa`).

![Routed layout of malanga_ewa: met2 to met4 and the SRAM outlines](doc/layout.png)

The picture shows the layout of releases 1.1 and 1.1.1, run S12 (commit
4c3feb0), with the routing layers met2 to met4 and the SRAMs, drawn by
`make layout-picture`.

![Routed layout of malanga_ewa_r8](doc/layout_r8.png)

The derivative's layout of release 1.3, run S24 (commit 87ebc2a), drawn
by `make layout-picture LEVEL=malanga_ewa_r8`. The ninth bank stands at
the west end of the band, and the normalizer and pixel FIFO east of the
middle. The yellow squares mark the 57 clusters of spare cells.

## Releases

Each release is named by its commit on `main`; no instruction needs a
tag. To build an older release, check out its commit and run `make`
there (for release 1.0: `git checkout a3c68b7`, then `make`, which builds
its frozen close, the ECO of the kit update on it and both view sets).
The head of `main` builds and signs off both levels, as released in
1.3: `malanga_ewa` with the layout of 1.1.1 and the derivative
`malanga_ewa_r8` with a layout that holds spare cells for metal-only
fixes, both under the read check of the line banks that 1.2.1 adds.

| release | commit | holds | sign-off |
|---|---|---|---|
| 1.0 | a3c68b7 | the frozen close and the ECO of the kit update on it, two view sets | R1: `--release` on a clean checkout, `SIGNOFF PASS` for both configurations |
| 1.1 | 15e2b1d | power recovery: SRAM port gates, register gating, a new layout native on the updated kit | R2: `--release`, `SIGNOFF FAIL` on the general mutant draw alone (25 of 30, bar 26); signed off outside a release with three extra runs (S13, ced7cb6, `SIGNOFF PASS`) |
| 1.1.1 | 61b365e | the RTL, flow and layout of 1.1, with the twelve testbench runs extended | R4: `--release` on a clean checkout, `SIGNOFF PASS` (30 passed; general mutants 26 of 30, control 18 of 20; record 18 of 18) |
| 1.2 | 1071438 | `malanga_ewa` as in 1.1.1, and the nine-bank derivative `malanga_ewa_r8` | on one clean checkout: R6, `malanga_ewa` under `--release`, `SIGNOFF PASS` (30 passed, record 18 of 18, general mutants 26 of 30 and control 18 of 20, every figure equal to R4's); S18, `malanga_ewa_r8` with `--record`, `SIGNOFF OPEN` with only the general mutant draw open (28 passed, die goal met). R5, the first `malanga_ewa` run of the same `make signoff`, failed only because its RTL check's Yosys was killed for want of memory, and R6 ran it again. The open row is a `tool:` row: the project's proof shows that the mutant which holds the draw at 25 of 30 changes no output, and stands in for the command's prover. While that row stands, the derivative fails under `--release`, which admits no open row |
| 1.2.1 | 4e83bf5 | both levels as in 1.2 (synthesized netlists, final DEFs and workload VCDs byte-identical to 1.2's), with the read rule of the line banks under test | one `make signoff` on a clean checkout, both levels under `--release`: R7, `malanga_ewa`, `SIGNOFF PASS` (30 passed, record 18 of 18, general mutants 27 of 30, control 18 of 20); R8, `malanga_ewa_r8`, `SIGNOFF PASS` (30 passed, record 18 of 18, general mutants 26 of 30, control 18 of 20, die goal met) |
| 1.3 | 5b48cc2 | `malanga_ewa` as in 1.2.1 (synthesized netlist and final DEF byte-identical), and the derivative laid out again from detailed placement on with 57 clusters of spare cells; its synthesized netlist, die, pins and interface are 1.2.1's | the derivative's record renewed by S24 (`--record`, `SIGNOFF PASS`); then one `make signoff` on a clean checkout, both levels under `--release`: R9, `malanga_ewa`, `SIGNOFF PASS` (30 passed, record 18 of 18, general mutants 27 of 30, control 18 of 20); R10, `malanga_ewa_r8`, `SIGNOFF PASS` (30 passed, record 18 of 18, general mutants 26 of 30, control 18 of 20, die goal met) |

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

Release 1.2 adds the nine-bank derivative `malanga_ewa_r8` beside
`malanga_ewa`, which stays as released in 1.1.1: its synthesized netlist
and its placed layout were byte-identical to 1.1.1's in S16, and the project's
equivalence check proves the netlist equal to 1.1.1's RTL. The derivative
is built from the same RTL with `EWA_ROWS=8`, on its own outline (frozen
at commit 952854b, with the RTL freeze: the define is the derivative's
only RTL change) and with a designed pin order
([doc/malanga_ewa_r8.pins](doc/malanga_ewa_r8.pins)). Its testbench data
is written at 8 rows by the model, with every window-dependent scenario
derived again and checked for its premise. Its whole sign-off on a clean
checkout of the release commit 1071438 (run S18, `--record`) ended in
`SIGNOFF OPEN`, 28 checks passed, its die within its goal, and the general
mutant draw at 25 of 30, one short of its bar, in `signoff/pending` as a
`tool:` row: the mutant that the command's prover leaves undecided is
proved by the project to change no output (see the status). On the same
checkout, `malanga_ewa` passed under the release bars (run R6).

Release 1.2.1 tests the two rules of the read ports that the interface
notes' table "Where requests meet" states: the write bank is never read,
and a window bank that a footprint does not need is not read for it. The
check sits in the testbench's model of the SRAM macro, so that the RTL,
mutant and netlist simulations all carry it, and it compares the reads of
each line and kind with the model's. It catches the general mutant at
walker line 193 at both levels, which survived in 1.2, so the
derivative's general draw reaches its bar (26 of 30) and
`signoff/pending` is gone. The RTL, the flow and both layouts are 1.2's:
both synthesized netlists, final DEFs and workload VCDs are
byte-identical to 1.2's.

Release 1.3 puts spare cells into the derivative's layout, so that a fix
found after tape-out can be made in the metal masks alone. 57 clusters
stand on a regular lattice over the band between the macro rows, each
with drive-2 gates, two scan flops, a diode and its own tie cell (see the
status). The derivative is laid out again from detailed placement on;
its RTL, synthesized netlist, die, macro places, pin order and grid are
1.2.1's, and so is all of `malanga_ewa`. The spares are a provision of
the layout, not logic of the design, and the size figure does not count
them.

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

| target | specification | release 1.0, ECO on the updated kit (S11, commit 3555b34) | releases 1.1 to 1.3, one layout (S12, commit 4c3feb0; R9, commit 5b48cc2) | derivative `malanga_ewa_r8`, release 1.3, with spares (S24, commit 87ebc2a; R10, commit 5b48cc2, equal figures) |
|---|---|---|---|---|
| power | at most 110 mW at the workload (release 1.1) | 135.49 mW, 76.0 of it in the SRAMs (S11) | 105.98 mW, 54.2 of it in the SRAMs (S12) | 117.92 mW, 61.1 of it in the SRAMs; the derivative has no power target (S24) |
| core clock | 81 MHz (12.35 ns) at ss, 1.60 V, 100 C, OCV, 0.37 ns setup uncertainty | setup slack +0.731 ns (S11) | setup slack +0.730 ns (S12) | setup slack +0.583 ns (S24) |
| setup margin kept for later ECOs | at least 0.37 ns at ss (release 1.1) | -- | +0.730 ns (S12) | +0.583 ns (S24) |
| hold | at ff as well, 50 ps uncertainty | hold slack +0.099 ns (S11) | hold slack +0.094 ns (S12) | hold slack +0.104 ns (S24) |
| APB clock, scan shift | 50 MHz asynchronous; shift at 25 MHz | both modes met at every corner, 45 of 45 items (S11) | the same (S12) | both modes met at every corner, 45 of 45 items (S24) |
| port budgets | fp 5.6, ln 4.9, bypass 6.2, px 6.2, APB 9.0 ns | met, from the mean clock arrival (S11) | met (S12) | met (S24) |
| clock-pin slew | at most 150 ps at tt | 100 ps (S11) | 138 ps (S12) | 125 ps (S24) |
| throughput | 13.5 Mpixel/s, one pixel in 6 cycles | 6.000 cycles a pixel (S11, bench `workload`) | 6.000 (S12) | 6.000 (S24) |
| latency | at most 24 cycles | 23 cycles (S11) | 23 cycles (S12) | 23 cycles (S24) |
| bypass latency | exactly 2 cycles | 2 cycles (S11) | 2 cycles (S12) | 2 cycles (S24) |
| ports | as release 1.0, cycle for cycle on the twelve runs | -- | equal on all twelve runs (port-trace check, S12) | -- (no earlier release of this level) |
| utilization | about 44% | 44.4% (S11) | 44.7% (S12) | 44.6%, 44.4% without the spares (S24) |
| outline | about 1.6:1, long side east-west; die 6.69 to 6.70 mm2 (`malanga_ewa`), 7,460,000 to 7,470,000 um2 (the derivative, release 1.2) | die 3184.6 x 2102.6 um, 6.696 mm2 (S11) | the same die and core (S12) | die 3368.58 x 2216.80 um, 7,467,468 um2, within its goal; core 1.60:1, frozen at 952854b (S24) |
| pins | edges as specified; 1.1: the committed pin order of 1.0 | pin order in `doc/malanga_ewa.pins` (S11) | equal to `doc/malanga_ewa.pins` (pin-order check, S12) | equal to the designed `doc/malanga_ewa_r8.pins` (pin-order check, S24) |
| layers | signals li1 to met4, grid met4 and met5 | as specified (S11) | as specified (S12) | as specified (S24) |
| static IR drop | within 2% per rail, SRAMs with the specification's 5 mW | 0.087% on VDD, 0.091% on VSS (S11) | 0.068% worst (1.22 mV, S12) | 0.068% worst (1.22 mV, S24) |
| size | about 38,000 cells (ROWS 6 to 8); the specification's planned size is 38,000 at both levels, and the size check allows 1.5 times that, 57,000 | 37,881 synthesized at ROWS 7 as the command counts (S11) | 39,363 (S12), the updated kit having no xor3, xnor3 or mux4_1; the size check judges 39,158 of them, buffers and ties aside, against 57,000 (S25) | 42,008 as the command counts, 42,017 synthesized, against the requirements' 38,000 for this configuration; the 927 spare cells are not counted (S24); the size check judges 41,778, buffers and ties aside, against 57,000 (S26) |
| kit update | no banned instance; every target at +10% wire capacitance | 0 banned, as an ECO of 42 added and 21 removed cells (S11) | 0 banned in the synthesized and final netlists; native (S12) | 0 banned in the synthesized and final netlists; native (S24) |
| DRC, LVS | clean | clean, SRAMs as the kit's black boxes (S11) | clean (S12) | clean, with the spares in the layout netlist (S24) |
| spare cells | release 1.3: clusters on a lattice over the band, every cell of the band within 200 um of one | none | none | 57 clusters (4 rows of 15, less 3 on bank 0), 927 cells, 9,786 um2; largest distance from a cell of the band 193.5 um (S24) |
| verification | testbench, coverage, mutants | 12 runs pass; 100% of lines and branches; 26 of 30 and 18 of 20 mutants (S11) | 1.1: 12 runs pass, 25 of 30 (bar 26) and 17 of 20 mutants (S12, R2); 1.1.1: 12 extended runs pass (bench 20 s), 100% of lines, 96.2% of branches, 26 of 30 (bar 26) and 18 of 20 mutants (R4, `--release`); 1.2.1: the 12 runs with the read check, 27 of 30 and 18 of 20 mutants (R7, `--release`) | 1.2: 12 runs at 8 rows pass; 100% of lines, 95.8% of branches (S18); 1.2.1 and 1.3: the 12 runs with the read check, 26 of 30 (bar 26) and 18 of 20 mutants (R8, S24) |

## Status

Release 1.3 is commit 5b48cc2. Its sign-off figures come from one `make
signoff THREADS=8 SIGNOFF_FLAGS=--release` on a clean checkout of it,
with the lock in place, an empty build folder and nothing else of size on
the machine: `malanga_ewa` (run R9), then the derivative (run R10), each
under the release bars and each followed by the project's own checks,
exit 0 in 74 minutes.
Before it, the derivative's record in `runs/signoff.csv` was renewed by a
whole sign-off with `--record` on the same layout (run S24, on 87ebc2a,
whose build inputs equal 5b48cc2's). Figures of releases 1.0 to 1.2.1 name
their own runs.

After release 1.3 the specification's planned size of both levels became
the requirements' 38,000 cells, so the size check allows 57,000 where R9
and R10 allowed 114,000. The lock and size checks were run again at that
setting on the synthesized netlists of 1.3, and both levels pass: 39,158
of 57,000 (run S25) and 41,778 of 57,000 (run S26), on the tree of
commit e4fd41c, which copies the two limits files in. No other check's input
changed, and no whole sign-off has run at the new setting.

Closed for both levels: everything that their targets and the release
bars require.

- `malanga_ewa`: R9 ended in `SIGNOFF PASS`, 30 checks passed, the
  record 18 of 18, general mutants 27 of 30 and control 18 of 20, every
  figure equal to R7's (power 105.98 mW, setup +0.730 ns, hold +0.094 ns).
- `malanga_ewa_r8`: R10 ended in `SIGNOFF PASS`, 30 checks passed, the
  record 18 of 18 against S24's figures, general mutants 26 of 30 (bar
  26) and control 18 of 20, the die within its goal, every figure equal
  to S24's (power 117.92 mW, setup +0.583 ns, hold +0.104 ns), and its
  final DEF byte-identical to S24's.
- `malanga_ewa` did not move: its synthesized netlist and final DEF, and
  the derivative's synthesized netlist, are byte-identical to release
  1.2.1's (sha256 in [runs/signoff.rst](runs/signoff.rst)).
- The project's own checks passed after each run: the floorplan (44.7% and 44.6%), the pin order and its failing case, supplies, equivalence of the placed netlist, the four-state reset, scan shift, no banned instance, the antenna check's failing case, the sum contract over the twelve runs and its failing case, the read check's two failing cases, and for `malanga_ewa` the port traces (12 of 12 equal to 1.0's) and the netlist proved equal to 1.1.1's RTL, for the derivative the four proof runs of normalizer line 185, the spare measure of the final layout and the four-state reset of the placed netlist.

Spare cells. The derivative's layout holds 57 clusters of spare cells
for metal-only fixes ([doc/plan.rst](doc/plan.rst), section "Release 1.3:
spare cells in the derivative"; [runs/spares_r8.rst](runs/spares_r8.rst)).

- Each cluster has two `inv_2`, a `buf_4`, two `nand2_2`, two `nor2_2`,
  an `a21oi_2`, an `o21ai_2`, an `a22oi_2`, a `mux2_2`, an `xor2_2`, two
  `sdfrtp_1`, a `diode_2` and its own `conb_1`; every fourth has an
  `sdlclkp_2` as well. The `a22oi_2` is added to the plan's mix for the
  netlist's 3,275 AND-OR cells of two pairs.
- 927 cells and 9,786 um2 in all: utilization 44.58% with them and
  44.44% without, on the final layout.
- They stand on a lattice of 4 rows of 15 over the band between the macro
  rows (223.2 by 313.0 um), less the three points on bank 0. The plan's 4
  rows of 14 reached 198.6 um at placement, too close to the bound (run
  N8).
- The largest distance from a cell of the band to its nearest cluster is
  193.5 um on the placed and on the final layout, against the bound of
  200 um (`make check-spares`, `make check-final-spares`). The measure
  fails on a layout with every spare in one corner (`make
  test-spare-measure`), and CI runs both on the placed layout.
- Every input is tied to its cluster's tie cell and every output is open;
  a spare flop's clock, data, scan enable and scan input are tied low and
  its reset high. The gates and ties are `dont_touch`, the flops are not.
- The floorplan check counts the 114 spare flops apart and still fails on
  any other scan cell off the chains (`make test-floorplan-spare-check`).
- LVS passes with the spares in the layout netlist (S24, R10).
- The derivative's setup slack at ss fell from +0.731 ns (R8) to +0.583
  ns, which keeps the 0.37 ns that the plan holds for later fixes.

The read check. The interface notes' table "Where requests meet" says
that the write bank is never read and that a window bank that a
footprint does not need is not read for it. Since 1.1 a read port is
clocked only when selected, so a read that breaks either rule costs power
and changes no pixel. The check lives in the bench's model of the SRAM
macro (`tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv`), so the RTL, mutant and
netlist simulations all carry it; the plusarg `+read_check` of the twelve
runs switches it on, and it counts from the release of `rst_n`.

- The bench numbers lines by its own count of line starts on the link,
  and learns which bank holds each line from the port-0 writes at address
  0.
- The model gives the expected reads: for each accepted footprint and each
  kind, each box word reads each box row that the window holds once.
- Reads are compared per line and kind. Nine runs are held to equality.
  `core_reset`, `settings` and `apb_reset`, whose footprints can be lost
  to a reset or take one of several setting sets, are held between bounds:
  at most the reads of every accepted footprint in its largest set, at
  least those of every footprint whose pixel was checked, in its smallest.
  The bounds' width is 20 reads a kind in `core_reset`, 115 in
  `settings` and 144 in `apb_reset`, at both levels.
- A read of a bank whose latest line no accepted footprint needs fails at
  once: that is the write-bank rule.
- Each run prints its reads per kind (`reads:`); the figures are in
  [runs/signoff.rst](runs/signoff.rst).
- `make test-read-check` runs its two failing cases at a level and expects
  `BENCH FAIL` with the check's message in named runs. The drawn mutant
  (mutant 1, from the sign-off's repeat command) fails 11 runs at each
  level (not `workload`, where its reads equal the model's). A copy of the
  RTL that also reads the write bank fails all 12. CI runs it at both
  levels, and so do the sign-off's own checks.

Open: nothing that the targets or the release bars hold. The weaknesses
below stand. No metal-only ECO has been made on the spares, because
there is no fix to make: the first real fix brings its own ECO stage on
the final routed database and its own sign-off configuration, and that
stage must write its own netlist and chain record and run the scan-shift
simulation and chain trace on its layout, because neither the equivalence
checks nor `[frozen]` trace scan chains (findings F2 and F4 in
[doc/design_review.rst](doc/design_review.rst)).

The mutant at normalizer line 185, which held the derivative's draw at 25
of 30 in release 1.2, stays a survivor: the command's prover, tried
again with version 1.6d (runs S20, S22 and R8), still leaves it
undecided. The draw now meets its bar without it. The project's proof
that it changes no output of the block at 8 rows stays as a record and
runs in the derivative's own checks and CI, in two parts that compose
(Yosys and ABC's property directed reachability):

- `make prove-normalizer-flags`: the pixel path (normalizer and pixel
  FIFO) with the mutant gives every output that it gives without it, for
  any inputs that keep the contract that the sums follow: a chroma sum is
  the next sum after its footprint's luma sum and carries the same flags,
  and the flags change only with a sum;
- `make prove-flags-contract`: the whole block keeps that contract, with
  every input, the SRAMs' read data and the power-up state free.

Each part fails on a variant that is not equivalent (`make
test-normalizer-flags-proof`, `make test-flags-contract-proof`), and the
contract is also asserted over the twelve bench runs at both levels
(`make check-flags-contract`). The record of the proof is in
[runs/signoff.rst](runs/signoff.rst), and the log of its four runs on the
tree of 1071438 in [runs/formal_r8.log](runs/formal_r8.log).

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

- Mutants: the general survivors left are three of 1.0's at both levels,
  and at 8 rows normalizer line 185, which the project proves to change no
  output (above, and [runs/signoff.rst](runs/signoff.rst)); the command's
  prover, tried again with version 1.6d, still leaves that one undecided.
  Two in the pre-check (now lines 551 and 557) change only how the
  outermost columns are taken, and an enumeration of every reachable
  column pattern (`model/tests/test_precheck_columns.py`) finds no
  footprint that shows them. Walker line 263 lets `fp_ready` rise a cycle
  earlier at a field start, a cycle that the specification leaves free.
  Mutant 17 (pre-check line 773) is set aside at both levels by the
  command's own rule, without a proof, as in 1.2. The two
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
- The derivative's branch coverage is 95.8% (298 of 311): beside the hold
  sides of gated registers, the then-arm of the `BOX.ROWS` clamp cannot
  be reached at 8 rows, since no 3-bit value exceeds `ROWS`.
- The layout tool's own antenna check passed a net that the sign-off
  failed (a met4 jog between met3 tracks, run S15). Both levels' flows now
  check the routed DEF in OpenROAD. The derivative's adds diodes by ECO;
  `malanga_ewa`'s keeps it as a report with no repair, so that its layout
  stays 1.1.1's (0 violations in R5's flow, which R6 reused).
- The placer puts both bypass stages near the middle of the band, in both
  levels, rather than one at each edge as first planned. The legs still
  keep at ss, at their worst bits: `malanga_ewa` +2.729 ns into the first
  stage and +2.639 ns out of the second (R6), the derivative +2.494 ns in and
  +3.090 ns out (S18), with 1.2 to 1.9 mm from pin to register
  ([runs/signoff.rst](runs/signoff.rst)).
- The antenna ECO's diode stands 223.7 um from bank 4's `din0[16]` on the
  derivative's layout. That is the nearest legal site: the pin lies on the
  bank's north edge, flush with the core's, with no row above it and 416.5
  um of SRAM below it, and the nearest rows are in the channel at the
  bank's west edge. The rerouted net joins the diode to the pin on met1
  and met2 before the gate joins the net at met4
  ([runs/closure_r8.rst](runs/closure_r8.rst)); the open check after the
  ECO is what proves the cure.
- A whole sign-off takes up to about 30 GB of memory at its peak (two
  front ends of 10 to 12 GB each beside the layout checks). R5 failed
  when CI and the proofs ran beside it on this 47 GB machine; nothing else
  of size should run beside a sign-off.
- The clock gates' replacement by enables in the contract proof's model
  is the project's own script (`formal/ungate_clocks.py`). The proof's
  failing case shows that flags still travel through the gated registers
  in that model, but the script has no check of its own that compares
  the model with the RTL.
- The proof of the mutant at normalizer line 185 holds in a cycle model:
  registers that take their inputs at clock edges, every signal settled
  between them, the clock gates as the enables they stand for, and the
  two clocks free against each other. It says nothing of glitches or of
  the timing inside a cycle, which the sign-off's timing checks cover.
- The synthesis front end that builds the proofs' models read a register
  that only its reset branch assigns as a constant; the contract checker
  was written so that it has none. A design register of that form would
  be read the same way by the proofs; none was looked for by a check of
  its own.

- The spare measure bounds the band alone. The 571 cells outside it, in
  the 60 um channels between the banks of each row and beside the east
  banks (mostly the banks' port gates and tie cells), are up to 586 um
  from a cluster.
- The measure's distance is straight-line, from a cell's centre to its
  cluster's centre. A patch's wire runs in x and y and can be up to 1.41
  times as long, about 274 um at 193.5 um, within the 300 um that the
  drive-2 gates were chosen for.
- The measure and the floorplan check know a cluster by its cells' names
  (`spare_rROW_cCOLUMN_*`); the floorplan check also wants a spare flop's
  clock on a tie cell.
- No patch has been routed to a spare yet, so nothing shows that the
  ties can be cut and the pins reached in metal alone at every cluster.

- The read check compares reads per line and kind, not per word: a read
  of a needed line at a wrong word is left to the pixel check.
- In `core_reset`, `settings` and `apb_reset` the check holds reads
  between bounds, so an extra read within the bounds' width (20, 115 and
  144 reads a kind) passes there.
- A read of the write bank after the window has moved but before the
  first word of its new line counts for the bank's old line: the
  write-bank rule does not flag it, only the counts do, and in the three
  bounded runs only beyond their bounds.
- The check learns lines from port-0 writes at address 0 one clock after
  the link transfer, as the writer is specified. Port 0 is never read in
  the design (`web0` is tied low), and the check counts port 1 alone.
- The scenario-fault check runs its benches with the read check off,
  because the check also catches the column extent's fault in `flat`, and
  the judge wants the scenario's run alone to fail.
- The read check's failing cases need a mutant run of the sign-off
  command on the same tree (the whole sign-off's, or CI's function step).
  The mutant's number and its runs are written in `tests/read_check.mk`,
  and the script refuses a number whose row in `mutants.csv` is not the
  mutant at walker line 193 in the `read_enable` copy.

- When a configuration load lands while a footprint waits at the head of
  the link, the window may already have moved for that footprint's need
  under the older settings, so later footprints of the field can find
  their oldest rows late, depending on when lines arrived (interface
  specification, "Where requests meet"). The reference model computes the
  window from the footprints and the field lengths alone and does not
  follow this case. The twelve runs pass, so none of them meets it in a
  way that changes a pixel, and none is built to meet it.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the two levels side by side, each in its own build folder
(`build/ci/LEVEL`). For each it runs the model's tests at the level's
rows, the sign-off command's lock, design, bench, coverage and mutant
checks followed by the read check's two failing cases (the drawn mutant
from that run's repeat command, and the copy that reads the write bank),
the check that the level's data regenerated equals the committed
data and that the testbench refuses the other level's data, the
scenario-fault check, the flow through detailed placement with its
supply check, the floorplan check, equivalence of the placed netlist with
the RTL, the kit update with its check and the banned-cell count, the
sign-off command's early check on the placed design, and the project's
four-state reset and scan shift simulations. `malanga_ewa` adds the
port-trace comparison with release 1.0 and the proof of its synthesized
netlist against release 1.1.1's RTL. The derivative adds the proof of the
mutant at normalizer line 185 (the pixel path under the sum contract, and
the contract on the whole block) with their failing cases, and the sum
contract over the bench runs of both levels with its failing case.
The derivative also runs the spare measure on its placed layout with its
failing case, the floorplan check's failing case for a scan cell off the
chains, and the reset simulation of the placed netlist.
Each of the project's own checks is also run on a bad input and must fail
there. On a fresh clone of the release commit 5b48cc2 with an empty HOME,
alone on the machine, it passed its 24 steps (12 for each level) in 787
s, the two levels side by side in 780 s. On 2e04b9e, whose derivative
CI left the spare steps out (the fault that 5b48cc2 mends), its 24 steps
had passed in 748 s.

| target | result |
|---|---|
| `make` | synthesis to GDS on the updated kit, and the hand-off views and reports (`make handoff`), of `LEVEL` (`malanga_ewa` by default, or `malanga_ewa_r8`) |
| `make synth` ... `make place` ... `make final` | one stage each, from the checkpoint of the one before |
| `make kit-update` | the updated kit, written from the installed one and checked |
| `make bench`, `make bench-sim` | the twelve testbench runs of the level in Verilator and in the simulator |
| `make check-cases`, `make test-level-check` | the level's data regenerated against the committed data, and the testbench refusing another level's data |
| `make check-port-trace` | the ports of `malanga_ewa`'s twelve runs against release 1.0's, cycle for cycle |
| `make check-release-equivalence` | `malanga_ewa`'s synthesized netlist proved equal to release 1.1.1's RTL |
| `make prove-normalizer-flags`, `make test-normalizer-flags-proof` | the proof that the mutant at normalizer line 185 changes no output of the pixel path under the sum contract, and its failing case |
| `make prove-flags-contract`, `make test-flags-contract-proof` | the proof that the whole block keeps the sum contract, and its failing case; `make formal-log` runs the four and writes their log |
| `make check-flags-contract`, `make test-flags-contract-check` | the sum contract checked in every cycle of the level's twelve bench runs, and its failing case |
| `make report-bypass-legs` | ss setup slack and length of the bypass's two legs, from the final layout and the sign-off's timing |
| `make test-read-check` | the read check's failing cases at the level: the mutant at walker line 193 from a sign-off mutant run (`READ_CHECK_MUTANTS`, the sign-off's by default) and an RTL copy that reads the write bank, each failing the named runs |
| `make check-scenario-faults` | each scenario written for a fault fails on an RTL copy with that fault, in Verilator and in the simulator, and the other runs pass |
| `make power-report POWER_STAGE=final` | power of a saved stage at the workload, by unit and kind |
| `make clock-arrivals` | clock arrivals of the final layout at ss and ff, with each bank's gated port clocks |
| `make check-spares`, `make check-final-spares`, `make test-spare-measure` | the derivative's spare clusters on the placed and final layouts (mix, ties, area, utilization, reach), and the measure's failing case |
| `make design-pins` | the derivative's designed pin order, written again from its die |
| `make signoff` | everything from a clean checkout, for both levels in turn: the layout, its sign-off, then the project's own checks (`make signoff-level LEVEL=...` for one) |

A stage is redone when the content of its inputs changes. `build/` may be
a link to a scratch disk.

The project needs the installed `signoff` command, which is the project's
sign-off and judges every check named above, OpenROAD, Verilator, KLayout,
Magic and Netgen, Yosys with `read_slang` and ABC (`yosys-abc`) for the
proof, the sky130A PDK under `$PDK_ROOT`, OpenROAD-flow-scripts'
sky130hd platform under `$FLOW_HOME`, and the synthesis, layout, simulation
and equivalence tools named in [tools/README.rst](tools/README.rst).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan,
  clocking, the kit update, release 1.1's power recovery, release 1.2's
  nine-bank derivative and release 1.3's spare cells
- [doc/interface.rst](doc/interface.rst): ports, registers, and what happens
  where requests meet
- [doc/design_review.rst](doc/design_review.rst): the review findings and
  what covers each
- [doc/integration.rst](doc/integration.rst): notes for chip integration,
  the views, and what changed from release 1.0
- [doc/malanga_ewa.pins](doc/malanga_ewa.pins) and
  [doc/malanga_ewa_r8.pins](doc/malanga_ewa_r8.pins): the pin orders of
  the two levels, for the neighbors
- [runs/](runs/README.rst): the table of layout and sign-off runs and a
  record of each run that decided something
