# global route; detailed route only with setup within 80 ps at WC and hold
# within 15 ps. The first full pass routes with the misses it has
# (runs/top-03-route.rst): setup at the issue ports, where hold buffers on
# 800 ps of clock latency take the budget, is 65 ps short after global route.
export ALU_ROUTE_MIN_SETUP = -80
export ALU_ROUTE_MIN_HOLD = -15
export PRE_GLOBAL_ROUTE_TCL = $(LUNDY_ALU_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(LUNDY_ALU_FLOW)/grt_post.tcl

# Hold margin at global route: neighbouring registers' arrivals on the fitted
# global routes stay within about 10 ps of the extracted ones
# (runs/top-06-wire-fit.rst).
export ALU_GRT_HOLD_MARGIN = 10

# The clock tree is built and estimated on M5 and above, so it is routed
# there too. On the lower layers the trial route put the registers 50 ps
# later and their skew up from 76 to 153 ps.
export MIN_CLK_ROUTING_LAYER = M5

# Repair after global routing keeps 30% of the slew limit in hand: the
# incremental route after it left 143 of its 178 long broadcast and
# constant-store nets over the limit again at 20% in the second pass, and the
# fitted global-route resistance reads 30% lower than the platform's.
export SLEW_MARGIN = 30
