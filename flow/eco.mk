.PHONY: eco-rsq_part

# The partition's views are written from the ECO database, one corner to a session.
eco-rsq_part: $(BUILD)/rsq_part/7_eco.gds $(BUILD)/rsq_part/7_eco.v
	$(MAKE) abstract-rsq_part ABSTRACT_STAGE=7_eco

ECO_SCRIPTS = flow/%/eco.tcl flow/lib/eco.tcl flow/lib/eco_stage.tcl flow/lib/hold.tcl flow/lib/clock.tcl flow/lib/report.tcl $(PNR_LIB)

# The stage's clock round routes and extracts its clock edits before the data round mends
# slew, hold and setup, and the final round mends them once more on the data round's
# extracted wires (flow/lib/eco_stage.tcl). Each round may take the route stage's time,
# since its fall-back routes every signal net again.
$(BUILD)/%/7_eco_clock.odb: $(BUILD)/%/6_final.odb $(BUILD)/%/6_final_ss.spef $(BUILD)/%/6_final_ff.spef $(ECO_SCRIPTS)
	$(call openroad_stage,flow/$*/eco.tcl,$(BUILD)/$*/logs/7_eco_clock.log,ECO_ROUND=clock,$(OPENROAD_ROUTE))
	cat $(BUILD)/$*/reports/7_eco_clock_start_corners.rpt $(BUILD)/$*/reports/7_eco_clock_corners.rpt

$(BUILD)/%/7_eco_clock_ss.spef $(BUILD)/%/7_eco_clock_ff.spef: $(BUILD)/%/7_eco_clock.odb ;

$(BUILD)/%/7_eco_data.odb: $(BUILD)/%/7_eco_clock.odb $(BUILD)/%/7_eco_clock_ss.spef $(BUILD)/%/7_eco_clock_ff.spef $(ECO_SCRIPTS)
	$(call openroad_stage,flow/$*/eco.tcl,$(BUILD)/$*/logs/7_eco_data.log,ECO_ROUND=data,$(OPENROAD_ROUTE))
	cat $(BUILD)/$*/reports/7_eco_data_start_corners.rpt $(BUILD)/$*/reports/7_eco_data_corners.rpt

$(BUILD)/%/7_eco_data_ss.spef $(BUILD)/%/7_eco_data_ff.spef: $(BUILD)/%/7_eco_data.odb ;

$(BUILD)/%/7_eco.odb: $(BUILD)/%/7_eco_data.odb $(BUILD)/%/7_eco_data_ss.spef $(BUILD)/%/7_eco_data_ff.spef $(ECO_SCRIPTS)
	$(call openroad_stage,flow/$*/eco.tcl,$(BUILD)/$*/logs/7_eco.log,ECO_ROUND=final,$(OPENROAD_ROUTE))
	$(call stage_image,7_eco)
	cat $(BUILD)/$*/reports/7_eco_start_corners.rpt $(BUILD)/$*/reports/7_eco_corners.rpt

$(BUILD)/%/7_eco.def $(BUILD)/%/7_eco.v $(BUILD)/%/7_eco_ss.spef $(BUILD)/%/7_eco_ff.spef: $(BUILD)/%/7_eco.odb ;

$(BUILD)/%/7_eco.gds: $(BUILD)/%/7_eco.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(BUILD)/$*/klayout.lyt --reference-dir $(BUILD)/$* --lef-files $(STREAM_LEFS) $(STREAM_LEFS_$*)
	GDS_ALLOW_EMPTY='fakeram_.*' timeout 1200 klayout -zz -rd design_name=$* -rd in_def=$< \
		-rd in_files="$(STREAM_GDS) $(STREAM_GDS_$*)" -rd seal_file="" -rd layer_map="" \
		-rd tech_file=$(BUILD)/$*/klayout.lyt -rd out_file=$(@:.gds=.partial.gds) -r $(FLOW_HOME)/util/def2stream.py \
		> $(BUILD)/$*/logs/7_eco_stream.log 2>&1 || { tail -n 20 $(BUILD)/$*/logs/7_eco_stream.log; exit 1; }
	mv $(@:.gds=.partial.gds) $@
