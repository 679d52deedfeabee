# ECO ROUTE
# The top's incremental route stalls in the strip (top-backend-8), so every
# signal net is routed anew after the repair. The reroute stage then balances
# and repairs once more on the new wires.
set eco_route fresh
source flow/eco.tcl
