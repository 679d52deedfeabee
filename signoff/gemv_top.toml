include = "signoff/gemv_top.limits.toml"
design = "design.json"

# The layout is built from the APB block before the START wait, and its
# start wait stage changes that block's netlist to the present RTL, so the
# layout is compared with the present RTL's own synthesis.
[files]
synth = "build/resynth/gemv_top/synth.v"
odb = "build/gemv_top/final.odb"
gds = "build/gemv_top/final.gds"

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

[[macro]]
name = "gemv_bank"
lef = "build/gemv_bank/gemv_bank.lef"
gds = "build/gemv_bank/final.gds"
lib = { slow = "build/gemv_bank/gemv_bank_slow.lib", typical = "build/gemv_bank/gemv_bank_typical.lib", fast = "build/gemv_bank/gemv_bank_fast.lib" }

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

# The start wait stage is a functional ECO on the routed database (skew), and
# stays one: at most 400 cells added and 10% of the top's 38,607 nets routed
# again, beyond which the top would be rebuilt from synthesis.
[frozen]
start = "build/gemv_top/skew.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the ECO changes only the APB block's logic, so every port keeps its layer, rectangle and edge, with the same die and core, for chip integration"

[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "nets_rerouted"
max = 3900
