# The final top fills and writes the touch stage's database as the base top
# writes its own.
set final_input touch
source flow/final.tcl
