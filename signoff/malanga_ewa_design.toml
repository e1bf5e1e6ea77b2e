# Malanga-EWA: the design's part of the sign-off
# modes
[[mode]]
name = "func"
sdc = ["constraints/clocks_func.sdc", "constraints/case_func.sdc", "constraints/environment.sdc",
       "constraints/ports_func.sdc", "constraints/crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clocks_shift.sdc", "constraints/case_shift.sdc", "constraints/environment.sdc",
       "constraints/ports_shift.sdc", "constraints/crossings.sdc"]

# line banks
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]
# the kit's LEF with a gate area on each input pin, so that antennas into the banks are judged
lef = "build/$level/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*.u_sram/addr0*", "*.u_sram/addr1*", "*.u_sram/wmask0*"]
reason = "the SRAM's Liberty limits the slew at its address and mask pins to 0.04 ns, which no cell can drive; these pins are held to the SDC's max transition instead"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the nine chains are stitched by placement; scan_out is tied low in the RTL"

# crossings between pclk and clk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset port, released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset port, released through its synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the ports straight to the flops, held inactive during shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.acknowledge_n", "u_config_cdc.load_wanted", "u_config_cdc.request", "u_config_cdc.status"]
reason = "handshake request, acknowledge and load request, and the sticky status levels, each through ewa_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.snapshot_settings", "u_config_cdc.snapshot_clear"]
reason = "the snapshot is frozen while the request is high, and the core copies it only after the synchronized request"

# coverage
[[coverage.exclude]]
module = "ewa_normalizer"
text = ["quotient_full[41:40] != '0"]
reason = "P is a sum of weights times 10-bit samples, so P <= 1023 W, and the rounded quotient of P = 1023 W is 1023 for every weight sum from 1 to 32767; the clamp to 1023 that the specification writes is never taken"

# inputs that the specification ignores
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32 bits wide and APB address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]",
         "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a field in these bits, so writes ignore them"

[[allow]]
what = "unread_input"
names = ["fp_u[0]", "fp_u[1]", "fp_v[0]", "fp_v[1]"]
reason = "the center keeps six fraction bits at the port for the address generator, and the radius uses it to 1/16 of a sample"
