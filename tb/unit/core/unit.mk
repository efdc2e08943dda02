# ============================================================================
# unit.mk : unit tests of the core-side lane unit
# ============================================================================

CORE_UNIT_BUILD := build/core/unit
CORE_UNIT_LIST  := rtl/lane/core/core.f
CORE_UNIT_RTL   := $(shell grep -v '^//' $(CORE_UNIT_LIST))
CORE_UNIT_LINT  := -Wall -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-SYNCASYNCNET -Wno-UNUSEDPARAM
CORE_UNIT_FLAGS := --binary --timing --timescale 1ns/1ps -j 2 -Itb/unit/core $(CORE_UNIT_LINT)
CORE_UNIT_TESTS := train retrain errors clock present regs restart scanfail packets aos aos_late request_mask com_run deskew \
                   mark_gear_root mark_gear_card mark_hold mark_pull mark_restart_root \
                   mark_restart_card mark_both mark_script
CORE_UNIT_SEEDS := 1 15

# The pair above runs the bring-up image, and the product image runs these
CORE_PRODUCT_TESTS := product packets aos aos_late request_mask

$(CORE_UNIT_BUILD)/tb_coding/sim: tb/unit/core/tb_coding.sv tb/unit/core/code_tables.svh $(CORE_UNIT_RTL)
	mkdir -p $(CORE_UNIT_BUILD)
	verilator $(CORE_UNIT_FLAGS) --top-module tb_coding -Mdir $(CORE_UNIT_BUILD)/tb_coding -o sim \
	  rtl/lane/core/lane_pkg.sv rtl/lane/core/enc8b10b.sv rtl/lane/core/dec8b10b.sv $< \
	  > $(CORE_UNIT_BUILD)/tb_coding.build.log 2>&1 \
	  || { tail -20 $(CORE_UNIT_BUILD)/tb_coding.build.log; exit 1; }

$(CORE_UNIT_BUILD)/tb_link_pair/sim: tb/unit/core/tb_link_pair.sv tb/unit/core/gear_stub.sv tb/unit/core/code_tables.svh \
                                     $(CORE_UNIT_RTL)
	mkdir -p $(CORE_UNIT_BUILD)
	verilator $(CORE_UNIT_FLAGS) --top-module tb_link_pair -Mdir $(CORE_UNIT_BUILD)/tb_link_pair \
	  -o sim -f $(CORE_UNIT_LIST) tb/unit/core/gear_stub.sv $< \
	  > $(CORE_UNIT_BUILD)/tb_link_pair.build.log 2>&1 \
	  || { tail -20 $(CORE_UNIT_BUILD)/tb_link_pair.build.log; exit 1; }

$(CORE_UNIT_BUILD)/tb_link_pair_product/sim: tb/unit/core/tb_link_pair.sv tb/unit/core/gear_stub.sv \
                                             tb/unit/core/code_tables.svh $(CORE_UNIT_RTL)
	mkdir -p $(CORE_UNIT_BUILD)
	verilator $(CORE_UNIT_FLAGS) --top-module tb_link_pair -GBRINGUP=0 -Mdir $(CORE_UNIT_BUILD)/tb_link_pair_product \
	  -o sim -f $(CORE_UNIT_LIST) tb/unit/core/gear_stub.sv $< \
	  > $(CORE_UNIT_BUILD)/tb_link_pair_product.build.log 2>&1 \
	  || { tail -20 $(CORE_UNIT_BUILD)/tb_link_pair_product.build.log; exit 1; }

.PHONY: core-lint unit-core unit-core-mutants core-ooc

core-lint:
	verilator --lint-only -Wall --top-module link_core -f $(CORE_UNIT_LIST)
	verilator --lint-only -Wall --top-module link_core -GBRINGUP=1 -f $(CORE_UNIT_LIST)

# Every run must end in its PASS line; a missing line, an error or a crash
# fails the target.
unit-core: core-lint $(CORE_UNIT_BUILD)/tb_coding/sim $(CORE_UNIT_BUILD)/tb_link_pair/sim \
           $(CORE_UNIT_BUILD)/tb_link_pair_product/sim
	log=$(CORE_UNIT_BUILD)/coding.log; \
	$(CORE_UNIT_BUILD)/tb_coding/sim > $$log 2>&1 || { grep -v '^- ' $$log | tail -30; exit 1; }; \
	grep '^PASS tb_coding' $$log
	set -e; for seed in $(CORE_UNIT_SEEDS); do for test in $(CORE_UNIT_TESTS); do \
	  log=$(CORE_UNIT_BUILD)/$${test}_$$seed.log; \
	  echo "seed $$seed"; \
	  $(CORE_UNIT_BUILD)/tb_link_pair/sim +test=$$test +verilator+seed+$$seed > $$log 2>&1 \
	    || { grep -v '^- ' $$log | tail -30; exit 1; }; \
	  grep -v '^- ' $$log; \
	  grep -q "^PASS tb_link_pair $$test$$" $$log; \
	done; done
	set -e; for seed in $(CORE_UNIT_SEEDS); do for test in $(CORE_PRODUCT_TESTS); do \
	  log=$(CORE_UNIT_BUILD)/product_$${test}_$$seed.log; \
	  echo "product image, seed $$seed"; \
	  $(CORE_UNIT_BUILD)/tb_link_pair_product/sim +test=$$test +verilator+seed+$$seed > $$log 2>&1 \
	    || { grep -v '^- ' $$log | tail -30; exit 1; }; \
	  grep -v '^- ' $$log; \
	  grep -q "^PASS tb_link_pair $$test$$" $$log; \
	done; done

# Each broken copy of the RTL must fail the test named for it
CORE_MUTANT_BUILD := build/core/mutants

unit-core-mutants:
	python3 tb/unit/core/mutants.py $(CORE_MUTANT_BUILD)

# link_core alone in a register harness, placed and routed at 96 MHz
CORE_OOC_BUILD := build/core/ooc
CORE_OOC_SEED  := 1

core-ooc:
	mkdir -p $(CORE_OOC_BUILD)
	TMPDIR=/tmp yosys -q -l $(CORE_OOC_BUILD)/synth.log \
	  -p "read_slang $(CORE_UNIT_RTL) tb/unit/core/ooc_link_core.sv --top ooc_link_core; \
	      synth_ecp5 -top ooc_link_core -json $(CORE_OOC_BUILD)/ooc.json; stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(CORE_OOC_BUILD)/ooc.json \
	  --lpf tb/unit/core/ooc_link_core.lpf --seed $(CORE_OOC_SEED) \
	  --report $(CORE_OOC_BUILD)/report_$(CORE_OOC_SEED).json \
	  > $(CORE_OOC_BUILD)/pnr_$(CORE_OOC_SEED).log 2>&1 \
	  || { tail -20 $(CORE_OOC_BUILD)/pnr_$(CORE_OOC_SEED).log; exit 1; }
	grep 'Max frequency' $(CORE_OOC_BUILD)/pnr_$(CORE_OOC_SEED).log | tail -1
