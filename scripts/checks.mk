# Project checks beside sign-off

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
CHECKS := $(BUILD)/checks
CHECK_JOBS ?= 3
CHECK_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: project-checks scan-shift fourstate flat-timing measure-targets check-cases handoff-sdc-check handoff-sdc-check-session

# Run all four, and fail if any failed
project-checks:
	@status=0; for check in scan-shift fourstate flat-timing measure-targets; do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || { echo "== $$check FAILED"; status=1; }; \
	done; exit $$status

# Scan shift of every chain, on each level alone and on the top with its partitions
# The top's chains 0 to 39 pass through the partitions, so its run needs their netlists too.
SCAN_LEVELS ?= sb_bank sb_credit sb_top
SCAN_NETLIST_sb_bank ?= $(BUILD)/sb_bank/final.v
SCAN_NETLIST_sb_credit ?= $(BUILD)/sb_credit/final.v
SCAN_NETLIST_sb_top ?= $(BUILD)/sb_top/final.v
scan_netlists_sb_bank = $(SCAN_NETLIST_sb_bank)
scan_netlists_sb_credit = $(SCAN_NETLIST_sb_credit)
scan_netlists_sb_top = $(SCAN_NETLIST_sb_top) $(SCAN_NETLIST_sb_bank) $(SCAN_NETLIST_sb_credit)
SCAN_LIBS := $(foreach vt,RVT LVT SLVT,$(wildcard \
  $(CHECK_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_*.lib.gz $(CHECK_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_*.lib.gz \
  $(CHECK_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_*.lib.gz $(CHECK_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_*.lib.gz \
  $(CHECK_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib))
SCAN_MODELS := tb/models/icg_model.sv scripts/scan_shift/clock_gate_cells.sv rtl/macros/fakeregfile_64x64.sv

scan-shift:
	@mkdir -p $(CHECKS)/scan_shift
	@test -n "$(SCAN_LIBS)" || { echo "scan shift: no Liberty under $(CHECK_NLDM)"; exit 1; }
	@echo "scan shift: cell models from the kit's Liberty"
	@yosys -q -p "$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $(CHECKS)/scan_shift/cells.v" \
	  > $(CHECKS)/scan_shift/cells.log 2>&1 || { tail -5 $(CHECKS)/scan_shift/cells.log; exit 1; }
	@status=0; for level in $(SCAN_LEVELS); do \
	  case $$level in \
	    sb_bank) netlists="$(scan_netlists_sb_bank)";; \
	    sb_credit) netlists="$(scan_netlists_sb_credit)";; \
	    sb_top) netlists="$(scan_netlists_sb_top)";; \
	  esac; \
	  echo "scan shift: $$level"; \
	  $(PYTHON) scripts/scan_shift/trace_chains.py --top $$level $(foreach lib,$(SCAN_LIBS) $(CHECK_NLDM)/fakeregfile_64x64.lib,--liberty $(lib)) \
	    $$(for netlist in $$netlists; do echo "--netlist $$netlist"; done) --chains $(CHECKS)/scan_shift/$$level.chains \
	    || status=1; \
	  test -s $(CHECKS)/scan_shift/$$level.chains || continue; \
	  chains=$$(wc -l < $(CHECKS)/scan_shift/$$level.chains); \
	  iverilog -g2012 -o $(CHECKS)/scan_shift/$$level.vvp -DDUT=$$level -DCHAINS=$$chains \
	    $$(test $$level = sb_top && echo -DRING_CLOCK) -s sb_scan_shift_tb \
	    $(CHECKS)/scan_shift/cells.v $(SCAN_MODELS) $$netlists scripts/scan_shift/sb_scan_shift_tb.sv \
	    > $(CHECKS)/scan_shift/$$level.compile.log 2>&1 || { tail -5 $(CHECKS)/scan_shift/$$level.compile.log; status=1; continue; }; \
	  vvp -n $(CHECKS)/scan_shift/$$level.vvp +chains=$(CHECKS)/scan_shift/$$level.chains \
	    > $(CHECKS)/scan_shift/$$level.log 2>&1; \
	  sim_status=$$?; grep "^scan shift:\|passed," $(CHECKS)/scan_shift/$$level.log | grep -v "cycle"; \
	  if [ $$sim_status -ne 0 ] || ! grep -q "^scan shift: PASS" $(CHECKS)/scan_shift/$$level.log; then status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "scan shift: PASS"; else echo "scan shift: FAIL"; fi; exit $$status

# Four-state run of the top's RTL, checking the control outputs after reset
FOURSTATE_SEED ?= 1
FOURSTATE_RTL ?= $(RTL_sb_top)
FOURSTATE_FILES = $(FOURSTATE_RTL) rtl/macros/fakeregfile_64x64.sv tb/models/icg_model.sv scripts/fourstate/sb_fourstate_tb.sv

fourstate:
	@mkdir -p $(CHECKS)/fourstate
	@test -n "$(FOURSTATE_RTL)" || { echo "fourstate: no RTL files"; exit 1; }
	@printf '%s\n' $(FOURSTATE_FILES) > $(CHECKS)/fourstate/files.f
	@echo "fourstate: simulating the top's RTL, seed $(FOURSTATE_SEED)"
	@$(call run_fourstate,$(CHECKS)/fourstate/files.f,sb_fourstate_tb,$(CHECKS)/fourstate/run.log,$(FOURSTATE_SEED))

# Flat timing of the top over the partitions' netlists and parasitics, one session a mode and corner
FLAT_RUNS ?= func_SS func_FF shift_SS shift_FF
FLAT_SDC ?= constraints/sb_top.sdc

flat-timing:
	@mkdir -p $(CHECKS)/flat_timing
	@echo "flat timing: $(FLAT_RUNS), $(CHECK_JOBS) at a time"
	@printf '%s\n' $(FLAT_RUNS) | xargs -P $(CHECK_JOBS) -I RUN sh -c \
	  'run=RUN; SIGNOFF_MODE=$${run%_*} SIGNOFF_CORNER=$${run#*_} BUILD_DIR=$(BUILD) FLAT_SDC=$(FLAT_SDC) FLAT_THROUGH="$(FLAT_THROUGH)" \
	   sta -threads 1 -no_init -no_splash -exit scripts/flat_timing.tcl > $(CHECKS)/flat_timing/$$run.log 2>&1; \
	   echo $$? > $(CHECKS)/flat_timing/$$run.status'
	@status=0; for run in $(FLAT_RUNS); do \
	  grep "^flat \|cannot read" $(CHECKS)/flat_timing/$$run.log; \
	  test "$$(cat $(CHECKS)/flat_timing/$$run.status)" = 0 || status=1; \
	  test $$(grep -c "^flat .* \(setup\|hold\) .* PASS$$" $(CHECKS)/flat_timing/$$run.log) -eq 2 || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "flat timing: PASS"; else echo "flat timing: FAIL"; fi; exit $$status

# Targets that sign-off does not measure, from the final layouts and the sign-off reports
MEASURE_LEVELS ?= sb_bank sb_credit sb_top

measure-targets:
	@mkdir -p $(CHECKS)/measure
	@status=0; for level in $(MEASURE_LEVELS); do \
	  LEVEL=$$level BUILD_DIR=$(BUILD) openroad -no_init -no_splash -threads 1 -exit scripts/measure_targets.tcl \
	    > $(CHECKS)/measure/$$level.log 2>&1 || status=1; \
	  grep "^sb_\|^measure: \(.*FAIL\|.*PASS\|cannot\|no \)" $(CHECKS)/measure/$$level.log; \
	done; \
	if [ $$status -eq 0 ]; then echo "measure targets: PASS"; else echo "measure targets: FAIL"; fi; exit $$status

# Each hand-off SDC read alone with its revision's hand-off views, against the sign-off figures
# Sessions are named revision/level/mode, as for the writer. HANDOFF_REVISIONS, HANDOFF_LEVELS and
# HANDOFF_MODES narrow the list, and HANDOFF_SDC_DIR takes the SDC from another folder.
HANDOFF_VIEWS ?= $(HANDOFF_DIR)
HANDOFF_SDC_DIR ?= $(HANDOFF_DIR)

handoff-sdc-check:
	@mkdir -p $(CHECKS)/handoff_sdc
	@echo "handoff sdc check: $(words $(handoff_sessions)) sessions, $(CHECK_JOBS) at a time"
	@printf '%s\n' $(handoff_sessions) | xargs -P $(CHECK_JOBS) -I RUN \
	  $(MAKE) --no-print-directory handoff-sdc-check-session HANDOFF_SESSION=RUN; \
	status=0; for session in $(handoff_sessions); do \
	  run=$(CHECKS)/handoff_sdc/$$(echo $$session | tr / .); \
	  test "$$(cat $$run.status 2>/dev/null)" = 0 || status=1; \
	  grep -q "^handoff sdc: .* PASS$$" $$run.log 2>/dev/null || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "handoff sdc check: PASS"; else echo "handoff sdc check: FAIL"; fi; exit $$status

# The func period is the revision's own, read from the design description of its sign-off run.
handoff-sdc-check-session:
	@run=$(CHECKS)/handoff_sdc/$(subst /,.,$(HANDOFF_SESSION)); rm -f $$run.status; \
	period=$$($(PYTHON) scripts/clock_period.py signoff/$(call session_field,2)$(handoff_suffix_$(call session_field,1)).toml clk) \
	  || { echo 1 > $$run.status; echo "handoff sdc: $(HANDOFF_SESSION) FAIL, no core period"; exit 1; }; \
	HANDOFF_FUNC_PERIOD=$$period env -u SIGNOFF_MODE -u SIGNOFF_CORNER BUILD_DIR=$(BUILD) HANDOFF_VIEWS=$(HANDOFF_VIEWS) HANDOFF_SDC_DIR=$(HANDOFF_SDC_DIR) \
	HANDOFF_WORK=$(CHECKS)/handoff_sdc HANDOFF_REVISION=$(call session_field,1) HANDOFF_LEVEL=$(call session_field,2) \
	HANDOFF_MODE=$(call session_field,3) HANDOFF_SUFFIX=$(handoff_suffix_$(call session_field,1)) \
	HANDOFF_PARTITION_REVISION=$(handoff_partitions_$(call session_field,1)) \
	  sta -threads 1 -no_init -no_splash -exit scripts/handoff_sdc_check.tcl > $$run.log 2>&1; \
	status=$$?; echo $$status > $$run.status; \
	grep "^handoff sdc: " $$run.log || echo "handoff sdc: $(HANDOFF_SESSION) gave no verdict, exit $$status, see $$run.log"; \
	test $$status -eq 0 || grep "^handoff sdc check: failed, " $$run.log | sed 's/^/  /'; \
	exit $$status

# Each check on its bad input from tests/cases, where it must fail
CASES := $(CHECKS)/cases

check-cases:
	@rm -rf $(CASES) && mkdir -p $(CASES)/signoff/sb_top
	@status=0; \
	sed -f tests/cases/scan_tied_scan_input.sed $(SCAN_NETLIST_sb_bank) > $(CASES)/tied_scan_input.v; \
	if $(MAKE) --no-print-directory scan-shift SCAN_LEVELS=sb_bank SCAN_NETLIST_sb_bank=$(CASES)/tied_scan_input.v \
	     CHECKS=$(CASES) > $(CASES)/tied_scan_input.log 2>&1; \
	  then echo "case tied scan input: PASSED, wrongly"; status=1; else echo "case tied scan input: failed as it must"; fi; \
	grep "broken\|FAIL" $(CASES)/tied_scan_input.log | head -3; \
	sed -f tests/cases/scan_clock_gates_without_test_enable.sed $(SCAN_NETLIST_sb_bank) > $(CASES)/ungated_shift.v; \
	if $(MAKE) --no-print-directory scan-shift SCAN_LEVELS=sb_bank SCAN_NETLIST_sb_bank=$(CASES)/ungated_shift.v \
	     CHECKS=$(CASES) > $(CASES)/ungated_shift.log 2>&1; \
	  then echo "case clock gates without test enable: PASSED, wrongly"; status=1; \
	  else echo "case clock gates without test enable: failed as it must"; fi; \
	grep "FAIL" $(CASES)/ungated_shift.log | head -3; \
	sed -f tests/cases/fourstate_ring_output_without_reset.sed rtl/sb_top_ring_node.sv > $(CASES)/sb_top_ring_node.sv; \
	if $(MAKE) --no-print-directory fourstate CHECKS=$(CASES) \
	     FOURSTATE_RTL="$(filter-out rtl/sb_top_ring_node.sv,$(FOURSTATE_RTL)) $(CASES)/sb_top_ring_node.sv" \
	     > $(CASES)/ring_output.log 2>&1; \
	  then echo "case ring output without reset: PASSED, wrongly"; status=1; \
	  else echo "case ring output without reset: failed as it must"; fi; \
	grep "ring_out\|FAIL" $(CASES)/ring_output.log | head -3; \
	for level in sb_bank sb_credit; do ln -s $(abspath $(BUILD))/signoff/$$level $(CASES)/signoff/$$level; done; \
	ln -s $(abspath $(BUILD))/signoff/sb_top/layout $(CASES)/signoff/sb_top/layout; \
	if $(MAKE) --no-print-directory flat-timing FLAT_RUNS=func_SS BUILD=$(CASES) CHECKS=$(CASES) \
	     > $(CASES)/missing_parasitics.log 2>&1; \
	  then echo "case missing top parasitics: PASSED, wrongly"; status=1; \
	  else echo "case missing top parasitics: failed as it must"; fi; \
	grep "cannot read\|FAIL" $(CASES)/missing_parasitics.log | head -3; \
	mkdir -p $(CASES)/sb_bank; \
	sed -f tests/cases/measure_every_cell_slvt.sed $(BUILD)/sb_bank/final.def > $(CASES)/sb_bank/final.def; \
	if $(MAKE) --no-print-directory measure-targets MEASURE_LEVELS=sb_bank BUILD=$(CASES) CHECKS=$(CASES) \
	     > $(CASES)/every_cell_slvt.log 2>&1; \
	  then echo "case every cell SLVT: PASSED, wrongly"; status=1; else echo "case every cell SLVT: failed as it must"; fi; \
	grep "slvt\|cannot" $(CASES)/every_cell_slvt.log | head -3; \
	mkdir -p $(CASES)/copied/base/sb_bank; \
	cp constraints/sb_bank.sdc $(CASES)/copied/base/sb_bank/sb_bank.func.sdc; \
	if $(MAKE) --no-print-directory handoff-sdc-check HANDOFF_REVISIONS=base HANDOFF_LEVELS=sb_bank HANDOFF_MODES=func \
	     HANDOFF_SDC_DIR=$(CASES)/copied CHECKS=$(CASES)/copied > $(CASES)/copied.log 2>&1; \
	  then echo "case hand-off SDC copied from the constraints: PASSED, wrongly"; status=1; \
	  else echo "case hand-off SDC copied from the constraints: failed as it must"; fi; \
	grep "^handoff sdc: \|failed, " $(CASES)/copied.log | head -8; \
	for mode in func shift; do \
	  test -s $(HANDOFF_DIR)/base/sb_bank/sb_bank.$$mode.sdc \
	    || { echo "cases of the hand-off SDC: no $(HANDOFF_DIR)/base/sb_bank/sb_bank.$$mode.sdc, run make handoff-sdc"; exit 1; }; \
	done; \
	for case in ideal_clocks:func misspelt_port:func grade_period:func sram_check_underated:func scan_en_held:shift; do \
	  spoiled=$${case%:*}; mode=$${case#*:}; \
	  mkdir -p $(CASES)/$$spoiled/base/sb_bank; \
	  sed -f tests/cases/handoff_sdc_$$spoiled.sed $(HANDOFF_DIR)/base/sb_bank/sb_bank.$$mode.sdc \
	    > $(CASES)/$$spoiled/base/sb_bank/sb_bank.$$mode.sdc; \
	  if $(MAKE) --no-print-directory handoff-sdc-check HANDOFF_REVISIONS=base HANDOFF_LEVELS=sb_bank HANDOFF_MODES=$$mode \
	       HANDOFF_SDC_DIR=$(CASES)/$$spoiled CHECKS=$(CASES)/$$spoiled > $(CASES)/$$spoiled.log 2>&1; \
	    then echo "case hand-off SDC, $$spoiled: PASSED, wrongly"; status=1; \
	    else echo "case hand-off SDC, $$spoiled: failed as it must"; fi; \
	  grep "^handoff sdc: \|failed, " $(CASES)/$$spoiled.log | head -4; \
	done; \
	exit $$status
