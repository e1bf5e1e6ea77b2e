Antenna at an SRAM input
========================

S5 ran the sign-off command's layout and timing checks on B13. All passed
but ``antenna``: one net, ``gen_bank[2]`` ``din0[17]``, had a 16 um met4
stub from the SRAM's met4 pin to its first met3 track, with a side-area
ratio of 470 against 400. The layout tool's own antenna check credits the
driver's diffusion on that net and found nothing, so its repair never saw
it. The sign-off check gives no credit at the SRAM pin, because the SRAM's
LEF states no antenna area.

B14 routed B13's global route again with the 408 SRAM input nets first,
so that each takes the track nearest its pin, and OpenROAD's antenna check
on the DEF then found no violation (B13's DEF: one). The detailed-route
stage now routes the SRAM inputs first.

B15 ran the whole flow that way: no router markers and no antenna
violation in either check. S6 ran twelve sign-off checks on it (slack,
electrical, routing, antenna, placement, macros, grid, clocks, sdc,
constrained, exceptions, crossings), and all passed, with setup +0.703 ns
at ss and hold +0.099 ns at ff. S7 ran DRC (42 min) and LVS (21 min) on
its GDS, and both passed, with the SRAMs as black boxes.

The flow's own antenna check still cannot see such a stub, so a new one
would show only at sign-off.

===  =====================  ============  ===========
run  antenna (sign-off)     setup (ss)    hold (ff)
===  =====================  ============  ===========
S5   1 net, ratio 470/400   +0.465        +0.102
S6   0                      +0.703        +0.099
===  =====================  ============  ===========
