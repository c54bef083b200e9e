# Planted faults of the RTL that the top's testbench must catch

PYTHON ?= python3
VERILATOR ?= verilator
FAULT_CPUS ?= 0-5
FAULT_THREADS ?= 4
FAULT_PINNED = taskset -c $(FAULT_CPUS)
FAULT_DIR = build/fault_cases

.PHONY: sweep-spacing-fault

# SWEEP spacing counted up
# The fault goes into a copy of the RTL, and every run named here must fail
# on the length of the clear-only sweep after a core reset. A patch that does
# not apply exactly, or changes nothing, fails, and so does a run that passes
# or fails on another check alone.
SWEEP_FAULT_PATCH ?= tests/cases/faults/sweep_spacing_up.patch
SWEEP_FAULT_DIR = $(FAULT_DIR)/sweep_spacing_up
SWEEP_FAULT_TESTS ?= reset_core powerup_random
SWEEP_FAULT_RTL = $(patsubst rtl/%,$(SWEEP_FAULT_DIR)/rtl/%,$(TOP_RTL))

# The runs are the bench's plusargs entries in design.json that hold one of
# the tests given as arguments, and each gets the clock's period last.
SWEEP_FAULT_ENTRIES = import json, sys; design = json.load(open('design.json')); wanted = set(sys.argv[1:]); \
  entries = [entry for entry in design['bench']['plusargs'] \
    if wanted & set(entry.split()[0].replace('+test=', '').split(','))]; \
  print('\n'.join(entries)); sys.exit(0 if entries else 1)
SWEEP_FAULT_PERIOD = import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])

# The cell models are written on the same cores as the rest.
sweep-spacing-fault: CHECK_CPUS = $(FAULT_CPUS)
sweep-spacing-fault: $(CELL_MODELS)
	@rm -rf $(SWEEP_FAULT_DIR)
	@mkdir -p $(SWEEP_FAULT_DIR)
	@cp -R rtl $(SWEEP_FAULT_DIR)/rtl
	@patch -p1 -F 0 --batch --forward --no-backup-if-mismatch -d $(SWEEP_FAULT_DIR) < $(SWEEP_FAULT_PATCH) \
	  > $(SWEEP_FAULT_DIR)/patch.log 2>&1 || \
	  { cat $(SWEEP_FAULT_DIR)/patch.log; echo "FAIL sweep_spacing_fault $(SWEEP_FAULT_PATCH) does not apply"; exit 1; }
	@! diff -rq rtl $(SWEEP_FAULT_DIR)/rtl > /dev/null || \
	  { echo "FAIL sweep_spacing_fault $(SWEEP_FAULT_PATCH) changes nothing"; exit 1; }
	@$(FAULT_PINNED) $(VERILATOR) --binary --timing -j $(FAULT_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD --timescale 1ns/1ps --x-assign unique --x-initial unique \
	  --output-split 20000 --output-split-cfuncs 2000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
	  --top-module rop_tb -Itb -I$(SWEEP_FAULT_DIR)/rtl --Mdir $(SWEEP_FAULT_DIR)/verilator -o bench \
	  $(SIM_MODELS) $(SWEEP_FAULT_RTL) tb/rop_tb_pkg.sv tb/rop_tb.sv > $(SWEEP_FAULT_DIR)/build.log 2>&1 || \
	  { tail -20 $(SWEEP_FAULT_DIR)/build.log; echo "FAIL sweep_spacing_fault no simulation built"; exit 1; }
	@$(PYTHON) -c "$(SWEEP_FAULT_ENTRIES)" $(SWEEP_FAULT_TESTS) > $(SWEEP_FAULT_DIR)/runs.txt || \
	  { echo "FAIL sweep_spacing_fault no run of $(SWEEP_FAULT_TESTS) in design.json"; exit 1; }
	@period=$$($(PYTHON) -c "$(SWEEP_FAULT_PERIOD)") || exit 1; \
	status=0; \
	while IFS= read -r entry; do \
	  name=$$(echo "$$entry" | sed 's/^+//; s/ +/,/g'); \
	  log=$(SWEEP_FAULT_DIR)/$$name.log; \
	  timeout 300 $(FAULT_PINNED) $(SWEEP_FAULT_DIR)/verilator/bench $$entry +period_ns=$$period > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  caught=$$(grep -m 1 -E '^ERROR cycle [0-9]+: clear sweep: ' $$log); \
	  grep -m 1 -E '^cycle [0-9]+: clear sweep: ' $$log | sed 's/^/  /'; \
	  if [ "$$last" != "BENCH PASS" ] && grep -q '^BENCH FAIL' $$log && [ -n "$$caught" ]; then \
	    echo "PASS sweep_spacing_fault $$name: $$caught"; \
	  else \
	    echo "FAIL sweep_spacing_fault $$name: the bench does not fail on the clear sweep (last line '$$last'), see $$log"; \
	    status=1; \
	  fi; \
	done < $(SWEEP_FAULT_DIR)/runs.txt; \
	test $$status -eq 0
