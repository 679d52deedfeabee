# The top's last routed database is its skew stage's.
set final_input skew
source flow/final.tcl
