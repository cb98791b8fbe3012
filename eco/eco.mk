# ECO revision: hold uncertainty 10 ps and max transition 65 ps on the base's routed levels

.PHONY: eco eco-signoff eco-project-checks $(foreach level,$(LEVELS),eco-$(level) eco-abstract-$(level))

eco: eco-sb_top $(foreach level,$(LEVELS),eco-abstract-$(level))

# The base's finished files are taken by content and are no prerequisites, so that the ECO never
# starts a rebuild of the base. Build the base and its sign-off first (make signoff).
base_inputs = $(BUILD)/$(1)/final.odb $(BUILD)/signoff/$(1)/parasitics/SS.spef $(BUILD)/signoff/$(1)/parasitics/FF.spef
eco_scripts = flow/lib/common.tcl flow/lib/eco.tcl flow/lib/eco_steps.tcl flow/lib/eco_swaps.tcl flow/$(1)/setup.tcl flow/$(1)/eco.tcl \
  constraints/$(1).sdc constraints/$(1)_eco.sdc $(LAYOUT_HOOKS)

# The top's ECO reads the ECO partitions' views and layouts
eco_views = $(BUILD)/$(1)_eco/$(1).lef $(foreach corner,ss tt ff,$(BUILD)/$(1)_eco/$(1)_$(corner).lib)
eco_blocks_sb_top = $(foreach part,$(PARTITIONS),$(call eco_views,$(part)) $(BUILD)/$(part)_eco/final.gds)

define eco_rules
$(BUILD)/$(1)_eco/eco.md5: $(eco_blocks_$(1)) FORCE
	$$(call stamp,$(call base_inputs,$(1)) $(call eco_scripts,$(1)) $(eco_blocks_$(1)))

$(BUILD)/$(1)_eco/final.odb $(BUILD)/$(1)_eco/final.def $(BUILD)/$(1)_eco/final.v $(BUILD)/$(1)_eco/final.gds &: $(BUILD)/$(1)_eco/eco.md5
	@echo "ECO of $(1)"
	$$(call run_layout,$(1)_eco,eco.tcl,BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1)_eco BASE_DIR=$(BUILD)/$(1) \
	  BASE_PARASITICS=$(BUILD)/signoff/$(1)/parasitics)
	$$(call run_layout,$(1)_eco,eco_swaps.tcl,BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1)_eco)
	@grep "^eco" $(BUILD)/$(1)_eco/eco.log $(BUILD)/$(1)_eco/eco_swaps.log

# Views of the ECO level, one corner a session, from the base's view script
$(call eco_views,$(1)) &: $(BUILD)/$(1)_eco/final.odb flow/lib/abstract.tcl constraints/$(1).sdc $(LAYOUT_HOOKS)
	@echo "views of $(1) from its ECO layout"
	$$(call run_layout,$(1)_eco,abstract.tcl,ECO_VIEWS=1 BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1)_eco VIEW_CORNER=slow VIEW_STAGE=final)
	$$(call run_layout,$(1)_eco,abstract.tcl,ECO_VIEWS=1 BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1)_eco VIEW_CORNER=typical VIEW_STAGE=final)
	$$(call run_layout,$(1)_eco,abstract.tcl,ECO_VIEWS=1 BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1)_eco VIEW_CORNER=fast VIEW_STAGE=final)

eco-$(1): $(BUILD)/$(1)_eco/final.odb
eco-abstract-$(1): $(BUILD)/$(1)_eco/$(1).lef
endef

$(foreach level,$(LEVELS),$(eval $(call eco_rules,$(level))))

# Sign-off of the ECO levels, partitions side by side and then the top on their runs
eco-signoff: eco
	@status=0; pids=""; \
	for level in $(PARTITIONS); do \
	  echo "sign-off of $${level}_eco"; \
	  signoff run signoff/$${level}_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/$${level}_eco/signoff.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	echo "sign-off of sb_top_eco"; \
	signoff run signoff/sb_top_eco.toml -j $$(( 2 * $(SIGNOFF_JOBS) )) $(SIGNOFF_ARGS) > $(BUILD)/sb_top_eco/signoff.log 2>&1 || status=1; \
	for level in $(LEVELS); do \
	  grep "^\(FAIL\|ERROR\|OPEN\) \|^SIGNOFF" $(BUILD)/$${level}_eco/signoff.log; \
	done; \
	exit $$status

# Project checks of the ECO levels
# The checks read a level's files under build/LEVEL and build/signoff/LEVEL, so they run on a
# folder of links to the ECO levels, with the ECO's constraints for flat timing.
ECO_CHECKS := $(BUILD)/checks/eco

eco-project-checks:
	@rm -rf $(ECO_CHECKS)/levels && mkdir -p $(ECO_CHECKS)/levels/signoff
	@for level in $(LEVELS); do \
	  ln -s $(abspath $(BUILD))/$${level}_eco $(ECO_CHECKS)/levels/$$level; \
	  ln -s $(abspath $(BUILD))/signoff/$${level}_eco $(ECO_CHECKS)/levels/signoff/$$level; \
	done
	@status=0; \
	echo "== ECO scan-shift"; \
	$(MAKE) --no-print-directory scan-shift CHECKS=$(ECO_CHECKS) $(foreach level,$(LEVELS),SCAN_NETLIST_$(level)=$(BUILD)/$(level)_eco/final.v) \
	  || { echo "== ECO scan-shift FAILED"; status=1; }; \
	echo "== ECO flat-timing"; \
	$(MAKE) --no-print-directory flat-timing BUILD=$(ECO_CHECKS)/levels CHECKS=$(ECO_CHECKS) FLAT_SDC=constraints/sb_top_eco.sdc \
	  || { echo "== ECO flat-timing FAILED"; status=1; }; \
	echo "== ECO measure-targets"; \
	$(MAKE) --no-print-directory measure-targets BUILD=$(ECO_CHECKS)/levels CHECKS=$(ECO_CHECKS) \
	  || { echo "== ECO measure-targets FAILED"; status=1; }; \
	echo "== ECO figures"; \
	$(PYTHON) scripts/eco_figures.py --build $(BUILD) || { echo "== ECO figures FAILED"; status=1; }; \
	exit $$status
