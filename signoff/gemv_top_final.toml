include = "signoff/gemv_top.limits.toml"
name = "gemv_top_final"
design = "build/final/design.json"

# The final top is the base top's signed-off database after one ECO on the
# final bank's views, since the top's RTL is the same in both revisions
# (Powellite-GEMV plan, Final revision). The base top is read from its own
# build folder, which a run may name with -D base_top=FOLDER. The present
# RTL's synthesis beside it, which the base top's layout is compared with, is
# the final top's too.
[vars]
base_top = "build/gemv_top"

[files]
synth = "$base_top/../resynth/gemv_top/synth.v"
odb = "build/final/gemv_top/final.odb"
gds = "build/final/gemv_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gemv_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemv_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# The final bank, with the verdict of its own run
[[macro]]
name = "gemv_bank"
lef = "build/final/gemv_bank/gemv_bank.lef"
gds = "build/final/gemv_bank/final.gds"
lib = { slow = "build/final/gemv_bank/gemv_bank_slow.lib", typical = "build/final/gemv_bank/gemv_bank_typical.lib", fast = "build/final/gemv_bank/gemv_bank_fast.lib" }
report = "build/signoff/gemv_bank_final/report.json"

# Scan ports in functional mode, where scan_en holds them idle, take the fill port's budget.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.49]
output_ns = [0.0, 0.49]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched after placement, so the RTL leaves scan_in unread and scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "both resets are asserted asynchronously and released through a two-flop reset synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.start_request*"]
reason = "the START request is a level that stays high until the core's acknowledge returns, taken by a two-flop synchronizer in clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.start_acknowledge*", "u_control.running*"]
reason = "acknowledge and busy are levels of the four-phase start handshake, each taken by a two-flop synchronizer in pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2*", "u_apb_reset_sync.stage2*"]
reason = "each domain's synchronized reset clears the other domain's end of the handshakes through a plain two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.start_kblk*", "u_apb.start_ntile*", "u_apb.start_two*"]
reason = "K, N and the token count are held from the START write on and copied by the core only when the synchronized request starts a projection"

[[allow]]
what = "constant_output"
names = ["apb_pslverr"]
reason = "every APB transfer completes without error, so PSLVERR is tied low"

[[allow]]
what = "constant_output"
names = ["apb_prdata[17]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "bits 31 to 16 of read data come only from the identification register (0x47454D56, Powellite-GEMV interface, APB registers), and these nine bits are 0 in it; every other register reads 0 there"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at word addresses; the byte offset is ignored, as Powellite-GEMV interface, APB registers, states"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable field is wider than 16 bits (NTILE, bits 15 to 0), so write data above bit 15 is ignored, as Powellite-GEMV interface, APB registers, states"

[frozen]
start = "$base_top/final.odb"
keep = ["logic", "pins", "pin_order", "outline"]
reason = "the final revision changes only the bank, so the top keeps its netlist up to sizes, buffers and delay cells, and every port on its layer, rectangle and edge, with the same die and core, for chip integration"

# The final top is an ECO and stays one: at most 5% of the base top's 41,224
# cells (without fill) may be added and at most 10% of its 38,607 nets routed
# again, beyond which the top would be rebuilt from synthesis. Both counts
# are of top-backend-27's final database.
[[goal]]
figure = "cells_added"
max = 2000

[[goal]]
figure = "nets_rerouted"
max = 3900
