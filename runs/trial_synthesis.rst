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
