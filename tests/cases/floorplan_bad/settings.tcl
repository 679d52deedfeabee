source flow/gemv_bank/settings.tcl

# Deliberate fault: routing one layer above the bank's limit
set max_layer M7
