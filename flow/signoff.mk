# Every level from the committed files to GDS, then sign-off and the
# project's own checks. Each level is a make of its own, so that the top
# reads the views the tile has just written.
SIGNOFF_CORES ?= 8

.PHONY: signoff signoff-levels signoff-tile signoff-top signoff-checks

signoff:
	$(MAKE) tile-views
	$(MAKE) top-final
	$(MAKE) signoff-tile signoff-top
	$(MAKE) signoff-checks

signoff-tile:
	signoff run signoff/lundy_tile.toml -j $(SIGNOFF_CORES) --out build/signoff/lundy_tile

signoff-top:
	signoff run signoff/lundy_alu.toml -j $(SIGNOFF_CORES) --out build/signoff/lundy_alu

# The floorplan checks judge the routed databases here, while CI runs them on
# the placed ones.
signoff-checks: TILE_CHECK_STAGE = 6_final
signoff-checks: TOP_CHECK_STAGE = 6_final
signoff-checks: checks tile-check top-check check-flat
