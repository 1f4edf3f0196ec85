PNR_THREADS := $(shell n=$(THREADS); echo $$(( n < 6 ? n : 6 )))
OPENROAD := timeout 3600 openroad -no_init -no_splash -exit
OPENROAD_GUI := QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_splash -gui -exit
PNR_LIB := flow/lib/platform.tcl flow/lib/stage.tcl $(CELLS)/dont_use.txt

.PHONY: floorplan-rsq_part floorplan-rsq place-rsq_part place-rsq abstract-rsq_part
.PHONY: check-floorplan check-floorplan-rsq_part check-floorplan-rsq check-floorplan-bad

floorplan-rsq_part: $(BUILD)/rsq_part/2_floorplan.odb
floorplan-rsq: $(BUILD)/rsq/2_floorplan.odb
place-rsq_part: $(BUILD)/rsq_part/3_place.odb
place-rsq: $(BUILD)/rsq/3_place.odb
abstract-rsq_part: $(BUILD)/rsq_part/rsq_part.lef $(BUILD)/rsq_part/rsq_part_ss.lib $(BUILD)/rsq_part/rsq_part_ff.lib

# script, log
define openroad_stage
	@mkdir -p $(BUILD)/$*/logs $(BUILD)/$*/reports
	BLOCK=$* THREADS=$(PNR_THREADS) $(OPENROAD) $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/1_synth.v flow/%/setup.tcl flow/%/floorplan.tcl flow/%/pdn.tcl flow/%/func.sdc $(PNR_LIB)
	$(call openroad_stage,flow/$*/floorplan.tcl,$(BUILD)/$*/logs/2_floorplan.log)
	cat $(BUILD)/$*/reports/2_floorplan_summary.rpt

$(BUILD)/%/3_place.odb: $(BUILD)/%/2_floorplan.odb flow/%/place.tcl flow/scan/replace.tcl flow/scan/stitch.tcl flow/lib/image.tcl
	$(call openroad_stage,flow/$*/place.tcl,$(BUILD)/$*/logs/3_place.log)
	BLOCK=$* STAGE=3_place $(OPENROAD_GUI) flow/lib/image.tcl > $(BUILD)/$*/logs/3_place_image.log 2>&1
	cat $(BUILD)/$*/reports/3_place_summary.rpt

# The top places the partition by its abstract.
$(BUILD)/rsq/2_floorplan.odb: $(BUILD)/rsq_part/rsq_part.lef $(BUILD)/rsq_part/rsq_part_ss.lib

# Each timing view is written in a session with its corner alone, because with both loaded
# the fast view takes the slow clock-to-output.
ABSTRACT_STAGE ?= 3_place

$(BUILD)/rsq_part/rsq_part.lef $(BUILD)/rsq_part/rsq_part_ss.lib &: $(BUILD)/rsq_part/$(ABSTRACT_STAGE).odb flow/lib/abstract.tcl
	BLOCK=rsq_part STAGE=$(ABSTRACT_STAGE) CORNER=ss THREADS=$(PNR_THREADS) \
		$(OPENROAD) flow/lib/abstract.tcl > $(BUILD)/rsq_part/logs/abstract_ss.log 2>&1 \
		|| { tail -n 30 $(BUILD)/rsq_part/logs/abstract_ss.log; exit 1; }

$(BUILD)/rsq_part/rsq_part_ff.lib: $(BUILD)/rsq_part/$(ABSTRACT_STAGE).odb flow/lib/abstract.tcl
	BLOCK=rsq_part STAGE=$(ABSTRACT_STAGE) CORNER=ff THREADS=$(PNR_THREADS) \
		$(OPENROAD) flow/lib/abstract.tcl > $(BUILD)/rsq_part/logs/abstract_ff.log 2>&1 \
		|| { tail -n 30 $(BUILD)/rsq_part/logs/abstract_ff.log; exit 1; }

# floorplan and scan targets on the placed blocks
check-floorplan: check-floorplan-rsq_part check-floorplan-rsq

check-floorplan-rsq_part check-floorplan-rsq: check-floorplan-%: $(BUILD)/%/3_place.odb check/floorplan_targets.tcl
	BLOCK=$* DATABASE=$(BUILD)/$*/3_place.odb SETTINGS=flow/$*/setup.tcl \
		$(OPENROAD) check/floorplan_targets.tcl | tee $(BUILD)/$*/reports/floorplan_targets.rpt

# Each damaged input must be rejected, and for its own reason.
check-floorplan-bad: $(BUILD)/rsq_part/3_place.odb check/floorplan_targets.tcl
	@mkdir -p $(BUILD)/rsq_part/check
	sed 's/^set signal_layers M2-M6$$/set signal_layers M2-M7/' flow/rsq_part/setup.tcl > $(BUILD)/rsq_part/check/setup_m7.tcl
	! BLOCK=rsq_part DATABASE=$(BUILD)/rsq_part/3_place.odb SETTINGS=$(BUILD)/rsq_part/check/setup_m7.tcl \
		$(OPENROAD) check/floorplan_targets.tcl > $(BUILD)/rsq_part/check/m7.txt 2>&1
	grep -q "FAIL routing layers" $(BUILD)/rsq_part/check/m7.txt
	echo 'read_db $(BUILD)/rsq_part/3_place.odb; foreach inst [[ord::get_db_block] getInsts] { if {[[$$inst getMaster] isBlock]} { $$inst setPlacementStatus PLACED; $$inst setOrient R180; $$inst setPlacementStatus FIRM; break } }; write_db $(BUILD)/rsq_part/check/turned.odb' \
		| openroad -no_init -no_splash -exit > $(BUILD)/rsq_part/check/turn.log 2>&1
	! BLOCK=rsq_part DATABASE=$(BUILD)/rsq_part/check/turned.odb SETTINGS=flow/rsq_part/setup.tcl \
		$(OPENROAD) check/floorplan_targets.tcl > $(BUILD)/rsq_part/check/turned.txt 2>&1
	grep -q "FAIL sram orientation" $(BUILD)/rsq_part/check/turned.txt
	@echo "check-floorplan-bad: both damaged inputs rejected"
