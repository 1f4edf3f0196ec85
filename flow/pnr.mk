# Each level sets its sessions' threads in its setup.tcl (the partition at most 6, the top 12
# whatever THREADS is), since a level's layout repeats exactly only at the same count.
PNR_THREADS := $(THREADS)
# the stage that each level hands off: its views, GDS and netlist come from this database
HANDOFF_rsq_part ?= 7_eco
HANDOFF_rsq ?= 7_eco
OPENROAD := timeout 3600 openroad -no_init -no_splash -exit
# The top's route stage ran past 3,600 s in clean-11: 26 minutes of global routing and
# repair, then passes of detailed routing of 10 to 12 minutes each (runs/closure_9.rst). The
# route stage of either level may take two hours before it counts as hung.
OPENROAD_ROUTE := timeout 7200 openroad -no_init -no_splash -exit
OPENROAD_GUI := QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_splash -gui -exit
PNR_LIB := flow/lib/platform.tcl flow/lib/stage.tcl $(CELLS)/dont_use.txt

.PHONY: floorplan-rsq_part floorplan-rsq place-rsq_part place-rsq abstract-rsq_part
.PHONY: cts-rsq_part cts-rsq route-rsq_part route-rsq final-rsq_part final-rsq
.PHONY: check-floorplan check-floorplan-rsq_part check-floorplan-rsq check-floorplan-bad

floorplan-rsq_part: $(BUILD)/rsq_part/2_floorplan.odb
floorplan-rsq: $(BUILD)/rsq/2_floorplan.odb
place-rsq_part: $(BUILD)/rsq_part/3_place.odb
place-rsq: $(BUILD)/rsq/3_place.odb
cts-rsq_part: $(BUILD)/rsq_part/4_cts.odb
cts-rsq: $(BUILD)/rsq/4_cts.odb
route-rsq_part: $(BUILD)/rsq_part/5_route.odb
route-rsq: $(BUILD)/rsq/5_route.odb
final-rsq_part: $(BUILD)/rsq_part/6_final.gds
final-rsq: $(BUILD)/rsq/6_final.gds
handoff-rsq_part: $(BUILD)/rsq_part/$(HANDOFF_rsq_part).gds
handoff-rsq: $(BUILD)/rsq/$(HANDOFF_rsq).gds
abstract-rsq_part: $(BUILD)/rsq_part/rsq_part.lef $(BUILD)/rsq_part/rsq_part_ss.lib $(BUILD)/rsq_part/rsq_part_tt.lib $(BUILD)/rsq_part/rsq_part_ff.lib

# script, log, environment, session command (OPENROAD unless given)
define openroad_stage
	@mkdir -p $(BUILD)/$*/logs $(BUILD)/$*/reports
	BLOCK=$* THREADS=$(PNR_THREADS) $(3) $(if $(4),$(4),$(OPENROAD)) $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

# stage
define stage_image
	BLOCK=$* STAGE=$(1) $(OPENROAD_GUI) flow/lib/image.tcl > $(BUILD)/$*/logs/$(1)_image.log 2>&1
endef

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/1_synth.v flow/%/setup.tcl flow/%/floorplan.tcl flow/%/pdn.tcl flow/%/func.sdc $(PNR_LIB)
	$(call openroad_stage,flow/$*/floorplan.tcl,$(BUILD)/$*/logs/2_floorplan.log)
	$(call stage_image,2_floorplan)
	cat $(BUILD)/$*/reports/2_floorplan_summary.rpt

$(BUILD)/%/3_place.odb: $(BUILD)/%/2_floorplan.odb flow/%/place.tcl flow/lib/place.tcl flow/scan/replace.tcl flow/scan/stitch.tcl flow/lib/image.tcl
	$(call openroad_stage,flow/$*/place.tcl,$(BUILD)/$*/logs/3_place.log)
	$(call stage_image,3_place)
	cat $(BUILD)/$*/reports/3_place_summary.rpt

$(BUILD)/%/4_cts.odb: $(BUILD)/%/3_place.odb flow/%/clock.tcl flow/lib/clock.tcl flow/lib/post_cts.tcl flow/lib/hold.tcl flow/lib/eco.tcl flow/lib/report.tcl flow/scan/stitch.tcl flow/scan/restitch.tcl
	$(call openroad_stage,flow/$*/clock.tcl,$(BUILD)/$*/logs/4_cts.log)
	$(call stage_image,4_cts)
	cat $(BUILD)/$*/reports/4_cts_summary.rpt $(BUILD)/$*/reports/4_cts_corners.rpt

$(BUILD)/%/5_route.odb: $(BUILD)/%/4_cts.odb flow/%/route.tcl flow/lib/global_route.tcl flow/lib/hold.tcl flow/lib/eco.tcl flow/lib/detail_route.tcl flow/lib/report.tcl
	$(call openroad_stage,flow/$*/route.tcl,$(BUILD)/$*/logs/5_route.log,,$(OPENROAD_ROUTE))
	$(call stage_image,5_route)
	cat $(BUILD)/$*/reports/5_global_route_summary.rpt $(BUILD)/$*/reports/5_global_route_corners.rpt

$(BUILD)/%/6_final.odb: $(BUILD)/%/5_route.odb flow/%/final.tcl flow/lib/final.tcl flow/lib/report.tcl
	$(call openroad_stage,flow/$*/final.tcl,$(BUILD)/$*/logs/6_final.log)
	$(call stage_image,6_final)
	cat $(BUILD)/$*/reports/6_final_summary.rpt $(BUILD)/$*/reports/6_final_corners.rpt

$(BUILD)/%/6_final.def $(BUILD)/%/6_final.v $(BUILD)/%/6_final_ss.spef $(BUILD)/%/6_final_ff.spef: $(BUILD)/%/6_final.odb ;

# GDS
# The LEF paths of the layer map count from the DEF's folder, and the SRAMs have no layout
# in the kit, so they stay empty cells.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
STREAM_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_LEFS_rsq_part := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
STREAM_LEFS_rsq := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(BUILD)/rsq_part/rsq_part.lef
STREAM_GDS_rsq := $(BUILD)/rsq_part/$(HANDOFF_rsq_part).gds

$(BUILD)/rsq/6_final.gds $(BUILD)/rsq/7_eco.gds: $(BUILD)/rsq_part/$(HANDOFF_rsq_part).gds

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(BUILD)/$*/klayout.lyt --reference-dir $(BUILD)/$* --lef-files $(STREAM_LEFS) $(STREAM_LEFS_$*)
	GDS_ALLOW_EMPTY='fakeram_.*' timeout 1200 klayout -zz -rd design_name=$* -rd in_def=$(BUILD)/$*/6_final.def \
		-rd in_files="$(STREAM_GDS) $(STREAM_GDS_$*)" -rd seal_file="" -rd layer_map="" \
		-rd tech_file=$(BUILD)/$*/klayout.lyt -rd out_file=$(@:.gds=.partial.gds) -r $(FLOW_HOME)/util/def2stream.py \
		> $(BUILD)/$*/logs/6_stream.log 2>&1 || { tail -n 20 $(BUILD)/$*/logs/6_stream.log; exit 1; }
	mv $(@:.gds=.partial.gds) $@

# The top places the partition by its abstract, and times it at both corners from the
# clock tree on.
$(BUILD)/rsq/2_floorplan.odb: $(BUILD)/rsq_part/rsq_part.lef $(BUILD)/rsq_part/rsq_part_ss.lib
$(BUILD)/rsq/4_cts.odb: $(BUILD)/rsq_part/rsq_part_ff.lib $(BUILD)/rsq_part/rsq_part_ss.insertion

# Each timing view is written in a session with its corner alone, because with both loaded
# the fast view takes the slow clock-to-output.
ABSTRACT_STAGE ?= $(HANDOFF_rsq_part)

$(BUILD)/rsq_part/rsq_part.lef $(BUILD)/rsq_part/rsq_part_ss.lib $(BUILD)/rsq_part/rsq_part_ss.insertion &: $(BUILD)/rsq_part/$(ABSTRACT_STAGE).odb flow/lib/abstract.tcl flow/lib/clock.tcl
	BLOCK=rsq_part STAGE=$(ABSTRACT_STAGE) CORNER=ss THREADS=$(PNR_THREADS) \
		$(OPENROAD) flow/lib/abstract.tcl > $(BUILD)/rsq_part/logs/abstract_ss.log 2>&1 \
		|| { tail -n 30 $(BUILD)/rsq_part/logs/abstract_ss.log; exit 1; }

$(BUILD)/rsq_part/rsq_part_tt.lib: $(BUILD)/rsq_part/$(ABSTRACT_STAGE).odb flow/lib/abstract.tcl
	BLOCK=rsq_part STAGE=$(ABSTRACT_STAGE) CORNER=tt THREADS=$(PNR_THREADS) \
		$(OPENROAD) flow/lib/abstract.tcl > $(BUILD)/rsq_part/logs/abstract_tt.log 2>&1 \
		|| { tail -n 30 $(BUILD)/rsq_part/logs/abstract_tt.log; exit 1; }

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
