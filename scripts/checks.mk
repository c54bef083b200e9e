# Own checks of the placed levels, for the targets that signoff does not measure

OPENROAD ?= openroad
PYTHON ?= python3
CHECK_OPENROAD = $(OPENROAD) -no_init -no_splash -exit

.PHONY: check-floorplan-slice check-floorplan-top check-slvt-slice check-slvt-top check-supply-slice check-supply-top

# Databases checked, the placed ones unless named
SLICE_DB ?= build/rop_slice/place.odb
TOP_DB ?= build/rop/place.odb

# floorplan_check LEVEL, DATABASE
# A pin list left from an earlier run is removed first, so that it is never
# read in place of this database's. The pin order is checked even when the
# floorplan script fails, and either failure fails the target.
define floorplan_check
	rm -f build/$(1)/checks/place_pins.txt; \
	DB=$(2) LEVEL=$(1) PIN_LIST=build/$(1)/checks/place_pins.txt \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl; floorplan=$$?; \
	$(PYTHON) scripts/pin_order.py --level $(1) build/$(1)/checks/place_pins.txt; order=$$?; \
	test $$floorplan -eq 0 -a $$order -eq 0
endef

check-floorplan-slice:
	$(call floorplan_check,rop_slice,$(SLICE_DB))

check-floorplan-top:
	$(call floorplan_check,rop,$(TOP_DB))

check-slvt-slice:
	DB=$(SLICE_DB) LEVEL=rop_slice $(CHECK_OPENROAD) scripts/slvt_share.tcl

check-slvt-top:
	DB=$(TOP_DB) LEVEL=rop $(CHECK_OPENROAD) scripts/slvt_share.tcl

check-supply-slice:
	DB=$(SLICE_DB) $(CHECK_OPENROAD) scripts/check_supply.tcl

check-supply-top:
	DB=$(TOP_DB) $(CHECK_OPENROAD) scripts/check_supply.tcl

# Bump sources
# The committed fragment must equal one written afresh from the top's grid, and
# the generator must fail on each bad plan in tests/cases/checks.
.PHONY: check-bump-sources bump-sources-case
BUMP_GENERATOR = $(OPENROAD) -python -no_init -no_splash scripts/bump_sources.py
TOP_GRID_DB ?= build/rop/grid.odb
BUMP_FRAGMENT ?= signoff/rop_bumps.toml
BUMP_CASES = off_strap wide_straps
BUMP_CASE_DIR = build/bump_sources_case

check-bump-sources:
	@mkdir -p build/rop/checks
	@rm -f build/rop/checks/rop_bumps.toml
	$(BUMP_GENERATOR) --db $(TOP_GRID_DB) --plan flow/rop/bump_plan.toml --out build/rop/checks/rop_bumps.toml
	@if cmp -s build/rop/checks/rop_bumps.toml $(BUMP_FRAGMENT); then \
	  echo "PASS bump_sources: $(BUMP_FRAGMENT) matches $(TOP_GRID_DB)"; \
	else \
	  echo "FAIL bump_sources: $(BUMP_FRAGMENT) differs from the one written from $(TOP_GRID_DB)"; exit 1; \
	fi

bump-sources-case:
	@mkdir -p $(BUMP_CASE_DIR)
	@failed=0; \
	for name in $(BUMP_CASES); do \
	  log=$(BUMP_CASE_DIR)/$$name.log; out=$(BUMP_CASE_DIR)/$$name.toml; rm -f $$out; \
	  $(BUMP_GENERATOR) --db $(TOP_GRID_DB) --plan tests/cases/checks/bump_plan_$$name.toml --out $$out > $$log 2>&1 \
	    && outcome=passes || outcome=fails; \
	  if [ $$outcome = fails ] && [ ! -e $$out ] && grep -q '^FAIL bump_sources: ' $$log; then \
	    echo "PASS bump_sources_case $$name: the generator fails and writes nothing"; \
	  else \
	    echo "FAIL bump_sources_case $$name: the generator $$outcome, expected a failure with a FAIL line, see $$log"; \
	    failed=1; \
	  fi; \
	  grep -m 2 '^FAIL bump_sources: ' $$log | sed 's/^/  /'; \
	done; \
	test $$failed -eq 0

# Programmable-blend loop bound, from the bench logs of the top's sign-off run
.PHONY: check-loop-bound
LOOP_LOGS ?= build/signoff/rop/bench/run.test=loop.log

check-loop-bound:
	$(PYTHON) scripts/loop_bound.py $(LOOP_LOGS)
