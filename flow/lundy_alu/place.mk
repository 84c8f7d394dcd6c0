# scan chains stitched on the first placement
export ALU_SCAN_MAX_LENGTH = 800
export ALU_SCAN_CORE_CHAINS = 7
export ALU_SCAN_BUFFER = $(MIN_BUF_CELL_AND_PORTS)
export ALU_SCAN_FIRST_STAGE = *_sync/capture*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LUNDY_ALU_FLOW)/scan_stitch.tcl

export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The improvement pass after legalization stops on the regions (DPL-0400)
export ENABLE_DPO = 0
export PRE_DETAIL_PLACE_TCL = $(LUNDY_ALU_FLOW)/detail_place_pre.tcl

# Repeaters planned before legalization (place_repeaters.tcl): no signal
# stage longer than 100 um, and slew repaired to 25% under the limit on the
# fitted estimate. A 190 um decode net read 421 ps against 320 ps after
# routing in the seventh pass (runs/top-10-route.rst); at 100 um a stage's
# wire, which grows with the square of its length, has about a quarter of
# that net's delay and slew on any layer.
export ALU_MAX_WIRE_LENGTH = 100
export ALU_PLACE_SLEW_MARGIN = 25
