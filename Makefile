# Chimney-SB build

SHELL := /bin/bash
THREADS := 6
BUILD := build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM := $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

PARTITIONS := sb_bank sb_credit
LEVELS := $(PARTITIONS) sb_top
GRADE_LEVELS := $(addsuffix _900,$(LEVELS))

empty :=
space := $(empty) $(empty)
comma := ,

.PHONY: all ci ci-flow ci-signoff early signoff handoff clean FORCE
.DELETE_ON_ERROR:

all: $(foreach level,$(LEVELS),place-$(level))

include tools/tools.mk
-include model/model.mk
include scripts/checks.mk
include eco/eco.mk
include eco/counter.mk

# Kit views at the slow corner
SS_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIB := $(PLATFORM)/lib/NLDM/fakeregfile_64x64.lib

# RTL of each level, from its design description
design_json = $(if $(filter sb_top,$(1)),design.json,designs/$(1).json)
design_files = $(shell $(PYTHON) -c 'import glob, json, sys; files = []; \
  [files.append(f) for p in json.load(open(sys.argv[1]))["files"] for f in sorted(glob.glob(p)) if f not in files]; \
  print(" ".join(files))' $(1))
rtl_files = $(call design_files,$(call design_json,$(1)))

# Partitions are blocks of the top, which synthesis times by their slow-corner views
# A grade's top takes the grade's partitions: $(1) is the grade's suffix of a build folder.
blocks_sb_top := $(PARTITIONS)
block_views_sb_top = $(foreach part,$(PARTITIONS),$(BUILD)/$(part)$(1)/$(part).lef $(foreach corner,ss tt ff,$(BUILD)/$(part)$(1)/$(part)_$(corner).lib))
block_libs_sb_top = $(foreach part,$(PARTITIONS),$(BUILD)/$(part)$(1)/$(part)_ss.lib)
macro_libs_sb_bank = $(MACRO_LIB)

# Record the content of a stage's inputs and its thread count; the stamp is rewritten only when they change
# The tools give the same result again only at the same thread count.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; md5sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs of $@ changed"; fi
endef

# Flow scripts that each stage reads, with a grade's settings
level_settings = flow/$(1)/setup.tcl $(if $(2),flow/$(1)/grade_$(2).tcl)
floorplan_scripts = flow/lib/common.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/partition_grid.tcl \
  flow/lib/top_grid.tcl $(level_settings) flow/$(1)/floorplan.tcl
place_scripts = flow/lib/common.tcl flow/lib/place.tcl flow/lib/scan.tcl flow/lib/checks.tcl $(level_settings)
cts_scripts = flow/lib/common.tcl flow/lib/cts.tcl flow/lib/cts_repair.tcl $(level_settings) flow/$(1)/clock.tcl $(LAYOUT_HOOKS)
route_scripts = flow/lib/common.tcl flow/lib/route.tcl $(level_settings) $(LAYOUT_HOOKS)
finish_scripts = flow/lib/common.tcl flow/lib/finish.tcl $(level_settings)

# Stages of one level: $(1) level, and for a grade of it $(2) the grade
# The grade's build folder, constraints, design description and sign-off take the name LEVEL_GRADE.
define level_rules
$(eval name := $(1)$(if $(2),_$(2)))
$(eval dir := $(BUILD)/$(name))
$(eval sdc := constraints/$(name).sdc)
$(eval settings := BLOCK=$(1)$(if $(2), GRADE=$(2)))
RTL_$(name) = $$(call rtl_files,$(name))

$(dir)/synth.md5: $(call block_views_$(1),$(if $(2),_$(2))) $(if $(2),$(COUNTER_SOURCE)/design.json) FORCE
	$$(call stamp,$$(RTL_$(name)) $(sdc) tools/synth.tcl $(call block_libs_$(1),$(if $(2),_$(2))),$(THREADS) $(blocks_$(1)))

$(dir)/synth.v: $(dir)/synth.md5
	@echo "synthesizing $(name)"
	$$(call run_synthesis,$(1),$$(RTL_$(name)),$(blocks_$(1)),$(macro_libs_$(1)) $(call block_libs_$(1),$(if $(2),_$(2))),$(dir),$(sdc))

# A grade takes the base's pins from its floorplan.
$(dir)/floorplan.md5: $(dir)/synth.v $(if $(2),$(BUILD)/$(1)/floorplan.odb) FORCE
	$$(call stamp,$(dir)/synth.v $(call block_views_$(1),$(if $(2),_$(2))) $(call floorplan_scripts,$(1),$(2)) $(sdc) $(if $(2),$(BUILD)/$(1)/floorplan.def),$(THREADS))

$(dir)/floorplan.odb: $(dir)/floorplan.md5
	@echo "floorplan of $(name)"
	$$(call run_layout,$(name),floorplan.tcl,$(settings))

$(dir)/place.md5: $(dir)/floorplan.odb FORCE
	$$(call stamp,$(dir)/floorplan.odb $(call place_scripts,$(1),$(2)) $(sdc),$(THREADS))

$(dir)/place.odb: $(dir)/place.md5
	@echo "placement of $(name)"
	$$(call run_layout,$(name),place.tcl,$(settings))

$(dir)/cts.md5: $(dir)/place.odb FORCE
	$$(call stamp,$(dir)/place.odb $(call cts_scripts,$(1),$(2)) $(sdc),$(THREADS))

$(dir)/cts.odb: $(dir)/cts.md5
	@echo "clock tree of $(name)"
	$$(call run_layout,$(name),cts.tcl,$(settings))
	$$(call run_layout,$(name),cts_repair.tcl,$(settings))

$(dir)/route.md5: $(dir)/cts.odb FORCE
	$$(call stamp,$(dir)/cts.odb $(call route_scripts,$(1),$(2)) $(sdc),$(THREADS))

$(dir)/route.odb: $(dir)/route.md5
	@echo "routing of $(name)"
	$$(call run_layout,$(name),route.tcl,$(settings))

$(dir)/final.md5: $(dir)/route.odb FORCE
	$$(call stamp,$(dir)/route.odb $(call finish_scripts,$(1),$(2)) $(sdc),$(THREADS))

$(dir)/final.odb: $(dir)/final.md5
	@echo "finishing $(name)"
	$$(call run_layout,$(name),finish.tcl,$(settings))

.PHONY: synth-$(name) floorplan-$(name) place-$(name) cts-$(name) route-$(name) finish-$(name) check-$(name) picture-$(name) \
  placed-dispatch-$(name)
synth-$(name): $(dir)/synth.v
floorplan-$(name): $(dir)/floorplan.odb
place-$(name): $(dir)/place.odb
cts-$(name): $(dir)/cts.odb
route-$(name): $(dir)/route.odb
finish-$(name): $(dir)/final.odb

# Hold the placed level to its floorplan and scan targets
check-$(name): $(dir)/place.odb
	$$(call run_layout_check,$(name),scripts/check_floorplan.tcl,$(settings))

# Time the dispatch credit check on the placed level
placed-dispatch-$(name): $(dir)/place.odb
	$$(call run_layout_check,$(name),scripts/placed_dispatch.tcl,$(settings))

# Draw the placed level, and the finished one for the README (the top) and doc/images (each level)
picture-$(name): $(dir)/place.odb
	BLOCK=$(1) BUILD_DIR=$(dir) PICTURE_STAGE=place PICTURE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/lib/picture.tcl > $(dir)/picture.log 2>&1 || { tail -20 $(dir)/picture.log; exit 1; }
	@echo "wrote $(dir)/place.png"

$(dir)/final.png: $(dir)/final.odb flow/lib/picture.tcl
	BLOCK=$(1) BUILD_DIR=$(dir) PICTURE_STAGE=final PICTURE_WIDTH=$(if $(filter sb_top,$(1)),800,360) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/lib/picture.tcl > $(dir)/picture.log 2>&1 || { tail -20 $(dir)/picture.log; exit 1; }
	@echo "wrote $$@, $$$$(stat -c %s $$@) bytes"

.PHONY: final-picture-$(name)
final-picture-$(name): $(dir)/final.png
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Prove the placed netlist equal to the RTL
$(foreach level,$(LEVELS),equiv-$(level)): equiv-%: $(BUILD)/%/place.odb
	$(call run_equivalence,$*,$(RTL_$*),$(BUILD)/$*/place_equiv.v)

# Count the cells of each stage by the step that added them
CENSUS_STAGES := floorplan place clock_tree cts route final

$(foreach level,$(LEVELS) $(GRADE_LEVELS),census-$(level)): census-%: $(BUILD)/%/final.odb
	@mkdir -p $(BUILD)/$*/census
	@for stage in $(CENSUS_STAGES); do \
	  CENSUS_STAGE=$$stage $(call run_layout_check,$*,scripts/cell_list.tcl) || exit 1; \
	done
	tclsh scripts/cell_census.tcl $(BUILD)/$* $(CENSUS_STAGES) > $(BUILD)/$*/census/census.txt
	@cat $(BUILD)/$*/census/census.txt

# Timing views and abstracts, one corner a session
# The top starts on views of the placed partitions; make VIEW_STAGE=final takes them from the
# finished layouts, as sign-off of the top needs. The top's own views, for the hand-off, come
# from its finished layout.
VIEW_STAGE ?= place

define view_rules
$(eval dir := $(BUILD)/$(1)$(if $(3),_$(3)))
$(eval settings := BLOCK=$(1)$(if $(3), GRADE=$(3)))
$(dir)/$(1).lef $(dir)/$(1)_ss.lib $(dir)/$(1)_tt.lib $(dir)/$(1)_ff.lib &: $(dir)/$(2).odb flow/lib/abstract.tcl constraints/$(1)$(if $(3),_$(3)).sdc $(LAYOUT_HOOKS)
	@echo "views of $(1)$(if $(3),_$(3)) from its $(2) stage"
	$$(call run_layout,$(1)$(if $(3),_$(3)),abstract.tcl,$(settings) VIEW_CORNER=slow VIEW_STAGE=$(2))
	$$(call run_layout,$(1)$(if $(3),_$(3)),abstract.tcl,$(settings) VIEW_CORNER=typical VIEW_STAGE=$(2))
	$$(call run_layout,$(1)$(if $(3),_$(3)),abstract.tcl,$(settings) VIEW_CORNER=fast VIEW_STAGE=$(2))

.PHONY: abstract-$(1)$(if $(3),_$(3))
abstract-$(1)$(if $(3),_$(3)): $(dir)/$(1).lef
endef

$(foreach part,$(PARTITIONS),$(eval $(call view_rules,$(part),$(VIEW_STAGE))))
$(eval $(call view_rules,sb_top,final))

include grade/grade.mk

# Early sign-off of each placed level
early: $(foreach level,$(LEVELS),early-$(level))

$(foreach level,$(LEVELS),early-$(level)): early-%: $(BUILD)/%/place.odb
	@echo "early sign-off of $* on $(BUILD)/$*/place.def"
	signoff run signoff/$*.toml --early $(BUILD)/$*/place.def --out $(BUILD)/$*/early -j $(THREADS) \
	  > $(BUILD)/$*/early.log 2>&1; status=$$?; tail -12 $(BUILD)/$*/early.log; \
	  test $$status -eq 0 && tail -1 $(BUILD)/$*/early.log | grep -q "SIGNOFF PARTIAL"

# Synthesis and placement of the bank with its checks and equivalence
ci-flow: place-sb_bank check-sb_bank equiv-sb_bank

# Function checks of every level, side by side
CI_CHECKS := lock,design,bench,coverage,mutants
CI_JOBS := 4

# The counter revision and the 900 MHz grade run on the patched copy, without coverage and mutants,
# which only make signoff runs for them.
CI_COUNTER_CHECKS := lock,design,bench

ci-signoff: counter-source
	@mkdir -p $(BUILD)/ci
	@pids=""; for level in $(LEVELS); do \
	  echo "function checks of $$level: $(CI_CHECKS)"; \
	  signoff run signoff/$$level.toml --only $(CI_CHECKS) -j $(CI_JOBS) --out $(BUILD)/ci/$$level \
	    > $(BUILD)/ci/$$level.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for revision in sb_top_counter $(GRADE_LEVELS); do \
	  echo "function checks of $$revision: $(CI_COUNTER_CHECKS)"; \
	  signoff run signoff/$$revision.toml --only $(CI_COUNTER_CHECKS) -j $(CI_JOBS) --out $(BUILD)/ci/$$revision \
	    > $(BUILD)/ci/$$revision.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(LEVELS) sb_top_counter $(GRADE_LEVELS); do cat $(BUILD)/ci/$$level.log; done; \
	exit $$status

ci: ci-signoff ci-flow early

# Full sign-off of every level, partitions first, with the top built on the finished partitions
# Each level gets a whole run in build/signoff/LEVEL, where the top's check of its levels and the
# project checks read it. The partitions run side by side and the top after them. The ECO revision
# follows on the base's routed levels and their parasitics, with its own runs and checks. Every
# level is run, and the target fails at the end if any run failed. The counter revision follows on
# the ECO revision's routed top and partitions. After a change that moves the recorded
# figures, make signoff SIGNOFF_ARGS=--record writes them to runs/signoff.csv.
SIGNOFF_JOBS := 6
SIGNOFF_ARGS ?=

signoff: $(foreach part,$(PARTITIONS),finish-$(part))
	$(MAKE) VIEW_STAGE=final finish-sb_top final-picture-sb_top finish-sb_top_900 final-picture-sb_top_900
	@rm -f $(BUILD)/signoff-base.status $(BUILD)/signoff-grade.status
	$(MAKE) signoff-base signoff-grade
	@status=0; for chain in base grade; do \
	  test "$$(cat $(BUILD)/signoff-$$chain.status 2>/dev/null)" = 0 || { echo "sign-off of the $$chain chain failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory revision-figures || status=1; \
	exit $$status

# The base, ECO and counter revisions, one after the other on the base's layouts
# Each chain writes its status and exits 0, so that make -j2 runs the grade's beside it to the end.
.PHONY: signoff-base signoff-grade
signoff-base:
	@status=0; pids=""; \
	for level in $(PARTITIONS); do \
	  echo "sign-off of $$level"; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/$$level/signoff.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	echo "sign-off of sb_top"; \
	signoff run signoff/sb_top.toml -j $$(( 2 * $(SIGNOFF_JOBS) )) $(SIGNOFF_ARGS) > $(BUILD)/sb_top/signoff.log 2>&1 || status=1; \
	for level in $(LEVELS); do \
	  grep "^\(FAIL\|ERROR\|OPEN\) \|^SIGNOFF" $(BUILD)/$$level/signoff.log; \
	done; \
	$(MAKE) project-checks || status=1; \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) eco-project-checks || status=1; \
	$(MAKE) counter-signoff || status=1; \
	echo $$status > $(BUILD)/signoff-base.status

# The 900 MHz grade on its own layouts
# Beside the base chain its runs take GRADE_BESIDE_JOBS threads each (twice that at the top), so
# that both chains together keep to the machine's 15 cores: 2 x 6 + 2 x 2 threads while the
# partitions run. The grade's chain is the shorter one and still ends well before the base's.
GRADE_BESIDE_JOBS := 2
signoff-grade:
	@$(MAKE) --no-print-directory grade-signoff-runs GRADE_SIGNOFF_JOBS=$(GRADE_BESIDE_JOBS); \
	echo $$? > $(BUILD)/signoff-grade.status

# Hand-off views of every revision, from the finished levels and their sign-off runs
# A revision is added by one call: $(1) revision, $(2) its levels, $(3) suffix of their build
# folders and sign-off runs, $(4) suffix of their constraints, $(5) revision whose partition views
# the top takes, $(6) targets that finish its levels and views
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_JOBS ?= 4

define handoff_revision
HANDOFF_REVISIONS += $(1)
handoff_levels_$(1) := $(2)
handoff_suffix_$(1) := $(3)
handoff_constraints_$(1) := $(4)
handoff_partitions_$(1) := $(5)
handoff_targets_$(1) := $(6)
endef

$(eval $(call handoff_revision,base,$(LEVELS),,,base,$(foreach level,$(LEVELS),finish-$(level) abstract-$(level))))
$(eval $(call handoff_revision,eco,$(LEVELS),_eco,_eco,eco,eco))
$(eval $(call handoff_revision,counter,sb_top,_counter,_eco,eco,counter-eco counter-abstract))
$(eval $(call handoff_revision,grade,$(LEVELS),_900,_900,grade,grade-layout $(addprefix abstract-,$(GRADE_LEVELS))))

# Copy the layout, abstract, timing models, netlist and parasitics of one level
# $(1) revision; the shell loop gives the level
define handoff_level
	out=$(HANDOFF_DIR)/$(1)/$$level; rm -rf $$out; mkdir -p $$out; \
	cp $(BUILD)/$${level}$(handoff_suffix_$(1))/final.gds $$out/$$level.gds; \
	cp $(BUILD)/$${level}$(handoff_suffix_$(1))/final.v $$out/$$level.v; \
	for view in $${level}_ss.lib $${level}_tt.lib $${level}_ff.lib $$level.lef; do \
	  cp $(BUILD)/$${level}$(handoff_suffix_$(1))/$$view $$out/ || exit 1; \
	done; \
	for spef in $(BUILD)/signoff/$${level}$(handoff_suffix_$(1))/parasitics/*.spef; do \
	  test -f $$spef || { echo "handoff: no parasitics of $${level}$(handoff_suffix_$(1)); run make signoff first"; exit 1; }; \
	  cp $$spef $$out/$$level.$$(basename $$spef); \
	done; \
	echo "handoff: $$out"
endef

# Every view comes from a finished layout, and the top from the finished partitions' views, as
# make signoff builds them. The constraints of each mode are written after the views and then read
# back alone.
handoff:
	$(MAKE) VIEW_STAGE=final $(foreach revision,$(HANDOFF_REVISIONS),$(handoff_targets_$(revision)))
	@$(foreach revision,$(HANDOFF_REVISIONS),for level in $(handoff_levels_$(revision)); do $(call handoff_level,$(revision)); done;)
	$(MAKE) --no-print-directory handoff-sdc
	$(MAKE) --no-print-directory handoff-sdc-check

# Plain SDC of every mode, level and revision, from the level and sign-off run as they are in build/
# Each session is named revision/level/mode and runs in a make of its own.
HANDOFF_LEVELS ?= $(LEVELS)
handoff_sessions = $(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(filter $(HANDOFF_LEVELS),$(handoff_levels_$(revision))),\
  $(foreach mode,$(HANDOFF_MODES),$(revision)/$(level)/$(mode))))
session_field = $(word $(1),$(subst /, ,$(HANDOFF_SESSION)))
HANDOFF_WORK ?= $(BUILD)/handoff-sdc-work

.PHONY: handoff-sdc handoff-sdc-session
handoff-sdc:
	@echo "handoff sdc: $(words $(handoff_sessions)) sessions, $(HANDOFF_JOBS) at a time"
	@printf '%s\n' $(handoff_sessions) | xargs -P $(HANDOFF_JOBS) -I RUN \
	  $(MAKE) --no-print-directory handoff-sdc-session HANDOFF_SESSION=RUN

handoff-sdc-session:
	@mkdir -p $(HANDOFF_WORK)/write
	@log=$(HANDOFF_WORK)/write/$(subst /,.,$(HANDOFF_SESSION)).log; \
	BUILD_DIR=$(BUILD) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK)/write \
	HANDOFF_REVISION=$(call session_field,1) HANDOFF_LEVEL=$(call session_field,2) HANDOFF_MODE=$(call session_field,3) \
	HANDOFF_SUFFIX=$(handoff_suffix_$(call session_field,1)) \
	HANDOFF_CONSTRAINTS=constraints/$(call session_field,2)$(handoff_constraints_$(call session_field,1)).sdc \
	HANDOFF_PARTITION_SUFFIX=$(handoff_suffix_$(handoff_partitions_$(call session_field,1))) \
	  sta -threads 1 -no_init -no_splash -exit scripts/handoff_sdc.tcl > $$log 2>&1; \
	status=$$?; grep "^handoff sdc: " $$log; \
	test $$status -eq 0 || { echo "handoff sdc: $(HANDOFF_SESSION) FAIL, exit $$status, see $$log"; exit 1; }

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS) $(addsuffix _eco,$(LEVELS)))
