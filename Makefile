# Cherrystone-ROP build
# Every stage is redone when the content of its inputs changes. A stage writes
# the hash of its inputs next to its result, in build/.

ORFS_FLOW ?= /opt/orfs/flow
PLATFORM_DIR ?= $(ORFS_FLOW)/platforms/asap7
NUM_CORES ?= 8
FLOW_CPUS ?= 7-14
PYTHON ?= python3
PYTHON_EXE ?= python3
OPENROAD ?= openroad
PROJECT := $(CURDIR)

export QT_QPA_PLATFORM = offscreen
PINNED = taskset -c $(FLOW_CPUS)
OPENROAD_RUN = $(PINNED) $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit

# The top's detailed routes take most of a full build, so they get more threads.
ROUTE_CORES ?= 12
ROUTE_CPUS ?= 0-11
ROUTE_PINNED = taskset -c $(ROUTE_CPUS)
ROUTE_RUN = $(ROUTE_PINNED) $(OPENROAD) -no_init -no_splash -threads $(ROUTE_CORES) -exit

# stage OUTPUT, INPUT FILES, COMMAND
# The command runs only when the hash of the inputs and of the command's text
# differs from the one stamped beside the output. The CPU lists and the
# checkout's path are left out of the text, since they do not change the result.
define stage
	@mkdir -p $(dir $(1))
	@hash=$$( { cat $(2); printf '%s' "$(subst ",,$(subst $(PROJECT),,$(subst $(ROUTE_PINNED),,$(subst $(PINNED),,$(3)))))"; } | sha256sum | cut -c1-64); \
	if [ -e $(1) ] && [ -f $(1).hash ] && [ "$$(cat $(1).hash)" = "$$hash" ]; then \
	  echo "$(1) is up to date"; \
	else \
	  rm -f $(1).hash; \
	  echo "building $(1)"; \
	  start=$$(date +%s); \
	  ( $(3) ) || exit 1; \
	  echo "$(1) took $$(( $$(date +%s) - start )) s"; \
	  echo $$hash > $(1).hash; \
	fi
endef

json_files = $(shell test -f $(1) && $(PYTHON) -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")

SLICE_RTL = $(call json_files,designs/rop_slice.json)
TOP_RTL = $(call json_files,design.json)
SRAM_VIEWS = macros/rop_sram_128x64_2p
SRAM_FILES = $(SRAM_VIEWS)/rop_sram_128x64_2p.lef $(wildcard $(SRAM_VIEWS)/rop_sram_128x64_2p_*.lib)
SYNTH_SETTINGS = flow/synthesis.mk
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
STAGES = flow/stages/load.tcl flow/stages/cell_counts.tcl

.PHONY: all slice top sram synth-slice floorplan-slice scan-slice grid-slice place-slice \
        synth-top synth-report-top floorplan-top scan-top grid-top bump-sources place-top early-slice early-top \
        cases model picture pipe-proof

all: place-slice place-top

# SRAM views
sram:
	$(call stage,build/macros/rop_sram_128x64_2p.gds,$(SRAM_VIEWS)/generate_views.py,\
	  $(PYTHON_EXE) $(SRAM_VIEWS)/generate_views.py --out build/macros --gds build/macros/rop_sram_128x64_2p.gds)

# ORFS synthesis LEVEL, CONFIG, FILES, OUTPUT
# ORFS judges its own results by date, so a changed input cleans its synthesis first.
orfs_synth = $(MAKE) -C $(ORFS_FLOW) --no-print-directory DESIGN_CONFIG=$(PROJECT)/$(2) \
  PROJECT=$(PROJECT) WORK_HOME=$(PROJECT)/build/$(1)/orfs NUM_CORES=$(NUM_CORES) \
  VERILOG_FILES="$(addprefix $(PROJECT)/,$(3))" DONT_USE_CELLS="$(DONT_USE)" TMPDIR=/tmp
orfs_netlist = $(PROJECT)/build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v
synth_command = $(call orfs_synth,$(1),$(2),$(3)) clean_synth >/dev/null && \
  $(PINNED) $(call orfs_synth,$(1),$(2),$(3)) $(call orfs_netlist,$(1)) > build/$(1)/synth.log 2>&1 && \
  $(6)
synth_report = LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(2) \
  $(OPENROAD_RUN) -log build/$(1)/synth_report.log flow/stages/synth_report.tcl

# Slice
slice: place-slice

synth-slice:
	$(call stage,build/rop_slice/synth.v,$(SLICE_RTL) $(SRAM_FILES) $(SYNTH_SETTINGS) flow/rop_slice/config.mk constraints/rop_slice_func.sdc flow/stages/synth_report.tcl,\
	  $(call synth_command,rop_slice,flow/rop_slice/config.mk,$(SLICE_RTL),build/rop_slice/synth.v,constraints/rop_slice_func.sdc,\
	    cp $(call orfs_netlist,rop_slice) build/rop_slice/synth.v) && \
	  $(call synth_report,rop_slice,constraints/rop_slice_func.sdc))

SLICE_ENV = LEVEL=rop_slice PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=constraints/rop_slice_func.sdc

floorplan-slice: synth-slice
	$(call stage,build/rop_slice/floorplan.odb,build/rop_slice/synth.v.hash $(STAGES) flow/rop_slice/floorplan.tcl,\
	  $(SLICE_ENV) $(OPENROAD_RUN) -log build/rop_slice/floorplan.log flow/rop_slice/floorplan.tcl)

scan-slice: floorplan-slice
	$(call stage,build/rop_slice/scan.odb,build/rop_slice/floorplan.odb.hash $(STAGES) flow/stages/scan_swap.tcl,\
	  $(SLICE_ENV) STAGE_IN=floorplan STAGE_OUT=scan $(OPENROAD_RUN) -log build/rop_slice/scan.log flow/stages/scan_swap.tcl)

grid-slice: scan-slice
	$(call stage,build/rop_slice/grid.odb,build/rop_slice/scan.odb.hash $(STAGES) flow/rop_slice/grid.tcl,\
	  $(SLICE_ENV) STAGE_IN=scan STAGE_OUT=grid $(OPENROAD_RUN) -log build/rop_slice/grid.log flow/rop_slice/grid.tcl)

place-slice: grid-slice
	$(call stage,build/rop_slice/place.odb,build/rop_slice/grid.odb.hash $(STAGES) flow/stages/place.tcl flow/stages/vt_balance.tcl flow/stages/report.tcl,\
	  $(SLICE_ENV) STAGE_IN=grid STAGE_OUT=place $(OPENROAD_RUN) -log build/rop_slice/place.log flow/stages/place.tcl)

# Global placement alone, the end of CI's slice flow
global-place-slice: grid-slice
	$(call stage,build/rop_slice/global_place.odb,build/rop_slice/grid.odb.hash $(STAGES) flow/stages/global_place.tcl,\
	  $(SLICE_ENV) STAGE_IN=grid STAGE_OUT=global_place $(OPENROAD_RUN) -log build/rop_slice/global_place.log flow/stages/global_place.tcl)

early-slice: place-slice
	$(PINNED) signoff run signoff/rop_slice.toml -j $(NUM_CORES) --early build/rop_slice/place.odb --out build/signoff/rop_slice.early

# Top
top: place-top

synth-top:
	$(call stage,build/rop/synth.v,$(TOP_RTL) $(SRAM_FILES) $(SYNTH_SETTINGS) flow/rop/config.mk flow/rop/netlist.tcl constraints/rop_func.sdc flow/stages/synth_report.tcl,\
	  $(call synth_command,rop,flow/rop/config.mk,$(TOP_RTL),build/rop/synth.v,constraints/rop_func.sdc,\
	    NETLIST_IN=$(call orfs_netlist,rop) NETLIST_OUT=build/rop/synth.v TMPDIR=/tmp $(PINNED) yosys -q -c flow/rop/netlist.tcl))

# The top's netlist links only with the slice's views, written from the routed
# slice by handoff-slice, which CI does not build.
synth-report-top: synth-top handoff-slice
	$(call stage,build/rop/synth_report.log,build/rop/synth.v.hash build/rop_slice/views/rop_slice.lef.hash $(STAGES) flow/stages/synth_report.tcl,\
	  $(call synth_report,rop,constraints/rop_func.sdc))

TOP_ENV = LEVEL=rop PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=constraints/rop_func.sdc

floorplan-top: synth-report-top
	$(call stage,build/rop/floorplan.odb,build/rop/synth.v.hash build/rop_slice/views/rop_slice.lef.hash $(STAGES) flow/rop/floorplan.tcl,\
	  $(TOP_ENV) $(OPENROAD_RUN) -log build/rop/floorplan.log flow/rop/floorplan.tcl)

scan-top: floorplan-top
	$(call stage,build/rop/scan.odb,build/rop/floorplan.odb.hash $(STAGES) flow/stages/scan_swap.tcl,\
	  $(TOP_ENV) STAGE_IN=floorplan STAGE_OUT=scan $(OPENROAD_RUN) -log build/rop/scan.log flow/stages/scan_swap.tcl)

grid-top: scan-top
	$(call stage,build/rop/grid.odb,build/rop/scan.odb.hash $(STAGES) flow/rop/grid.tcl,\
	  $(TOP_ENV) STAGE_IN=scan STAGE_OUT=grid $(OPENROAD_RUN) -log build/rop/grid.log flow/rop/grid.tcl)

# Bump sources
# Sign-off feeds the top's grid at the bumps of flow/rop/bump_plan.toml. The
# fragment is committed, so that sign-off reads no build file for it, and must
# be written again whenever the grid or the plan changes.
BUMP_SOURCES = $(PINNED) $(OPENROAD) -python -no_init -no_splash scripts/bump_sources.py

bump-sources: grid-top
	$(BUMP_SOURCES) --db build/rop/grid.odb --plan flow/rop/bump_plan.toml --out signoff/rop_bumps.toml

place-top: grid-top
	$(call stage,build/rop/place.odb,build/rop/grid.odb.hash $(STAGES) flow/stages/place.tcl flow/stages/vt_balance.tcl flow/stages/report.tcl flow/rop/channel_stages.tcl,\
	  $(TOP_ENV) STAGE_IN=grid STAGE_OUT=place $(OPENROAD_RUN) -log build/rop/place.log flow/stages/place.tcl)

early-top: place-top
	$(PINNED) signoff run signoff/rop.toml -j $(NUM_CORES) --early build/rop/place.odb --out build/signoff/rop.early

include flow/implementation.mk
include flow/kit_update.mk

# Model and cases
cases:
	$(PYTHON) model/gen_cases.py

model:
	$(MAKE) -C model/murphi model

# Layout picture of a stage's database for runs/, e.g.
# make picture LEVEL=rop STAGE=final PICTURE=runs/top_route.png
RESOLUTION ?= 0.5
picture:
	LEVEL=$(LEVEL) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(if $(filter rop,$(LEVEL)),flow/rop/tree_func.sdc,constraints/rop_slice_func.sdc) \
	  STAGE_IN=$(STAGE) RESOLUTION=$(RESOLUTION) PICTURE=$(PICTURE) $(OPENROAD_RUN) flow/stages/picture.tcl

# Proof that the halves' ring output register behaves at its ports exactly as
# the plain two-entry register, outside CI
pipe-proof:
	mkdir -p build/formal
	$(PINNED) sby -f --prefix build/formal/pipe_equivalence tests/formal/pipe_equivalence.sby

# Own checks of the placed levels, and of the routed ones
include scripts/checks.mk
include scripts/own_checks.mk

# The slice's own testbench at both blend widths
include scripts/slice_bench.mk

# Planted RTL faults that the top's testbench must catch
include scripts/fault_cases.mk

# Metal spacing by edge length and metal bends over the whole layout
include scripts/metal_shapes.mk

# Sign-off of both levels from the RTL: the sign-off command on each level,
# then the project's own checks
.PHONY: signoff own-checks

# Every part runs even when an earlier one fails, and any failure fails the target.
signoff: gds-slice handoff-slice gds-top
	status=0; \
	$(PINNED) signoff run signoff/rop_slice.toml -j $(NUM_CORES) --out build/signoff/rop_slice || status=1; \
	$(PINNED) signoff run signoff/rop.toml -j $(NUM_CORES) --out build/signoff/rop || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

own-checks:
	status=0; \
	$(MAKE) -k check-floorplan-slice check-floorplan-top check-slvt-slice check-slvt-top \
	  check-supply-slice check-supply-top check-bump-sources check-loop-bound x-check one-minus-mutant || status=1; \
	$(MAKE) -k flat-timing scan-shift check-metal-shapes LEVEL=rop_slice || status=1; \
	$(MAKE) -k flat-timing scan-shift check-metal-shapes LEVEL=rop || status=1; \
	exit $$status

# Continuous integration: the function checks of each level, and in parallel
# the slice through global placement with its checks and the constraints of
# both levels, then the case checks and the planted RTL faults
.PHONY: ci ci-function ci-function-top ci-function-slice ci-flow global-place-slice

ci:
	$(MAKE) -j3 ci-function-top ci-function-slice ci-flow
	$(MAKE) -k route-attempts-case metal-shapes-case slice-bench slice-bench-mutant sweep-spacing-fault

# Case check of the ECO route's retries on stand-in router logs
.PHONY: route-attempts-case
route-attempts-case:
	sh scripts/route_attempts_case.sh build/route_attempts_case

# The two levels run side by side under make -j, since the top's mutants take
# most of the time.
ci-function: ci-function-top ci-function-slice

ci-function-top:
	signoff run signoff/rop.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/ci-rop

ci-function-slice:
	signoff run signoff/rop_slice.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/ci-rop_slice

ci-flow: global-place-slice synth-top
	$(MAKE) check-supply-slice check-floorplan-slice check-slvt-slice SLICE_DB=build/rop_slice/global_place.odb
	signoff run signoff/rop_slice.toml --early build/rop_slice/global_place.odb -j $(NUM_CORES) --out build/signoff/ci-rop_slice.early
	signoff run signoff/rop.toml --early build/rop/synth.v -j $(NUM_CORES) --out build/signoff/ci-rop.early
