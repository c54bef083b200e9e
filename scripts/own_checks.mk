# Own checks of the routed levels: flat timing, scan shift and the four-state run after reset

STA ?= sta
PYTHON ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys
IVERILOG ?= iverilog
VVP ?= vvp
VERILATOR ?= verilator
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
CHECK_CPUS ?= $(FLOW_CPUS)
CHECK_THREADS ?= 2
CHECK_PINNED = taskset -c $(CHECK_CPUS)

.PHONY: flat-timing scan-shift x-check one-minus-mutant order-rates

# Level checked and its routed results
# In a SPEF name, % stands for the corner.
LEVEL ?= rop
TOP_NETLIST ?= build/rop/final.v
TOP_SPEF ?= build/rop/final_%.spef
SLICE_NETLIST ?= build/rop_slice/final.v
SLICE_SPEF ?= build/rop_slice/final_%.spef
LEVEL_NETLISTS = $(if $(filter rop,$(LEVEL)),$(TOP_NETLIST)) $(SLICE_NETLIST)

# Flat timing
# One sta session for each mode and corner. Each prints its PASS and FAIL
# lines, and a session that stops before its last line fails.
# At the top, scripts/join_spef.py first joins the top's and the slice's SPEF
# of each corner. A join that fails leaves no joined SPEF, so the sessions of
# its corner fail on their inputs.
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast typical
FLAT_DIR = build/$(LEVEL)/flat_timing
JOINED_SPEF = $(FLAT_DIR)/joined_%.spef
INTERNAL_SPEF = $(FLAT_DIR)/slice_internal_%.spef

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  test $(LEVEL) = rop || break; \
	  log=$(FLAT_DIR)/join_$$corner.log; \
	  $(CHECK_PINNED) $(PYTHON) scripts/join_spef.py --top-design rop --slice-design rop_slice \
	    --top-spef $(subst %,$$corner,$(TOP_SPEF)) --slice-spef $(subst %,$$corner,$(SLICE_SPEF)) \
	    --top $(subst %,$$corner,$(JOINED_SPEF)) --internal $(subst %,$$corner,$(INTERNAL_SPEF)) > $$log 2>&1; \
	  grep -q '^PASS join_spef' $$log || { grep '^FAIL join_spef' $$log || tail -3 $$log; \
	    echo "FAIL $(LEVEL) $$corner join_spef, see $$log"; failed=1; }; \
	done; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(FLAT_DIR)/$${mode}_$$corner.log; \
	    LEVEL=$(LEVEL) MODE=$$mode CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
	      TOP_NETLIST=$(TOP_NETLIST) SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SPEF=$(SLICE_SPEF) \
	      JOINED_SPEF=$(JOINED_SPEF) INTERNAL_SPEF=$(INTERNAL_SPEF) \
	      $(CHECK_PINNED) $(STA) -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl > $$log 2>&1; \
	    grep -E '^(PASS|FAIL) ' $$log; \
	    grep -q "^PASS $(LEVEL) $$mode $$corner flat_timing" $$log || failed=1; \
	  done; \
	done; \
	test $$failed -eq 0

# SPEF join on a small two-level case, and on bad inputs made from it
# Each line is a case name, its top and slice SPEF, and the outcome expected
# of the join and then of the sta session (join fails, join passes and sta
# fails, or both pass). The case "unjoined" reads the SPEFs as they are.
JOIN_CASE = tests/cases/checks/join_spef
JOIN_CASE_DIR = build/join_spef_case
JOIN_CASES = good $(JOIN_CASE)/case_top.spef $(JOIN_CASE)/case_slice.spef pass \
  no_port_net $(JOIN_CASE)/case_top.spef $(JOIN_CASE_DIR)/no_port_net.spef join_fails \
  wrong_design $(JOIN_CASE)/case_top.spef $(JOIN_CASE)/case_top.spef join_fails \
  no_such_pin $(JOIN_CASE_DIR)/no_such_pin.spef $(JOIN_CASE)/case_slice.spef join_fails \
  no_top_net $(JOIN_CASE_DIR)/no_top_net.spef $(JOIN_CASE)/case_slice.spef sta_fails

.PHONY: join-spef-case

join-spef-case:
	@mkdir -p $(JOIN_CASE_DIR)
	@awk '/^\*D_NET \*4 /{skip=1} !skip; /^\*END/{skip=0}' $(JOIN_CASE)/case_slice.spef > $(JOIN_CASE_DIR)/no_port_net.spef
	@sed 's/\*1:d_in\[1\]/*1:d_in[2]/' $(JOIN_CASE)/case_top.spef > $(JOIN_CASE_DIR)/no_such_pin.spef
	@awk '/^\*D_NET q1 /{skip=1} !skip; /^\*END/{skip=0}' $(JOIN_CASE)/case_top.spef > $(JOIN_CASE_DIR)/no_top_net.spef
	@failed=0; \
	set -- $(JOIN_CASES); \
	while [ $$# -gt 0 ]; do \
	  name=$$1; joined=$(JOIN_CASE_DIR)/$${name}_joined.spef; internal=$(JOIN_CASE_DIR)/$${name}_internal.spef; \
	  $(CHECK_PINNED) $(PYTHON) scripts/join_spef.py --top-design case_top --slice-design case_slice --top-spef $$2 --slice-spef $$3 \
	    --top $$joined --internal $$internal > $(JOIN_CASE_DIR)/$$name.log 2>&1 && join=pass || join=fails; \
	  sta=none; \
	  if [ $$join = pass ]; then \
	    PLATFORM_DIR=$(PLATFORM_DIR) JOINED_SPEF=$$joined INTERNAL_SPEF=$$internal \
	      $(CHECK_PINNED) $(STA) -no_splash -exit scripts/join_spef_case.tcl >> $(JOIN_CASE_DIR)/$$name.log 2>&1 \
	      && sta=pass || sta=fails; \
	  fi; \
	  case $$4 in pass) test $$join$$sta = passpass;; join_fails) test $$join = fails;; sta_fails) test $$join$$sta = passfails;; esac \
	    && outcome=PASS || { outcome=FAIL; failed=1; }; \
	  echo "$$outcome join_spef_case $$name: join $$join, sta $$sta, expected $$4"; \
	  grep -E '^(FAIL|PASS) join_spef' $(JOIN_CASE_DIR)/$$name.log | sed 's/^/  /'; \
	  shift 4; \
	done; \
	PLATFORM_DIR=$(PLATFORM_DIR) JOINED_SPEF=$(JOIN_CASE)/case_top.spef INTERNAL_SPEF=$(JOIN_CASE)/case_slice.spef \
	  $(CHECK_PINNED) $(STA) -no_splash -exit scripts/join_spef_case.tcl > $(JOIN_CASE_DIR)/unjoined.log 2>&1 \
	  && { echo "FAIL join_spef_case unjoined: sta passes, expected sta_fails"; failed=1; } \
	  || echo "PASS join_spef_case unjoined: sta fails, expected sta_fails"; \
	grep -E '^(FAIL|PASS) join_spef' $(JOIN_CASE_DIR)/unjoined.log | sed 's/^/  /'; \
	test $$failed -eq 0

# Cell models
# Yosys writes a functional model of every kit cell from its Liberty, except
# the clock gates, whose models are in tb/asap7_clock_gates.v.
CELL_MODELS = build/cell_models/asap7_tt.v
KIT_GROUPS = AO_%_TT_nldm_211120.lib.gz INVBUF_%_TT_nldm_220122.lib.gz OA_%_TT_nldm_211120.lib.gz \
  SIMPLE_%_TT_nldm_211120.lib.gz SEQ_%_TT_nldm_220123.lib
KIT_LIBS = $(foreach flavour,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,$(subst %,$(flavour),$(KIT_GROUPS))))
SIM_MODELS = tb/asap7_clock_gates.v $(CELL_MODELS) macros/rop_sram_128x64_2p/rop_sram_128x64_2p.v

$(CELL_MODELS): $(KIT_LIBS)
	@mkdir -p $(dir $@)
	@echo "writing $@ from the kit's TT Liberty"
	@$(CHECK_PINNED) $(YOSYS) -q -p "$(foreach lib,$(KIT_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# Scan shift
# The chains are traced in the netlist, then shifted in a simulation of the
# same netlist. Icarus runs it in four states, so an unknown scan_out fails.
# Verilator is two-state and starts every flop at a random value instead.
# The top runs in Verilator, where its 36 chains took 25 minutes at four
# threads, build included (top-route-7), against about 3 h 45 min in Icarus
# (top-route-6).
SCAN_SIMULATOR ?= $(if $(filter rop,$(LEVEL)),verilator,icarus)
SCAN_DIR = build/$(LEVEL)/scan_shift
SCAN_SOURCES = $(SIM_MODELS) $(LEVEL_NETLISTS) tb/scan_shift_tb.sv
SCAN_LEVEL_DEFINE = $(if $(filter rop,$(LEVEL)),-DTOP_LEVEL)

ifeq ($(SCAN_SIMULATOR),verilator)
scan_build = $(VERILATOR) --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --top-module scan_shift_tb -GCHAINS=$(1) $(SCAN_LEVEL_DEFINE) \
  --Mdir $(SCAN_DIR)/verilator -o scan_shift $(SCAN_SOURCES)
scan_run = $(SCAN_DIR)/verilator/scan_shift +verilator+rand+reset+2 +verilator+seed+1
else ifeq ($(SCAN_SIMULATOR),icarus)
scan_build = $(IVERILOG) -g2012 -s scan_shift_tb -Pscan_shift_tb.CHAINS=$(1) $(SCAN_LEVEL_DEFINE) \
  -o $(SCAN_DIR)/scan_shift.vvp $(SCAN_SOURCES)
scan_run = $(VVP) -n $(SCAN_DIR)/scan_shift.vvp
else
$(error SCAN_SIMULATOR is icarus or verilator, not $(SCAN_SIMULATOR))
endif

scan-shift: $(CELL_MODELS)
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/chains.txt
	@LEVEL=$(LEVEL) PLATFORM_DIR=$(PLATFORM_DIR) NETLISTS="$(LEVEL_NETLISTS)" CHAINS_FILE=$(SCAN_DIR)/chains.txt \
	  $(CHECK_PINNED) $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/scan_chains.tcl \
	  > $(SCAN_DIR)/chains.log 2>&1; \
	status=$$?; grep -E '^(chain|FAIL) ' $(SCAN_DIR)/chains.log; \
	test $$status -eq 0 || { echo "FAIL scan_shift chains not traced, see $(SCAN_DIR)/chains.log"; exit 1; }
	@chains=$$(wc -l < $(SCAN_DIR)/chains.txt); \
	$(CHECK_PINNED) $(call scan_build,$$chains) > $(SCAN_DIR)/build.log 2>&1 || \
	  { tail -20 $(SCAN_DIR)/build.log; echo "FAIL scan_shift no simulation built"; exit 1; }
	@$(CHECK_PINNED) $(scan_run) +chains=$(SCAN_DIR)/chains.txt > $(SCAN_DIR)/run.log 2>&1; \
	grep -E '(PASS|FAIL) scan_shift|^scan_shift ' $(SCAN_DIR)/run.log; \
	! grep -q 'FAIL scan_shift' $(SCAN_DIR)/run.log && grep -q '^scan_shift PASS' $(SCAN_DIR)/run.log || \
	  { echo "FAIL scan_shift, see $(SCAN_DIR)/run.log"; exit 1; }

# Four-state run of the RTL after both resets
X_CHECK_RTL ?= $(TOP_RTL)
X_CHECK_DIR = build/rop/x_check

x-check: $(CELL_MODELS)
	@mkdir -p $(X_CHECK_DIR)
	@test -n "$(X_CHECK_RTL)" || { echo "FAIL x_check no RTL files"; exit 1; }
	@$(CHECK_PINNED) $(IVERILOG) -g2012 -s x_check_tb -o $(X_CHECK_DIR)/x_check.vvp \
	  $(SIM_MODELS) $(X_CHECK_RTL) tb/x_check_tb.sv > $(X_CHECK_DIR)/build.log 2>&1 || { tail -20 $(X_CHECK_DIR)/build.log; exit 1; }
	@$(CHECK_PINNED) $(VVP) -n $(X_CHECK_DIR)/x_check.vvp > $(X_CHECK_DIR)/run.log 2>&1; \
	grep -E '^(PASS|FAIL) x_check' $(X_CHECK_DIR)/run.log || echo "FAIL x_check no result, see $(X_CHECK_DIR)/run.log"; \
	grep -q '^PASS x_check' $(X_CHECK_DIR)/run.log

# All inputs of the one-minus unit against its surviving mutant
one-minus-mutant:
	@IVERILOG=$(IVERILOG) VVP=$(VVP) $(CHECK_PINNED) scripts/one_minus_mutant.sh

# Sustained rate with each layer's pixels in scanline, column, Morton and 8x8-block order
# Sign-off runs the scanline, Morton and 8x8-block tests with the bench. The
# column test fails on the current design and runs only here.
ORDER_DIR = build/rop/order_rates
ORDER_TESTS ?= order_rate_scanline order_rate_columns order_rate_morton order_rate_blocks
BENCH_SOURCES = $(TOP_RTL) tb/rop_tb_pkg.sv tb/rop_tb.sv

order-rates: $(CELL_MODELS)
	@mkdir -p $(ORDER_DIR)
	@$(CHECK_PINNED) $(VERILATOR) --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD --timescale 1ns/1ps --x-assign unique --x-initial unique \
	  --output-split 20000 --output-split-cfuncs 2000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
	  --top-module rop_tb -Itb -Irtl --Mdir $(ORDER_DIR)/verilator -o bench $(SIM_MODELS) $(BENCH_SOURCES) \
	  > $(ORDER_DIR)/build.log 2>&1 || { tail -20 $(ORDER_DIR)/build.log; echo "FAIL order_rates no simulation built"; exit 1; }
	@failed=0; \
	for test in $(ORDER_TESTS); do \
	  log=$(ORDER_DIR)/$$test.log; \
	  $(CHECK_PINNED) $(ORDER_DIR)/verilator/bench +verilator+seed+1 +test=$$test +period_ns=0.909 > $$log 2>&1; \
	  grep -E '^(order_rate|ERROR)' $$log; \
	  grep -q '^BENCH PASS' $$log && echo "PASS $$test" || { echo "FAIL $$test, see $$log"; failed=1; }; \
	done; \
	test $$failed -eq 0
