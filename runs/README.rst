Runs
====

Each row is a layout or sign-off run that decided something. Setup is at
ss_100C_1v60 with maximum RC and hold at ff_n40C_1v95 with minimum RC, both
with 5% OCV (10% on the SRAMs) and 0.37 / 0.05 ns uncertainty. Slack in
ns; "flow" figures are the flow's own reports, "sign-off" figures the
sign-off command's. Overflow is in global-route edges short of tracks
(from W1 on, a few edges exceed the capacity kept back for the detailed
router while tracks remain free), DRC in router markers. Area is placed standard cells and utilization (cells,
taps and macros over the core). The records beside this file give the
cause and the fix.

====  ========================================================================  =============  ======  =====  =====  ========  ===  =============  =======================
run   change                                                                    stage reached  WNS     TNS    hold   overflow  DRC  cells / util   record
====  ========================================================================  =============  ======  =====  =====  ========  ===  =============  =======================
T1    first synthesis, ROWS 8                                                   synthesis      -0.9    --     --     --        --   45,429 synth   ``trial_synthesis.rst``
T2    pre-check and setup reworked; ROWS 6, 7 and 8 synthesized; ROWS set to 7  synthesis      --      --     --     --        --   38,499 synth   ``trial_synthesis.rst``
B0    first placement, no repair (ROWS 8)                                       placement      -1.751  -95.0  0.268  --        --   49,764 / 44.1  ``placement.rst``
B2    setup repair at placement                                                 placement      -4.762  -4.8   0.042  --        --   51,680 / 44.1  ``placement.rst``
B3    test_mode held at 0 in the flow                                           placement      0.402   0      0.042  --        --   51,642 / 44.1  ``placement.rst``
B4    clock tree, repair after it                                               clock tree     -1.273  -205   0.100  --        --   52,628 / 44.3  ``placement.rst``
B5    scan_en bounded by the shift period                                       placement      0.537   0      0.041  --        --   52,286 / 44.1  ``placement.rst``
B6    tree buffer trials, tool's own kept                                       clock tree     0.328   0      --     --        --   --             ``clock_tree.rst``
B8    global route, layer adjustments                                           global route   0.578   0      0.133  0         --   55,948 / 44.7  ``routing.rst``
B9    detailed route, fill, extraction                                          final          0.373   0      0.109  0         0    56,013 / 44.7  ``routing.rst``
B11   placement density 0.45 trial                                              global route   0.321   0      0.108  0         --   47,729 / 44.4  ``routing.rst``
S4    shift false path for the reset bypass                                     sign-off       0.465   0      0.102  --        --   --             ``shift_mode.rst``
B13   ROWS 7, eight banks                                                       final          0.385   0      0.097  0         0    43,389 / 44.5  ``routing.rst``
S5    sign-off checks on B13                                                    sign-off       0.465   0      0.102  --        0    43,389 / 44.5  ``antenna.rst``
B15   SRAM inputs routed first                                                  final          0.395   0      0.099  0         0    43,383 / 44.5  ``antenna.rst``
S6    twelve sign-off checks on B15                                             sign-off       0.703   0      0.099  --        0    43,383 / 44.5  ``antenna.rst``
S7    DRC and LVS on B15                                                        sign-off       --      --     --     --        0    43,383 / 44.5  ``antenna.rst``
B16   final scripts, RTL of f8492a9                                             final          0.361   0      0.100  0         0    43,792 / 44.4  ``routing.rst``
S8    whole sign-off, clean checkout of f8d25e8                                 sign-off       0.616   0      0.112  --        0    --             ``signoff.rst``
S9    whole sign-off, clean checkout of bd93e02: PASS                           sign-off       0.616   0      0.112  --        0    --             ``signoff.rst``
B17   clock tree trials: gates copied by tile, clusters, skew bounds            clock tree     0.663   0      0.101  --        --   --             ``clock_tree.rst``
B18   scan_en gates, setup registers from bit 0, repair margin 0.4 ns           final          0.639   0      0.105  0         0    42,826 / 44.3  ``clock_tree.rst``
E0    ECO on the close of S9: 14 banned replaced; repair only on misses         ECO final      0.177   0      0.109  --        0    43,806 / 44.4  ``eco.rst``
E1    ECO on the close of B18: 22 banned replaced, 42 added, 21 removed         ECO final      0.495   0      0.111  --        0    43,884 / 44.4  ``eco.rst``
S10   whole sign-off, clean checkout of 9859cb3: stopped in DRC (memory)        sign-off       --      --     --     --        --   --             ``signoff.rst``
S10b  whole sign-off alone, clean checkout of 978072b: PASS, recorded           sign-off       0.861   0      0.095  --        0    43,863 / 44.4  ``signoff.rst``
S11   ECO sign-off, updated kit, clean checkout of 3555b34: PASS                sign-off       0.731   0      0.099  --        0    43,884 / 44.4  ``signoff.rst``
R1    release 1.0, --release on both, a3c68b7: PASS (figures of the ECO)        sign-off       0.731   0      0.099  --        0    43,884 / 44.4  ``signoff.rst``
W1    1.1: SRAM port gates, updated kit native, power priced: 114.01 mW         final          0.311   0      0.057  0         0    43,625 / 44.4  ``power.rst``
W2    1.1: register gating, twelve gates: 106.32 mW at sign-off                 final          0.294   0      0.096  0         0    44,871 / 44.6  ``power.rst``
W3    1.1: pins from the committed order                                        final          0.511   0      0.114  0         0    46,346 / 44.9  ``power.rst``
W4    1.1: clock tree aimed at 250 ps at the pins                               final          0.478   0      0.095  0         0    44,790 / 44.7  ``power.rst``
S12   1.1 whole sign-off, --record, clean checkout of 4c3feb0: OPEN             sign-off       0.730   0      0.094  --        0    44,790 / 44.7  ``signoff.rst``
R2    release 1.1, --release, 15e2b1d: FAIL on mutants alone, record 18/18      sign-off       0.730   0      0.094  --        0    44,790 / 44.7  ``signoff.rst``
S13   1.1 with three extra bench runs, --record, ced7cb6: PASS                  sign-off       0.730   0      0.094  --        0    44,790 / 44.7  ``signoff.rst``
R3    1.1, --release, bab8ed6: FAIL on mutants alone (extra runs uncounted)     sign-off       0.730   0      0.094  --        0    44,790 / 44.7  ``signoff.rst``
S14   1.1.1 runs extended, --only function checks, cefc72e: 26/30, 18/20        sign-off       --      --     --     --        --   --             ``signoff.rst``
R4    release 1.1.1, --release, 61b365e: PASS, record 18/18                     sign-off       0.730   0      0.094  --        0    44,790 / 44.7  ``signoff.rst``
N1    derivative (ROWS 8), first layout, the placer's own arrangement (A)       final          0.391   0      0.099  --        0    46,932 / 44.4  ``placement.rst``
N2    derivative, normalizer and pixel FIFO held east of the band (B)           final          0.478   0      0.110  --        0    47,759 / 44.5  ``placement.rst``
N3    derivative, placement regions removed before the clock tree               final          0.342   0      0.106  --        0    47,847 / 44.5  ``closure_r8.rst``
N4    derivative, electrical repair again after timing repair                   sign-off       0.501   0      0.089  --        0    47,844 / 44.5  ``closure_r8.rst``
N5    derivative placed at its own workload (data at 8 rows)                    final          0.545   0      0.107  --        0    47,359 / 44.5  ``closure_r8.rst``
N6    derivative, clock slew aimed at 210 ps                                    sign-off       0.732   0      0.104  --        0    48,099 / 44.5  ``closure_r8.rst``
S15   derivative, first whole run, 6db396f: stopped after antenna FAIL (1 net)  sign-off       0.732   0      0.104  --        0    48,099 / 44.5  ``closure_r8.rst``
S16   malanga_ewa at release 1.2, cbedea9: PASS, 30 passed, record 18/18        sign-off       0.730   0      0.094  --        0    44,790 / 44.7  ``signoff.rst``
S17   derivative with the antenna ECO, --record, c62c7a7: OPEN on mutants       sign-off       0.731   0      0.104  --        0    48,100 / 44.5  ``signoff.rst``
R5    release 1.2, malanga_ewa, --release, 1071438: FAIL, rtl killed (memory)   sign-off       0.730   0      0.094  --        0    44,790 / 44.7  ``signoff.rst``
S18   release 1.2, derivative, --record, 1071438: OPEN on mutants (tool: row)   sign-off       0.731   0      0.104  --        0    48,100 / 44.5  ``signoff.rst``
R6    release 1.2, malanga_ewa, --release, 1071438, again: PASS, 18/18          sign-off       0.730   0      0.094  --        0    44,790 / 44.7  ``signoff.rst``
S19   malanga_ewa draw, design/bench/mutants, 1071438: walker 193 survives      sign-off       --      --     --     --        --   --             ``signoff.rst``
S20   derivative draw, design/bench/mutants, 1071438: 25/30, walker 193 too     sign-off       --      --     --     --        --   --             ``signoff.rst``
S21   malanga_ewa, read check, design/bench/mutants, 0c43457's tree: 27/30      sign-off       --      --     --     --        --   --             ``signoff.rst``
S22   derivative, read check, design/bench/mutants, 0c43457's tree: 26/30       sign-off       --      --     --     --        --   --             ``signoff.rst``
R7    release 1.2.1, malanga_ewa, --release, 4e83bf5: PASS, 27/30, 18/18        sign-off       0.730   0      0.094  --        0    44,790 / 44.7  ``signoff.rst``
R8    release 1.2.1, derivative, --release, 4e83bf5: PASS, 26/30, 18/18         sign-off       0.731   0      0.104  --        0    48,100 / 44.5  ``signoff.rst``
N7    spares 4x14, clusters outside the east region: reach 467 um               placement      0.284   0      0.104  --        --   46,977 / 44.2  ``spares_r8.rst``
N8    spares join the region's group: reach 198.6 um of 200                     placement      0.171   0      0.104  --        --   47,003 / 44.2  ``spares_r8.rst``
N9    lattice 4x15; spare clock pins left open: floorplan check fails           placement      0.230   0      0.104  --        --   47,041 / 44.2  ``spares_r8.rst``
N10   spare clock pins tied: 57 clusters, 927 cells, reach 193.5 um             final          0.358   0      0.120  0         0    49,176 / 44.6  ``spares_r8.rst``
S23   N10: structure, equiv, placement, electrical, slack groups                sign-off       0.583   0      0.104  --        --   49,176 / 44.6  ``spares_r8.rst``
S24   derivative with spares, --record, 87ebc2a: PASS, 29 passed                sign-off       0.583   0      0.104  --        0    49,176 / 44.6  ``spares_r8.rst``
R9    release 1.3, malanga_ewa, --release, 5b48cc2: PASS, 27/30, 18/18          sign-off       0.730   0      0.094  --        0    44,790 / 44.7  ``signoff.rst``
R10   release 1.3, derivative, --release, 5b48cc2: PASS, 26/30, 18/18           sign-off       0.583   0      0.104  --        0    49,176 / 44.6  ``signoff.rst``
S25   malanga_ewa, lock and size at cells 38,000: 39,158 of 57,000              sign-off       --      --     --     --        --   39,363 synth   ``signoff.rst``
S26   derivative, lock and size at cells 38,000: 41,778 of 57,000               sign-off       --      --     --     --        --   42,008 synth   ``signoff.rst``
====  ========================================================================  =============  ======  =====  =====  ========  ===  =============  =======================

Runs B0 to B12 used the nine-bank floorplan of ``ROWS`` = 8. The placed
trial netlist's target, setup no worse than -0.62 ns at ss after placement,
is met from B3 on (B16: +0.594 ns after placement).
