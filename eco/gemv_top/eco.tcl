# FINAL TOP: ONE ECO ON THE BASE TOP'S SIGNED-OFF DATABASE
# The top's RTL is the same in both revisions (Powellite-GEMV plan, Final
# revision, Final bank RTL: "The top has no change"), and the final bank
# keeps the base bank's outline, pins and abstract. The final top is
# therefore the base top's signed-off database, timed on the final bank's
# views and repaired in this one stage: the clock is balanced again to the
# final bank's latency, setup and hold are repaired, and only the nets whose
# pins changed are routed again.
#
# The final bank's registers sit 37 ps later behind its clk pin than the base
# bank's (max_clock_tree_path at SS 259.0 ps against 222.1 ps), so the balance
# moves the bank pins earlier and the top's groups to the bank pins plus the
# final latency, by the base top's own balance (scripts/clock_balance.tcl).
source flow/corners.tcl
source scripts/clock_report.tcl
set ::clock_tree_built 1
set base_dir $::env(BASE_TOP)
read_db $base_dir/final.odb
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach corner $corners {
  read_spef -corner $corner $base_dir/final.spef
}
# The SDC is read after the extraction, as in the base top's wires stage, so
# that the port budgets count from the register that sign-off picks.
read_timing_setup
report_corner_timing eco_start
report_clock_tree eco_start
source flow/eco_procs.tcl
source eco/twin_pins.tcl
source $clock_balance_script
# The balance reads the base top's extraction again after its edits.
source eco/clock_balance_extracted.tcl
set balance_spef $base_dir/final.spef

# The fill of the base top comes out, decaps included, so that new and
# resized cells find room; the final stage fills again.
remove_fillers
# The base top's own eco stage named its delay cells clock_balance_eco_*, so
# this stage's balance runs under a name of its own.
set clock_balance_stages {final_eco}
set touched [repair_round final_eco]
set touched [add_unrouted_nets]

# ROUTE
# Only the touched nets are routed again. In final-top-2 the first attempt
# stopped in its third pass on a scan enable pin without an access point
# (DRT-1231, u_result's FIFO flops), and the full reroute that followed
# started from 7,919 markers and would have rerouted every net. Each attempt
# therefore also routes again the nets on the pins that the router named, as
# the base top's eco stage does, up to eight attempts, each of at most
# ten passes: in final-top-3 the second attempt reached its 23
# markers in four passes and kept them for thirty more. Every route asks
# for more access points a pin than the router's default, and where markers
# remain, a new OpenROAD process routes again (eco/gemv_top/route_end.tcl),
# which writes the stage's database and reports.
source eco/marker_cells.tcl
route_first eco 10 $touched
