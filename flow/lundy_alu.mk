FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

alu_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
alu_flow := $(alu_root)/flow/lundy_alu
alu_work := $(alu_root)/build/lundy_alu
alu_results := $(alu_work)/results/asap7/lundy_alu/base
alu_reports := $(alu_work)/reports/asap7/lundy_alu/base
alu_stamps := $(alu_work)/stamps
alu_tile := $(alu_work)/tile

include $(alu_flow)/rtl.mk

# The platform sets DONT_USE_CELLS with '=', so the whole list goes on the command line.
# DFFHQx4 has no scan twin.
alu_dont_use = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

alu_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(alu_flow)/config.mk \
	WORK_HOME=$(alu_work) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(alu_dont_use)'

alu_tools := $(shell yosys -V 2>&1; openroad -version 2>&1)
alu_settings = $(FLOW_HOME) $(NUM_CORES) $(alu_dont_use) $(alu_tools)

# tile views
# The tile flow's abstract is used once it exists. Before that, views are
# written from the tile's placed database, and before that a stand-in of the
# planned outline is generated from the tile's ports.
alu_tile_results := $(alu_root)/build/lundy_tile/results/asap7/lundy_tile/base
# ALU_TILE_VIEWS=... on the command line takes the routed views of another tile run
ALU_TILE_VIEWS ?= $(alu_root)/build/lundy_tile/views
export ALU_TILE_VIEWS
alu_tile_lef := $(wildcard $(ALU_TILE_VIEWS)/lundy_tile.lef)
alu_tile_lib := $(wildcard $(ALU_TILE_VIEWS)/lundy_tile_ss.lib)
# TILE_ODB=... on the command line pins a snapshot of the placed tile
TILE_ODB ?= $(wildcard $(alu_tile_results)/3_place.odb)
alu_tile_placed := $(TILE_ODB)

ifneq ($(and $(alu_tile_lef),$(alu_tile_lib)),)
alu_tile_source = tile abstract
alu_tile_inputs = $(alu_tile_lef) $(alu_tile_lib)
define alu_tile_views
	cp $(alu_tile_lef) $(alu_tile)/lundy_tile.lef
	cp $(alu_tile_lib) $(alu_tile)/lundy_tile.lib
endef
else ifneq ($(alu_tile_placed),)
alu_tile_source = placed tile
alu_tile_inputs = $(alu_tile_placed) $(alu_flow)/tile_views.tcl
define alu_tile_views
	TILE_ODB=$(alu_tile_placed) TILE_VIEWS=$(alu_tile) FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -no_splash -exit -threads $(NUM_CORES) $(alu_flow)/tile_views.tcl \
		> $(alu_tile)/tile_views.log 2>&1
endef
else
alu_tile_source = placeholder
alu_tile_inputs = rtl/lundy_tile.sv $(alu_flow)/tile_placeholder.py
define alu_tile_views
	python3 $(alu_flow)/tile_placeholder.py --rtl rtl/lundy_tile.sv \
		--lef $(alu_tile)/lundy_tile.lef --lib $(alu_tile)/lundy_tile.lib
endef
endif

.PHONY: top top-tile-views top-synth top-floorplan top-place top-check top-timing top-clean
.PHONY: top-cts top-grt top-route top-eco top-final

top: top-place top-check top-timing

top-tile-views: $(alu_stamps)/tile.done
top-synth: $(alu_stamps)/synth.done
top-floorplan: $(alu_stamps)/floorplan.done
top-place: $(alu_stamps)/place.done

# content stamps, as for the tile: a stage's hash covers its own inputs and
# the hash of the stage before it, and changes only with them. Only contents
# count, so a snapshot of the same tile reruns nothing.
define alu_stage_hash
$(alu_stamps)/$(1).hash: $(if $(3),$(alu_stamps)/$(3).hash) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) | cut -d' ' -f1; echo '$(alu_settings) $(4)'; $(if $(3),cat $(alu_stamps)/$(3).hash;) } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "lundy_alu $(1): inputs changed"; fi
endef

alu_synth_inputs = $(addprefix rtl/,$(ALU_RTL)) \
	constraints/lundy_alu.sdc \
	$(alu_flow)/config.mk \
	$(alu_flow)/rtl.mk \
	$(alu_flow)/synth.mk \
	$(alu_flow)/synth_keep.tcl

alu_floorplan_inputs = $(alu_flow)/floorplan.mk \
	$(alu_flow)/geometry.tcl \
	$(alu_flow)/outline.tcl \
	$(alu_flow)/pins.tcl \
	$(alu_flow)/tiles.tcl \
	$(alu_flow)/pdn.tcl \
	$(alu_flow)/regions.tcl \
	$(alu_flow)/scan_swap.tcl \
	flow/scan.tcl

alu_place_inputs = $(alu_flow)/place.mk \
	$(alu_flow)/scan_stitch.tcl \
	$(alu_flow)/regions_release.tcl \
	$(alu_flow)/detail_place_pre.tcl \
	$(alu_flow)/place_repeaters.tcl \
	$(alu_flow)/wire_rc.tcl \
	flow/scan.tcl

$(eval $(call alu_stage_hash,tile,$(alu_tile_inputs),,$(alu_tile_source)))
$(eval $(call alu_stage_hash,synth,$(alu_synth_inputs),tile))
$(eval $(call alu_stage_hash,floorplan,$(alu_floorplan_inputs),synth))
$(eval $(call alu_stage_hash,place,$(alu_place_inputs),floorplan))

# stages
$(alu_stamps)/tile.done: $(alu_stamps)/tile.hash
	@echo "lundy_tile views for the top: $(alu_tile_source)"
	mkdir -p $(alu_tile)
	$(alu_tile_views)
	touch $@

$(alu_stamps)/synth.done: $(alu_stamps)/synth.hash $(alu_stamps)/tile.done
	$(alu_orfs) clean_synth
	$(alu_orfs) do-yosys-canonicalize
	$(alu_orfs) do-yosys
	$(alu_orfs) do-1_synth
	$(alu_orfs) do-synth-report
	touch $@

$(alu_stamps)/floorplan.done: $(alu_stamps)/floorplan.hash $(alu_stamps)/synth.done
	$(alu_orfs) do-floorplan
	touch $@

$(alu_stamps)/place.done: $(alu_stamps)/place.hash $(alu_stamps)/floorplan.done
	$(alu_orfs) do-place
	touch $@

# checks and reports
# The floorplan check judges the placed top, or the stage that
# TOP_CHECK_STAGE names (sign-off sets 6_final).
TOP_CHECK_STAGE ?= 3_place
top-check: $(alu_stamps)/place.done
	$(alu_orfs) run RUN_SCRIPT=$(alu_root)/tools/check_floorplan_top.tcl \
		RUN_LOG_NAME_STEM=$(firstword $(subst _, ,$(TOP_CHECK_STAGE)))_check_floorplan \
		CHECK_INPUT=$(alu_results)/$(TOP_CHECK_STAGE).odb

top-timing: $(alu_stamps)/place.done
	$(alu_orfs) run RUN_SCRIPT=$(alu_flow)/timing.tcl RUN_LOG_NAME_STEM=3_timing_flow ALU_MODE=flow
	$(alu_orfs) run RUN_SCRIPT=$(alu_flow)/timing.tcl RUN_LOG_NAME_STEM=3_timing_func ALU_MODE=func
	$(alu_orfs) run RUN_SCRIPT=$(alu_flow)/timing.tcl RUN_LOG_NAME_STEM=3_timing_shift ALU_MODE=shift

top-clean:
	rm -rf $(alu_work)

# layout stages
# From the clock tree on, the flow reads the routed tile's views at both
# corners and merges its GDS, through layout.mk. Hold repair there may use
# the kit's delay cells (HB*xp67), which the platform bars with every other
# cell below unit drive: the ports' hold checks count from a clock arrival of
# about 850 ps, so the 5% derates leave most inputs 60 to 150 ps short.
alu_layout_dont_use = *x1p*_ASAP7* A*xp*_ASAP7* F*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* \
	M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4*
alu_layout_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(alu_flow)/layout.mk \
	WORK_HOME=$(alu_work) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(alu_layout_dont_use)'

# detailed routing alone runs on more cores
alu_route_cores = 14
alu_route_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(alu_flow)/layout.mk \
	WORK_HOME=$(alu_work) \
	NUM_CORES=$(alu_route_cores) \
	DONT_USE_CELLS='$(alu_layout_dont_use)'

alu_tile_routed := $(ALU_TILE_VIEWS)
alu_cts_inputs = $(alu_flow)/layout.mk \
	$(alu_flow)/cts.mk \
	$(alu_flow)/wire_rc.tcl \
	$(alu_flow)/cts_wire.tcl \
	$(alu_flow)/cts_boundary.tcl \
	$(alu_flow)/cts_leaves.tcl \
	$(alu_flow)/cts_repair.tcl \
	$(alu_flow)/report.tcl \
	$(alu_tile_routed)/lundy_tile_ss.lib \
	$(alu_tile_routed)/lundy_tile_ff.lib

alu_grt_inputs = $(alu_flow)/route.mk \
	$(alu_flow)/grt_pre.tcl \
	$(alu_flow)/grt_post.tcl \
	$(alu_root)/flow/vt_recover.tcl

alu_final_inputs = $(alu_flow)/final.mk \
	$(alu_flow)/final_rc.tcl \
	$(alu_flow)/final_report.tcl \
	$(alu_tile_routed)/lundy_tile.gds \
	$(alu_tile_routed)/lundy_tile_tt.lib \
	$(addprefix $(alu_root)/,$(leakage_inputs)) \
	$(alu_root)/constraints/lundy_alu_func.sdc \
	$(alu_root)/constraints/lundy_alu_shift.sdc

$(eval $(call alu_stage_hash,cts,$(alu_cts_inputs),place,$(alu_layout_dont_use)))
$(eval $(call alu_stage_hash,grt,$(alu_grt_inputs),cts))
# Port-register groups more than 20 ps early get slower clock cells, as long
# as their clock pins stay under 55 ps of slew at TT, where sign-off's limit
# is 60 ps; clock pins over 55 ps at TT get a faster driver first. Judged at
# SS against 70 ps, the ninth pass ended with 4 clock pins over 60 ps at TT
# (worst 63.5 ps): wire slew barely falls from SS to TT.
alu_eco_clock_tolerance = 20
alu_eco_clock_slew = 55
alu_eco_settings = ALU_ECO_CLOCK_TOLERANCE=$(alu_eco_clock_tolerance) ALU_ECO_CLOCK_SLEW=$(alu_eco_clock_slew)
alu_eco_inputs = $(alu_flow)/eco_extract.tcl $(alu_flow)/eco_clock.tcl $(alu_flow)/cts_boundary.tcl \
	$(alu_flow)/eco.tcl $(alu_flow)/eco_apply.tcl

# The route stage ends with the ECO in the router's session
# (route_eco.tcl). Hold is repaired there to 14 ps at FF (below): the sign-off hold
# of the fifth pass read within 0.1 ps of this extraction, but the route
# after the ECO moves the endpoints whose nets it routes again, and in the
# seventh pass three constant-store endpoints went from over 3 ps to
# -11.4 ps (runs/top-10-route.rst), of which the eco stage's swaps took back
# 8.3 ps. Clock
# leaves with a sink over 50 ps of slew get a buffer for every 30 um: the
# five leaves over the limit of 60 ps in the fifth pass spanned 62 to 115 um,
# and their slews read the same at SS and TT.
# Setup is repaired to 5 ps over 0 at SS, with repeaters on stages over
# 60 um: the fifth pass's two misses were ld_valid's stages across the
# north strip, wire delay of up to 119 ps a stage at little slew, 34.6 ps
# short on this extraction after the swaps (-19.1 ps at sign-off). Nets
# still over the slew limit get a repeater halfway to their far loads where
# those are over 60 um away (38 pins at SS in the fifth pass, long nets
# across the north strip).
# The session repairs hold at FF to 14 ps: in the ninth pass five scan-shift
# endpoints that it had taken over 8 ps ended at -6.0 ps after the route that
# follows (a move of 14 ps; the seventh pass's moved by up to 14.4 ps).
# A clock leaf's split may take the worst hold slack down to -25 ps, which
# the delay cells that follow mend (an HB2xp67 took the seventh pass's
# worst, -13.3 ps at FF, to +11.2 ps; an HB4xp67 adds about 116 ps at SS):
# in the eighth pass two leaves of 111 and 115 ps stayed unsplit because
# the worst hold slack could not fall below the -2.9 ps it started from.
# The slew repair aims at 25% under the Liberty limit of 320 ps: the route
# after the ECO routes every net again, and in the sixth pass the nets
# mended to just under 320 ps on the first route's extraction read up to
# 381 ps on the new route (runs/top-09-route.rst: three broadcast decode
# nets of 150 to 190 um and one 20-load constant-store net of 123 um).
alu_route_eco_settings = POST_DETAIL_ROUTE_TCL=$(alu_flow)/route_eco.tcl $(alu_eco_settings) \
	ECO_ROUTE_HOLD_MARGIN=14 ECO_ROUTE_SETUP_MARGIN=0 ECO_ROUTE_CLOCK_SPAN=30 ECO_ROUTE_CLOCK_SLEW=50 ECO_ROUTE_CLOCK_HOLD_FLOOR=-25 \
	ECO_ROUTE_SETUP_GUARD=5 ECO_ROUTE_SETUP_ROUNDS=8 ECO_ROUTE_REPEATER_REACH=60 \
	ECO_ROUTE_REPEATER_CELLS='BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL' \
	ECO_ROUTE_SLEW_LIMIT=320 ECO_ROUTE_SLEW_MARGIN=25
alu_route_inputs = $(alu_flow)/route.mk $(alu_flow)/route_eco.tcl $(alu_root)/flow/eco_route.tcl $(alu_eco_inputs)
# the settings name the ECO script by its path in the checkout, which the
# hash leaves out, so that a checkout elsewhere reruns nothing
$(eval $(call alu_stage_hash,route,$(alu_route_inputs),grt,$(alu_route_cores) $(subst $(alu_root)/,,$(alu_route_eco_settings))))
# After the hold and setup swaps, drivers of nets over their slew limit on
# the stage's extraction get a lower threshold voltage (eco_slew.tcl): the
# route after the in-session ECO routes every net again, and the sixth pass
# ended with four nets 0.1 to 19% over the limit (runs/top-09-route.rst).
alu_eco_stage_inputs = $(alu_eco_inputs) $(alu_flow)/eco_slew.tcl
$(eval $(call alu_stage_hash,eco,$(alu_eco_stage_inputs),route,$(alu_eco_settings)))
alu_leakage_checks = LEAKAGE_RVT_CHECKS=36 LEAKAGE_LVT_CHECKS=14
$(eval $(call alu_stage_hash,final,$(alu_final_inputs),eco,$(alu_leakage_checks)))

top-cts: $(alu_stamps)/cts.done
top-grt: $(alu_stamps)/grt.done
top-route: $(alu_stamps)/route.done
top-eco: $(alu_stamps)/eco.done
top-final: $(alu_stamps)/final.done

$(alu_stamps)/cts.done: $(alu_stamps)/cts.hash $(alu_stamps)/place.done
	$(alu_layout_orfs) do-cts
	touch $@

$(alu_stamps)/grt.done: $(alu_stamps)/grt.hash $(alu_stamps)/cts.done
	$(alu_layout_orfs) do-5_1_grt
	touch $@

$(alu_stamps)/route.done: $(alu_stamps)/route.hash $(alu_stamps)/grt.done
	$(alu_route_orfs) do-5_2_route $(alu_route_eco_settings)
	cp $(alu_results)/5_2_route.odb $(alu_results)/5_2_route_drt.odb
	touch $@

# post-route ECO: the port registers' clock (eco_clock.tcl), then hold and
# setup (eco.tcl), both by threshold-voltage swaps on the detailed router's
# 5_2_route_drt.odb; eco_apply.tcl applies them to that database in a
# session without extraction and writes 5_2_route.odb for the final stage
$(alu_stamps)/eco.done: $(alu_stamps)/eco.hash $(alu_stamps)/route.done
	$(alu_layout_orfs) run RUN_SCRIPT=$(alu_flow)/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_eco_extract \
		ECO_DB=5_2_route_drt.odb ECO_SPEF=5_2_route_drt.spef
	$(alu_layout_orfs) run RUN_SCRIPT=$(alu_flow)/eco_clock.tcl RUN_LOG_NAME_STEM=5_2_eco_clock $(alu_eco_settings)
	$(alu_layout_orfs) run RUN_SCRIPT=$(alu_flow)/eco.tcl RUN_LOG_NAME_STEM=5_2_eco
	$(alu_layout_orfs) run RUN_SCRIPT=$(alu_flow)/eco_slew.tcl RUN_LOG_NAME_STEM=5_2_eco_slew
	$(alu_layout_orfs) run RUN_SCRIPT=$(alu_flow)/eco_apply.tcl RUN_LOG_NAME_STEM=5_2_eco_apply
	touch $@

# leakage recovery on the filled database, as at the tile but with every
# cell free to move
$(alu_stamps)/final.done: $(alu_stamps)/final.hash $(alu_stamps)/eco.done
	$(alu_layout_orfs) do-5_3_fillcell do-5_route do-5_route.sdc
	$(alu_layout_orfs) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	cp $(alu_results)/6_1_fill.odb $(alu_results)/6_1_fill_unrecovered.odb
	$(alu_layout_orfs) run RUN_SCRIPT=$(alu_root)/flow/leakage_extract.tcl RUN_LOG_NAME_STEM=6_1_leakage_extract
	$(alu_layout_orfs) run RUN_SCRIPT=$(alu_root)/flow/leakage.tcl RUN_LOG_NAME_STEM=6_1_leakage $(alu_leakage_checks)
	$(alu_layout_orfs) run RUN_SCRIPT=$(alu_root)/flow/leakage_apply.tcl RUN_LOG_NAME_STEM=6_1_leakage_apply
	$(foreach mode,func shift,$(alu_layout_orfs) run RUN_SCRIPT=$(alu_root)/flow/leakage_check.tcl \
		RUN_LOG_NAME_STEM=6_1_leakage_check_$(mode) LEAKAGE_CHECK_MODE=$(mode) \
		LEAKAGE_CHECK_SDC=$(alu_root)/constraints/lundy_alu_$(mode).sdc CORNERS='slow typical fast' \
		TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ALU_TILE_VIEWS_DIR)/lundy_tile_tt.lib' &&) true
	$(alu_layout_orfs) run RUN_SCRIPT=$(alu_root)/tools/vt_mix.tcl RUN_LOG_NAME_STEM=6_1_vt_mix_unrecovered \
		VT_ODB=$(alu_results)/6_1_fill_unrecovered.odb VT_WORK=$(alu_work)/objects/vt VT_MAX_SLVT_PCT=100 VT_MIN_RVT_PCT=0
	$(alu_layout_orfs) run RUN_SCRIPT=$(alu_root)/tools/vt_mix.tcl RUN_LOG_NAME_STEM=6_1_vt_mix_recovered \
		VT_ODB=$(alu_results)/6_1_fill.odb VT_WORK=$(alu_work)/objects/vt
	$(alu_layout_orfs) do-6_report
	$(alu_layout_orfs) do-gds
	touch $@

FORCE:
