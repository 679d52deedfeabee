# The top's last routed database is its wires stage's.
set final_input wires
source flow/final.tcl
