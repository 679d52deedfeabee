include = "signoff/gemv_bank.limits.toml"
design = "designs/gemv_bank.json"

[files]
synth = "build/gemv_bank/synth.v"
odb = "build/gemv_bank/final.odb"
gds = "build/gemv_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gemv_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemv_bank.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# No power.sources: the bank is fed over its M6 strap pins, which the top's M7
# straps cross every 10.8 um, and that is the default for a block.

# Port budgets against the top's north strip, derived in Powellite-GEMV plan, section Bank port budgets
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched after placement, so the RTL leaves scan_in unread and scan_out low"

