# The top's last routed database is its handshake stage's.
set final_input handshake
source flow/final.tcl
