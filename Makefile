THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
CELLS := $(BUILD)/cells
BLOCKS := rsq_part rsq
export FLOW_HOME THREADS

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: cells synth-rsq_part synth-rsq check-cells check-cells-bad model FORCE
.SECONDARY:

# rtl by level, from the design descriptions
rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL_rsq_part := $(call rtl_files,designs/rsq_part.json)
RTL_rsq := $(call rtl_files,design.json)

# A stage's digest file is rewritten only when the content of its inputs changes, so that
# make restarts from the first stage whose inputs really changed.
define update_digest
	@mkdir -p $(dir $@)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# approved cell list
KIT_VIEWS := $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef) \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*)

cells: $(CELLS)/approved.txt

$(CELLS)/inputs.sha256: FORCE
	$(call update_digest,flow/cells/approved.tcl $(KIT_VIEWS))

$(CELLS)/approved.txt $(CELLS)/dont_use.txt &: $(CELLS)/inputs.sha256
	tclsh flow/cells/approved.tcl $(CELLS) | tee $(CELLS)/summary.txt

# synthesis
synth-rsq_part: $(BUILD)/rsq_part/1_synth.v
synth-rsq: $(BUILD)/rsq/1_synth.v

$(BUILD)/%/synth_inputs.sha256: FORCE | $(CELLS)/dont_use.txt
	$(call update_digest,flow/synth/synth.tcl flow/synth/timing.tcl flow/$*/func.sdc $(CELLS)/dont_use.txt $(RTL_$*))

# The netlist is replaced only when its content changes, so that later stages restart only then.
$(BUILD)/%/synth.done: $(BUILD)/%/synth_inputs.sha256
	@mkdir -p $(BUILD)/$*/logs $(BUILD)/$*/reports $(BUILD)/$*/synth/reports
	TMPDIR=/tmp BLOCK=$* OUT_DIR=$(BUILD)/$*/synth CELLS_DIR=$(CELLS) RTL_FILES="$(RTL_$*)" \
		yosys -q -c flow/synth/synth.tcl -l $(BUILD)/$*/logs/1_synth.log > /dev/null
	cp $(BUILD)/$*/synth/reports/* $(BUILD)/$*/reports/
	if ! cmp -s $(BUILD)/$*/synth/1_synth.v $(BUILD)/$*/1_synth.v; then cp $(BUILD)/$*/synth/1_synth.v $(BUILD)/$*/1_synth.v; fi
	BLOCK=$* OUT_DIR=$(BUILD)/$* sta -no_init -no_splash -threads $(THREADS) -exit flow/synth/timing.tcl > $(BUILD)/$*/logs/1_synth_timing.log
	tail -1 $(BUILD)/$*/logs/1_synth_timing.log
	touch $@

$(BUILD)/%/1_synth.v: $(BUILD)/%/synth.done ;

# cell compliance
MACROS_rsq_part := fakeram_256x128
MACROS_rsq := fakeram_256x64 rsq_part

check-cells: $(foreach block,$(BLOCKS),check-cells-$(block))

check-cells-%: $(BUILD)/%/1_synth.v $(CELLS)/approved.txt
	@mkdir -p $(BUILD)/$*/reports
	tclsh check/cell_compliance.tcl $(CELLS)/approved.txt $(BUILD)/$*/1_synth.v $* $(MACROS_$*) | tee $(BUILD)/$*/reports/cells_1_synth.txt
	if [ -f $(BUILD)/$*/$(HANDOFF_$*).v ]; then \
		tclsh check/cell_compliance.tcl $(CELLS)/approved.txt $(BUILD)/$*/$(HANDOFF_$*).v $* $(MACROS_$*) | tee $(BUILD)/$*/reports/cells_$(HANDOFF_$*).txt; \
	fi

# each netlist must fail, and for its own reason
check-cells-bad: $(CELLS)/approved.txt
	@mkdir -p $(BUILD)/check
	tclsh check/cell_compliance.tcl $(CELLS)/approved.txt tests/cases/offlist_netlist.v offlist > $(BUILD)/check/offlist.txt; test $$? -eq 1
	grep -q "DHLx1_ASAP7_75t_R" $(BUILD)/check/offlist.txt
	grep -q "NAND2xp5_ASAP7_75t_R" $(BUILD)/check/offlist.txt
	tclsh check/cell_compliance.tcl $(CELLS)/approved.txt tests/cases/slvt_netlist.v slvt > $(BUILD)/check/slvt.txt; test $$? -eq 1
	grep -q "SLVT share 50.0%" $(BUILD)/check/slvt.txt
	@echo "check-cells-bad: both netlists rejected"

model:
	$(MAKE) -C model

-include flow/pnr.mk
-include check/checks.mk
-include flow/views.mk
-include check/sweep.mk

# checks of every landing
CI_OUT := $(BUILD)/ci
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-bench ci-flow ci-early
ci: ci-bench ci-flow ci-early

ci-bench:
	signoff run signoff/rsq_part.toml --only $(CI_CHECKS) --out $(CI_OUT)/rsq_part -j $(THREADS)
	signoff run signoff/rsq.toml --only $(CI_CHECKS) --out $(CI_OUT)/rsq -j $(THREADS)

ci-flow: place-rsq_part check-floorplan-rsq_part check-floorplan-bad check-cells check-cells-bad check-four-state check-four-state-bad check-bench-bad

# the top's early run reads the partition's views, which CI makes from the placed partition
ci-early: place-rsq_part synth-rsq
	$(MAKE) abstract-rsq_part ABSTRACT_STAGE=3_place
	signoff run signoff/rsq_part.toml --early $(BUILD)/rsq_part/3_place.odb --out $(CI_OUT)/early_rsq_part -j $(THREADS)
	signoff run signoff/rsq.toml --early $(BUILD)/rsq/1_synth.v --out $(CI_OUT)/early_rsq -j $(THREADS)

# whole rebuild and sign-off, outside CI
OWN_CHECKS := check-cells check-floorplan check-scan-shift check-flat-timing check-view-derate check-four-state check-views

.PHONY: signoff
signoff:
	$(MAKE) handoff-rsq_part
	$(MAKE) handoff-rsq
	$(MAKE) views
	status=0; \
	signoff run signoff/rsq_part.toml -j $(THREADS) || status=1; \
	signoff run signoff/rsq.toml -j $(THREADS) || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	exit $$status
-include flow/eco.mk

# The layout pictures in runs/ are the flow's stage images (flow/lib/image.tcl), scaled and
# quantized with ImageMagick.
.PHONY: pictures
pictures:
	convert $(BUILD)/rsq/reports/$(HANDOFF_rsq).png -resize 1000x -colors 64 runs/rsq_route.png
	convert $(BUILD)/rsq_part/reports/$(HANDOFF_rsq_part).png -resize 500x -colors 64 runs/rsq_part_eco.png
