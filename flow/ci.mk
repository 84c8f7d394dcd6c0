# checks that CI runs on every landing

tile_sdc_modes = $(CURDIR)/constraints/lundy_tile_func.sdc $(CURDIR)/constraints/lundy_tile_shift.sdc
tile_check_log = $(tile_work)/logs/asap7/lundy_tile/base/placed_checks.log

.PHONY: ci ci-tile-function ci-top-function ci-tile-flow ci-early ci-tools tile-placed-checks

# constraints that match nothing are only warnings in the timer, so the log is read too
tile-placed-checks: $(tile_stamps)/place.done
	$(tile_orfs) run RUN_SCRIPT=$(CURDIR)/flow/placed_checks.tcl RUN_LOG_NAME_STEM=placed_checks \
		CHECK_ODB=$(tile_results)/3_place.odb CHECK_SDC='$(tile_sdc_modes)'
	@if grep -E 'STA-0(366|367|368|369|370)|not found' $(tile_check_log); then \
		echo "FAIL a constraint matches nothing"; exit 1; fi

ci-tile-function:
	signoff run signoff/lundy_tile.toml --only lock,design,bench,mutants -j 4 --out build/ci/tile-function

ci-top-function:
	signoff run signoff/lundy_alu.toml -D views=placed --only lock,design,bench,mutants -j 6 --out build/ci/top-function

ci-tile-flow: tile-place tile-placed-checks tile-check

# the project's own checks on small cases, each of which must pass or fail as named
ci-tools: check-tools check-flat-cases check-counters check-crossing

ci-early: ci-tile-flow top-synth
	signoff run signoff/lundy_tile.toml --early $(tile_results)/3_place.odb -j 4 --out build/ci/tile-early
	signoff run signoff/lundy_alu.toml -D views=placed --early $(alu_results)/1_2_yosys.v -j 4 --out build/ci/top-early

ci:
	tools/ci.sh
