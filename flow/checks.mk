FLOW_HOME ?= /opt/orfs/flow

checks_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
checks_work := $(checks_root)/build/scripts
checks_tile_base := $(checks_root)/build/lundy_tile/results/asap7/lundy_tile/base
checks_top_base := $(checks_root)/build/lundy_alu/results/asap7/lundy_alu/base

# the latest database of each level, routed once it exists
CHECK_TILE_ODB ?= $(firstword $(wildcard $(checks_tile_base)/6_final.odb $(checks_tile_base)/3_place.odb))
CHECK_TOP_ODB ?= $(firstword $(wildcard $(checks_top_base)/6_final.odb $(checks_top_base)/3_place.odb))
CHECK_TILE_REPORT ?= $(checks_root)/build/signoff/lundy_tile/report.json
CHECK_TOP_REPORT ?= $(checks_root)/build/signoff/lundy_alu/report.json

checks_python = cd $(checks_root) && FLOW_HOME=$(FLOW_HOME) python3
checks_vt = cd $(checks_root) && VT_ODB='$(1)' VT_WORK=$(checks_work)/vt FLOW_HOME=$(FLOW_HOME) \
	openroad -no_init -no_splash -exit -threads 4 tools/vt_mix.tcl

.PHONY: check-counters check-crossing
.PHONY: checks check-scan check-scan-tile check-scan-top check-reset check-reset-tile check-reset-top \
	check-vt check-vt-tile check-vt-top check-ir check-tools

checks: check-scan check-reset check-vt check-ir check-counters check-crossing

check-scan: check-scan-tile check-scan-top
check-reset: check-reset-tile check-reset-top
check-vt: check-vt-tile check-vt-top

check-scan-tile:
	$(checks_python) tools/scan_shift_sim.py --odb '$(CHECK_TILE_ODB)' --top lundy_tile --work $(checks_work)/scan_tile

# The tiles stand in at the top as short shift registers, so this checks the
# top's own chains and the wiring of the tile chains to the top's pins.
check-scan-top:
	$(checks_python) tools/scan_shift_sim.py --odb '$(CHECK_TOP_ODB)' --top lundy_alu --work $(checks_work)/scan_top

check-reset-tile:
	$(checks_python) tools/reset_xcheck.py --odb '$(CHECK_TILE_ODB)' --top lundy_tile --work $(checks_work)/reset_tile

# The tiles are black boxes whose outputs are X.
check-reset-top:
	$(checks_python) tools/reset_xcheck.py --odb '$(CHECK_TOP_ODB)' --top lundy_alu --work $(checks_work)/reset_top

check-vt-tile:
	$(call checks_vt,$(CHECK_TILE_ODB))

check-vt-top:
	$(call checks_vt,$(CHECK_TOP_ODB))

check-ir:
	$(checks_python) tools/ir_sum.py --tile $(CHECK_TILE_REPORT) --top $(CHECK_TOP_REPORT)

# the scripts on small cases, each of which must pass or fail as named
check-tools:
	mkdir -p $(checks_work)
	$(checks_python) tools/scan_shift_sim.py --netlist tests/cases/scan_case.v --top scan_case \
		--work $(checks_work)/case_scan
	$(checks_python) tools/scan_shift_sim.py --netlist tests/cases/scan_case_gate_test_low.v --top scan_case \
		--work $(checks_work)/case_scan_gate > $(checks_work)/case_scan_gate.log; \
		test $$? -eq 1 && grep -q 'chain 1: .* bits wrong' $(checks_work)/case_scan_gate.log
	$(checks_python) tools/scan_shift_sim.py --netlist tests/cases/scan_case_crossed.v --top scan_case \
		--work $(checks_work)/case_scan_crossed > $(checks_work)/case_scan_crossed.log; \
		test $$? -eq 1 && grep -q 'chain 0 ends at scan_out\[1\]' $(checks_work)/case_scan_crossed.log
	$(checks_python) tools/ir_sum.py --tile tests/cases/ir_tile_report.json --top tests/cases/ir_top_report.json
	$(checks_python) tools/ir_sum.py --tile tests/cases/ir_tile_report.json --top tests/cases/ir_top_over_report.json \
		> $(checks_work)/case_ir_over.log; \
		test $$? -eq 1 && grep -q 'VDD: the top drops 1.660%' $(checks_work)/case_ir_over.log

# Every carry of every performance counter, from preset values that a run of
# the top cannot reach. A copy with bit 26 of counter 2 stuck at 0 must fail.
counters_work = $(checks_work)/counters
check-counters:
	mkdir -p $(counters_work)
	iverilog -g2012 -o $(counters_work)/sim tests/counters/lundy_perf_counters_tb.sv rtl/lundy_perf_counters.sv
	vvp -n $(counters_work)/sim | tee $(counters_work)/sim.log
	grep -q '^PASS lundy_perf_counters_tb' $(counters_work)/sim.log
	sed "s/assign count_up = count\[c\] + 32'd1;/assign count_up = (count[c] + 32'd1) \& ~(c == 2 ? 32'h0400_0000 : 32'd0);/" \
		rtl/lundy_perf_counters.sv > $(counters_work)/stuck.sv
	! cmp -s rtl/lundy_perf_counters.sv $(counters_work)/stuck.sv
	iverilog -g2012 -o $(counters_work)/stuck tests/counters/lundy_perf_counters_tb.sv $(counters_work)/stuck.sv
	vvp -n $(counters_work)/stuck > $(counters_work)/stuck.log
	grep -q '^FAIL counter 2 carry into bit 26' $(counters_work)/stuck.log

# An AHB reset drops a write that the core has taken with clk stopped, and
# the core enters reset as clk restarts at 401 points after the next write's
# request, with unequal delays into the acknowledge and sequence
# synchronizers. A copy that clears the acknowledge and the sequence bit at
# one edge must complete that write with OKAY although the core never took it.
crossing_work = $(checks_work)/crossing
crossing_files = tests/crossing/lundy_crossing_tb.sv tests/crossing/icg_model.sv rtl/lundy_ahb_slave.sv \
	rtl/lundy_sync.sv rtl/lundy_clock_gate.sv rtl/lundy_reset_sync.sv
check-crossing:
	mkdir -p $(crossing_work)
	iverilog -g2012 -o $(crossing_work)/sim $(crossing_files) rtl/lundy_handshake.sv
	vvp -n $(crossing_work)/sim | tee $(crossing_work)/sim.log
	grep -q '^PASS lundy_crossing_tb' $(crossing_work)/sim.log
	sed -e '/if (!acknowledge_core) begin/,/^ *end$$/{/if (!acknowledge_core)/d;/^ *end$$/d;}' \
		rtl/lundy_handshake.sv > $(crossing_work)/one_edge.sv
	! cmp -s rtl/lundy_handshake.sv $(crossing_work)/one_edge.sv
	iverilog -g2012 -o $(crossing_work)/one_edge $(crossing_files) $(crossing_work)/one_edge.sv
	vvp -n $(crossing_work)/one_edge > $(crossing_work)/one_edge.log
	grep -q '^FAIL acknowledge 150 ps, sequence 50 ps: ' $(crossing_work)/one_edge.log
