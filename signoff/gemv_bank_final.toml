include = "signoff/gemv_bank.limits.toml"
name = "gemv_bank_final"
design = "build/final/designs/gemv_bank.json"

# The routed base bank is read from its own build folder, which a run may
# name with -D base_bank=FOLDER. -D stage=NAME judges another checkpoint of
# the final bank, for example the frozen items after global route.
[vars]
base_bank = "build/gemv_bank"
stage = "final"

[files]
synth = "build/final/gemv_bank/synth.v"
odb = "build/final/gemv_bank/$stage.odb"
gds = "build/final/gemv_bank/final.gds"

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

[[allow]]
what = "unread_input"
names = ["step_group_last", "step_saddr[0]", "step_saddr[1]", "step_saddr[2]", "step_saddr[3]", "step_saddr[4]"]
reason = "the final bank finds its 32-code groups and super-blocks from step_addr and reads only step_saddr[7:5], the super-block's first scale address; step_group_last and step_saddr[4:0] mark the base format's 64-code groups, and their pins stay in the frozen interface (Powellite-GEMV plan, Final revision)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched after placement, so the RTL leaves scan_in unread and scan_out low"

[frozen]
start = "$base_bank/final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the top is integrated on the base bank's abstract, so the final revision must close in its outline with every pin on its layer and rectangle; the cells inside are synthesized and placed anew from the final RTL"

# The final netlist comes from a new synthesis, so a cell keeps its base
# name only by chance and nearly every cell counts as added. The bound is
# the final synthesis (41,489 cells) at the base bank's growth of 1.29 from
# synthesis to routing, with 10% to spare. final-bank-4 had 34,345 after
# global route.
[[goal]]
figure = "cells_added"
max = 59000

# Every signal net is routed anew inside the frozen grid, so the bound is one
# net for each cell of the bound above. final-bank-4 had 41,564 after global
# route.
[[goal]]
figure = "nets_rerouted"
max = 59000
