Trial synthesis and the choice of ROWS
======================================

Synthesis at ss_100C_1v60 and 12.35 ns (``make synth``), cells by unit
from ``scripts/cells_by_unit.tcl``. The planned size is 38,000 cells.

The first synthesis of the whole RTL, at ``ROWS`` = 8, gave 45,429 cells.
Pre-check and setup together had 20,266 cells against about 9,000 planned,
and both missed the clock by about 0.9 ns when synthesized alone. The
worst paths were the division by three of the center's word, the extent
product followed by the chroma shift and the row compare, and the
coefficient multiply behind the luma/chroma select. We moved the division
to a constant product with the remainder beside it, split the coefficient
products into registered halves, kept the operand select off the
multipliers, and cut setup's registers to their real widths. That brought
the design to 41,167 cells, with pre-check and setup meeting 9.5 and
8.0 ns alone.

The same RTL was then synthesized at each allowed ``ROWS`` (commit
5af9ec7, ``make synth SYNTH_PARAMETERS=ROWS=N``):

==================  =======  =======  =======
unit                ROWS 6   ROWS 7   ROWS 8
==================  =======  =======  =======
tap array           15,427   18,191   20,463
setup               7,085    8,840    8,796
pre-check           6,520    6,597    6,763
normalizer          1,766    1,824    1,925
pixel FIFO          448      446      445
line banks          462      520      586
walker              376      387      395
line writer         211      229      222
APB and crossing    527      522      526
bypass              120      120      120
top and resets      763      823      926
total               33,705   38,499   41,167
registers           5,419    6,013    6,517
==================  =======  =======  =======

``ROWS`` = 7 comes nearest the planned 38,000 (499 cells over), so it is
the design's value from here on: eight line banks, a 7-line window and 21
lanes. Without buffers and tie cells the count is 38,305.

Setup and pre-check together are still 15,437 cells against the 9,000 in
the plan's split. Setup's 1,723 registers, mostly the luma and chroma seeds
that the lanes load at a walk's first column, are most of the difference.

The derivative at ROWS 8 on the updated kit
-------------------------------------------

Release 1.2 brings back ``ROWS`` = 8 as the derivative ``malanga_ewa_r8``
(``make synth LEVEL=malanga_ewa_r8``). It is synthesized in the release
flow, on the updated kit at ss and 12.35 ns, with release 1.1's port gates
and register gating in the RTL. It gives 42,017 cells and 6,501 registers.
``malanga_ewa`` at 7 rows gives 39,371 cells and 5,999 registers in the
same flow.

The table sets the derivative's cells and registers against the cells of
the trial synthesis at 8 rows above (original kit, before 1.1, commit
5af9ec7), in the trial's grouping of units:

==================  ===========  ==========  ==========
unit                trial cells  cells       registers
==================  ===========  ==========  ==========
tap array           20,463       20,461      2,787
setup               8,796        8,699       1,857
pre-check           6,763        7,774       676
normalizer          1,925        1,801       138
pixel FIFO          445          437         191
line banks          586          603         279
walker              395          407         128
line writer         222          281         77
APB and crossing    526          546         244
bypass              120          120         120
top and resets      926          888         4
total               41,167       42,017      6,501
==================  ===========  ==========  ==========

The line banks are nine units of 67 cells and 31 registers each. APB and
crossing is ``apb_regs`` (225 cells, 93 registers) with ``config_cdc``
(321 cells, 151 registers). Top and resets is the top's own 881 cells, the
two reset synchronizers ``apb_reset`` and ``core_reset`` (2 cells and 2
registers each) and setup's clock gate ``setup_gate`` (3 cells), which we
count with the top here. The trial had 6,517 registers.

The total lies close to the trial's. The pre-check and the line writer
grew, setup and the normalizer shrank, and the tap array came out almost
the same. We put the differences down to the updated kit, which has no
xor3, xnor3 or mux4_1 cells, and to 1.1's gating, as at 7 rows, but have
not split them by cause.

The requirements' 38,000 cells name this nine-bank configuration, and the
derivative is 42,017 against it. The specification's limits give its
planned size as for ``malanga_ewa``, 38,000 cells, and the sign-off's size
check allows 1.5 times that, 57,000. The size check reads 42,008
synthesized cells, of which it judges 41,778 (buffers and ties aside)
against that bar (run S26 in ``runs/signoff.rst``).
