include = "signoff/gemv_top.limits.toml"
design = "design.json"

[files]
synth = "build/gemv_top/synth.v"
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
