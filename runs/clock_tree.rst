Clock tree buffers
==================

B6 tried three buffer sets for the ``clk`` tree on the placed B5 database,
each followed by the same setup and hold repair:

========================================  ===============  ======  ================
buffers                                   latency (ss)     skew    WNS after repair
========================================  ===============  ======  ================
clkbuf_4, 8, 16, root clkbuf_16           4.89 to 5.06 ns  169 ps  +0.280
clkbuf_8, 16, clusters of 30 in 100 um    5.46 to 5.61 ns  --      +0.282
the tree builder's own choice             3.88 to 3.92 ns  33 ps   +0.328
========================================  ===============  ======  ================

The builder's own choice gave the shortest latency and the least skew, so
the flow keeps it, with the skew bounded. With ``ROWS`` at 7 (B15) the
``clk`` tree has 16 levels, 3.67 to 3.70 ns of latency at ss and 26 ps of
skew at the flops. ``pclk`` has 5 levels and 1.11 ns.

The SRAM clock pins sit at about 1.1 ns, so the banks are clocked about
2.6 ns before the flops. Setup into the address pins and out of the read
data both meet with that offset (B16 final setup +0.361 ns in the flow).

The tree's latency and structure (B17, B18)
===========================================

The record above read the SRAM clock pins at about 1.1 ns and the flops
at 3.7 ns, and took that as an offset of 2.6 ns between two groups. The
1.1 ns was the fast corner's figure: ``report_clock_latency`` with both
corners loaded prints the fast corner in its min column. Read one corner
at a time with the extracted layout (``scripts/clock_arrivals.tcl`` on
B18), the banks, their capture flops and the other flops arrive together:

=======================  ==================  ==================
sinks of ``clk``         ss_100C_1v60 (ns)   ff_n40C_1v95 (ns)
=======================  ==================  ==================
16 bank clock pins       2.976 to 3.298      1.099 to 1.199
240 read-data captures   3.017 to 3.381      1.117 to 1.254
5,582 other flops        3.045 to 3.449      1.122 to 1.258
=======================  ==================  ==================

So there is no offset to keep or to remove. Address and write paths into
the banks and the paths out of the capture flops see the same clock as
any other path, within the tree's skew.

The tree is built to its skew bound of 0.15 ns. Its latency is set by the
sinks farthest from the ``clk`` pin, which sits at x = 726 um on the south
edge: the builder roots the tree at the middle of the core, so a branch to
the east end of the south bank row runs about 0.9 mm north, 1.5 mm east
and 0.9 mm south again, about 2.9 ns at ss before balancing. Every nearer
branch is then padded to that latency within the bound, with short chains
of buffers near the root and inside the seven gated branches. That padding
is what gives the deepest branch 15 cells (16 levels with the sinks), not
the distance, which takes eight.

B17 built the tree on the placed database of 82a28a5 in several ways,
each followed by the flow's setup and hold repair (margin 0 then). The
figures are the builder's own at ss (latency, skew) and the flow's after
repair:

=======================================================  ===============  ======  =======  ======  ========  =====
tree                                                     latency (ns)     skew    buffers  cells   WNS       hold
                                                                                           deep    after     bufs
=======================================================  ===============  ======  =======  ======  ========  =====
builder's tree, skew bound 0.15 ns (kept)                3.40 to 3.45     50 ps   683      15      +0.663    29
gates copied beside their registers, 150 um tiles (80)   3.19 to 3.31     118 ps  847      13      +0.489    68
gates copied beside their registers, 300 um tiles (36)   3.33 to 3.39     57 ps   656      17      +0.303    124
copies in 150 um tiles, skew bound 0.06 ns               4.58 to 4.66     82 ps   945      --      +0.417    295
copies in 150 um tiles, skew bound 0.39 ns               3.37 to 3.51     141 ps  684      14      +0.274    26
clusters of 30 within 100 um, buffers 300 um apart       3.97 to 4.03     56 ps   893      19      +0.371    26
skew bound 0.39 ns                                       3.03 to 3.05     25 ps   574      16      +0.605    30
=======================================================  ===============  ======  =======  ======  ========  =====

Copying each clock gate into the tiles of its registers shortens the
gated branches, and in 150 um tiles the tree loses two levels and 0.2 ns.
But the copies' branches are not balanced as closely against the rest
(118 ps of skew), so the worst setup path after repair loses 0.17 ns,
and hold repair needs twice the buffers. The worst path is the same in
both, from a tap lane's late weight into the weight tree:

.. code-block:: text

   builder's tree:  u_tap_array.gen_lane[3].u_lane.weight_late[0] -> u_tap_array.weight_4[10]   0.663 slack (MET)
   150 um copies:   u_tap_array.gen_lane[4].u_lane.weight_late[0] -> u_tap_array.weight_4[11]   0.489 slack (MET)

A looser skew bound of 0.39 ns shortens the tree by 0.4 ns with fewer
buffers, but it gives up 0.06 ns of setup and lets the registers of the
port paths drift toward the sign-off's 300 ps band around the mean
arrival. The flow therefore keeps the builder's tree with the 0.15 ns
bound (``flow(clock_max_skew)``). On B18 (4f482f8, repair margin 0.4 ns)
the final layout has +0.639 ns of setup and +0.105 ns of hold in the
flow.
