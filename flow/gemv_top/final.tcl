# The top's last routed database is its grid stage's.
set final_input grid
source flow/final.tcl
