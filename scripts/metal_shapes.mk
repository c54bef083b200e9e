# Metal spacing by edge length and metal bends over the whole routed layout,
# and the same check on small layouts that each break one rule

KLAYOUT ?= klayout
FLOW_HOME ?= /opt/orfs/flow
METAL_SHAPES_SCRIPT ?= scripts/metal_shapes.drc
METAL_SHAPES_THREADS ?= 4
METAL_SHAPES_RULES = M1.S.1 M1.S.2 M1.S.3 M1.S.4 M1.S.5 M2.S.1 M2.S.2 M2.S.3 M2.S.4 M2.S.5 \
  M3.S.1 M3.S.2 M3.S.3 M3.S.4 M3.S.5 M4.AUX.3 M5.AUX.3 M6.AUX.3 M7.AUX.3
METAL_SHAPES_GDS ?= build/$(LEVEL)/final.gds
METAL_SHAPES_DIR = build/metal_shapes/$(LEVEL)
METAL_CASE_DIR = build/metal_shapes_case

.PHONY: check-metal-shapes metal-shapes-case

# metal_shapes_run GDS, DIRECTORY
# A summary without every rule or without its END line fails.
define metal_shapes_run
	@rm -rf $(2) && mkdir -p $(2)
	@test -s $(1) || { echo "FAIL metal_shapes no layout $(1)"; exit 1; }
	@$(CHECK_PINNED) $(KLAYOUT) -b -r $(METAL_SHAPES_SCRIPT) -rd input=$(abspath $(1)) \
	  -rd report=$(abspath $(2))/markers.lyrdb -rd summary=$(abspath $(2))/summary.txt \
	  -rd threads=$(METAL_SHAPES_THREADS) > $(2)/klayout.log 2>&1 || \
	  { tail -20 $(2)/klayout.log; echo "FAIL metal_shapes klayout stopped on $(1)"; exit 1; }
	@test "$$(tail -n 1 $(2)/summary.txt 2>/dev/null)" = END || \
	  { echo "FAIL metal_shapes $(1): the summary has no END line"; exit 1; }
	@for rule in $(METAL_SHAPES_RULES); do \
	  grep -qE "^$$rule [0-9]+( stock)?$$" $(2)/summary.txt || { echo "FAIL metal_shapes $(1): no count for $$rule"; exit 1; }; \
	done
endef

# Every marker fails the level, except in the rules that the flow's stock
# block breaks too, whose markers are counted. The markers go to a report that
# the layout viewer opens over the GDS.
check-metal-shapes:
	$(call metal_shapes_run,$(METAL_SHAPES_GDS),$(METAL_SHAPES_DIR))
	@failed=0; \
	while read -r rule count stock; do \
	  [ "$$rule" = END ] && continue; \
	  if [ "$$count" -eq 0 ]; then echo "PASS metal_shapes $(LEVEL) $$rule"; \
	  elif [ "$$stock" = stock ]; then echo "STOCK metal_shapes $(LEVEL) $$rule $$count markers, a rule that the stock block breaks too"; \
	  else echo "FAIL metal_shapes $(LEVEL) $$rule $$count markers"; failed=1; fi; \
	done < $(METAL_SHAPES_DIR)/summary.txt; \
	echo "markers in $(METAL_SHAPES_DIR)/markers.lyrdb"; \
	test $$failed -eq 0

# The flow's stock block, gcd, built with the flow's own settings outside the
# repository, must break exactly the rules that the check counts as stock.
STOCK_DIR = build/stock
STOCK_GDS = $(STOCK_DIR)/results/asap7/gcd/base/6_final.gds

.PHONY: metal-shapes-stock
metal-shapes-stock:
	@mkdir -p $(STOCK_DIR)
	@$(CHECK_PINNED) $(MAKE) -C $(FLOW_HOME) WORK_HOME=$(abspath $(STOCK_DIR)) \
	  DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk NUM_CORES=1 > $(STOCK_DIR)/flow.log 2>&1 || \
	  { tail -20 $(STOCK_DIR)/flow.log; echo "FAIL metal_shapes_stock the stock block was not built"; exit 1; }
	$(call metal_shapes_run,$(STOCK_GDS),build/metal_shapes/stock)
	@broken=$$(awk '$$1 != "END" && $$2 > 0 { print $$1 }' build/metal_shapes/stock/summary.txt | sort | tr '\n' ' '); \
	listed=$$(awk '$$3 == "stock" { print $$1 }' build/metal_shapes/stock/summary.txt | sort | tr '\n' ' '); \
	awk '$$1 != "END" && $$2 > 0 { print "  " $$1, $$2 }' build/metal_shapes/stock/summary.txt; \
	if [ "$$broken" = "$$listed" ]; then echo "PASS metal_shapes_stock the stock block breaks $$broken"; \
	else echo "FAIL metal_shapes_stock the stock block breaks '$$broken', the check lists '$$listed'"; exit 1; fi

# Each case must give markers in its own rule and in no other, and the clean
# case none at all.
metal-shapes-case:
	@rm -rf $(METAL_CASE_DIR) && mkdir -p $(METAL_CASE_DIR)
	@$(KLAYOUT) -b -r tests/cases/checks/metal_shapes_cases.py -rd output=$(abspath $(METAL_CASE_DIR)) \
	  > $(METAL_CASE_DIR)/cases.log 2>&1 && test -s $(METAL_CASE_DIR)/cases.txt || \
	  { cat $(METAL_CASE_DIR)/cases.log; echo "FAIL metal_shapes_case no cases written"; exit 1; }
	@failed=0; \
	while read -r name rule; do \
	  $(MAKE) --no-print-directory metal-shapes-case-run METAL_CASE=$$name > $(METAL_CASE_DIR)/$$name.log 2>&1 || \
	    { cat $(METAL_CASE_DIR)/$$name.log; echo "FAIL metal_shapes_case $$name: the check did not run"; failed=1; continue; }; \
	  found=$$(awk '$$1 != "END" && $$2 > 0 { print $$1 }' $(METAL_CASE_DIR)/$$name/summary.txt | tr '\n' ' ' | sed 's/ $$//'); \
	  expected=$$( [ "$$rule" = none ] || echo "$$rule" ); \
	  if [ "$$found" = "$$expected" ]; then echo "PASS metal_shapes_case $$name: markers in '$$found', expected '$$expected'"; \
	  else echo "FAIL metal_shapes_case $$name: markers in '$$found', expected '$$expected'"; failed=1; fi; \
	done < $(METAL_CASE_DIR)/cases.txt; \
	test $$failed -eq 0

.PHONY: metal-shapes-case-run
metal-shapes-case-run:
	$(call metal_shapes_run,$(METAL_CASE_DIR)/$(METAL_CASE).gds,$(METAL_CASE_DIR)/$(METAL_CASE))
