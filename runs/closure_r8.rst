Closure of the derivative
=========================

The first layouts of ``malanga_ewa_r8`` met timing in the flow at every
stage (placement B, run N2: +0.240 ns placed, +0.478 ns final at ss), so
the work went into the classes that only the sign-off measures. We ran
the layout and timing groups of the sign-off on each layout
(``signoff run signoff/malanga_ewa_r8.toml --only ...``) and fixed each
class at its cause, in the stage that made it.

Clock skew at the port registers and clock slew
-----------------------------------------------

On N2 the ``clocks`` check failed in two items::

   fail port_skew/func/ss_100C_1v60/clk: 0.51432 ns (at most 0.5),
        u_pixel_fifo.entry[108]$_DFFE_PP_/CLK at 3.911, mean 3.397; 176 of 1279 port registers over
   fail slew/func/tt_025C_1v80: 157.78 ps (at most 150), u_tap_array.partial_5[19]$_DFF_P_/CLK; 90 of 6501 pins over

The clock arrivals at ss, one corner loaded, showed every unit between
3.24 and 3.61 ns except the pixel FIFO, whose 191 registers behind its
clock gate reached 3.34 to 4.01 ns (176 of them after 3.75 ns). The tree
builder's own report gave the cause::

   N1 (no region):  Latency 3753.6 - 3793.4 ps, skew 39.8 ps, largest slew at a register 220.6 ps
   N2 (region):     Latency 3302.6 - 3968.6 ps, skew 666.0 ps, largest slew at a register 237.6 ps

The inclusive region that holds the normalizer and the FIFO in the east
of the band is kept by the database through the clock-tree stage, and
the builder balanced the FIFO's gated branch inside it poorly. The
region has done its work once the cells are placed, so
``flow/clock_tree.tcl`` now removes every placement group and region
before the tree is built. The tree of N3 has a skew of 76.3 ps (latency
3.21 to 3.29 ns, largest slew at a register 209.2 ps), and the ``clocks``
check passes in every item, the slew at tt included. The flow's final
setup slack fell from +0.478 to +0.342 ns, because the skew that the
unbalanced tree gave some paths is gone. ``malanga_ewa`` has no region,
so its tree is unchanged.

Slew of a repair buffer's net
-----------------------------

N3 then failed ``electrical`` on one pin at ss::

   fail slew/func/ss_100C_1v60: 1 pins over; worst rebuffer1332/A 1.568 ns (at most 1.5)

The net is driven by an inv_6 that setup repair adds at global route,
at (36, 834) um, and runs 740 um north past the ninth bank to a clkinv_16
at (62, 1576) um, with 0.27 pF of wire. The flow's routed estimate reads
1.40 ns there, 15% below the sign-off's 1.57 ns with its derates, and the
electrical repair that runs before setup repair never sees this net. The
derivative's settings now run the electrical repair once more after
timing repair, with a slew margin of 25% (``flow(late_slew_margin)``).
On N4 the ``electrical``, ``slack`` and ``clocks`` checks pass: setup
+0.501 ns at ss and hold +0.089 ns at ff.

Clock slew at the derivative's own workload
-------------------------------------------

N2 to N4 were placed and repaired at the activity of the workload of 7
rows, played on the RTL of 8, because the data at 8 rows did not exist
yet. With the derivative's own workload (N5) placement and repair price
another activity, and the tree came out with its largest register pin on
the aim itself (249.2 ps at ss for 250). The ``clocks`` check failed at
tt again::

   fail slew/func/tt_025C_1v80: 159.94 ps (at most 150), u_setup.lane_base[2]$_DFFE_PP_/CLK; 80 of 6501 pins over

After routing, tt reads 0.64 of the builder's ss figure on this tree, so
the aim must stay under about 234 ps at ss. The derivative's settings aim
at 210 ps (``flow(clock_max_slew)`` 0.21, against 0.25 for
``malanga_ewa``). On N6 the largest register pin is at 173.8 ps at ss,
the latency 3.75 to 3.82 ns and the skew 65.9 ps, and the ``electrical``,
``slack`` and ``clocks`` checks pass, with setup +0.732 ns at ss and hold
+0.104 ns at ff.

=====  =======================================  ===========  ==========  ==========
run    change                                   final setup  sign-off    sign-off
                                                (flow, ns)   clocks      electrical
=====  =======================================  ===========  ==========  ==========
N2     normalizer and FIFO region               +0.478       2 fail      pass
N3     regions removed before the tree          +0.342       pass        1 fail
N4     late electrical repair, 25% margin       +0.327       pass        pass
N5     the derivative's workload                +0.545       1 fail      pass
N6     clock slew aimed at 210 ps               +0.410       pass        pass
=====  =======================================  ===========  ==========  ==========

Antenna at a bank's write input
-------------------------------

The first whole sign-off of N6 (run S15, commit 6db396f) failed
``antenna`` on one net::

   fail nets: 1 nets break an antenna rule: net5641 on met4 at gen_bank[4].u_bank.u_sram/din0[16]
        (ratio 801.33, at most 400.00)

The net is a buffer that setup repair put in the middle channel of the
north row, driving ``din0[16]`` of banks 3 and 4 along the north write
channel, 1,027 um of wire. At x 2112 um the router changed met3 tracks
with a 2.8 um met4 jog, so the part of the net east of it, with bank 4's
pin, reaches the driver only through met4. OpenROAD's check, which the
sign-off runs, then gives bank 4's gate no credit for the driver's
diffusion and counts all of the net's met4 against it. The layout tool's
own check credits the driver and reported nothing, as in run S5 of
release 1.0 (``antenna.rst``).

Keeping met4 out of both write channels (a routing obstruction over them
in the floorplan) was tried first. The router then took the long south
pins' nets and the write buses on met1 to met3 alone: 688 nets broke an
antenna rule and 16 output pins missed the slew limit, so that was
dropped. The flow now checks the derivative's routed DEF in OpenROAD
(``scripts/antenna_check.tcl``), and an ECO stage (``flow/antenna_eco.tcl``)
puts a diode at the row point nearest each listed pin, with every other
cell locked, reroutes those nets and checks again. On S15's routed layout
it added one diode, 215.6 um from the pin in the channel between banks 3
and 4, the router left no violation, the open check found none, and the
flow's final setup stayed at +0.410 ns. Its failing case, ``make
test-antenna-check``, cuts the SRAM view's input gate area a hundredfold
and must then find violations (302 pins on this layout).

Where the diode stands
^^^^^^^^^^^^^^^^^^^^^^

``scripts/antenna_diode_site.py`` measures the ECO's diode against its pin
on a final DEF. On the final layout of run S17 (commit c62c7a7)::

   antenna_eco_diode_0 on net5641: pin gen_bank[4].u_bank.u_sram/din0[16] (met4) at (2448.23, 2153.07) um;
     diode at (2234.22, 2143.36), 214.0 um in x, 9.7 um in y, 223.7 um apart
   SRAM outline (2239.28, 1737.06) to (2922.38, 2153.60), orientation FS
   nearest row site straight below the pin: 423.2 um; no row above it;
     nearest beside the SRAM at the pin's height: 214.6 um
   routed length by layer: met1 967.2 um, met2 75.9 um, met3 12.0 um, met4 1.9 um

The diode stands at the legal site nearest the pin. The pin is on the
north edge of bank 4, and the north banks lie flush with the core's north
edge, so no row lies above the pin. Below it the SRAM itself covers the
rows for 416.5 um, and the first row under the bank is 423.2 um away. The
nearest rows are those of the channel between banks 3 and 4, at the
bank's west edge, 214.6 um from the pin. No halo is set on the SRAMs, and
the channel's soft placement blockage (x 2179.48 to 2239.28 um, y 2116.16
to 2153.60 um) keeps only the global placer out, so the ECO's
legalization put the diode in it, 4 um from the row point that the ECO
asked for (215.6 um from the pin as the ECO measures it, 223.7 um to the
placed cell's origin).

The rerouted net joins the diode to the pin as follows. A li1 contact and
a met2 drop of 8.8 um from the diode reach a met1 run at y 2168.0 um,
above the SRAMs' north edge. That run goes 202.4 um east to x 2436.4 um.
From there, met2 falls 14.6 um, met3 runs 11.8 um east and met4 falls
0.6 um onto the pin. The same met1 run carries the net west to bank 3's
pin and the driver. The gate joins the routed net only through met4 at
the pin, and by the time met4 is etched the diode is on the net through
met1 and met2, so it protects the gate at the one step at which the
net's metal reaches it. The open check finds no violation after the ECO.

On N4, ``routing``, ``antenna`` and ``lvs`` passed as well (``--only
drc,lvs,antenna,routing``); its DRC result is in the sign-off record.
Power and drop at the derivative's workload, and the function checks, are
in the sign-off record.
