# The top's last routed database is its reroute stage's.
set final_input reroute
source flow/final.tcl
