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
