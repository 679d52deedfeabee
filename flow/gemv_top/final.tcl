# The top's last routed database is its repeat stage's.
set final_input repeat
source flow/final.tcl
