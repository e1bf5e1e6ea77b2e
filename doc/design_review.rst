==========================
Malanga-EWA design review
==========================

The plan was reviewed before design work against the requirements and the
specification's limits, by reading and arithmetic only. Reviewers worked
concrete cases through the plan and reported faults that they could show.
A second round of cases followed on the specification. Each case below
held for the plan, and each fix is now part of the specification
("Malanga-EWA specification and plan"). The last column names the testbench run (``+test=``)
or flow run that covers it.

First round
===========

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At a 2x vertical zoom the window advanced when a line arrived, so
       the rest of an output line lost its top row and the picture decayed.
     - high
     - The window moves on demand only. A completed line waits in the
       write bank with ``ln_ready`` low until a footprint needs it.
     - ``scan``, ``sd_rotation``
   * - R2
     - A footprint accepted before its lines arrived waited in the walker
       for a hundred cycles and broke the 24-cycle latency.
     - high
     - The wait happens before the transfer. A registered pre-check holds
       ``fp_ready`` low until the rows are in the window.
     - ``late_lines``; latency monitor in every run
   * - R3
     - The last output line of a field needed rows below the field, which
       never come, so the block hung.
     - high
     - Needed rows are clamped to the picture, footprints with no row or
       column inside return black without a walk, and the next field's
       first line waits for the start-of-field footprint.
     - ``fields``
   * - R4
     - With a fixed 8-row span the window lost a row needed by the ellipse
       at a rotation of 0.24 degrees.
     - high
     - Needed rows come from the ellipse's vertical extent, clamped to the
       box. A row that has left the window is an error only if needed.
     - ``rotation``, ``sd_rotation``
   * - R5
     - The window moved under a footprint in setup, so a lane row read a
       new line with an old seed.
     - high
     - The window state is fixed at acceptance and travels with the
       footprint. Unneeded banks are not read and their taps are zero.
     - ``late_lines``; every run in the four-state simulator
   * - R6
     - Cr filtered about its own pixel's center moved every Cr edge by half
       a chroma sample.
     - high
     - Both chroma values of a pair use the Cb footprint's center and
       coefficients. A broken sequence sets a status bit.
     - ``chroma``
   * - R7
     - Unsigned centers wrapped for pixels pushed off the picture.
     - high
     - Centers are signed 12.6, and a box that misses the picture returns
       black without a walk.
     - ``fields``
   * - R8
     - Setup could not seed the lanes in four cycles within its cells.
     - high
     - Setup gets six cycles and three or four multipliers. The extents move
       into the pre-check before the transfer.
     - setup and pre-check synthesized alone at ss (``runs/``); ``workload`` latency figure
   * - R9
     - A plain 256-word reciprocal returned flat white (940) as 938 to 942.
     - medium
     - The reciprocal is interpolated from value and slope, and a flat field
       returns its own value exactly.
     - ``flat``; model test of every weight sum
   * - R10
     - Settings reached the datapath at the wrong time, and after a core
       reset ``fp_ready`` rose before the first load.
     - medium
     - Each footprint takes the staged set at acceptance, and ``fp_ready``
       waits for the first load after a core reset.
     - ``settings``, ``core_reset``
   * - R11
     - A reset synchronizer in a scan chain cleared the chains during shift.
     - medium
     - In test mode the reset synchronizer passes the port directly. No
       chain ends on a synchronizer's first stage.
     - scan shift simulation; crossings check in both modes
   * - R12
     - One-cycle status events were missed by the 50 MHz side 38% of the
       time.
     - medium
     - Status bits are sticky in the core and cross as levels.
     - ``status``
   * - R13
     - The outline at 44% left out the taps that utilization counts.
     - low
     - The outline is sized from the measured netlist with taps and buffer
       allowance, and utilization is measured on the placed layout.
     - floorplan check in CI, utilization of the placed design

Second round
============

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A panned field whose last footprint needs line 200 left line 201 in
       the write bank for good, and the next field's first footprint waited
       behind lines that no footprint needs.
     - high
     - The window advances when a footprint needs the held line or any later
       one. While the start-of-field footprint waits, old-field lines are
       dropped until ``ln_sof``.
     - ``fields``
   * - S2
     - A core reset in mid-field left the two links waiting for each other.
     - high
     - After a core reset the writer drops words until ``ln_sof``, and
       footprints return black until the start-of-field footprint.
     - ``core_reset``
   * - S3
     - A small ellipse that always covers a luma sample could miss every
       chroma sample and return grey chroma.
     - medium
     - Chroma weights use the radius divided by 2^n, with n chosen so that
       the nearest chroma sample always has a weight.
     - ``flat``, ``chroma``; model test of the small circle
   * - S4
     - A Cr footprint chose its rows from its own center while its chroma
       used the Cb ellipse, so a row of the Cb ellipse was zeroed and a flat
       Cr field came back low.
     - high
     - Rows are found for luma and chroma separately, each from the ellipse
       that it uses, and every row not read has weight zero.
     - ``flat``, ``chroma``; model test of the Cr rows
   * - S5
     - An APB reset during a load could hand the core a mix of old and
       default settings.
     - medium
     - The snapshot has no reset and is frozen while the request is high,
       and an APB reset starts a load of the defaults.
     - ``apb_reset``
   * - S6
     - The plan's row test was reversed (it rejected the center rows and
       accepted rows outside).
     - high
     - A row is inside when k^2 (4AC - B^2) <= 16A, evaluated with a bound
       that is never below the exact one, and checked against a direct
       evaluation of Q in the model's tests.
     - ``scan``; model test of every weighted tap against the box

Review of the signed-off close
==============================

The close of run S9 was read as a chip team receiving it would read it:
constraints, floorplan and flow scripts, the run records, the layout
picture and the worst paths. These findings changed the design or its
records.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Setup's seed registers were taken out of the register-by-register
       RTL check as a whole unit, because 815 of 6,140 next states did not
       pair. The cause was the bit numbering of registers declared from
       bit 4 or 9 in an unpacked array or a generate block, and two bits
       per row that only copied another.
     - medium
     - The registers are declared from bit 0, the 14 copy bits are
       removed, and the unit's exclusion is gone.
     - sign-off ``rtl`` and ``equiv`` (run S10)
   * - C2
     - The clock gates took ``test_mode`` as their test enable, so in
       every capture cycle they were open: faults in their enable logic
       could not be seen, and the registers behind them loaded on every
       capture edge.
     - medium
     - The test enable is ``scan_en``. The gates are open for shift and
       follow their enables in capture.
     - scan simulation, capture cycle with setup's gate closed, and its
       failing case with the gate on ``test_mode``
   * - C3
     - The clock tree record showed the banks 2.6 ns ahead of the flops,
       an offset that nothing in the plan set, on a 16-level tree.
     - low
     - The 1.1 ns was the fast corner's latency. Read one corner at a
       time, banks and flops arrive within the tree's skew. The plan now
       derives the tree's skew bound and latency, and gates copied beside
       their registers were tried and not kept.
     - clock tree trials B17, arrivals of B18

Release 1.1: power recovery
===========================

The release 1.1 section of the plan was reviewed the same way, against
the requirements, the released RTL and the activity and per-instance
power of release 1.0's layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Release 1.1 plan: with unused lanes holding still, an unused lane of
       a Cb footprint's first chroma column keeps the weight and product of
       the last luma column, and the trees, which add every lane, take
       seven luma taps into the Cb sums. The same happens in luma when a
       footprint uses fewer rows than the one before.
     - high
     - An unused lane keeps loading its zero weight, so its product is
       zero in every column. Data is gated only where it cannot change a
       sum, and the tap array gains no gate.
     - the locked bench's workload and chroma runs on the 1.1 RTL and
       netlists (sign-off ``bench`` and ``gatesim``, run S12), and the
       port-trace comparison with 1.0
   * - P2
     - Release 1.1 plan: gated capture registers have no reset, so a bank
       unread since power-up keeps X, and at the top of a field lane rows 4
       to 6 multiply that X by a zero weight, which gives an unknown
       ``px_data`` in four-state simulation. The two-state runs of the
       sign-off command do not show it.
     - high
     - The capture registers stay ungated: they load zero in every cycle
       in which their bank was not read, as in 1.0, so they are zero from
       the first edge after reset. A gate there would save about 0.1 mW.
     - the locked bench in the four-state simulator (``make bench-sim``)
       and the port-trace comparison on the 1.1 RTL
   * - P3
     - Release 1.1 plan: the power goal was not shown to be reachable.
       Port gating saves 17.8 mW on port 0 and 4.0 mW on port 1, which
       leaves 113.7 mW, and the rest had no budget.
     - medium
     - The goal is 110 mW, and each lever has a budget from S11's
       per-instance power, taken by unit and kind before the RTL changed
       and measured after each lever.
     - the power check of the 1.1 sign-off (S12) and the power run record
   * - P4
     - Release 1.1 plan: the general mutant draw is caught at 26 of 30, at
       the bar, and the locked bench cannot gain a test. A new gate enable
       held at 1 only adds loads that meet nothing, which no port shows.
     - medium
     - Every power enable is written so that holding it high changes no
       output: each gated register keeps its own load condition, and the
       sign-off command's proof replaces such a mutant.
     - the mutants check of the 1.1 sign-off (S12), with each survivor
       analysed in its run record; the two new survivors are caught by the
       scenarios that release 1.1.1 adds to the ``chroma`` and
       ``sd_rotation`` runs, so the twelve runs alone catch 26 of 30
       in the general draw and 18 of 20 in the control draw (S14, and
       R4 under the release bars)
   * - P5
     - Release 1.1 plan: ``clk0`` faces a macro channel under a soft
       blockage or the core's west edge, so the placer puts every port-0
       gate about 380 um from its pin.
     - medium
     - The floorplan fixes the port-0 gates by script, in the channel with
       its blockage cut there, or at the band's edge for the two western
       banks, and the tree balances the gated nets.
     - the power run record (gate distances, gated net lengths and
       arrivals at the SRAM pins) and the 1.1 sign-off's clocks and slack
       checks (S12)


Release 1.2: the nine-bank derivative
=====================================

The release 1.2 section of the plan was reviewed the same way, against the
requirements, the released RTL, the model, the test generator, the flow
settings and make rules, and the sign-off command's help. The RTL's widths,
the latency of 23 cycles, the bench time and the area of a 7.0 mm2 core
held at 8 rows.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Release 1.2 plan: the ``scan`` run's one-row scenario sends A at
       line L and then B at L + 7, so that B's rotation must wait until
       A's walk releases line L (finding R5). With eight window banks the
       oldest bank is free at L = 0, and later B evicts line L - 1, which A
       left 18 cycles before, so none of the 16 waits happens and the run
       still passes. The ``settings`` run writes ``BOX`` as 0x200 | ``ROWS``,
       which at 8 rows is 0x208 and is masked to one row, so its
       window-filling footprints read one row each. The model fixes
       ``ROWS`` at import, so a later change leaves a 7-line window.
     - high
     - The model reads ``ROWS`` once, before anything is derived from it.
       Every window-dependent scenario is derived again for 8 rows, with a
       premise check in the generator that fails when the scenario no
       longer tests its finding (B at v + ``ROWS``, and ``BOX.ROWS``
       written as 7 with a box of 8 rows). The mutant check runs on the
       derivative's first data.
     - the generator's premise checks (``tests/gen_cases.py``), each seen
       to fail once on a bad input, the derivative's twelve runs and its
       mutant check (general 25 of 30, one short of the bar, with an
       equivalent survivor; listed in ``signoff/pending``), and
       ``make check-cases``, in which ``malanga_ewa``'s data written again
       equals the committed data, with its failing case
       ``make test-cases-check``
   * - D2
     - Release 1.2 plan: the make rules name the build folder, the top and
       the files by the one top name, and the synthesis key hashes neither
       the design description nor its define, so both levels build into
       one folder and the second reuses the first's netlist. The flow
       settings hold eight banks, 1.0's frozen core and 1.0's pin file.
       The floorplan stops on nine banks, and nine banks in 1.0's core
       give 49.7% utilization with the line pins against the ninth bank.
     - high
     - A ``LEVEL`` variable selects the design description, the build
       folder, a settings file of the level's own and its test data, and
       every stage's key hashes them. ``malanga_ewa``'s settings move over
       unchanged.
     - ``malanga_ewa``'s synthesized netlist and placed DEF, both
       byte-identical to release 1.1.1's (commit 61b365e, netlist sha256
       3d6c899c1ead6b81...); ``make check-release-equivalence``, which
       proves that netlist equal to 1.1.1's RTL; ``malanga_ewa``'s record
       check; the derivative's floorplan check
       (``make check-floorplan LEVEL=malanga_ewa_r8``)
   * - D3
     - Release 1.2 plan: the equivalence reference is synthesized from the
       RTL without the define, so a correct nine-bank netlist is proved
       different from the eight-bank RTL. The four-state bench, the
       scenario-fault check and the workload simulation that prices power
       run the 7-row RTL and data only, so the derivative loses the X check
       of finding P2 and is placed and repaired on the wrong activity, and
       nothing fails.
     - high
     - The level's defines and data folder reach synthesis, the
       equivalence reference, both simulators, the scenario-fault check
       and the power simulation, and a run with the define and the data
       of different levels fails.
     - equivalence, the four-state bench and the scenario-fault check on
       both levels in CI; the testbench refusing data of another level
       (``make test-level-check``)
   * - D4
     - Release 1.2 plan: CI takes 14 minutes with one level, most of it the
       mutant check, and a second level run after the first doubles it.
     - medium
     - The two levels run side by side, each in its own build folder.
     - both levels side by side in CI, each in ``build/ci/LEVEL``; the
       measured time in the README
   * - D5
     - Release 1.2 plan: the specification's limit ``cells`` is the planned
       size, and the size check allows 1.5 times it. Twice the expected 42,500 gives a
       bar of 127,500 cells, 3.4 times the requirements' 38,000, which
       name this nine-bank configuration.
     - medium
     - The derivative's planned size is the requirements' 38,000, as for
       ``malanga_ewa``, so the bar is 57,000. The cell count is reported
       against 38,000 and the trial synthesis.
     - the derivative's size check (planned 38,000, bar 57,000) and
       ``runs/trial_synthesis.rst``


Release 1.2.1: the read rule under test
=======================================

Findings on the release 1.2.1 section of the plan, read against the
requirements, the walker, line bank, testbench and SRAM model, the model's
window, the test generator, the make rules and the sign-off command's help.
Only the stuck-at-1 forms of walker line 193 survive in the 1.2 draws:
its stuck-at-0 and inverted forms leave a needed bank unread, and the
pixels catch them. The reading found no double read of a column, no read by
the pre-check and no read for an empty box or a late row.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The SRAMs sit inside the design, and the mutant check simulates a
       flattened netlist in which their instance names are escaped, so a
       hierarchical reference from the bench fails the design check and
       elaborates on no netlist. The scan-shift, reset and power
       simulations share the SRAM model, and in shift every port gate is
       open.
     - high
     - The count lives in the bench's model of the kit's SRAM macro
       (package ``sram_read_check`` in
       ``tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv``), switched on by the
       plusarg ``+read_check`` of the twelve runs, counting from the
       release of ``rst_n``, and it knows each macro by its own instance
       path, from the writes that it sees.
     - the read check in all twelve runs at both levels, in Verilator, the
       simulator, the sign-off's gate-level and mutant runs; the scan
       shift, reset and workload simulations unchanged (the workload VCD
       byte-identical to 1.2's)
   * - E2
     - In ``core_reset`` up to four footprints are lost to a reset whose
       arrival against their walk is free; in ``settings`` and
       ``apb_reset`` eight footprints may take any of up to three setting
       sets with other boxes. Chroma rows differ from luma rows, so a
       count on the union of both kinds over-counts.
     - high
     - Reads are counted per line and kind. Runs with no reset in traffic
       and no live change are held to equality; ``core_reset``,
       ``settings`` and ``apb_reset`` between bounds: at most the reads of
       every accepted footprint in its largest set, at least those of
       every footprint whose pixel was checked in its smallest.
     - the twelve runs passing with the check on at both levels, each
       printing its reads per kind
   * - E3
     - ``banks_of`` is inlined for ``read_enable`` and again for
       ``walking_banks``, which only gates rotation. A stuck-at-1 in the
       second copy changes no read, and the check cannot catch it. A text
       edit of line 193 changes both copies and every index, so as a
       failing case it proves nothing about the draw.
     - high
     - Each level's entry was read from ``mutants/mutants.csv`` first:
       mutant 1 at both levels, in the ``read_enable`` copy, stuck at 1
       (``read_enable`` bit 1 at 7 rows and bit 2 at 8, each where the
       write bank stands at or below it). The failing case is that
       single-bit mutant, run from the sign-off's repeat command.
     - ``make test-read-check`` at both levels, in CI and in the sign-off's
       own checks; the mutant check at both levels
   * - E4
     - The model numbers lines, not banks, so a per-bank expectation would
       copy the RTL's ring rule into the generator. A line that has just
       joined the window stays in the bank last written, and a footprint
       reads it about seven cycles later, often before the next line's
       first word, so "the bank last written" is read legally.
     - medium
     - The bench maps lines to banks from the port-0 writes at address 0
       and its own count of line starts on the link; the model gives each
       pixel the lines that it reads in each kind and its box words. The
       write-bank rule fails a read of a bank whose latest line no
       accepted footprint needs.
     - the write-bank failing case of ``make test-read-check`` and the
       twelve runs passing
   * - E5
     - The workload VCD's key hashes the bench and the SRAM model, and that
       VCD drives power-driven placement, so a bench change that moves a
       port edge or lengthens the run changes both layouts and the power
       figure. The scenario-fault judge wants exactly one run to fail,
       while this fault fails most runs.
     - medium
     - Each level's workload VCD stays byte-identical to 1.2's, and the
       synthesized netlists and final DEFs keep 1.2's hashes. The failing
       cases have a target of their own (``make test-read-check``) that
       expects ``BENCH FAIL`` with the read check's message in named
       runs; the scenario-fault check runs its benches with the read
       check off.
     - the hash comparison in ``runs/signoff.rst`` and the failing-case
       target in CI


Release 1.3: spare cells in the derivative
==========================================

Findings on the plan's first section on release 1.3, which proposed about
40 spare clusters placed by cell density after global placement, and an
ECO flow shown by a drill that changes no function, with its own sign-off
configuration. It was read against the requirements, the flow's scan
scripts and floorplan check, the band's geometry, the kit's Liberty and
the sign-off command's notes on ``[frozen]``, equivalence, scan and ECOs.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Spares created after global placement are seen by the scan stitch,
       which traces each scan cell's clock back to a clock port. A
       spare's clock is tied, the trace finds no port and the stitch
       stops. Created later, they fail the floorplan check, which counts
       every scan cell, while about 80 spare flops are off the chains.
     - high
     - The stage ``6_spares`` creates them after the scan stitch. The
       floorplan check counts spare flops (``spare_*`` with the clock on a
       tie cell) apart, fails if one is on a chain, and still fails on
       any other scan cell off the chains.
     - the floorplan check on the placed (CI) and final (sign-off's own
       checks) layouts; its failing case ``test-floorplan-spare-check``,
       a spare flop renamed into the design
   * - F2
     - A patch that moves a register onto a spare flop and leaves the
       spare's scan enable tied low breaks a chain in shift. The
       equivalence checks compare functional mode only, ``[frozen]``
       compares cells and places, and the scan-shift simulation runs on
       the placed netlist, not on an ECO's.
     - medium
     - No metal-only patch is made in 1.3. The first real fix brings an
       ECO stage that writes its own netlist and chain record and runs
       the scan-shift simulation and the chain trace on its own layout.
     - the plan's rule for the first real fix; nothing in 1.3
   * - F3
     - The band less bank 0 is about 3.9 mm2, about 98,000 um2 for each
       of 40 clusters. An ideal lattice then leaves about 194 um, the
       real rectangle 229 um, and density weighting makes the sparse
       areas worse. A drive-1 XOR2, AOI21, OAI21 or NOR2 reaches its
       maximum load at ss after 230 to 290 um of wire at the raised
       capacitance, so a patch that spans two clusters breaks the
       electrical limits and cannot add a buffer.
     - high
     - A regular lattice over the band, less the points on bank 0.
       Density sets only the mix (an ``a22oi_2`` added for the netlist's
       3,275 AND-OR cells). Spare gates are of drive 2 and every cluster
       has a ``buf_4``. The plan's 4 rows of 14 (half diagonal 197 um)
       measured 198.6 um at its first placement, so the lattice is 4 rows
       of 15 (192 um), 57 clusters.
     - ``check-spares`` on the placed layout in CI, ``check-final-spares``
       in the sign-off's own checks, and the failing case
       ``test-spare-measure``, all spares in one corner
   * - F4
     - The drill changes no function and would ship as a signed-off
       configuration, which the requirements rule out (one design, no
       demos, no tests of the build scripts). Its failing case, a patch
       that moves a cell expected to fail ``[frozen]``, tests the
       command's own check.
     - medium
     - No drill and no ``[frozen]`` failing case. Release 1.3 is the
       spares alone, and the ECO flow is written and qualified on the
       first real fix. The spares are not counted in the design's size;
       the README gives their count and area.
     - the plan's section on release 1.3
   * - F5
     - The spares move the derivative's figures, and a ``--release`` run
       compares them with ``runs/signoff.csv``, which holds 1.2's.
     - high
     - The candidate commit is run once with ``--record`` for the
       derivative and the file committed. One ``make signoff`` on a clean
       checkout of that commit then runs both levels under the release
       bars.
     - the release run
