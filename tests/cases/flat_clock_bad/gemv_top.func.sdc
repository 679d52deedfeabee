source constraints/gemv_top.func.sdc

# Deliberate fault: bank 2's clock cells twice as slow as at the slow corner,
# which puts its own tree beyond its 285 ps budget
set_timing_derate -late -clock -cell_delay 2.0 [get_cells u_bank2/*]
