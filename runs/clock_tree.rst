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
