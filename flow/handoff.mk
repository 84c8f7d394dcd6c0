FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

# Signed-off levels and sign-off's parasitics. The SPEF is read onto the
# flow's database, because on sign-off's own export, whose net names have
# their slashes unescaped, the SPEF's clock nets are not found.
HANDOFF_TOP_RESULTS ?= build/lundy_alu/results/asap7/lundy_alu/base
HANDOFF_TILE_RESULTS ?= build/lundy_tile/results/asap7/lundy_tile/base
HANDOFF_TILE_VIEWS ?= build/lundy_tile/views
HANDOFF_TOP_SIGNOFF ?= build/signoff/lundy_alu
HANDOFF_TILE_SIGNOFF ?= build/signoff/lundy_tile
HANDOFF_TOP_PARASITICS ?= $(HANDOFF_TOP_SIGNOFF)/parasitics
HANDOFF_TILE_PARASITICS ?= $(HANDOFF_TILE_SIGNOFF)/parasitics
HANDOFF_VT_REPORT ?= doc/vt_report.rst

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_CORES ?= 4
HANDOFF_TILES = 16

handoff_top := $(HANDOFF_DIR)/lundy_alu
handoff_tile := $(HANDOFF_DIR)/lundy_tile
handoff_corners := SS TT FF
handoff_lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
handoff_modes := func shift
handoff_tech_lef := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
handoff_tile_gds := $(HANDOFF_TILE_RESULTS)/6_final.gds

# each level as check-views reads it
handoff_levels := lundy_alu lundy_tile
handoff_results.lundy_alu = $(HANDOFF_TOP_RESULTS)
handoff_results.lundy_tile = $(HANDOFF_TILE_RESULTS)
handoff_parasitics.lundy_alu = $(HANDOFF_TOP_PARASITICS)
handoff_parasitics.lundy_tile = $(HANDOFF_TILE_PARASITICS)
handoff_config.lundy_alu = flow/lundy_alu/config.mk
handoff_config.lundy_tile = flow/lundy_tile/config.mk
handoff_constraints.lundy_alu = constraints/lundy_alu.sdc
handoff_constraints.lundy_tile = constraints/lundy_tile.sdc
handoff_netlist.lundy_alu = $(handoff_top)/lundy_alu.v
handoff_netlist.lundy_tile = $(HANDOFF_TILE_RESULTS)/6_final.v
handoff_macro_lib.lundy_alu = $(HANDOFF_TILE_VIEWS)/lundy_tile_$(1).lib
handoff_macro_lib.lundy_tile =
handoff_views.lundy_alu = $(handoff_top)
handoff_views.lundy_tile = $(handoff_tile)

# The platform's library lists come from the flow's own make, which runs
# each script with them in its environment.
handoff_run = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(handoff_config.$(1)) \
	WORK_HOME=$(abspath $(HANDOFF_WORK))/orfs \
	NUM_CORES=$(HANDOFF_CORES) \
	run

# text checks, also run on bad input by check-views-cases
handoff_check_sdc = ! grep -nE '^[[:space:]]*source([[:space:]]|$$)' $(1) || { echo "FAIL: $(1) sources a file"; exit 1; }
handoff_check_vt = test -f $(1) || { echo "FAIL: no Vt report $(1)"; exit 1; }; \
	for level in tile top; do grep -qx "   \* - $$level" $(1) || { echo "FAIL: $(1) has no $$level figures"; exit 1; }; done

# top views
define handoff_corner
$(handoff_top)/lundy_alu_$(2).lib: $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP_PARASITICS)/$(1).spef \
		$(call handoff_macro_lib.lundy_alu,$(2)) constraints/lundy_alu.sdc flow/handoff/liberty.tcl tools/clock_latency.tcl
	mkdir -p $$(@D)
	$(call handoff_run,lundy_alu) RUN_SCRIPT=$(CURDIR)/flow/handoff/liberty.tcl RUN_LOG_NAME_STEM=liberty_$(2) \
		HANDOFF_DESIGN=lundy_alu HANDOFF_CORNER=$(1) \
		HANDOFF_ODB=$(abspath $(HANDOFF_TOP_RESULTS)/6_final.odb) \
		HANDOFF_SPEF=$(abspath $(HANDOFF_TOP_PARASITICS)/$(1).spef) \
		HANDOFF_MACRO_LIBS=$(abspath $(call handoff_macro_lib.lundy_alu,$(2))) \
		HANDOFF_CONSTRAINTS=$(CURDIR)/constraints/lundy_alu.sdc HANDOFF_LIB=$$(abspath $$@).new
	mv $$@.new $$@

$(handoff_top)/lundy_alu_$(2).spef: $(HANDOFF_TOP_PARASITICS)/$(1).spef
	grep -q '^\*DESIGN "lundy_alu"$$$$' $$<
	mkdir -p $$(@D) && cp $$< $$@

$(handoff_top)/lundy_tile_$(2).spef: $(HANDOFF_TILE_PARASITICS)/$(1).spef
	grep -q '^\*DESIGN "lundy_tile"$$$$' $$<
	mkdir -p $$(@D) && cp $$< $$@

$(handoff_tile)/lundy_tile_$(2).lib: $(HANDOFF_TILE_VIEWS)/lundy_tile_$(2).lib
	mkdir -p $$(@D) && cp $$< $$@
endef
$(foreach corner,$(handoff_corners),$(eval $(call handoff_corner,$(corner),$(call handoff_lower,$(corner)))))

$(handoff_top)/lundy_alu.lef: $(HANDOFF_TOP_RESULTS)/6_final.odb flow/handoff/abstract.tcl
	mkdir -p $(@D)
	$(call handoff_run,lundy_alu) RUN_SCRIPT=$(CURDIR)/flow/handoff/abstract.tcl RUN_LOG_NAME_STEM=abstract \
		HANDOFF_ODB=$(abspath $<) HANDOFF_LEF=$(abspath $@).new
	mv $@.new $@

# The top's netlist is followed by the tile's, so that it stands alone.
$(handoff_top)/lundy_alu.v: $(HANDOFF_TOP_RESULTS)/6_final.v $(HANDOFF_TILE_RESULTS)/6_final.v
	test $$(grep -c '^ *lundy_tile ' $<) -eq $(HANDOFF_TILES)
	test $$(grep -c '^module lundy_tile ' $(word 2,$^)) -eq 1
	! grep -q '^module lundy_tile ' $<
	mkdir -p $(@D)
	cat $^ > $@.new
	mv $@.new $@

# Each mode's SDC is written out by the timer after the project's SDC is
# read with the clock tree built, so that it sources nothing and every
# budget stands as a number. It is then read into fresh sessions, once on
# the hand-off netlist and once on the routed database, where its worst
# slacks must equal the project's SDC's.
handoff_corner_vars = $(foreach corner,$(handoff_corners), \
	$(1)_SPEF_$(corner)=$(abspath $(HANDOFF_TOP_PARASITICS)/$(corner).spef) \
	$(1)_MACRO_LIBS_$(corner)=$(abspath $(call handoff_macro_lib.lundy_alu,$(call handoff_lower,$(corner)))))
$(handoff_top)/lundy_alu_%.sdc: constraints/lundy_alu_%.sdc constraints/lundy_alu.sdc $(HANDOFF_TOP_RESULTS)/6_final.odb \
		$(foreach corner,$(handoff_corners),$(HANDOFF_TOP_PARASITICS)/$(corner).spef \
			$(call handoff_macro_lib.lundy_alu,$(call handoff_lower,$(corner)))) \
		$(handoff_top)/lundy_alu.v $(HANDOFF_TILE_VIEWS)/lundy_tile.lef flow/handoff/sdc.tcl tools/check_views.tcl
	mkdir -p $(@D)
	mkdir -p $(HANDOFF_WORK)/lundy_alu
	$(call handoff_run,lundy_alu) RUN_SCRIPT=$(CURDIR)/flow/handoff/sdc.tcl RUN_LOG_NAME_STEM=sdc_$* \
		HANDOFF_ODB=$(abspath $(HANDOFF_TOP_RESULTS)/6_final.odb) $(call handoff_corner_vars,HANDOFF) \
		HANDOFF_MODE_SDC=$(abspath $<) HANDOFF_SDC=$(abspath $@).new \
		HANDOFF_SLACKS=$(abspath $(HANDOFF_WORK))/lundy_alu/slacks_$*.txt
	$(call handoff_check_sdc,$@.new)
	$(call handoff_run,lundy_alu) RUN_SCRIPT=$(CURDIR)/tools/check_views.tcl RUN_LOG_NAME_STEM=sdc_$*_read \
		VIEWS_STEP=sdc VIEWS_DESIGN=lundy_alu VIEWS_NETLIST=$(abspath $(handoff_top)/lundy_alu.v) \
		VIEWS_MACRO_LIBS=$(abspath $(call handoff_macro_lib.lundy_alu,ss)) \
		VIEWS_MACRO_LEFS=$(abspath $(HANDOFF_TILE_VIEWS)/lundy_tile.lef) VIEWS_SDC=$(abspath $@).new
	$(call handoff_run,lundy_alu) RUN_SCRIPT=$(CURDIR)/tools/check_views.tcl RUN_LOG_NAME_STEM=sdc_$*_slack \
		VIEWS_STEP=slack VIEWS_DESIGN=lundy_alu VIEWS_ODB=$(abspath $(HANDOFF_TOP_RESULTS)/6_final.odb) $(call handoff_corner_vars,VIEWS) \
		VIEWS_SDC=$(abspath $@).new VIEWS_SLACKS=$(abspath $(HANDOFF_WORK))/lundy_alu/slacks_$*.txt
	mv $@.new $@

# The merged GDS must hold the tile's own layout at every placement.
$(handoff_top)/lundy_alu.gds: $(HANDOFF_TOP_RESULTS)/6_final.gds $(handoff_tile_gds) flow/handoff/gds.py
	$(PYTHON_EXE) flow/handoff/gds.py --gds $< --tile-gds $(handoff_tile_gds) --tiles $(HANDOFF_TILES)
	mkdir -p $(@D) && cp $< $@

# tile views
$(handoff_tile)/lundy_tile.lef: $(HANDOFF_TILE_VIEWS)/lundy_tile.lef
	mkdir -p $(@D) && cp $< $@

$(handoff_tile)/lundy_tile.gds: $(handoff_tile_gds)
	mkdir -p $(@D) && cp $< $@

# The Vt report is generated by tools/vt_report.py, and the hand-off is not
# complete without the figures of both levels.
$(HANDOFF_DIR)/doc/vt_report.rst: FORCE
	$(call handoff_check_vt,$(HANDOFF_VT_REPORT))
	mkdir -p $(@D)
	cmp -s $(HANDOFF_VT_REPORT) $@ || cp $(HANDOFF_VT_REPORT) $@

# manifest entries, FILE=RUN:SOURCE
handoff_entries := \
	lundy_alu/lundy_alu.gds=lundy_alu:$(HANDOFF_TOP_RESULTS)/6_final.gds \
	lundy_alu/lundy_alu.lef=lundy_alu:$(HANDOFF_TOP_RESULTS)/6_final.odb \
	lundy_alu/lundy_alu.v=lundy_alu:$(HANDOFF_TOP_RESULTS)/6_final.v \
	$(foreach mode,$(handoff_modes),lundy_alu/lundy_alu_$(mode).sdc=lundy_alu:constraints/lundy_alu_$(mode).sdc) \
	$(foreach corner,$(handoff_corners), \
		lundy_alu/lundy_alu_$(call handoff_lower,$(corner)).lib=lundy_alu:$(HANDOFF_TOP_RESULTS)/6_final.odb \
		lundy_alu/lundy_alu_$(call handoff_lower,$(corner)).spef=lundy_alu:$(HANDOFF_TOP_PARASITICS)/$(corner).spef \
		lundy_alu/lundy_tile_$(call handoff_lower,$(corner)).spef=lundy_tile:$(HANDOFF_TILE_PARASITICS)/$(corner).spef \
		lundy_tile/lundy_tile_$(call handoff_lower,$(corner)).lib=lundy_tile:$(HANDOFF_TILE_VIEWS)/lundy_tile_$(call handoff_lower,$(corner)).lib) \
	lundy_tile/lundy_tile.lef=lundy_tile:$(HANDOFF_TILE_VIEWS)/lundy_tile.lef \
	lundy_tile/lundy_tile.gds=lundy_tile:$(handoff_tile_gds) \
	doc/vt_report.rst=-:$(HANDOFF_VT_REPORT)
handoff_files := $(addprefix $(HANDOFF_DIR)/,$(foreach entry,$(handoff_entries),$(firstword $(subst =, ,$(entry)))))
handoff_runs := lundy_alu=$(HANDOFF_TOP_RESULTS)/6_final.odb=$(HANDOFF_TOP_SIGNOFF)/report.json \
	lundy_tile=$(HANDOFF_TILE_RESULTS)/6_final.odb=$(HANDOFF_TILE_SIGNOFF)/report.json

.PHONY: handoff check-views check-views-cases $(addprefix check-views-,$(handoff_levels))

# Every flow session takes HANDOFF_CORES threads, so they run one at a time.
.NOTPARALLEL: handoff check-views check-views-cases $(addprefix check-views-,$(handoff_levels))

handoff: $(handoff_files) check-views
	$(PYTHON_EXE) flow/handoff/manifest.py --dir $(HANDOFF_DIR) \
		$(addprefix --run ,$(handoff_runs)) $(addprefix --entry ,$(handoff_entries))

# view read-back
# References are taken on each level's routed database with sign-off's
# parasitics, one corner a session. The views are then read in a fresh
# session, the macro is placed alone in a die of its own and its ports timed.
define handoff_level
$(HANDOFF_WORK)/$(1)/reference_$(3).txt: $(handoff_results.$(1))/6_final.odb $(handoff_parasitics.$(1))/$(2).spef \
		$(call handoff_macro_lib.$(1),$(3)) $(handoff_constraints.$(1)) tools/check_views.tcl
	mkdir -p $$(@D)
	$(call handoff_run,$(1)) RUN_SCRIPT=$(CURDIR)/tools/check_views.tcl RUN_LOG_NAME_STEM=reference_$(1)_$(3) \
		VIEWS_STEP=reference VIEWS_DESIGN=$(1) VIEWS_CORNER=$(2) \
		VIEWS_ODB=$(abspath $(handoff_results.$(1))/6_final.odb) \
		VIEWS_SPEF=$(abspath $(handoff_parasitics.$(1))/$(2).spef) \
		VIEWS_MACRO_LIBS=$(abspath $(call handoff_macro_lib.$(1),$(3))) \
		VIEWS_SDC=$(CURDIR)/$(handoff_constraints.$(1)) VIEWS_REFERENCE=$$(abspath $$@).new
	mv $$@.new $$@
endef
$(foreach level,$(handoff_levels),$(foreach corner,$(handoff_corners), \
	$(eval $(call handoff_level,$(level),$(corner),$(call handoff_lower,$(corner))))))

handoff_references = $(foreach corner,$(handoff_corners),$(HANDOFF_WORK)/$(1)/reference_$(call handoff_lower,$(corner)).txt)
handoff_level_views = $(handoff_views.$(1))/$(1).lef $(handoff_netlist.$(1)) \
	$(foreach corner,$(handoff_corners),$(handoff_views.$(1))/$(1)_$(call handoff_lower,$(corner)).lib)
check_views = VIEWS_STEP=views VIEWS_DESIGN=$(1) VIEWS_DIR=$(abspath $(2)) VIEWS_NETLIST=$(abspath $(handoff_netlist.$(1))) \
	VIEWS_WORK=$(abspath $(HANDOFF_WORK))/check/$(notdir $(2)) VIEWS_REFERENCES=$(abspath $(HANDOFF_WORK))/$(1) \
	VIEWS_TECH_LEF=$(handoff_tech_lef) \
	timeout 1800 openroad -no_init -no_splash -exit -threads $(HANDOFF_CORES) tools/check_views.tcl

check-views: $(addprefix check-views-,$(handoff_levels))

define handoff_check_level
check-views-$(1): $(call handoff_level_views,$(1)) $(call handoff_references,$(1))
	$(call check_views,$(1),$(handoff_views.$(1)))
endef
$(foreach level,$(handoff_levels),$(eval $(call handoff_check_level,$(level))))

# Each case must fail as named. The views of one level are copied with one
# fault each; HANDOFF_CASE_LEVEL=lundy_tile runs them on the tile alone.
HANDOFF_CASE_LEVEL ?= lundy_alu
handoff_case_pin.lundy_alu = iss_bundle[10]
handoff_case_pin.lundy_tile = bc_const[10]
handoff_case_supply.lundy_alu = M9 M8
handoff_case_supply.lundy_tile = M5 M4
handoff_level := $(HANDOFF_CASE_LEVEL)
handoff_pin := $(handoff_case_pin.$(handoff_level))
handoff_supply := $(handoff_case_supply.$(handoff_level))
handoff_cases := $(HANDOFF_WORK)/cases/$(handoff_level)
handoff_case_copy = rm -rf $(handoff_cases)/$(1) && mkdir -p $(handoff_cases)/$(1) && \
	cp $(filter %.lef %.lib,$(call handoff_level_views,$(handoff_level))) $(handoff_cases)/$(1)/
handoff_case_fails = ($(1)) > $(handoff_cases)/$(2).log 2>&1; test $$? -eq 1 && grep -q '$(3)' $(handoff_cases)/$(2).log
handoff_case_views = $(call check_views,$(handoff_level),$(handoff_cases)/$(1))
handoff_case_lef = $(handoff_cases)/$(1)/$(handoff_level).lef
handoff_case_lib = $(handoff_cases)/$(1)/$(handoff_level)_$(2).lib

check-views-cases: $(call handoff_level_views,$(handoff_level)) $(call handoff_references,$(handoff_level)) \
		$(if $(filter lundy_alu,$(handoff_level)),$(handoff_top)/lundy_alu.gds) $(handoff_tile)/lundy_tile.gds
	mkdir -p $(handoff_cases)
	$(call handoff_case_copy,pin)
	$(PYTHON_EXE) -c 'import re, sys; p = sys.argv[1]; t = open(p).read(); n = re.escape(sys.argv[2]); \
		u = re.sub(r"\n  PIN " + n + r"\n.*?\n  END " + n + r"\n", "\n", t, count=1, flags=re.S); \
		assert u != t; open(p, "w").write(u)' $(call handoff_case_lef,pin) '$(handoff_pin)'
	$(call handoff_case_fails,$(call handoff_case_views,pin),pin,missing LEF pin $(subst [,\[,$(handoff_pin)))
	$(call handoff_case_copy,arc)
	$(PYTHON_EXE) -c 'import re, sys; p = sys.argv[1]; t = open(p).read(); n = re.escape(sys.argv[2]); \
		m = re.search(r"pin\(\"" + n + r"\"\) \{.*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(\"([-0-9.]+)", t, re.S); \
		assert m and "pin(" not in t[m.start() + 4:m.start(1)]; \
		open(p, "w").write(t[:m.start(1)] + "%.5f" % (float(m.group(1)) * 1.05) + t[m.end(1):])' \
		$(call handoff_case_lib,arc,ss) '$(handoff_pin)'
	$(call handoff_case_fails,$(call handoff_case_views,arc),arc,SS setup $(subst [,\[,$(handoff_pin)) clk rise rise: view)
	$(call handoff_case_copy,tree)
	$(PYTHON_EXE) -c 'import re, sys; p = sys.argv[1]; t = open(p).read(); \
		m = re.search(r"pin\(\"clk\"\) \{.*?timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(\"([-0-9.]+)", t, re.S); \
		assert m and "    pin(" not in t[m.start() + 4:m.start(1)]; \
		open(p, "w").write(t[:m.start(1)] + "%.5f" % (float(m.group(1)) * 0.9) + t[m.end(1):])' \
		$(call handoff_case_lib,tree,ff)
	$(call handoff_case_fails,$(call handoff_case_views,tree),tree,FF tree clk rise max: view)
	$(call handoff_case_copy,power)
	$(PYTHON_EXE) -c 'import re, sys; p, was, moved = sys.argv[1:]; t = open(p).read(); \
		u = re.sub(r"(  PIN VDD\n.*?LAYER )" + was + " ;", lambda m: m.group(1) + moved + " ;", t, count=1, flags=re.S); \
		assert u != t; open(p, "w").write(u)' $(call handoff_case_lef,power) $(handoff_supply)
	$(call handoff_case_fails,$(call handoff_case_views,power),power,LEF power pin VDD on $(lastword $(handoff_supply)))
	$(call handoff_case_copy,unpowered)
	$(PYTHON_EXE) -c 'import re, sys; p = sys.argv[1]; t = open(p).read(); \
		u = re.sub(r"^  PIN (VDD|VSS)\n.*?^  END \1\n", "", t, flags=re.S | re.M); \
		assert u != t; open(p, "w").write(u)' $(call handoff_case_lef,unpowered)
	$(call handoff_case_fails,$(call handoff_case_views,unpowered),unpowered,LEF has no POWER pin)
	grep -q 'LEF has no GROUND pin' $(handoff_cases)/unpowered.log
	$(call handoff_case_copy,missing)
	rm $(call handoff_case_lib,missing,ff)
	$(call handoff_case_fails,$(call handoff_case_views,missing),missing,missing file .*$(handoff_level)_ff.lib)
	$(call handoff_case_fails,$(call handoff_check_sdc,constraints/lundy_alu_func.sdc),sdc,sources a file)
	$(call handoff_case_fails,$(call handoff_check_vt,$(handoff_cases)/vt_report.rst),vt,no Vt report)
	printf '   * - tile\n' > $(handoff_cases)/vt_pending.rst
	$(call handoff_case_fails,$(call handoff_check_vt,$(handoff_cases)/vt_pending.rst),vt_pending,has no top figures)
ifeq ($(HANDOFF_CASE_LEVEL),lundy_alu)
	$(PYTHON_EXE) -c 'import sys, klayout.db as k; l = k.Layout(); l.read(sys.argv[1]); l.cell("lundy_tile").clear(); l.write(sys.argv[2])' \
		$(handoff_top)/lundy_alu.gds $(handoff_cases)/empty_tile.gds
	$(call handoff_case_fails,$(PYTHON_EXE) flow/handoff/gds.py --gds $(handoff_cases)/empty_tile.gds \
		--tile-gds $(handoff_tile)/lundy_tile.gds --tiles $(HANDOFF_TILES),gds,does not hold the tile layout)
endif
	rm -rf $(handoff_cases)/stray && mkdir -p $(handoff_cases)/stray/lundy_tile
	cp $(handoff_tile)/lundy_tile.gds $(handoff_cases)/stray/lundy_tile/
	touch $(handoff_cases)/stray/notes.txt
	$(call handoff_case_fails,$(PYTHON_EXE) flow/handoff/manifest.py --dir $(handoff_cases)/stray \
		--run lundy_tile=$(HANDOFF_TILE_RESULTS)/6_final.odb=$(HANDOFF_TILE_SIGNOFF)/report.json \
		--entry lundy_tile/lundy_tile.gds=lundy_tile:$(handoff_tile_gds),stray,notes.txt: not named)
	rm $(handoff_cases)/stray/notes.txt
	echo '{"verdict": "PASS", "inputs": {}}' > $(handoff_cases)/stale_report.json
	$(call handoff_case_fails,$(PYTHON_EXE) flow/handoff/manifest.py --dir $(handoff_cases)/stray \
		--run lundy_tile=$(HANDOFF_TILE_RESULTS)/6_final.odb=$(handoff_cases)/stale_report.json \
		--entry lundy_tile/lundy_tile.gds=lundy_tile:$(handoff_tile_gds),stale,stale_report.json does not cover)
	@echo "check-views-cases: every case on $(handoff_level) failed as named"
