# global route
# Global routing stops on overflow by itself. Detailed routing also waits for
# timing: when setup at WC is more than 20 ps short, or hold is missed, global
# route fails and leaves 5_1_grt-failed.odb.
export TILE_ROUTE_MIN_SETUP = -20
export TILE_ROUTE_MIN_HOLD = 0
export POST_GLOBAL_ROUTE_TCL = $(LUNDY_TILE_FLOW)/grt_post.tcl

# Repair at global route aims 30% under the slew limit. Two table-select nets
# of 99 and 91 loads in the transcendental unit (u_xcu/u_table) left the
# routed tile 4% over the limit at sign-off (50 pins, 333 ps against 320 ps),
# though the global-route estimate put their farthest pin at 248 ps: the
# estimate reads about 25% low on these nets, so repair has to aim below
# 320 / 1.34 = 239 ps to clear them. On the globally routed tile a 30% margin
# buffers about 130 nets for +0.6% of cell area; 10% buffered none.
export SLEW_MARGIN = 30
