# The bank's last routed database is its ports stage's.
set final_input ports
source flow/final.tcl
