Routing
=======

B8 ran global routing with the layer adjustments 0.45, 0.35, 0.2 and 0.15
on met1 to met4, set before global routing only, so that the placer does
not read them. No edge overflowed; 27 edges were over the adjusted
capacity with free tracks left. B9 routed in detail on met1 to met4 with
no router markers and no antenna violations, and extracted each corner
with the kit's calibre rules: setup +0.373 ns, hold +0.109 ns.

B11 tried a placement density of 0.45 in place of 0.60 on the same
netlist. At global route it was 0.08 ns slower (+0.321 against +0.400)
and only somewhat less crowded (65 edges over the adjusted capacity before
repair against 39 with 0.60), with neither overflowing, so the flow keeps
0.60. The tightest spot, 107%, was at the west pins.

B13 is the first run with ``ROWS`` at 7 and eight banks (38,471 cells
synthesized): setup +0.385 ns and hold +0.097 ns after routing, no
overflow, no router markers, 43,389 cells at 44.5%.

B16 is the flow as committed at f8d25e8 on the RTL of f8492a9:

=====================  ==========  ======
stage                  setup (ss)  hold
=====================  ==========  ======
placed, before repair  -1.431      --
placed, after repair   +0.594      --
clock tree             +0.435      +0.100
global route           +0.566      +0.126
routed and extracted   +0.361      +0.100
=====================  ==========  ======

The worst routed paths are all logic inside the pre-check: its coefficient
products and the reciprocal-times-column term, about 33 cells and 10.5 ns
of data path, with the largest load 87 fF. Wires are not what limits the
clock.

.. code-block:: text

   0.395  u_precheck.low_c_1[7]  -> u_precheck.product_ac_2[25]
   0.417  u_precheck.recip_3[3]  -> u_precheck.column_chroma_4[2]
   0.447  u_precheck.recip_3[3]  -> u_precheck.column_chroma_4[6]
   0.520  fp_a[5]                -> u_precheck.high_a_1[19]

(excerpt of B15's ``final_setup.rpt``)
