SWEEP := $(BUILD)/sweep
SKID_VALUES ?= 2 4 8
SWEEP_TESTS = $(shell python3 -c 'import json; print(" ".join(a.replace("+test=", "") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
SWEEP_PERIOD_NS := 1.176
SWEEP_SEED := 1
# the clock gate cell runs on the kit's own Verilog model
SWEEP_ICG_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SWEEP_BENCH := tb/fakeram_256x128.v tb/fakeram_256x64.v tb/rsq_model.sv tb/rsq_tb.sv

.PHONY: sweep-skid

# every bench run at each skid buffer depth, with the workload and latency figures
sweep-skid: $(foreach beats,$(SKID_VALUES),$(SWEEP)/skid$(beats)/figures.txt)
	cat $^

# The depth is changed in a copy of the partition, because the top sets no parameter of it.
$(SWEEP)/skid%/figures.txt: $(RTL_rsq) $(SWEEP_BENCH) check/sweep.mk
	@rm -rf $(SWEEP)/skid$* && mkdir -p $(SWEEP)/skid$*
	sed 's/^\(  parameter int SKID_BEATS = \)[0-9]*$$/\1$*/' rtl/rsq_part.sv > $(SWEEP)/skid$*/rsq_part.sv
	@grep -qx "  parameter int SKID_BEATS = $*" $(SWEEP)/skid$*/rsq_part.sv \
		|| { echo "SWEEP FAIL skid $*: SKID_BEATS not set in the copy of rtl/rsq_part.sv"; exit 1; }
	timeout 1200 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
		--top-module rsq_tb --Mdir $(SWEEP)/skid$*/obj -o bench \
		$(subst rtl/rsq_part.sv,$(SWEEP)/skid$*/rsq_part.sv,$(RTL_rsq)) $(SWEEP_ICG_MODEL) $(SWEEP_BENCH) \
		> $(SWEEP)/skid$*/build.log 2>&1 \
		|| { tail -n 20 $(SWEEP)/skid$*/build.log; echo "SWEEP FAIL skid $*: bench not built"; exit 1; }
	for test in $(SWEEP_TESTS); do \
		timeout 300 $(SWEEP)/skid$*/obj/bench +verilator+seed+$(SWEEP_SEED) +test=$$test +period_ns=$(SWEEP_PERIOD_NS) > $(SWEEP)/skid$*/$$test.log 2>&1; \
		echo "exit $$?" >> $(SWEEP)/skid$*/$$test.log; \
	done
	@for test in $(SWEEP_TESTS); do \
		grep -qx "exit 0" $(SWEEP)/skid$*/$$test.log && grep -qx "BENCH PASS" $(SWEEP)/skid$*/$$test.log \
			&& ! grep -q "BENCH FAIL" $(SWEEP)/skid$*/$$test.log \
			|| { grep "^ERROR\|^BENCH" $(SWEEP)/skid$*/$$test.log | head -n 5; echo "SWEEP FAIL skid $*: $$test did not pass"; exit 1; }; \
	done
	@for figure in workload:cells_out_per_cycle workload:dropped_cells versions:marker_latency_cycles; do \
		value=$$(sed -n "s/^FIGURE $${figure#*:} \([0-9.]*\)$$/\1/p" $(SWEEP)/skid$*/$${figure%%:*}.log | tail -n 1); \
		test -n "$$value" || { echo "SWEEP FAIL skid $*: no $${figure#*:} in $${figure%%:*}.log" >&2; exit 1; }; \
		echo "skid $* $${figure#*:} $$value"; \
	done > $@.new
	mv $@.new $@
