source constraints/gemv_bank.func.sdc

# Deliberate fault: a misspelt port pattern that matches nothing
set_false_path -hold -from [get_ports fill_dta*]
