# stock tree from the west pin; it balances the top's registers against the
# tiles' flops through the insertion delay in the tile's view. A leaf of the
# third pass spanned 250 um between five scattered registers and broke the
# clock slew limit (runs/top-05-route.rst), so leaves keep to 50 um.
export PRE_CTS_TCL = $(LUNDY_ALU_FLOW)/cts_wire.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-buf_list BUFx16f_ASAP7_75t_SL \
	-distance_between_buffers 100 \
	-sink_clustering_max_diameter 50

# one-sided skew at the tile boundary, in ps, by delay buffers ahead of clock
# gates and tile pins; the first step is a guess, later ones are measured.
# The window is the low half of the plan's 10 to 30 ps: the load registers
# launch after the tiles and the export registers capture before them, and
# both are port registers, so their offsets count twice against the
# port-register skew.
export ALU_BOUNDARY_LOW = 10
export ALU_BOUNDARY_HIGH = 20
export ALU_DELAY_BUFFER = BUFx2_ASAP7_75t_SL
export ALU_TILE_DELAY_BUFFER = BUFx6f_ASAP7_75t_SL
# A leaf's delay buffer drives all the registers of the leaf: BUFx4 left 92
# clock pins over the slew limit at TT on leaves of 13 to 30 registers
# (runs/top-07-route.rst).
export ALU_LEAF_DELAY_BUFFER = BUFx12f_ASAP7_75t_SL
# A leaf's chain was placed at one of its registers and drove the rest from
# there: in the ninth pass eight chain leaves had a clock pin over 50 ps at SS
# on the first route (up to 115.1 ps, 13 registers over 93 um), which the
# routing session split after the route, and the re-route then moved hold by
# up to 14 ps. The registers of a leaf now get one chain for each stretch of
# 30 um, placed at the stretch's centre (cts_boundary.tcl).
export ALU_LEAF_SPAN = 30
export ALU_DELAY_STEP = 12

# Register-tree leaves more than 40 ps after the median at SS are hung from
# an earlier net (cts_leaves.tcl); the tree's repeated lines read about
# 0.46 ps a um at SS on the fourth pass (clk spine: 43 ps per 93 um).
export ALU_LATE_LEAF = 40
export ALU_LEAF_PS_PER_UM = 0.46

# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again
# before timing is repaired.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LUNDY_ALU_FLOW)/cts_repair.tcl
