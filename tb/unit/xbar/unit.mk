# ============================================================================
# unit.mk : unit tests and timing of the crossbar
# ============================================================================

XBAR_BUILD := build/xbar
XBAR_LIST  := rtl/xbar/xbar.f
XBAR_RTL   := $(shell cat $(XBAR_LIST))
XBAR_FLAGS := --binary --timing --assert -j 2 --timescale 1ns/1ps -Wall -Wno-UNUSEDSIGNAL \
              -Wno-UNUSEDPARAM -Wno-PROCASSINIT -Wno-BLKSEQ -Wno-VARHIDDEN -Wno-SYNCASYNCNET -Wno-WIDTH -Wno-DECLFILENAME

UNIT_TESTS += unit-xbar

.PHONY: unit-xbar unit-xbar-lint unit-xbar-mutants unit-xbar-ooc

unit-xbar-lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module xbar -f $(XBAR_LIST)

$(XBAR_BUILD)/obj/Vtb_xbar: tb/unit/xbar/tb_xbar.sv $(XBAR_RTL)
	mkdir -p $(XBAR_BUILD)
	verilator $(XBAR_FLAGS) --top-module tb_xbar -Mdir $(XBAR_BUILD)/obj -f $(XBAR_LIST) $< \
	  > $(XBAR_BUILD)/build.log 2>&1 || { tail -30 $(XBAR_BUILD)/build.log; exit 1; }

# Two seeds, each run must end in the PASS line
unit-xbar: unit-xbar-lint $(XBAR_BUILD)/obj/Vtb_xbar
	for seed in 1 2; do \
	  $(XBAR_BUILD)/obj/Vtb_xbar +seed=$$seed | tee $(XBAR_BUILD)/run-$$seed.log; \
	  grep -q "^PASS crossbar unit" $(XBAR_BUILD)/run-$$seed.log || exit 1; \
	done

# Each broken copy of the crossbar must fail the testbench
unit-xbar-mutants:
	python3 tb/unit/xbar/mutants.py --work $(XBAR_BUILD)/mutants

# Out of context at 96 MHz from the crossbar's own file list, for as long as
# rtl/files.f does not hold it
unit-xbar-ooc:
	$(MAKE) --no-print-directory ooc UNIT=xbar RTL_LIST=$(XBAR_LIST)
