source flow/open.tcl
read_checkpoint pdn

# TAPS
# The kit's latch-up rule allows 30 um, so taps stand every 25 um in each row
# and close every row, including those that end beside a macro halo.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect

check_power_grid -net VDD
check_power_grid -net VSS
write_checkpoint tapcell
