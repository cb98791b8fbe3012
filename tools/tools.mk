# Tool command lines

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# The simulator's command line of the project's own checks
include tools/poppy.mk

# Settings and steps of the layout tool beyond OpenROAD's, read by every layout stage
LAYOUT_HOOKS := tools/layout_hooks.tcl

# Synthesis of one level
# $(1) level, $(2) RTL files, $(3) partitions kept as blocks, $(4) macro Liberty, and for a revision
# of the level $(5) its build folder and $(6) its constraints
define run_synthesis
	mkdir -p $(or $(5),$(BUILD)/$(1))
	SYNTH_TOP=$(1) SYNTH_OUT=$(or $(5),$(BUILD)/$(1)) SYNTH_THREADS=$(THREADS) \
	SYNTH_FILES="$(2)" SYNTH_BLACKBOXES="$(3)" SYNTH_MACRO_LIBS="$(4)" \
	SYNTH_SDC=$(or $(6),constraints/$(1).sdc) SYNTH_RESETS="$(if $(filter sb_top,$(1)),rst_n ring_rst_n,rst_n)" \
	$(GATESYN) tools/synth.tcl > $(or $(5),$(BUILD)/$(1))/synth.log 2>&1 || { tail -30 $(or $(5),$(BUILD)/$(1))/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]" $(or $(5),$(BUILD)/$(1))/synth.log | tail -3
endef

# One layout stage of one level
# $(1) level, $(2) stage script under flow/lib, $(3) further settings
define run_layout
	mkdir -p $(BUILD)/$(1)
	BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(3) \
	$(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit -log $(BUILD)/$(1)/$(basename $(2)).log flow/lib/$(2) \
	  > /dev/null 2>&1 || { tail -40 $(BUILD)/$(1)/$(basename $(2)).log; exit 1; }
endef

# A check script on a placed level
# $(1) level, $(2) script, $(3) further settings
define run_layout_check
	BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) $(3) \
	$(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit $(2) 2>&1 | grep -v "^read \|^\[INFO\|^generated-by" ; \
	  test $${PIPESTATUS[0]} -eq 0
endef

# Equivalence of a layout netlist with the RTL
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder of the build with its inputs one level below.
# $(1) level, $(2) RTL files, $(3) netlist from the layout
define run_equivalence
	rm -rf $(BUILD)/$(1)/equiv && mkdir -p $(BUILD)/$(1)/equiv/in
	$(GATESYN) ref --top $(1) $(foreach lib,$(SS_LIBS) $(MACRO_LIB),--lib $(lib)) \
	  --remove-port scan_out -o $(BUILD)/$(1)/equiv/in/ref.v $(2) > $(BUILD)/$(1)/equiv/ref.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/equiv/ref.log; exit 1; }
	cp $(3) $(BUILD)/$(1)/equiv/in/net.v
	cp -r $(BUILD)/$(1)/stages $(BUILD)/$(1)/equiv/in/stages
	printf '%s\n' \
	  "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SS_LIBS) $(MACRO_LIB),'$(lib)'))]" \
	  "mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['clk']" \
	  "constants: {scan_en: 0}" "hints: ['in/stages']" "budget_wall_s: 900" "threads: $(THREADS)" \
	  "report_json: 'report.json'" "log_file: 'eqcheck.log'" > $(BUILD)/$(1)/equiv/job.yaml
	cd $$(realpath $(BUILD)/$(1)/equiv) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; echo "equivalence of $(1): exit $$status"; test $$status -eq 0
endef
