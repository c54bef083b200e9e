# Slice testbench at both blend widths, and against its planted fault

PYTHON ?= python3
VERILATOR ?= verilator
SLICE_BENCH_CPUS ?= 0-5
SLICE_BENCH_THREADS ?= 6
SLICE_BENCH_PINNED = taskset -c $(SLICE_BENCH_CPUS)

SLICE_BENCH_DIR = build/slice_bench
SLICE_BENCH_TB = tb/rop_slice_tb.sv
SLICE_BENCH_MODELS = tb/asap7_clock_gates.v macros/rop_sram_128x64_2p/rop_sram_128x64_2p.v
SLICE_BENCH_DESIGN = $(SLICE_RTL)
SLICE_BENCH_FAULT = tests/cases/faults/request_occupancy_kept.patch
SLICE_BENCH_MUTANT = $(SLICE_BENCH_DIR)/mutant

# The runs are the plusargs entries of the slice bench in the sign-off
# configuration, each with the clock's period last, as sign-off runs them.
SLICE_BENCH_ENTRIES = import tomllib; config = tomllib.load(open('signoff/rop_slice.toml', 'rb')); \
  print('\n'.join(entry for bench in config.get('extra_bench', []) if bench['top'] == 'rop_slice_tb' for entry in bench['plusargs']))
SLICE_BENCH_PERIOD = import json; print(json.load(open('designs/rop_slice.json'))['clocks'][0]['period_ns'])

.PHONY: slice-bench slice-bench-mutant

# slice_bench_build DIRECTORY, RTL FILES, DEFINES
define slice_bench_build
	@mkdir -p $(1)
	@$(SLICE_BENCH_PINNED) $(VERILATOR) --binary --timing -j $(SLICE_BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module rop_slice_tb $(3) --Mdir $(1)/verilator -o bench \
	  $(SLICE_BENCH_MODELS) $(2) $(SLICE_BENCH_TB) > $(1)/build.log 2>&1 || \
	  { tail -20 $(1)/build.log; echo "FAIL slice_bench $(1) not built"; exit 1; }
endef

# slice_bench_run DIRECTORY
# A run passes when its last line is BENCH PASS and no line reports BENCH
# FAIL, an error or a failed assertion. Verilator's own closing lines begin
# with "- " and are not the bench's. The number of failed runs goes to
# DIRECTORY/failed, and the recipe fails when a run failed or none ran.
define slice_bench_run
	@rm -f $(1)/failed
	@$(PYTHON) -c "$(SLICE_BENCH_ENTRIES)" > $(1)/runs.txt && test -s $(1)/runs.txt || \
	  { echo "FAIL slice_bench no runs of rop_slice_tb in signoff/rop_slice.toml"; exit 1; }
	@period=$$($(PYTHON) -c "$(SLICE_BENCH_PERIOD)") || exit 1; \
	failed=0; \
	while IFS= read -r entry; do \
	  name=$$(echo "$$entry" | sed 's/^+//; s/ +/,/g'); \
	  log=$(1)/$$name.log; \
	  timeout 300 $(SLICE_BENCH_PINNED) $(1)/verilator/bench $$entry +period_ns=$$period > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    echo "PASS $(1) $$name"; \
	  else \
	    echo "FAIL $(1) $$name: $$(grep -m 1 -E 'BENCH FAIL|%Error|Assertion failed' $$log || echo "last line '$$last'")"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $(1)/runs.txt; \
	echo $$failed > $(1)/failed; \
	test $$failed -eq 0
endef

$(SLICE_BENCH_DIR)/lanes4/verilator/bench: $(SLICE_BENCH_DESIGN) $(SLICE_BENCH_MODELS) $(SLICE_BENCH_TB)
	$(call slice_bench_build,$(SLICE_BENCH_DIR)/lanes4,$(SLICE_BENCH_DESIGN),)

$(SLICE_BENCH_DIR)/lanes2/verilator/bench: $(SLICE_BENCH_DESIGN) $(SLICE_BENCH_MODELS) $(SLICE_BENCH_TB)
	$(call slice_bench_build,$(SLICE_BENCH_DIR)/lanes2,$(SLICE_BENCH_DESIGN),+define+ROP_SLICE_TB_LANES=2)

# Both widths run even when the first fails.
slice-bench: $(SLICE_BENCH_DIR)/lanes4/verilator/bench $(SLICE_BENCH_DIR)/lanes2/verilator/bench
	@status=0; \
	$(MAKE) --no-print-directory slice-bench-runs SLICE_BENCH_RUN_DIR=$(SLICE_BENCH_DIR)/lanes4 || status=1; \
	$(MAKE) --no-print-directory slice-bench-runs SLICE_BENCH_RUN_DIR=$(SLICE_BENCH_DIR)/lanes2 || status=1; \
	test $$status -eq 0 && echo "PASS slice_bench" || { echo "FAIL slice_bench"; exit 1; }

.PHONY: slice-bench-runs
slice-bench-runs:
	$(call slice_bench_run,$(SLICE_BENCH_RUN_DIR))

# The planted fault goes into a copy of the RTL, and the bench must fail on
# it at both widths: some run fails, prints BENCH FAIL or stops short of
# BENCH PASS. A patch that does not apply, or changes nothing, fails.
SLICE_MUTANT_DESIGN = $(patsubst rtl/%,$(SLICE_BENCH_MUTANT)/rtl/%,$(SLICE_BENCH_DESIGN))

slice-bench-mutant:
	@rm -rf $(SLICE_BENCH_MUTANT)
	@mkdir -p $(SLICE_BENCH_MUTANT)
	@cp -R rtl $(SLICE_BENCH_MUTANT)/rtl
	@patch -p1 --batch --forward --no-backup-if-mismatch -d $(SLICE_BENCH_MUTANT) < $(SLICE_BENCH_FAULT) \
	  > $(SLICE_BENCH_MUTANT)/patch.log 2>&1 || \
	  { cat $(SLICE_BENCH_MUTANT)/patch.log; echo "FAIL slice_bench_mutant $(SLICE_BENCH_FAULT) does not apply"; exit 1; }
	@! diff -rq rtl $(SLICE_BENCH_MUTANT)/rtl > /dev/null || \
	  { echo "FAIL slice_bench_mutant $(SLICE_BENCH_FAULT) changes nothing"; exit 1; }
	$(call slice_bench_build,$(SLICE_BENCH_MUTANT)/lanes4,$(SLICE_MUTANT_DESIGN),)
	$(call slice_bench_build,$(SLICE_BENCH_MUTANT)/lanes2,$(SLICE_MUTANT_DESIGN),+define+ROP_SLICE_TB_LANES=2)
	@-$(MAKE) --no-print-directory slice-bench-runs SLICE_BENCH_RUN_DIR=$(SLICE_BENCH_MUTANT)/lanes4
	@-$(MAKE) --no-print-directory slice-bench-runs SLICE_BENCH_RUN_DIR=$(SLICE_BENCH_MUTANT)/lanes2
	@status=0; \
	for lanes in lanes4 lanes2; do \
	  failed=$$(cat $(SLICE_BENCH_MUTANT)/$$lanes/failed 2>/dev/null || echo 0); \
	  if [ "$$failed" -gt 0 ]; then \
	    echo "PASS slice_bench_mutant $$lanes: the fault fails $$failed runs"; \
	  else \
	    echo "FAIL slice_bench_mutant $$lanes: every run passes with the fault"; status=1; \
	  fi; \
	done; \
	test $$status -eq 0
