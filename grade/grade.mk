# 900 MHz grade: the counter revision's RTL, synthesized and laid out anew at 1.110 ns

# Stages and views of each level
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level),900)))
$(foreach part,$(PARTITIONS),$(eval $(call view_rules,$(part),$(VIEW_STAGE),900)))
$(eval $(call view_rules,sb_top,final,900))

# Sign-off of the grade, partitions first, with the top built on the finished partitions
# Each level's frozen check compares it with the base's routed level, so the base is finished first.
.PHONY: grade-layout grade-signoff grade-signoff-runs grade-project-checks

grade-layout: $(foreach level,$(LEVELS),finish-$(level)) $(foreach part,$(PARTITIONS),finish-$(part)_900)
	$(MAKE) VIEW_STAGE=final finish-sb_top_900 final-picture-sb_top_900

grade-signoff: grade-layout
	$(MAKE) --no-print-directory grade-signoff-runs

# Threads of each run; make signoff gives fewer, since the base chain runs beside
GRADE_SIGNOFF_JOBS ?= $(SIGNOFF_JOBS)

grade-signoff-runs:
	@status=0; pids=""; \
	for level in $(addsuffix _900,$(PARTITIONS)); do \
	  echo "sign-off of $$level"; \
	  signoff run signoff/$$level.toml -j $(GRADE_SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/$$level/signoff.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	echo "sign-off of sb_top_900"; \
	signoff run signoff/sb_top_900.toml -j $$(( 2 * $(GRADE_SIGNOFF_JOBS) )) $(SIGNOFF_ARGS) > $(BUILD)/sb_top_900/signoff.log 2>&1 || status=1; \
	for level in $(GRADE_LEVELS); do \
	  grep "^\(FAIL\|ERROR\|OPEN\) \|^SIGNOFF" $(BUILD)/$$level/signoff.log; \
	done; \
	$(MAKE) --no-print-directory grade-project-checks || status=1; \
	exit $$status

# Project checks of the grade
# The checks read a level's files under build/LEVEL and build/signoff/LEVEL, so they run on a
# folder of links to the grade's levels and runs, with the grade's constraints.
GRADE_CHECKS := $(BUILD)/checks/grade

# They read the patched RTL that the grade's layout was built from, and make nothing.
grade-project-checks:
	@test -s $(BUILD)/sb_top_900/final.v || { echo "grade project checks: no finished top, run make grade-layout"; exit 1; }
	@rm -rf $(GRADE_CHECKS)/levels && mkdir -p $(GRADE_CHECKS)/levels/signoff
	@for level in $(LEVELS); do \
	  ln -s $(abspath $(BUILD))/$${level}_900 $(GRADE_CHECKS)/levels/$$level; \
	  ln -s $(abspath $(BUILD))/signoff/$${level}_900 $(GRADE_CHECKS)/levels/signoff/$$level; \
	done
	@status=0; \
	echo "== grade scan-shift"; \
	$(MAKE) --no-print-directory scan-shift CHECKS=$(GRADE_CHECKS) SCAN_NETLIST_sb_top=$(BUILD)/sb_top_900/final.v \
	  SCAN_NETLIST_sb_bank=$(BUILD)/sb_bank_900/final.v SCAN_NETLIST_sb_credit=$(BUILD)/sb_credit_900/final.v \
	  || { echo "== grade scan-shift FAILED"; status=1; }; \
	echo "== grade fourstate"; \
	$(MAKE) --no-print-directory fourstate CHECKS=$(GRADE_CHECKS) \
	  FOURSTATE_RTL="$(call design_files,designs/sb_top_900.json)" || { echo "== grade fourstate FAILED"; status=1; }; \
	echo "== grade flat-timing"; \
	$(MAKE) --no-print-directory flat-timing BUILD=$(GRADE_CHECKS)/levels CHECKS=$(GRADE_CHECKS) \
	  FLAT_SDC=constraints/sb_top_900.sdc FLAT_THROUGH="u_credit/disp_valid* u_credit/disp_class*" \
	  || { echo "== grade flat-timing FAILED"; status=1; }; \
	echo "== grade measure-targets"; \
	$(MAKE) --no-print-directory measure-targets BUILD=$(GRADE_CHECKS)/levels CHECKS=$(GRADE_CHECKS) \
	  || { echo "== grade measure-targets FAILED"; status=1; }; \
	exit $$status

# Table of the grade's figures beside the counter revision and the base, from their sign-off runs
# The credit manager's dispatch path alone is timed for each revision, and the table goes to
# build/checks/grade/revision_figures.rst. REVISION_REPORTS can name other folders of runs.
REVISION_REPORTS ?=
CREDIT_RUNS := sb_credit sb_credit_eco sb_credit_900

.PHONY: revision-figures
revision-figures:
	@mkdir -p $(GRADE_CHECKS)/dispatch
	@for run in $(CREDIT_RUNS); do \
	  DISPATCH_RUN=$$run DISPATCH_SDC=constraints/$$run.sdc BUILD_DIR=$(BUILD) \
	    sta -threads 1 -no_init -no_splash -exit scripts/dispatch_path.tcl > $(GRADE_CHECKS)/dispatch/$$run.log 2>&1 \
	    || { tail -3 $(GRADE_CHECKS)/dispatch/$$run.log; exit 1; }; \
	  grep "^dispatch path" $(GRADE_CHECKS)/dispatch/$$run.log; \
	done
	$(PYTHON) scripts/revision_figures.py --build $(BUILD) --dispatch-logs $(GRADE_CHECKS)/dispatch $(REVISION_REPORTS) \
	  --flat base=$(BUILD)/checks/flat_timing --flat counter=$(BUILD)/checks/counter/flat_timing \
	  --flat grade=$(GRADE_CHECKS)/flat_timing > $(GRADE_CHECKS)/revision_figures.rst
	@echo "revision figures: $(GRADE_CHECKS)/revision_figures.rst"
