VIEWS := $(BUILD)/views
VIEW_CORNERS := ss tt ff
EXTRACTION_CORNERS := ss ff
MODES := func shift
SRAM_rsq_part := fakeram_256x128
SRAM_rsq := fakeram_256x64

.PHONY: views views-rsq_part views-rsq check-views check-views-bad

# level
view_files = $(addprefix $(VIEWS)/$(1)/$(1),.gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) \
	$(foreach corner,$(EXTRACTION_CORNERS),_$(corner).spef) $(foreach mode,$(MODES),_$(mode).sdc))

views: views-rsq_part views-rsq

views-rsq_part views-rsq: views-%: $(VIEWS)/%/SHA256SUMS

# Every view comes from the routed and extracted hand-off database, never from a clock-tree
# database, so a partition abstract left from a CI run at another stage is refused.
define copy_view
	@mkdir -p $(dir $@)
	@test "$(ABSTRACT_STAGE)" = $(HANDOFF_rsq_part) || { echo "views are written from $(HANDOFF_rsq_part), not $(ABSTRACT_STAGE)"; exit 1; }
	cp $< $@
endef

# asap7 has one set of rc rules, so the two extraction corners hold the same parasitics, and
# the typical timing views read the slow one.
define level_views
$(VIEWS)/$(1)/$(1).gds: $(BUILD)/$(1)/$(HANDOFF_$(1)).gds
	$$(copy_view)

$(VIEWS)/$(1)/$(1).lef: $(BUILD)/$(1)/$(1).lef
	$$(copy_view)

$(VIEWS)/$(1)/$(1).v: $(BUILD)/$(1)/$(HANDOFF_$(1)).v
	$$(copy_view)

$(VIEWS)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/$(1)_%.lib
	$$(copy_view)

$(VIEWS)/$(1)/$(1)_%.spef: $(BUILD)/$(1)/$(HANDOFF_$(1))_%.spef
	$$(copy_view)

$(VIEWS)/$(1)/$(1)_%.sdc: flow/$(1)/%.sdc
	$$(copy_view)

$(VIEWS)/$(1)/SHA256SUMS: $(call view_files,$(1))
	cd $(VIEWS)/$(1) && sha256sum $(notdir $(call view_files,$(1))) > SHA256SUMS
endef

$(foreach level,rsq_part rsq,$(eval $(call level_views,$(level))))

# top abstract, each corner in a session of its own as for the partition
$(BUILD)/rsq/rsq.lef $(BUILD)/rsq/rsq_ss.lib &: $(BUILD)/rsq/$(HANDOFF_rsq).odb $(BUILD)/rsq/$(HANDOFF_rsq)_ss.spef flow/lib/abstract.tcl $(BUILD)/rsq_part/rsq_part_ss.lib
	BLOCK=rsq STAGE=$(HANDOFF_rsq) CORNER=ss THREADS=$(PNR_THREADS) \
		$(OPENROAD) flow/lib/abstract.tcl > $(BUILD)/rsq/logs/abstract_ss.log 2>&1 \
		|| { tail -n 30 $(BUILD)/rsq/logs/abstract_ss.log; exit 1; }

$(BUILD)/rsq/rsq_tt.lib $(BUILD)/rsq/rsq_ff.lib: $(BUILD)/rsq/rsq_%.lib: $(BUILD)/rsq/$(HANDOFF_rsq).odb $(BUILD)/rsq/$(HANDOFF_rsq)_ss.spef $(BUILD)/rsq/$(HANDOFF_rsq)_ff.spef flow/lib/abstract.tcl $(BUILD)/rsq_part/rsq_part_%.lib
	BLOCK=rsq STAGE=$(HANDOFF_rsq) CORNER=$* THREADS=$(PNR_THREADS) \
		$(OPENROAD) flow/lib/abstract.tcl > $(BUILD)/rsq/logs/abstract_$*.log 2>&1 \
		|| { tail -n 30 $(BUILD)/rsq/logs/abstract_$*.log; exit 1; }

# views as integration reads them
VIEW_CHECKS := $(BUILD)/checks/views
VIEW_RUNS := $(foreach level,rsq_part rsq,$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(MODES),$(level)-$(corner)-$(mode))))

# level, corner, mode, log, extra settings
define view_check
	@mkdir -p $(dir $(4))
	BLOCK=$(1) CORNER=$(2) MODE=$(3) SRAM=$(SRAM_$(1)) VIEW_DIR=$(VIEWS)/$(1) OUT_DIR=$(dir $(4)) $(5) \
		$(CHECK_OPENROAD) check/views.tcl > $(4) 2>&1; echo "exit $$?" >> $(4)
	@grep "^VIEWS " $(4) || echo "VIEWS FAIL $(1) $(2) $(3): no verdict in $(4)"
endef

check-views: $(addprefix check-views-,$(VIEW_RUNS)) check-views-rsq_part-in-top
	cmp $(VIEWS)/rsq_part/rsq_part.lef $(BUILD)/rsq_part/rsq_part.lef
	for corner in $(VIEW_CORNERS); do cmp $(VIEWS)/rsq_part/rsq_part_$$corner.lib $(BUILD)/rsq_part/rsq_part_$$corner.lib || exit 1; done
	@echo "check-views: $(words $(VIEW_RUNS)) sessions and the top's netlist passed, and the partition views are those the top reads"

# the top's routed netlist against the partition views at SS
check-views-rsq_part-in-top: views check/views.tcl $(CELLS)/dont_use.txt
	$(call view_check,rsq_part,ss,netlist,$(VIEW_CHECKS)/rsq_part-in-top/check.log,SRAM=fakeram_256x64 NETLIST=$(VIEWS)/rsq/rsq.v NETLIST_TOP=rsq)
	@tail -n 1 $(VIEW_CHECKS)/rsq_part-in-top/check.log | grep -qx "exit 0"
	@grep -q "^VIEWS PASS rsq_part ss netlist$$" $(VIEW_CHECKS)/rsq_part-in-top/check.log

# level-corner-mode
check-views-%: views check/views.tcl $(CELLS)/dont_use.txt
	$(call view_check,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(word 3,$(subst -, ,$*)),$(VIEW_CHECKS)/$*/check.log)
	@tail -n 1 $(VIEW_CHECKS)/$*/check.log | grep -qx "exit 0"
	@grep -q "^VIEWS PASS $(subst -, ,$*)$$" $(VIEW_CHECKS)/$*/check.log

# the partition LEF without the port head_valid[2] must fail, and for that port
check-views-bad: $(VIEWS)/rsq_part/rsq_part.lef $(VIEWS)/rsq_part/rsq_part_ss.lib $(VIEWS)/rsq_part/rsq_part_func.sdc check/views.tcl
	@rm -rf $(VIEW_CHECKS)/bad && mkdir -p $(VIEW_CHECKS)/bad
	awk '/^  PIN head_valid\[2\]$$/ {skip = 1} !skip {print} /^  END head_valid\[2\]$$/ {skip = 0}' \
		$(VIEWS)/rsq_part/rsq_part.lef > $(VIEW_CHECKS)/bad/rsq_part.lef
	! grep -q "head_valid\[2\]" $(VIEW_CHECKS)/bad/rsq_part.lef
	$(call view_check,rsq_part,ss,func,$(VIEW_CHECKS)/bad/check.log,LEF=$(VIEW_CHECKS)/bad/rsq_part.lef)
	@! tail -n 1 $(VIEW_CHECKS)/bad/check.log | grep -qx "exit 0"
	@grep -q "^VIEWS FAIL rsq_part ss func" $(VIEW_CHECKS)/bad/check.log
	@grep -q "^FAIL liberty pins: .* 1 without a LEF port head_valid\[2\]" $(VIEW_CHECKS)/bad/check.log
	@echo "check-views-bad: partition LEF without head_valid[2] rejected"
