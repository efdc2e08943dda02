# ============================================================================
# Makefile : build, check and release flow of the root card
# ============================================================================

SHELL         := bash
.SHELLFLAGS   := -eu -o pipefail -c
.DEFAULT_GOAL := test
export TMPDIR := /tmp

PYTHON        ?= python3
PYTEST        ?= $(PYTHON) -m pytest
BUILD         ?= build
STAGE         := $(PYTHON) scripts/stage.py
RESULTS       := $(BUILD)/results

TOP           := rootcard_top
RTL_LIST      ?= rtl/files.f
PRIM_LIST     := sim/prims/files.f
LPF           := constraints/rootcard.lpf
CLOCKS        := flow/clocks.txt
CROSSINGS     := flow/crossings.txt

COMMITTED_SEED := $(shell sed -n '/^[0-9]/{p;q}' flow/seed.txt)
SEED          ?= $(COMMITTED_SEED)
OTHER_SEEDS   := $(wordlist 1,3,$(filter-out $(COMMITTED_SEED),11 23 37 41))
ALL_SEEDS     := $(COMMITTED_SEED) $(OTHER_SEEDS)

# Tool data is read where the tools installed it
YOSYS_DATA     = $(shell yosys-config --datdir)
ECP5_CELLS     = $(YOSYS_DATA)/ecp5/cells_bb.v
TOOL_VERSIONS  = $(shell yosys -V; nextpnr-ecp5 --version 2>&1; verilator --version)

.PHONY: lint elaborate synth synth-product units-check regions pnr pnr-seeds timing-check timing-check-all constraints-check ooc \
        pack path-report placement-check test test-python faults release clean

# ============================================================================
# Fragments of the testbench and the models
# ============================================================================
-include tb/top/sim.mk
-include model/murphi/model.mk
-include model/python/model.mk
-include $(sort $(wildcard tb/unit/*/*.mk))

# Unit-test targets of the fragments that do not add themselves to UNIT_TESTS.
# A fragment that is missing leaves its target undefined, so its check fails.
UNIT_TESTS := $(UNIT_TESTS) $(filter-out $(UNIT_TESTS),unit-core unit-gear unit-link unit-regs clock-unit)

ifeq ($(wildcard tb/top/sim.mk),)
sim-short sim-long coverage gate-smoke sim-4state:
	@echo "error: tb/top/sim.mk is missing, so $@ cannot run" >&2; exit 1
endif
ifeq ($(wildcard model/murphi/model.mk),)
model:
	@echo "error: model/murphi/model.mk is missing, so $@ cannot run" >&2; exit 1
endif
ifeq ($(wildcard model/python/model.mk),)
model-test:
	@echo "error: model/python/model.mk is missing, so $@ cannot run" >&2; exit 1
endif

# ============================================================================
# Lint
# ============================================================================
LINT_VERILATOR = verilator --lint-only -Wall --top-module $(TOP) flow/lint.vlt -f $(PRIM_LIST) -f $(RTL_LIST)
LINT_SLANG     = read_slang -v $(ECP5_CELLS) -f $(RTL_LIST) --top $(TOP); hierarchy -check -top $(TOP)

lint:
	@$(STAGE) $(BUILD)/lint --filelist $(RTL_LIST) --filelist $(PRIM_LIST) --file flow/lint.vlt \
	  --text "$(TOOL_VERSIONS)" -- $(LINT_VERILATOR)
	@$(STAGE) $(BUILD)/lint-bringup --filelist $(RTL_LIST) --filelist $(PRIM_LIST) --file flow/lint.vlt \
	  --text "$(TOOL_VERSIONS)" -- $(LINT_VERILATOR) -GBRINGUP=1
	@$(STAGE) $(BUILD)/lint-slang --filelist $(RTL_LIST) --file $(ECP5_CELLS) --text "$(TOOL_VERSIONS)" \
	  -- yosys -q -l $(BUILD)/lint-slang/yosys.log -p "$(LINT_SLANG)"

# Elaboration alone, the build step of a planted fault
elaborate:
	@yosys -q -p "read_slang -v $(ECP5_CELLS) -f $(RTL_LIST) --top $(TOP)"

# ============================================================================
# Synthesis
# ============================================================================
# -nowidelut keeps PFUMX and L6MUX out of the netlist, which routes faster.
# IMAGE=bringup builds the bring-up image and TL_LINKS (a decimal mask) a
# partial product image with the transaction layer on the links it names,
# each into folders of its own.
IMAGE         ?= product
ifeq ($(filter product bringup,$(IMAGE)),)
$(error IMAGE must be product or bringup, not '$(IMAGE)')
endif
ifeq ($(IMAGE),bringup)
VARIANT        = -bringup
SLANG_PARAMS   = -G BRINGUP=1
else ifdef TL_LINKS
VARIANT        = -tl$(TL_LINKS)
SLANG_PARAMS   = -G TL_LINKS=$(TL_LINKS)
endif
SYNTH_DIR      = $(BUILD)/synth$(VARIANT)
SYNTH_SCRIPT   = read_slang -v $(ECP5_CELLS) -f $(RTL_LIST) --top $(TOP) $(SLANG_PARAMS); \
                 synth_ecp5 -top $(TOP) -nowidelut -json $(SYNTH_DIR)/rootcard.json; \
                 tee -q -o $(SYNTH_DIR)/stat.txt stat

synth:
	@$(STAGE) $(SYNTH_DIR) --filelist $(RTL_LIST) --file $(ECP5_CELLS) --text "$(TOOL_VERSIONS) $(SLANG_PARAMS)" \
	  --output $(SYNTH_DIR)/rootcard.json -- yosys -q -l $(SYNTH_DIR)/yosys.log -p "$(SYNTH_SCRIPT)"

# The product image whatever IMAGE and TL_LINKS hold, for make test
synth-product:
	@$(MAKE) --no-print-directory synth IMAGE=product TL_LINKS=

# The product netlist holds the crossbar, MAC, host bridge, flash controller
# and statistics, and no traffic port
units-check: synth-product
	@$(PYTHON) scripts/check_units.py $(BUILD)/synth/rootcard.json --out $(BUILD)/synth/units.txt

# ============================================================================
# Place and route
# ============================================================================
# On images without transaction layers the heap placer met the core and
# gear clocks better than the static one (run 03). On images with them,
# router1 takes hours, so router2 routes them (runs 06 and 07). The product
# image is placed by the heap placer, because the static placer ignores the
# regions until its final legalisation (run 12).
PNR_DEVICE     = --85k --package CABGA554 --speed 7
ifneq ($(IMAGE)$(filter 0,$(TL_LINKS)),product)
ROUTER        ?= router1
endif
PLACER        ?= heap
ROUTER        ?= router2
PNR_OPTIONS    = --placer $(PLACER) --router $(ROUTER) --threads 2
PNR_DIR        = $(BUILD)/pnr$(VARIANT)-seed$(SEED)
REGIONS        = flow/regions.txt
PRE_PLACE      = $(BUILD)/regions/pre_place.py

# The regions are drawn for the product image. The bring-up image keeps its
# unconstrained heap placement. The link bands are filled to 80% to 87% of
# their logic cells, where the legaliser's default of 10,000 tries a cell ran
# out on every seed (run 12), so the product image lifts that limit.
ifeq ($(IMAGE)$(filter 0,$(TL_LINKS)),product)
PNR_REGIONS    = --pre-place $(PRE_PLACE) --placer-heap-cell-placement-timeout 0
endif
PNR_COMMAND    = nextpnr-ecp5 $(PNR_DEVICE) $(PNR_OPTIONS) --lpf $(LPF) --json $(SYNTH_DIR)/rootcard.json \
                 $(PNR_REGIONS) --textcfg $(PNR_DIR)/rootcard.config --write $(PNR_DIR)/routed.json \
                 --report $(PNR_DIR)/report.json --detailed-timing-report --seed $(SEED) \
                 -q -l $(PNR_DIR)/nextpnr.log
CHECK_TIMING   = $(PYTHON) scripts/check_timing.py --clocks $(CLOCKS) --crossings $(CROSSINGS)

# Every region is checked against the device and the area budgets first
regions:
	@$(PYTHON) scripts/gen_regions.py --table $(REGIONS) --device-cache $(BUILD)/regions/device.json \
	  --out $(PRE_PLACE)

# A failed run still prints the timing check before it stops
pnr: synth regions
	@mkdir -p $(PNR_DIR)
	@echo "$(strip $(PNR_COMMAND))" > $(PNR_DIR)/command.txt
	@$(STAGE) $(PNR_DIR) --file $(SYNTH_DIR)/rootcard.json --file $(LPF) --file $(PRE_PLACE) \
	  --text "$(TOOL_VERSIONS)" --output $(PNR_DIR)/rootcard.config -- $(PNR_COMMAND) \
	  || { $(CHECK_TIMING) $(PNR_DIR) > $(PNR_DIR)/timing.txt || true; \
	       tail -n 20 $(PNR_DIR)/timing.txt; exit 1; }

placement-check: pnr
	@$(PYTHON) scripts/check_placement.py $(PNR_DIR) --table $(REGIONS) --out $(PNR_DIR)/placement.txt \
	  --crossings $(PNR_DIR)/crossings.txt

timing-check: pnr
	@$(CHECK_TIMING) $(PNR_DIR) --out $(PNR_DIR)/timing.txt --json-out $(PNR_DIR)/timing.json

# Routed arrival at the register groups of flow/path_groups.txt, which name
# transaction-layer units, so it runs on images that hold them
path-report: pnr
	@$(PYTHON) scripts/path_report.py $(PNR_DIR) --clocks $(CLOCKS) --groups flow/path_groups.txt \
	  --out $(PNR_DIR)/paths.txt

pnr-seed-%: synth regions
	@$(MAKE) --no-print-directory pnr SEED=$*

pnr-seeds: synth regions
	@$(MAKE) --no-print-directory -k -j4 $(addprefix pnr-seed-,$(ALL_SEEDS)) || true
	@$(PYTHON) scripts/seed_summary.py --committed $(COMMITTED_SEED) \
	  $(foreach seed,$(ALL_SEEDS),$(BUILD)/pnr$(VARIANT)-seed$(seed))

timing-check-all: pnr-seeds
	@for seed in $(ALL_SEEDS); do \
	  $(CHECK_TIMING) $(BUILD)/pnr$(VARIANT)-seed$$seed --out $(BUILD)/pnr$(VARIANT)-seed$$seed/timing.txt \
	    --json-out $(BUILD)/pnr$(VARIANT)-seed$$seed/timing.json > /dev/null || true; \
	  $(PYTHON) scripts/check_placement.py $(BUILD)/pnr$(VARIANT)-seed$$seed --table $(REGIONS) \
	    --out $(BUILD)/pnr$(VARIANT)-seed$$seed/placement.txt \
	    --crossings $(BUILD)/pnr$(VARIANT)-seed$$seed/crossings.txt > /dev/null || true; \
	done
	@$(PYTHON) scripts/seed_summary.py --committed $(COMMITTED_SEED) --require-timing \
	  $(foreach seed,$(ALL_SEEDS),$(BUILD)/pnr$(VARIANT)-seed$(seed))

# ============================================================================
# Constraints
# ============================================================================
# Packing alone derives every clock constraint and checks that each port has a pin
PACK_DIR       = $(BUILD)/constraints
PACK_COMMAND   = nextpnr-ecp5 $(PNR_DEVICE) $(PNR_OPTIONS) --lpf $(LPF) --json $(SYNTH_DIR)/rootcard.json --pack-only \
                 --write $(PACK_DIR)/routed.json -q -l $(PACK_DIR)/nextpnr.log

constraints-check: synth
	@$(PYTHON) scripts/gen_pins.py --check
	@mkdir -p $(PACK_DIR)
	@echo "$(strip $(PACK_COMMAND))" > $(PACK_DIR)/command.txt
	@$(STAGE) $(PACK_DIR) --file $(SYNTH_DIR)/rootcard.json --file $(LPF) --text "$(TOOL_VERSIONS)" \
	  -- $(PACK_COMMAND)
	@$(CHECK_TIMING) $(PACK_DIR) --mode pack --out $(PACK_DIR)/timing.txt

# ============================================================================
# Out-of-context timing of one unit
# ============================================================================
OOC_ROW        = $(shell awk '$$1 == "$(UNIT)"' flow/ooc_units.txt)
OOC_TOP        = $(word 2,$(OOC_ROW))
OOC_CLOCKS     = $(wordlist 3,99,$(OOC_ROW))
OOC_DIR        = $(BUILD)/ooc-$(UNIT)
OOC_SCRIPT     = read_slang -v $(ECP5_CELLS) -f $(RTL_LIST) --top $(OOC_TOP); \
                 synth_ecp5 -top $(OOC_TOP) -nowidelut -json $(OOC_DIR)/unit.json
OOC_COMMAND    = nextpnr-ecp5 $(PNR_DEVICE) $(PNR_OPTIONS) --out-of-context --pre-pack $(OOC_DIR)/clocks.py \
                 --json $(OOC_DIR)/unit.json --write $(OOC_DIR)/routed.json --report $(OOC_DIR)/report.json \
                 --detailed-timing-report --seed $(SEED) -q -l $(OOC_DIR)/nextpnr.log

ooc:
	@test -n "$(OOC_TOP)" || { echo "error: UNIT=$(UNIT) is not in flow/ooc_units.txt" >&2; exit 1; }
	@mkdir -p $(OOC_DIR)
	@$(STAGE) $(OOC_DIR)/synth --filelist $(RTL_LIST) --file $(ECP5_CELLS) --text "$(TOOL_VERSIONS)" \
	  -- yosys -q -l $(OOC_DIR)/yosys.log -p "$(OOC_SCRIPT)"
	@printf 'ctx.addClock("%s", %s)\n' $(subst =, ,$(OOC_CLOCKS)) > $(OOC_DIR)/clocks.py
	@echo "$(strip $(OOC_COMMAND))" > $(OOC_DIR)/command.txt
	@$(STAGE) $(OOC_DIR)/pnr --file $(OOC_DIR)/unit.json --file $(OOC_DIR)/clocks.py --text "$(TOOL_VERSIONS)" \
	  -- $(OOC_COMMAND) || true
	@$(PYTHON) scripts/check_timing.py $(OOC_DIR) --mode ooc $(addprefix --clock ,$(OOC_CLOCKS)) \
	  --out $(OOC_DIR)/timing.txt

# ============================================================================
# Bitstream
# ============================================================================
ROUTED_CONFIG  = $(BUILD)/pnr$(VARIANT)-seed$(COMMITTED_SEED)/rootcard.config
PACK_CONFIG    = $(BUILD)/pack/rootcard.config

# nextpnr 0.11.1 never writes the edge-clock bridge's mode bit, so it is added
# to the configuration, and the unpacked bitstream must show it.
pack: pnr
	@mkdir -p $(BUILD)/pack
	@sed -e '/^enum: BRGECLKSYNC1.MODE ECLKSYNCB$$/a enum: ECLKBRIDGECS1.MODE ECLKBRIDGECS' $(ROUTED_CONFIG) > $(PACK_CONFIG)
	@$(STAGE) $(BUILD)/pack --file $(PACK_CONFIG) --text "$(TOOL_VERSIONS)" \
	  --output $(BUILD)/pack/rootcard.bit -- ecppack $(PACK_CONFIG) $(BUILD)/pack/rootcard.bit
	@ecpunpack $(BUILD)/pack/rootcard.bit $(BUILD)/pack/unpacked.config > $(BUILD)/pack/ecpunpack.log 2>&1
	@grep -q '^enum: BRGECLKSYNC1.MODE ECLKSYNCB$$' $(BUILD)/pack/unpacked.config \
	  || { echo "error: the bridge ECLKSYNC is unused, so banks 2 and 3 get no edge clock" >&2; exit 1; }
	@grep -q '^enum: ECLKBRIDGECS1.MODE ECLKBRIDGECS$$' $(BUILD)/pack/unpacked.config \
	  || { echo "error: the bitstream lacks the edge-clock bridge's mode bit" >&2; exit 1; }
	@echo "pack: bitstream holds the edge-clock bridge mode"

# ============================================================================
# Tests
# ============================================================================
# The JUnit file lets the summary judge each test against the known misses
test-python:
	@rm -f $(RESULTS)/test-python.xml
	@$(PYTEST) -q -p no:cacheprovider --junitxml=$(RESULTS)/test-python.xml tests

FAULT_JOBS    ?= 2

faults: synth
	@$(PYTHON) scripts/plant_faults.py --work $(BUILD)/faults --build $(BUILD) run --jobs $(FAULT_JOBS)

# Each check runs in its own make, so that one failure leaves the others running.
# A check whose prerequisite check failed does not run and counts as failed.
# The longest chains start first: synthesis before place and route, and the
# top-level testbench build.
TEST_CHECKS   := synth synth-product sim-short faults lint test-python model-test $(UNIT_TESTS) constraints-check pnr \
                 timing-check pack units-check
RELEASE_CHECKS := timing-check-all placement-check path-report sim-long coverage gate-smoke sim-4state pack
TEST_JOBS     ?= 2
KNOWN_MISSES  := flow/known_misses.txt

check-constraints-check check-pnr check-faults: check-synth
check-units-check: check-synth-product
check-timing-check check-pack check-timing-check-all check-path-report check-placement-check: check-pnr
check-faults: check-pnr

check-%:
	@mkdir -p $(RESULTS)
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $* SEED=$(COMMITTED_SEED) > $(RESULTS)/$*.log 2>&1; then verdict=passed; \
	else verdict=failed; fi; \
	echo "$$verdict $$(( $$(date +%s) - start ))" > $(RESULTS)/$*.result; \
	echo "check $*: $$verdict in $$(( $$(date +%s) - start )) s"; \
	if [ $$verdict = failed ]; then tail -n 25 $(RESULTS)/$*.log; exit 1; fi

# Place and route of the product image takes about 40 minutes (runs/07), so
# make test synthesizes the product image but places and packs the bring-up
# image, while the testbench runs its pattern runs on the bring-up image and
# its traffic and receive runs on the product image. make release places the
# product image.
TEST_IMAGE    := bringup

test:
	@rm -rf $(RESULTS)
	@IMAGE=$(TEST_IMAGE) $(MAKE) --no-print-directory -k -j$(TEST_JOBS) \
	  $(addprefix check-,$(TEST_CHECKS)) || true
	@$(PYTHON) scripts/summary.py $(RESULTS) $(TEST_CHECKS) --known $(KNOWN_MISSES)

release:
	@rm -rf $(RESULTS)
	@$(MAKE) --no-print-directory -k -j$(TEST_JOBS) $(addprefix check-,$(RELEASE_CHECKS)) || true
	@$(PYTHON) scripts/summary.py $(RESULTS) $(RELEASE_CHECKS) --known $(KNOWN_MISSES)

clean:
	rm -rf $(addprefix $(BUILD)/,lint lint-slang synth synth-bringup constraints regions pack faults results) \
	  $(wildcard $(BUILD)/pnr-seed*) $(wildcard $(BUILD)/ooc-*)
