# Counter revision: the parity error counter as a functional ECO on the ECO revision's routed top

COUNTER_SOURCE := $(BUILD)/counter
COUNTER_PATCHES := $(sort $(wildcard eco/counter/*.patch))
COUNTER_BASE_FILES := $(sort $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv tb/*.svh tb/models/*.sv))

.PHONY: counter-source

# Copy the RTL and testbench and apply the patches
# The copy is made again only when a patch or a copied file changes.
$(COUNTER_SOURCE)/source.md5: FORCE
	$(call stamp,$(COUNTER_BASE_FILES) $(COUNTER_PATCHES) eco/counter/design.json)

$(COUNTER_SOURCE)/design.json: $(COUNTER_SOURCE)/source.md5
	@echo "patching a copy of the RTL and testbench for the counter revision"
	rm -rf $(COUNTER_SOURCE)/rtl $(COUNTER_SOURCE)/tb
	mkdir -p $(COUNTER_SOURCE)
	cp -r rtl tb $(COUNTER_SOURCE)/
	@for patch in $(COUNTER_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -d $(COUNTER_SOURCE) --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	cp eco/counter/design.json $@

counter-source: $(COUNTER_SOURCE)/design.json

# Synthesize the patched top on the ECO partitions' slow views
COUNTER_BUILD := $(BUILD)/sb_top_counter
counter_block_libs = $(foreach part,$(PARTITIONS),$(BUILD)/$(part)_eco/$(part)_ss.lib)

$(COUNTER_BUILD)/synth.md5: $(COUNTER_SOURCE)/design.json FORCE
	$(call stamp,$(wildcard $(COUNTER_SOURCE)/rtl/*.sv) constraints/sb_top_eco.sdc tools/synth.tcl $(counter_block_libs),$(THREADS) $(PARTITIONS))

$(COUNTER_BUILD)/synth.v: $(COUNTER_BUILD)/synth.md5
	@echo "synthesizing the counter revision's top"
	$(call run_synthesis,sb_top,$(call design_files,$(COUNTER_SOURCE)/design.json),$(PARTITIONS),$(counter_block_libs),$(COUNTER_BUILD),constraints/sb_top_eco.sdc)

.PHONY: counter-synth
counter-synth: $(COUNTER_BUILD)/synth.v

# Find the fan-in cones of the new and changed registers
$(COUNTER_BUILD)/cones.tcl: $(COUNTER_BUILD)/synth.v $(BUILD)/sb_top_eco/final.v flow/lib/eco_cones.tcl flow/sb_top/eco.tcl
	$(call run_layout,sb_top_counter,eco_cones.tcl,BLOCK=sb_top BUILD_DIR=$(COUNTER_BUILD) ECO_REVISION=counter \
	  SYNTH_NETLIST=$(COUNTER_BUILD)/synth.v START_NETLIST=$(BUILD)/sb_top_eco/final.v)
	@grep "^eco cones" $(COUNTER_BUILD)/eco_cones.log

.PHONY: counter-cones
counter-cones: $(COUNTER_BUILD)/cones.tcl

# Copy the cones into the ECO revision's routed top
counter_scripts = flow/lib/common.tcl flow/lib/eco_steps.tcl flow/lib/functional_eco.tcl flow/sb_top/setup.tcl \
  flow/sb_top/eco.tcl flow/sb_top/counter.tcl constraints/sb_top.sdc constraints/sb_top_eco.sdc $(LAYOUT_HOOKS)
counter_start = $(BUILD)/sb_top_eco/final.odb $(BUILD)/signoff/sb_top_eco/parasitics/SS.spef \
  $(BUILD)/signoff/sb_top_eco/parasitics/FF.spef

$(COUNTER_BUILD)/eco.md5: $(COUNTER_BUILD)/cones.tcl FORCE
	$(call stamp,$(COUNTER_BUILD)/cones.tcl $(counter_start) $(counter_scripts))

$(COUNTER_BUILD)/final.odb $(COUNTER_BUILD)/final.def $(COUNTER_BUILD)/final.v $(COUNTER_BUILD)/final.gds &: $(COUNTER_BUILD)/eco.md5
	@echo "ECO of the counter revision's top"
	$(call run_layout,sb_top_counter,functional_eco.tcl,BLOCK=sb_top BUILD_DIR=$(COUNTER_BUILD) ECO_REVISION=counter \
	  START_DIR=$(BUILD)/sb_top_eco START_PARASITICS=$(BUILD)/signoff/sb_top_eco/parasitics)
	@grep "^eco" $(COUNTER_BUILD)/functional_eco.log

.PHONY: counter-eco
counter-eco: $(COUNTER_BUILD)/final.odb

# Project checks of the counter revision
# The checks read a level's files under build/LEVEL and build/signoff/LEVEL, so they run on a
# folder of links: the counter's top over the ECO partitions, with the ECO's constraints.
COUNTER_CHECKS := $(BUILD)/checks/counter
COUNTER_LEVELS := sb_bank:sb_bank_eco sb_credit:sb_credit_eco sb_top:sb_top_counter

.PHONY: counter-project-checks
counter-project-checks: $(COUNTER_SOURCE)/design.json
	@rm -rf $(COUNTER_CHECKS)/levels && mkdir -p $(COUNTER_CHECKS)/levels/signoff
	@for pair in $(COUNTER_LEVELS); do \
	  ln -s $(abspath $(BUILD))/$${pair#*:} $(COUNTER_CHECKS)/levels/$${pair%:*}; \
	  ln -s $(abspath $(BUILD))/signoff/$${pair#*:} $(COUNTER_CHECKS)/levels/signoff/$${pair%:*}; \
	done
	@status=0; \
	echo "== counter scan-shift"; \
	$(MAKE) --no-print-directory scan-shift CHECKS=$(COUNTER_CHECKS) SCAN_LEVELS=sb_top \
	  SCAN_NETLIST_sb_top=$(COUNTER_BUILD)/final.v SCAN_NETLIST_sb_bank=$(BUILD)/sb_bank_eco/final.v \
	  SCAN_NETLIST_sb_credit=$(BUILD)/sb_credit_eco/final.v || { echo "== counter scan-shift FAILED"; status=1; }; \
	echo "== counter fourstate"; \
	$(MAKE) --no-print-directory fourstate CHECKS=$(COUNTER_CHECKS) \
	  FOURSTATE_RTL="$(call design_files,$(COUNTER_SOURCE)/design.json)" || { echo "== counter fourstate FAILED"; status=1; }; \
	echo "== counter flat-timing"; \
	$(MAKE) --no-print-directory flat-timing BUILD=$(COUNTER_CHECKS)/levels CHECKS=$(COUNTER_CHECKS) \
	  FLAT_SDC=constraints/sb_top_eco.sdc FLAT_THROUGH=u_bank0/parity_error || { echo "== counter flat-timing FAILED"; status=1; }; \
	echo "== counter measure-targets"; \
	$(MAKE) --no-print-directory measure-targets BUILD=$(COUNTER_CHECKS)/levels CHECKS=$(COUNTER_CHECKS) MEASURE_LEVELS=sb_top \
	  || { echo "== counter measure-targets FAILED"; status=1; }; \
	echo "== counter figures"; \
	$(PYTHON) scripts/eco_figures.py --build $(BUILD) --levels sb_top --start _eco --revision _counter \
	  || { echo "== counter figures FAILED"; status=1; }; \
	exit $$status

# Views of the counter revision's top, one corner a session
counter_views = $(COUNTER_BUILD)/sb_top.lef $(foreach corner,ss tt ff,$(COUNTER_BUILD)/sb_top_$(corner).lib)

$(counter_views) &: $(COUNTER_BUILD)/final.odb flow/lib/abstract.tcl constraints/sb_top.sdc $(LAYOUT_HOOKS)
	@echo "views of the counter revision's top"
	$(call run_layout,sb_top_counter,abstract.tcl,ECO_VIEWS=1 BLOCK=sb_top BUILD_DIR=$(COUNTER_BUILD) VIEW_CORNER=slow VIEW_STAGE=final)
	$(call run_layout,sb_top_counter,abstract.tcl,ECO_VIEWS=1 BLOCK=sb_top BUILD_DIR=$(COUNTER_BUILD) VIEW_CORNER=typical VIEW_STAGE=final)
	$(call run_layout,sb_top_counter,abstract.tcl,ECO_VIEWS=1 BLOCK=sb_top BUILD_DIR=$(COUNTER_BUILD) VIEW_CORNER=fast VIEW_STAGE=final)

.PHONY: counter-abstract counter-signoff
counter-abstract: $(counter_views)

# Sign-off of the counter revision on the ECO partitions' runs, then its project checks
counter-signoff: counter-eco
	@echo "sign-off of sb_top_counter"
	@status=0; \
	signoff run signoff/sb_top_counter.toml -j $$(( 2 * $(SIGNOFF_JOBS) )) $(SIGNOFF_ARGS) > $(COUNTER_BUILD)/signoff.log 2>&1 || status=1; \
	grep "^\(FAIL\|ERROR\|OPEN\) \|^SIGNOFF" $(COUNTER_BUILD)/signoff.log; \
	$(MAKE) --no-print-directory counter-project-checks || status=1; \
	exit $$status
