# The top's last routed database is its start wait stage's.
set final_input start_wait
source flow/final.tcl
