# Simulator command line of the project's own checks

POPPY ?= poppy

# Four-state run of a bench, passing only on exit status 0 and the bench's PASS line
# $(1) file list, $(2) bench top, $(3) log, $(4) seed
define run_fourstate
	$(POPPY) sim -f $(1) --top $(2) --seed $(4) +seed=$(4) > $(3) 2>&1; \
	  status=$$?; grep -v "warning:" $(3) | tail -25; \
	  echo "simulator exit status $$status"; test $$status -eq 0 && grep -q " PASS$$" $(3)
endef
