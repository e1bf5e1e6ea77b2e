Kit update ECO
==============

This record belongs to release 1.0. Its ECO stages, the ``eco/`` scripts
and the ECO's sign-off configuration are kept at commit a3c68b7 (release
1.0: ``git checkout a3c68b7``, then ``make``); release 1.1 reads the kit
update natively.


The foundry's update bans ``sky130_fd_sc_hd__mux4_1``, the xor3 and xnor3
cells at every drive and ``sky130_fd_sc_hd__dlygate4sd1_1``, and raises
the unit wire capacitance of li1 to met3 by 10%. ``make eco-kit`` writes
the updated kit from the installed one and checks it:

.. code-block:: text

   sky130_fd_sc_hd__ss_100C_1v60.lib: 428 cells less 8 banned (dlygate4sd1_1 mux4_1 xnor3_1 xnor3_2 xnor3_4 xor3_1 xor3_2 xor3_4)
   rules.openrcx.sky130A.{min,nom,max}.calibre: 1089 capacitance figures scaled by 1.10 (each)
   setRC.tcl: 4 capacitance figures scaled by 1.10
   kit check passed on build/eco_kit

In the extraction rules, layer 1 is li1 and layers 2 to 6 are met1 to
met5. The coupling and fringe columns of every table that describes a
wire on li1 to met3 are scaled, and resistance is not. One met1 figure
scaled by 1.11, and a Liberty file that still holds the banned cells,
each fail the check (``make test-kit-check``). The banned-cell count
fails on the frozen netlist, as it must (``make test-banned-check``).

E0: first ECO, on the close of S9
---------------------------------

The stages were first run on the routed database of S9 (bd93e02), which
held 14 banned instances: six xnor3_1 and eight dlygate4sd1_1. Every one
was replaced, and the layout met setup (+0.177 ns in the flow) and hold
(+0.109 ns) under the update. Two things were decided here.

* Extraction refuses a net whose wires were removed, so each editing
  stage is followed by a routing stage, and repair is timed on a layout
  that is wholly routed and extracted with the raised rules.
* The layout tool's hold repair padded 45 endpoints that already met,
  which added 32 buffers, resized 8 cells and moved 3. The repair stage
  now runs setup and hold repair only where a path misses.

E1: ECO on the close of B18
---------------------------

The close of B18 (4f482f8, the same layout as the sign-off run S10) holds
22 banned instances: 15 xnor3_1, 6 xor3_1 and one dlygate4sd1_1. Under the
update, before any change, the frozen layout already meets timing, with
the banned cells untimed:

==========================  ======  ======  ======  =====  =======  =====  =====  ========  ===
layout                      banned  WNS     TNS     hold   added    rem.   moved  rerouted  DRC
==========================  ======  ======  ======  =====  =======  =====  =====  ========  ===
frozen, original kit        22      +0.639  0       0.105  --       --     --     --        0
frozen under the update     22      +0.495  0       0.111  --       --     --     --        --
e1_swap                     0       +0.495  0       0.111  42       21     0      86        --
e2_route                    0       +0.495  0       0.111  42       21     0      112       0
e3_repair (nothing missed)  0       +0.495  0       0.111  42       21     0      112       --
e4_route, e5_final          0       +0.495  0       0.111  42       21     0      112       0
==========================  ======  ======  ======  =====  =======  =====  =====  ========  ===

WNS and TNS are setup at ss, hold at ff, in ns, from the flow's timing on
extracted parasitics. Cells and nets count against the frozen layout
(added, removed, moved, nets rerouted); the delay cell was resized in
place. Each xor3 and xnor3 became an xor2_1 on its two earliest inputs
and an xor2 or xnor2 of the old drive on its latest input, placed beside
each other where the old cell stood, and the delay cell became a
dlygate4sd2_1. The router left no violation and the antenna check found
none, so no diode was added.

The worst paths keep their places. At ss the worst setup path, from
setup's ``group_slot[0][1]`` to ``expand_q[0][28]``, loses 0.144 ns to the
raised capacitance. At ff the worst hold path, from the pre-check's
``u_1[17]`` to a tap lane's ``radius[0]``, gains 6 ps. From the hand-off
reports (``reports/summary.rpt``):

.. code-block:: text

   frozen  func_ss_100C_1v60   setup wns   0.639 tns    0.000   hold wns   0.394 tns    0.000 ns
   frozen  func_ff_n40C_1v95   setup wns   4.379 tns    0.000   hold wns   0.105 tns    0.000 ns
   ECO     func_ss_100C_1v60   setup wns   0.495 tns    0.000   hold wns   0.401 tns    0.000 ns
   ECO     func_ff_n40C_1v95   setup wns   4.334 tns    0.000   hold wns   0.111 tns    0.000 ns
   ECO     shift_ss_100C_1v60  setup wns   8.663 tns    0.000   hold wns   0.511 tns    0.000 ns
   ECO     shift_ff_n40C_1v95  setup wns  10.971 tns    0.000   hold wns   0.111 tns    0.000 ns
   frozen  tt_025C_1v80        drop on VDD (power) worst 11.63 mV, 0.646% of 1.80 V
   frozen  tt_025C_1v80        drop on VSS (ground) worst 15.59 mV, 0.866% of 1.80 V
   ECO     tt_025C_1v80        drop on VDD (power) worst 11.85 mV, 0.659% of 1.80 V
   ECO     tt_025C_1v80        drop on VSS (ground) worst 15.82 mV, 0.879% of 1.80 V

The drop in these reports is the flow's own estimate, at the timer's
default activity (281 mW in all) with each SRAM at 5 mW. The sign-off
command's drop, at the workload's activity, is the signed-off one.

Goals on the size of the change
-------------------------------

The ECO's sign-off configuration bounds the change from the banned
instances counted in the frozen netlist: ``n3`` = 21 xor3 and xnor3 cells
and ``nd`` = 1 delay cell (no mux4_1). A split adds two cells and removes
one, and a swap changes neither count. Repair may add buffers where the
update makes a path miss, and ten are allowed for it, which is more than
E0 and E1 needed (none). Every split touches five nets (three inputs, the
output and the new net between the two cells), and a swap two, and the
router may move neighbouring wires on about a fifth as many again.

==================  ===============================  =====  ==========
figure              bound                            max    E1
==================  ===============================  =====  ==========
``cells_added``     2 n3 + 10                        52     42
``cells_removed``   n3                               21     21
``cells_moved``     ten, for repair's legalization   10     0
``nets_rerouted``   1.2 (5 n3 + 2 nd)                128    112
==================  ===============================  =====  ==========

S11: the ECO's sign-off
-----------------------

The ECO of E1, rebuilt from a clean checkout of 3555b34, passed the
sign-off command against the updated kit (S11 in the sign-off record):
setup +0.731 ns at ss, hold +0.099 ns at ff, static drop 0.091%, DRC and
LVS clean, the frozen layout's ports, pins, pin order, outline and clock
tree unchanged, and every goal on the size of the change met. Its
equivalence check compares the ECO layout with the frozen synthesized
netlist, whose one xnor3_1 is written as an xor2 and an xnor2
(``eco/map_banned.py``), because the updated Liberty cannot read a banned
cell. With the frozen netlist as it stands, that check stopped at once
with "these cells are in no Liberty file".
