# The top's last routed database is its retouch stage's.
set final_input retouch
source flow/final.tcl
