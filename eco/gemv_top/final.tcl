# The final top fills and writes the ECO stage's database as the base top
# writes its own.
set final_input eco
source flow/final.tcl
