CHECKS := $(BUILD)/checks
STAGE ?= handoff
# each level's database for a stage name, or its hand-off stage for "handoff"
level_stage = $(if $(filter handoff,$(STAGE)),$(HANDOFF_$(1)),$(STAGE))
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_OPENROAD := timeout 900 openroad -no_init -no_splash -exit

.PHONY: check-four-state check-four-state-bad check-scan-shift check-scan-shift-bad
.PHONY: check-scan-shift-rsq_part check-scan-shift-rsq check-flat-timing check-flat-timing-bad

# Each simulation log ends with the exit code of vvp, and passes only with a zero code and the
# PASS verdict of its testbench.
# log, verdict word
define check_verdict
	@grep "^$(2) " $(1) || echo "$(2) FAIL: no verdict in $(1)"
	@tail -n 1 $(1) | grep -qx "exit 0"
	@grep -q "^$(2) PASS" $(1)
endef

# four-state simulation
FOUR_STATE_MODELS := tb/fakeram_256x128.v tb/fakeram_256x64.v $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# rtl files, log
define four_state_run
	@mkdir -p $(dir $(2))
	iverilog -g2012 -o $(2:.log=.vvp) -s rsq_four_state check/four_state.sv $(1) $(FOUR_STATE_MODELS) > $(2) 2>&1 \
		|| { tail -n 20 $(2); echo "FOUR-STATE FAIL: compile error"; exit 1; }
	timeout 300 vvp -n $(2:.log=.vvp) >> $(2) 2>&1; echo "exit $$?" >> $(2)
endef

check-four-state: check/four_state.sv $(RTL_rsq)
	$(call four_state_run,$(RTL_rsq),$(CHECKS)/four_state/four_state.log)
	$(call check_verdict,$(CHECKS)/four_state/four_state.log,FOUR-STATE)

# the register file with the reset of write_response removed must fail
check-four-state-bad: check/four_state.sv $(RTL_rsq) tests/cases/four_state_bvalid_no_reset.patch
	@rm -rf $(CHECKS)/four_state_bad && mkdir -p $(CHECKS)/four_state_bad/rtl
	cp rtl/rsq_regs.sv $(CHECKS)/four_state_bad/rtl/
	patch -s -p1 -d $(CHECKS)/four_state_bad < tests/cases/four_state_bvalid_no_reset.patch
	$(call four_state_run,$(subst rtl/rsq_regs.sv,$(CHECKS)/four_state_bad/rtl/rsq_regs.sv,$(RTL_rsq)),$(CHECKS)/four_state_bad/four_state.log)
	@! tail -n 1 $(CHECKS)/four_state_bad/four_state.log | grep -qx "exit 0"
	@grep -q "^FOUR-STATE FAIL" $(CHECKS)/four_state_bad/four_state.log
	@grep -q "s_axi_bvalid is x" $(CHECKS)/four_state_bad/four_state.log
	@echo "check-four-state-bad: unreset write response rejected"

# The bench built by Verilator: the core_reset run must pass on the RTL and fail with the reset
# of judged_version_old removed, where a version-old cell judged as the reset reaches the
# partitions leaves a VERSION_OLD event after the reset.
BENCH_MODELS := tests/cases/icg_model.sv tb/fakeram_256x128.v tb/fakeram_256x64.v
BENCH_TB := tb/rsq_model.sv tb/rsq_tb.sv

# rtl files, folder
define bench_run
	@rm -rf $(2) && mkdir -p $(2)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module rsq_tb \
		-j $(THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --output-groups $(THREADS) --output-split-cfuncs 1000 -Mdir $(2)/obj -o bench $(BENCH_MODELS) $(1) $(BENCH_TB) > $(2)/build.log 2>&1 \
		|| { tail -n 20 $(2)/build.log; echo "BENCH FAIL: build error"; exit 1; }
	timeout 120 $(2)/obj/bench +verilator+seed+1 +test=core_reset +period_ns=1.176 > $(2)/core_reset.log 2>&1; \
		echo "exit $$?" >> $(2)/core_reset.log
endef

.PHONY: check-bench-bad
check-bench-bad: $(BENCH_MODELS) $(BENCH_TB) $(RTL_rsq) tests/cases/version_old_no_reset.patch
	$(call bench_run,$(RTL_rsq),$(CHECKS)/bench_good)
	@tail -n 1 $(CHECKS)/bench_good/core_reset.log | grep -qx "exit 0"
	@grep -q "^BENCH PASS" $(CHECKS)/bench_good/core_reset.log
	@rm -rf $(CHECKS)/bench_bad_rtl && mkdir -p $(CHECKS)/bench_bad_rtl/rtl
	cp rtl/rsq_version.sv $(CHECKS)/bench_bad_rtl/rtl/
	patch -s -p1 -d $(CHECKS)/bench_bad_rtl < tests/cases/version_old_no_reset.patch
	$(call bench_run,$(subst rtl/rsq_version.sv,$(CHECKS)/bench_bad_rtl/rtl/rsq_version.sv,$(RTL_rsq)),$(CHECKS)/bench_bad)
	@grep -q "^BENCH FAIL" $(CHECKS)/bench_bad/core_reset.log
	@grep -q "VERSION_OLD reads 1, expected 0" $(CHECKS)/bench_bad/core_reset.log
	@echo "check-bench-bad: the RTL passes core_reset; judged_version_old without its reset fails it"

# scan shift simulation
# The kit has Verilog models for RVT only, so the LVT and SLVT cells are renamed copies. Every
# flop output gets 10 ps, because the clock trees have no delay in this simulation and a flop
# behind a deeper tree would otherwise take the new value of its neighbour.
KIT_CELL_MODELS := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020,\
	$(KIT_VERILOG)/asap7sc7p5t_$(group).v)

$(CHECKS)/scan_shift/cells.v: $(KIT_CELL_MODELS) check/checks.mk
	@mkdir -p $(dir $@)
	awk '/^primitive/ {inside = 1; keep = !($$2 in seen); seen[$$2] = 1} inside && keep {print} /^endprimitive/ {inside = 0}' \
		$(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v > $@.new
	for vt in R L SL; do \
		awk '/^primitive/,/^endprimitive/ {next} {print}' $(KIT_CELL_MODELS) \
			| sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.01 (\2, /' >> $@.new; \
	done
	mv $@.new $@

# block, database, chain file, output folder
define scan_shift_run
	@rm -rf $(4) && mkdir -p $(4)
	@test -f $(2) || { echo "SCAN-SHIFT FAIL $(1): $(2) is missing"; exit 1; }
	@test -f $(3) || { echo "SCAN-SHIFT FAIL $(1): $(3) is missing"; exit 1; }
	BLOCK=$(1) DATABASE=$(2) CHAIN_FILE=$(3) OUT_DIR=$(4) $(CHECK_OPENROAD) check/scan_shift.tcl > $(4)/netlist.log 2>&1 \
		|| { tail -n 5 $(4)/netlist.log; echo "SCAN-SHIFT FAIL $(1): netlist or chain file not read"; exit 1; }
	iverilog -g2012 -o $(4)/shift.vvp -s rsq_scan_shift -I $(4) check/scan_shift.sv $(4)/netlist.v $(4)/black_boxes.v \
		tb/fakeram_256x128.v tb/fakeram_256x64.v $(CHECKS)/scan_shift/cells.v > $(4)/compile.log 2>&1 \
		|| { tail -n 20 $(4)/compile.log; echo "SCAN-SHIFT FAIL $(1): compile error"; exit 1; }
	timeout 900 vvp -n $(4)/shift.vvp > $(4)/shift.log 2>&1; echo "exit $$?" >> $(4)/shift.log
endef

check-scan-shift: check-scan-shift-rsq_part check-scan-shift-rsq

check-scan-shift-rsq_part check-scan-shift-rsq: check-scan-shift-%: check/scan_shift.tcl check/scan_shift.sv $(CHECKS)/scan_shift/cells.v
	$(call scan_shift_run,$*,$(BUILD)/$*/$(call level_stage,$*).odb,$(BUILD)/$*/scan_chains.txt,$(CHECKS)/scan_shift/$*)
	$(call check_verdict,$(CHECKS)/scan_shift/$*/shift.log,SCAN-SHIFT)

# the partition with the scan inputs of two flops in chains 3 and 4 swapped must fail
check-scan-shift-bad: check/scan_shift.tcl check/scan_shift.sv $(CHECKS)/scan_shift/cells.v tests/cases/scan_shift_swap.tcl
	@rm -rf $(CHECKS)/scan_shift_bad && mkdir -p $(CHECKS)/scan_shift_bad
	DATABASE=$(BUILD)/rsq_part/$(call level_stage,rsq_part).odb CHAIN_FILE=$(BUILD)/rsq_part/scan_chains.txt OUT=$(CHECKS)/scan_shift_bad/swapped.odb \
		$(CHECK_OPENROAD) tests/cases/scan_shift_swap.tcl > $(CHECKS)/scan_shift_bad/swap.log 2>&1 \
		|| { tail -n 5 $(CHECKS)/scan_shift_bad/swap.log; exit 1; }
	$(call scan_shift_run,rsq_part,$(CHECKS)/scan_shift_bad/swapped.odb,$(BUILD)/rsq_part/scan_chains.txt,$(CHECKS)/scan_shift_bad/rsq_part)
	@! tail -n 1 $(CHECKS)/scan_shift_bad/rsq_part/shift.log | grep -qx "exit 0"
	@grep -q "^SCAN-SHIFT FAIL rsq_part: 2 of 8 chains wrong" $(CHECKS)/scan_shift_bad/rsq_part/shift.log
	@grep -q "^chain 3: " $(CHECKS)/scan_shift_bad/rsq_part/shift.log
	@grep -q "^chain 4: " $(CHECKS)/scan_shift_bad/rsq_part/shift.log
	@echo "check-scan-shift-bad: swapped scan inputs rejected"

# flat timing
# Up to placement there is no clock tree and no extraction, so each level's netlist and
# estimated parasitics are written from its database and the clocks stay ideal.
FLAT_DIR := $(CHECKS)/flat_timing/$(STAGE)
FLAT_PLACED := $(filter 2_% 3_%,$(STAGE))
FLAT_STA := timeout 1800 sta -no_init -no_splash -threads 3 -exit

# level, file type
flat_view = $(if $(FLAT_PLACED),$(FLAT_DIR)/$(1).$(2),$(BUILD)/$(1)/$(call level_stage,$(1)).$(2))
# ASAP7 has one set of RC rules, so the slow corner's SPEF serves both corners
flat_spef = $(if $(FLAT_PLACED),$(FLAT_DIR)/$(1).spef,$(BUILD)/$(1)/$(call level_stage,$(1))_ss.spef)

FLAT_PARTITIONS := u_part0 u_part1 u_part2 u_part3

# top SPEF, partition SPEF, output folder
define flat_stitch
	python3 check/spef_stitch.py --top $(1) --partition $(2) $(addprefix --instance ,$(FLAT_PARTITIONS)) \
		--out $(3)/boundary.spef --report $(3)/boundary.txt > $(3)/stitch.log 2>&1
endef

# mode, log, extra settings
define flat_timing_run
	STAGE=$(STAGE) MODE=$(1) REPORT_DIR=$(FLAT_DIR)/$(1) \
		PARASITICS="$(if $(FLAT_PLACED),parasitics estimated from placement,extracted parasitics)" \
		CLOCKS=$(if $(FLAT_PLACED),ideal,propagated) \
		PART_NETLIST=$(call flat_view,rsq_part,v) PART_SPEF=$(call flat_spef,rsq_part) \
		TOP_NETLIST=$(call flat_view,rsq,v) TOP_SPEF=$(call flat_spef,rsq) STITCH_SPEF=$(FLAT_DIR)/boundary.spef $(3) \
		$(FLAT_STA) check/flat_timing.tcl > $(2) 2>&1; echo "exit $$?" >> $(2)
	@grep "^\(func\|shift\) \|^FLAT-TIMING" $(2) || echo "FLAT-TIMING FAIL $(1) $(STAGE): no verdict in $(2)"
endef

define flat_views
	@mkdir -p $(FLAT_DIR)
	@for block in $(if $(FLAT_PLACED),rsq_part rsq); do \
		test -f $(BUILD)/$$block/$(STAGE).odb || { echo "FLAT-TIMING FAIL $(STAGE): $(BUILD)/$$block/$(STAGE).odb is missing"; exit 1; }; \
		echo "views of $$block from $(BUILD)/$$block/$(STAGE).odb"; \
		BLOCK=$$block DATABASE=$(BUILD)/$$block/$(STAGE).odb OUT_DIR=$(FLAT_DIR) $(CHECK_OPENROAD) check/flat_timing_views.tcl \
			> $(FLAT_DIR)/$${block}_views.log 2>&1 || { tail -n 5 $(FLAT_DIR)/$${block}_views.log; echo "FLAT-TIMING FAIL $(STAGE): views of $$block not written"; exit 1; }; \
	done
	$(call flat_stitch,$(call flat_spef,rsq),$(call flat_spef,rsq_part),$(FLAT_DIR)) \
		|| { cat $(FLAT_DIR)/stitch.log; echo "FLAT-TIMING FAIL $(STAGE): boundary nets not stitched"; exit 1; }
	@grep -v "^  " $(FLAT_DIR)/stitch.log
endef

check-flat-timing: check/flat_timing.tcl check/flat_timing_views.tcl check/spef_stitch.py
	@rm -rf $(FLAT_DIR)
	$(flat_views)
	$(call flat_timing_run,func,$(FLAT_DIR)/func.log)
	$(call flat_timing_run,shift,$(FLAT_DIR)/shift.log)
	@grep -q "^FLAT-TIMING PASS" $(FLAT_DIR)/func.log && tail -n 1 $(FLAT_DIR)/func.log | grep -qx "exit 0"
	@grep -q "^FLAT-TIMING PASS" $(FLAT_DIR)/shift.log && tail -n 1 $(FLAT_DIR)/shift.log | grep -qx "exit 0"

# Every input must fail: a missing SPEF, a missing stitched SPEF, a partition SPEF without the
# net of its clock port, a partition and top cells slow enough to miss the release loop and
# the paths inside each level, die port budgets of a whole cycle, and die ports without
# budgets, which leave the groups between die ports and partition registers without a path.
check-flat-timing-bad: check/flat_timing.tcl check/flat_timing_views.tcl check/spef_stitch.py \
		tests/cases/flat_timing_slow_partition.sdc tests/cases/flat_timing_late_ports.sdc \
		tests/cases/flat_timing_no_port_budgets.sdc tests/cases/spef_drop_port_net.awk
	$(flat_views)
	@mkdir -p $(FLAT_DIR)/bad
	$(call flat_timing_run,func,$(FLAT_DIR)/bad/missing.log,PART_SPEF=$(FLAT_DIR)/bad/none.spef)
	@grep -q "^FLAT-TIMING FAIL func $(STAGE): .*none.spef is missing" $(FLAT_DIR)/bad/missing.log
	$(call flat_timing_run,func,$(FLAT_DIR)/bad/missing_boundary.log,STITCH_SPEF=$(FLAT_DIR)/bad/none_boundary.spef)
	@grep -q "^FLAT-TIMING FAIL func $(STAGE): .*none_boundary.spef is missing" $(FLAT_DIR)/bad/missing_boundary.log
	awk -v port=core_clk -f tests/cases/spef_drop_port_net.awk $(call flat_spef,rsq_part) > $(FLAT_DIR)/bad/no_clock_net.spef
	! $(call flat_stitch,$(call flat_spef,rsq),$(FLAT_DIR)/bad/no_clock_net.spef,$(FLAT_DIR)/bad)
	@grep "^SPEF-STITCH FAIL" $(FLAT_DIR)/bad/stitch.log
	@grep -q "^SPEF-STITCH FAIL: 4 partition pins on a top net have no partition net behind them" $(FLAT_DIR)/bad/stitch.log
	@grep -q "reaches u_part2:core_clk, which has no net in" $(FLAT_DIR)/bad/stitch.log
	$(call flat_timing_run,func,$(FLAT_DIR)/bad/slow.log,EXTRA_SDC=tests/cases/flat_timing_slow_partition.sdc)
	@grep -q "^FLAT-TIMING FAIL func $(STAGE)" $(FLAT_DIR)/bad/slow.log
	@grep -q "^func  ss setup release loop *FAIL slack *-" $(FLAT_DIR)/bad/slow.log
	@grep -q "^func  ss setup inside partitions *FAIL slack *-" $(FLAT_DIR)/bad/slow.log
	@grep -q "^func  ss setup inside top *FAIL slack *-" $(FLAT_DIR)/bad/slow.log
	$(call flat_timing_run,func,$(FLAT_DIR)/bad/late_ports.log,EXTRA_SDC=tests/cases/flat_timing_late_ports.sdc)
	@grep -q "^FLAT-TIMING FAIL func $(STAGE)" $(FLAT_DIR)/bad/late_ports.log
	$(call flat_timing_run,func,$(FLAT_DIR)/bad/no_budgets.log,EXTRA_SDC=tests/cases/flat_timing_no_port_budgets.sdc)
	@grep -q "^FLAT-TIMING FAIL func $(STAGE)" $(FLAT_DIR)/bad/no_budgets.log
	@for corner in ss ff; do for check in setup hold; do for group in "inputs to partitions" "partitions to outputs"; do \
		grep -q "^func  $$corner $$check *$$group *FAIL slack *-" $(FLAT_DIR)/bad/late_ports.log \
			|| { echo "check-flat-timing-bad: $$group met $$check at $$corner with budgets of a whole cycle"; exit 1; }; \
		grep -q "^func  $$corner $$check *$$group *FAIL no path found" $(FLAT_DIR)/bad/no_budgets.log \
			|| { echo "check-flat-timing-bad: $$group has a path at $$corner $$check without port budgets"; exit 1; }; \
	done; done; done
	@echo "check-flat-timing-bad: missing parasitics, a missing port net, slow cells, late die ports and die ports without budgets rejected"

# partition views against flat timing's early figure (doc/plan.rst, Partition views at the top)
.PHONY: check-view-derate check-view-derate-bad
VIEW_DERATE_DIR := $(CHECKS)/view_derate

# corner, output folder, extra settings
define view_derate_run
	@rm -rf $(2) && mkdir -p $(2)
	BLOCK=rsq_part CORNER=$(1) DATABASE=$(BUILD)/rsq_part/$(call level_stage,rsq_part).odb \
		SPEF=$(BUILD)/rsq_part/$(call level_stage,rsq_part)_$(1).spef OUT_DIR=$(2) THREADS=4 $(3) \
		$(CHECK_OPENROAD) check/view_derate.tcl > $(2)/check.log 2>&1; echo "exit $$?" >> $(2)/check.log
	@grep "^VIEW-DERATE " $(2)/check.log || echo "VIEW-DERATE FAIL rsq_part $(1): no verdict in $(2)/check.log"
endef

check-view-derate: check/view_derate.tcl flow/rsq/func.sdc
	$(call view_derate_run,ss,$(VIEW_DERATE_DIR)/ss)
	$(call view_derate_run,ff,$(VIEW_DERATE_DIR)/ff)
	@for corner in ss ff; do tail -n 1 $(VIEW_DERATE_DIR)/$$corner/check.log | grep -qx "exit 0" \
		&& grep -q "^VIEW-DERATE PASS" $(VIEW_DERATE_DIR)/$$corner/check.log || exit 1; done

# the plain 5% early derate must fail at SS, and a missing extraction must not pass
check-view-derate-bad: check/view_derate.tcl
	$(call view_derate_run,ss,$(VIEW_DERATE_DIR)/bad_derate,DERATE=0.95)
	@! tail -n 1 $(VIEW_DERATE_DIR)/bad_derate/check.log | grep -qx "exit 0"
	@grep -q "^VIEW-DERATE FAIL rsq_part .* against the views' early derate 0.950" $(VIEW_DERATE_DIR)/bad_derate/check.log
	$(call view_derate_run,ss,$(VIEW_DERATE_DIR)/bad_stage,DATABASE=$(BUILD)/rsq_part/2_floorplan.odb SPEF=$(BUILD)/rsq_part/2_floorplan_ss.spef)
	@! tail -n 1 $(VIEW_DERATE_DIR)/bad_stage/check.log | grep -qx "exit 0"
	@grep -q "^VIEW-DERATE FAIL rsq_part ss: .*2_floorplan_ss.spef is missing" $(VIEW_DERATE_DIR)/bad_stage/check.log
	@echo "check-view-derate-bad: the plain early derate and a database without extraction rejected"
