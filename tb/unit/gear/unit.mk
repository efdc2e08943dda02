# ============================================================================
# unit.mk : unit tests of the gear-side lane unit
# ============================================================================

GEAR_UNIT_BUILD  := build/gear/unit
GEAR_UNIT_COMMON := $(sort $(wildcard rtl/common/*.sv))
GEAR_UNIT_RTL    := $(sort $(wildcard rtl/lane/gear/*.sv))
GEAR_UNIT_PRIMS  := $(wildcard sim/prims/*.sv)
GEAR_UNIT_LINT   := -Wall -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-INITIALDLY -Wno-ZERODLY \
                    -Wno-SYNCASYNCNET
GEAR_UNIT_FLAGS  := --binary --timing --assert -j 2 --timescale 1ps/1ps $(GEAR_UNIT_LINT)

# Seed and peak jitter of each far-end run. The duty run narrows the IDDRX2F
# setup and hold window so that the 55/45 clock reads a constant word at
# tap 0, and runs again with core_clk at 33 MHz against the status crossing.
GEAR_UNIT_TRACK  := 1:10 2:30 3:50
GEAR_UNIT_DUTY   := +ecp5_iddr_setup_ps=20 +ecp5_iddr_hold_ps=20 +jitter_ps=10

$(GEAR_UNIT_BUILD)/tb_rx_gearbox/sim: tb/unit/gear/tb_rx_gearbox.sv rtl/lane/gear/rx_gearbox.sv
	mkdir -p $(GEAR_UNIT_BUILD)
	verilator $(GEAR_UNIT_FLAGS) --top-module tb_rx_gearbox -Mdir $(GEAR_UNIT_BUILD)/tb_rx_gearbox \
	  -o sim rtl/lane/gear/rx_gearbox.sv $< > $(GEAR_UNIT_BUILD)/tb_rx_gearbox.build.log 2>&1 \
	  || { tail -20 $(GEAR_UNIT_BUILD)/tb_rx_gearbox.build.log; exit 1; }

# tb_lane_gear builds the bring-up image, and tb_lane_gear_product the
# product image, which runs one track and one reset run
$(GEAR_UNIT_BUILD)/tb_lane_gear/sim: tb/unit/gear/tb_lane_gear.sv $(GEAR_UNIT_RTL) $(GEAR_UNIT_COMMON) \
                                     $(GEAR_UNIT_PRIMS)
	mkdir -p $(GEAR_UNIT_BUILD)
	verilator $(GEAR_UNIT_FLAGS) --top-module tb_lane_gear -Mdir $(GEAR_UNIT_BUILD)/tb_lane_gear \
	  -o sim -f sim/prims/files.f $(GEAR_UNIT_COMMON) $(GEAR_UNIT_RTL) $< \
	  > $(GEAR_UNIT_BUILD)/tb_lane_gear.build.log 2>&1 \
	  || { tail -20 $(GEAR_UNIT_BUILD)/tb_lane_gear.build.log; exit 1; }

$(GEAR_UNIT_BUILD)/tb_lane_gear_product/sim: tb/unit/gear/tb_lane_gear.sv $(GEAR_UNIT_RTL) $(GEAR_UNIT_COMMON) \
                                             $(GEAR_UNIT_PRIMS)
	mkdir -p $(GEAR_UNIT_BUILD)
	verilator $(GEAR_UNIT_FLAGS) --top-module tb_lane_gear -GBRINGUP=0 -Mdir $(GEAR_UNIT_BUILD)/tb_lane_gear_product \
	  -o sim -f sim/prims/files.f $(GEAR_UNIT_COMMON) $(GEAR_UNIT_RTL) $< \
	  > $(GEAR_UNIT_BUILD)/tb_lane_gear_product.build.log 2>&1 \
	  || { tail -20 $(GEAR_UNIT_BUILD)/tb_lane_gear_product.build.log; exit 1; }

.PHONY: gear-lint unit-gear unit-gear-mutants

gear-lint:
	verilator --lint-only -Wall --top-module lane_gear -f sim/prims/files.f \
	  $(GEAR_UNIT_COMMON) $(GEAR_UNIT_RTL)
	verilator --lint-only -Wall --top-module lane_gear -GBRINGUP=1 -f sim/prims/files.f \
	  $(GEAR_UNIT_COMMON) $(GEAR_UNIT_RTL)

# Every run must end in its PASS line; a missing line, an error or a crash
# fails the target.
unit-gear: gear-lint $(GEAR_UNIT_BUILD)/tb_rx_gearbox/sim $(GEAR_UNIT_BUILD)/tb_lane_gear/sim \
           $(GEAR_UNIT_BUILD)/tb_lane_gear_product/sim
	set -e; for seed in 1 2 3; do \
	  log=$(GEAR_UNIT_BUILD)/rx_gearbox_$$seed.log; \
	  $(GEAR_UNIT_BUILD)/tb_rx_gearbox/sim +seed=$$seed > $$log 2>&1 || { cat $$log; exit 1; }; \
	  grep 'tb_rx_gearbox: PASS' $$log; \
	done
	set -e; for run in $(GEAR_UNIT_TRACK); do \
	  seed=$${run%:*}; jitter=$${run#*:}; log=$(GEAR_UNIT_BUILD)/track_$$seed.log; \
	  $(GEAR_UNIT_BUILD)/tb_lane_gear/sim +test=track +seed=$$seed +jitter_ps=$$jitter \
	    > $$log 2>&1 || { grep -v '^- ' $$log | tail -30; exit 1; }; \
	  grep -E 'tb_lane_gear: (pair|checked|AOS|clock_alive|PASS)' $$log; \
	  grep -q 'tb_lane_gear: PASS' $$log; \
	done
	set -e; for seed in 1 2 3; do \
	  log=$(GEAR_UNIT_BUILD)/resets_$$seed.log; \
	  $(GEAR_UNIT_BUILD)/tb_lane_gear/sim +test=resets +seed=$$seed +jitter_ps=20 \
	    > $$log 2>&1 || { grep -v '^- ' $$log | tail -30; exit 1; }; \
	  grep -E 'tb_lane_gear: ([0-9]+ domain resets|PASS)' $$log; \
	  grep -q 'tb_lane_gear: PASS' $$log; \
	done
	set -e; for period in 13888 30000; do \
	  log=$(GEAR_UNIT_BUILD)/duty_$$period.log; \
	  $(GEAR_UNIT_BUILD)/tb_lane_gear/sim +test=duty +seed=1 +core_period_ps=$$period $(GEAR_UNIT_DUTY) \
	    > $$log 2>&1 || { grep -v '^- ' $$log | tail -30; exit 1; }; \
	  grep -E 'tb_lane_gear: (clock alive|PASS)' $$log; \
	  grep -q 'tb_lane_gear: PASS' $$log; \
	done
	set -e; for test in track resets; do \
	  log=$(GEAR_UNIT_BUILD)/product_$$test.log; \
	  $(GEAR_UNIT_BUILD)/tb_lane_gear_product/sim +test=$$test +seed=1 +jitter_ps=20 \
	    > $$log 2>&1 || { grep -v '^- ' $$log | tail -30; exit 1; }; \
	  grep -E 'tb_lane_gear: (pair|PASS)' $$log; \
	  grep -q 'tb_lane_gear: PASS' $$log; \
	done

# Each broken copy of the RTL must fail the test named for it
GEAR_MUTANT_BUILD := build/gear/mutants

unit-gear-mutants:
	python3 tb/unit/gear/mutants.py $(GEAR_MUTANT_BUILD)

# ============================================================================
# Out-of-context timing of lane_gear
# ============================================================================
# The I/O cells are replaced by fabric stand-ins, since nextpnr places them
# only beside a pad. Targets are a third above 120 MHz and 72 MHz.
GEAR_OOC_BUILD := build/gear/ooc
GEAR_OOC_SEED  := 1

$(GEAR_OOC_BUILD)/lane_gear.json: tb/unit/gear/ooc_prims.sv $(GEAR_UNIT_COMMON) $(GEAR_UNIT_RTL)
	mkdir -p $(GEAR_OOC_BUILD)
	TMPDIR=/tmp yosys -q -l $(GEAR_OOC_BUILD)/yosys.log -p "read_slang -D SYNTHESIS --top lane_gear \
	  tb/unit/gear/ooc_prims.sv $(GEAR_UNIT_COMMON) $(GEAR_UNIT_RTL); \
	  synth_ecp5 -top lane_gear -json $@; tee -o $(GEAR_OOC_BUILD)/stat.txt stat"

.PHONY: gear-ooc

gear-ooc: $(GEAR_OOC_BUILD)/lane_gear.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --threads 1 \
	  --seed $(GEAR_OOC_SEED) --json $< --pre-pack tb/unit/gear/ooc_clocks.py \
	  -l $(GEAR_OOC_BUILD)/nextpnr_$(GEAR_OOC_SEED).log > /dev/null 2>&1 || true
	python3 tb/unit/gear/ooc_check.py $(GEAR_OOC_BUILD)/nextpnr_$(GEAR_OOC_SEED).log \
	  gear_clk=160 core_clk=96
