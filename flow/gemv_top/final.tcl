# The top's last routed database is its swap stage's.
set final_input swap
source flow/final.tcl
