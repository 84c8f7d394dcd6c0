FLOW_HOME ?= /opt/orfs/flow
NUM_CORES = 4

tile_flow := flow/lundy_tile
tile_work := $(CURDIR)/build/lundy_tile
tile_results := $(tile_work)/results/asap7/lundy_tile/base
tile_reports := $(tile_work)/reports/asap7/lundy_tile/base
tile_stamps := $(tile_work)/stamps

include $(tile_flow)/rtl.mk

# The platform sets DONT_USE_CELLS with '=', so the whole list goes on the command line.
# DFFHQx4 has no scan twin.
tile_dont_use = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

tile_orfs_with = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(tile_flow)/$(1) \
	WORK_HOME=$(tile_work) \
	NUM_CORES=$(2) \
	DONT_USE_CELLS='$(tile_dont_use)'

# The stages from the clock tree on read layout.mk, which adds their settings
# to config.mk, so that a change to them leaves the placed database standing.
# Detailed routing takes eight threads.
tile_orfs = $(call tile_orfs_with,config.mk,$(NUM_CORES))
tile_layout_orfs = $(call tile_orfs_with,layout.mk,$(NUM_CORES))
tile_route_orfs = $(call tile_orfs_with,layout.mk,$(TILE_ROUTE_CORES))
TILE_ROUTE_CORES = 8

tile_tools := $(shell yosys -V 2>&1; openroad -version 2>&1)
tile_settings = $(FLOW_HOME) $(NUM_CORES) $(tile_dont_use) $(tile_tools)

.PHONY: all tile tile-synth tile-floorplan tile-place tile-check tile-timing tile-clean FORCE
.PHONY: tile-cts tile-grt tile-route tile-final tile-views
all: tile

tile: tile-place tile-check tile-timing

tile-synth: $(tile_stamps)/synth.done
tile-floorplan: $(tile_stamps)/floorplan.done
tile-place: $(tile_stamps)/place.done
tile-cts: $(tile_stamps)/cts.done
tile-grt: $(tile_stamps)/grt.done
tile-route: $(tile_stamps)/route.done
tile-final: $(tile_stamps)/final.done
tile-views: $(tile_stamps)/views.done

# content stamps
# A stage's hash covers its own inputs and the hash of the stage before it. The
# file is rewritten only when the hash changes, so a fresh checkout with new dates
# reruns nothing.
define stage_hash
$(tile_stamps)/$(1).hash: $(if $(3),$(tile_stamps)/$(3).hash) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(tile_settings)'; $(if $(3),cat $(tile_stamps)/$(3).hash;) } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "lundy_tile $(1): inputs changed"; fi
endef

synth_inputs = $(addprefix rtl/,$(TILE_RTL)) \
	constraints/lundy_tile.sdc \
	$(tile_flow)/config.mk \
	$(tile_flow)/rtl.mk \
	$(tile_flow)/synth.mk

floorplan_inputs = $(tile_flow)/floorplan.mk \
	$(tile_flow)/outline.tcl \
	$(tile_flow)/pins.tcl \
	$(tile_flow)/scan_swap.tcl \
	$(tile_flow)/pdn.tcl \
	flow/scan.tcl

place_inputs = $(tile_flow)/place.mk \
	$(tile_flow)/port_registers.tcl \
	$(tile_flow)/supply_connect.tcl \
	$(tile_flow)/scan_stitch.tcl \
	flow/scan.tcl

$(eval $(call stage_hash,synth,$(synth_inputs),))
$(eval $(call stage_hash,floorplan,$(floorplan_inputs),synth))
$(eval $(call stage_hash,place,$(place_inputs),floorplan))

layout_inputs = $(tile_flow)/layout.mk \
	$(tile_flow)/report.tcl

cts_inputs = $(layout_inputs) \
	$(tile_flow)/cts.mk \
	$(tile_flow)/cts_wire.tcl \
	$(tile_flow)/cts_repair.tcl

grt_inputs = $(tile_flow)/route.mk \
	$(tile_flow)/grt_post.tcl

final_inputs = $(tile_flow)/final.mk \
	$(tile_flow)/final_report.tcl \
	$(leakage_inputs) \
	constraints/lundy_tile_func.sdc \
	constraints/lundy_tile_shift.sdc

leakage_inputs = flow/leakage_extract.tcl \
	flow/leakage.tcl \
	flow/leakage_apply.tcl \
	flow/leakage_check.tcl \
	flow/vt_recover.tcl \
	flow/icg_liberty.tcl \
	tools/vt_mix.tcl

views_inputs = $(tile_flow)/views.tcl \
	$(tile_flow)/abstract.tcl

$(eval $(call stage_hash,cts,$(cts_inputs),place))
$(eval $(call stage_hash,grt,$(grt_inputs),cts))
$(eval $(call stage_hash,route,$(tile_flow)/route.mk,grt))
$(eval $(call stage_hash,final,$(final_inputs),route))
$(eval $(call stage_hash,views,$(views_inputs),final))

# stages
$(tile_stamps)/synth.done: $(tile_stamps)/synth.hash
	$(tile_orfs) do-yosys-canonicalize
	$(tile_orfs) do-yosys
	$(tile_orfs) do-1_synth
	touch $@

$(tile_stamps)/floorplan.done: $(tile_stamps)/floorplan.hash $(tile_stamps)/synth.done
	$(tile_orfs) do-floorplan
	touch $@

$(tile_stamps)/place.done: $(tile_stamps)/place.hash $(tile_stamps)/floorplan.done
	$(tile_orfs) do-place
	touch $@

$(tile_stamps)/cts.done: $(tile_stamps)/cts.hash $(tile_stamps)/place.done
	$(tile_layout_orfs) do-cts
	touch $@

$(tile_stamps)/grt.done: $(tile_stamps)/grt.hash $(tile_stamps)/cts.done
	$(tile_layout_orfs) do-5_1_grt
	touch $@

$(tile_stamps)/route.done: $(tile_stamps)/route.hash $(tile_stamps)/grt.done
	$(tile_route_orfs) do-5_2_route
	touch $@

# Leakage recovery on the filled database: the cells on the tile's port
# paths and on their nets keep their threshold voltage, so that the views
# that the top is built on stay as they are.
$(tile_stamps)/final.done: $(tile_stamps)/final.hash $(tile_stamps)/route.done
	$(tile_layout_orfs) do-5_3_fillcell do-5_route do-5_route.sdc
	$(tile_layout_orfs) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	cp $(tile_results)/6_1_fill.odb $(tile_results)/6_1_fill_unrecovered.odb
	$(tile_layout_orfs) run RUN_SCRIPT=$(CURDIR)/flow/leakage_extract.tcl RUN_LOG_NAME_STEM=6_1_leakage_extract
	$(tile_layout_orfs) run RUN_SCRIPT=$(CURDIR)/flow/leakage.tcl RUN_LOG_NAME_STEM=6_1_leakage LEAKAGE_KEEP_INTERFACE=1
	$(tile_layout_orfs) run RUN_SCRIPT=$(CURDIR)/flow/leakage_apply.tcl RUN_LOG_NAME_STEM=6_1_leakage_apply
	$(foreach mode,func shift,$(tile_layout_orfs) run RUN_SCRIPT=$(CURDIR)/flow/leakage_check.tcl \
		RUN_LOG_NAME_STEM=6_1_leakage_check_$(mode) LEAKAGE_CHECK_MODE=$(mode) \
		LEAKAGE_CHECK_SDC=$(CURDIR)/constraints/lundy_tile_$(mode).sdc \
		CORNERS='slow typical fast' TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)' &&) true
	$(tile_layout_orfs) run RUN_SCRIPT=$(CURDIR)/tools/vt_mix.tcl RUN_LOG_NAME_STEM=6_1_vt_mix_unrecovered \
		VT_ODB=$(tile_results)/6_1_fill_unrecovered.odb VT_WORK=$(tile_work)/objects/vt VT_MAX_SLVT_PCT=100 VT_MIN_RVT_PCT=0
	$(tile_layout_orfs) run RUN_SCRIPT=$(CURDIR)/tools/vt_mix.tcl RUN_LOG_NAME_STEM=6_1_vt_mix_recovered \
		VT_ODB=$(tile_results)/6_1_fill.odb VT_WORK=$(tile_work)/objects/vt
	$(tile_layout_orfs) do-6_report
	$(tile_layout_orfs) do-gds
	touch $@

# views for the top
tile_views := $(tile_work)/views
tile_view_run = $(tile_layout_orfs) run TILE_VIEWS=$(tile_views)

$(tile_stamps)/views.done: $(tile_stamps)/views.hash $(tile_stamps)/final.done
	mkdir -p $(tile_views)
	$(foreach corner,SS TT FF,$(tile_view_run) RUN_SCRIPT=$(CURDIR)/$(tile_flow)/views.tcl \
		RUN_LOG_NAME_STEM=views_$(corner) TILE_VIEW_CORNER=$(corner) &&) true
	$(tile_view_run) RUN_SCRIPT=$(CURDIR)/$(tile_flow)/abstract.tcl RUN_LOG_NAME_STEM=views_lef
	cp $(tile_results)/6_final.v $(tile_views)/lundy_tile.v
	cp $(tile_results)/6_final.gds $(tile_views)/lundy_tile.gds
	touch $@

# checks and reports
# The floorplan check judges the placed tile, or the stage that
# TILE_CHECK_STAGE names (sign-off sets 6_final).
TILE_CHECK_STAGE ?= 3_place
tile-check: $(tile_stamps)/place.done
	$(tile_orfs) run RUN_SCRIPT=$(CURDIR)/tools/check_floorplan.tcl \
		RUN_LOG_NAME_STEM=$(firstword $(subst _, ,$(TILE_CHECK_STAGE)))_check_floorplan \
		CHECK_INPUT=$(tile_results)/$(TILE_CHECK_STAGE).odb

tile_modes = flow func shift
tile-timing: $(tile_stamps)/place.done
	$(foreach mode,$(tile_modes),$(tile_orfs) run RUN_SCRIPT=$(CURDIR)/$(tile_flow)/timing.tcl RUN_LOG_NAME_STEM=timing_$(mode) TILE_MODE=$(mode) &&) true

tile-clean:
	rm -rf $(tile_work)

FORCE:

-include flow/lundy_alu.mk
-include flow/ci.mk
-include flow/checks.mk
-include flow/pictures.mk
-include flow/signoff.mk
-include flow/flat.mk
-include flow/handoff.mk
