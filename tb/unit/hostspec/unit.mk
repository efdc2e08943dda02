# ============================================================================
# unit.mk : host bridge testbench written from its documents
# ============================================================================

HOSTSPEC_BUILD := build/unit-hostspec
HOSTSPEC_RTL   := $(shell cat rtl/host/host.f)
HOSTSPEC_FLAGS := --binary --timing --assert -j 2 --timescale 1ns/1ps -Wall \
                  -Wno-UNUSEDSIGNAL -Wno-PROCASSINIT -Wno-TIMESCALEMOD -Wno-BLKSEQ -Wno-INITIALDLY \
                  -Wno-SYNCASYNCNET -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND

UNIT_TESTS += unit-hostspec

.PHONY: unit-hostspec

$(HOSTSPEC_BUILD)/Vtb_hostspec: tb/unit/hostspec/tb_hostspec.sv $(HOSTSPEC_RTL) sim/prims/USRMCLK.sv
	mkdir -p $(HOSTSPEC_BUILD)
	verilator $(HOSTSPEC_FLAGS) --top-module tb_hostspec -Mdir $(HOSTSPEC_BUILD) \
	  sim/prims/USRMCLK.sv $(HOSTSPEC_RTL) $< > $(HOSTSPEC_BUILD)/build.log 2>&1 \
	  || { tail -30 $(HOSTSPEC_BUILD)/build.log; exit 1; }

# Every run must end in its PASS line. Seeds 2 and 3 stall the MAC and the
# crossbar input at random.
HOSTSPEC_RUNS := 1 2+stall 3+stall

unit-hostspec: $(HOSTSPEC_BUILD)/Vtb_hostspec
	@status=0; for run in $(HOSTSPEC_RUNS); do seed=$${run%%+*}; \
	  $(HOSTSPEC_BUILD)/Vtb_hostspec +seed=$$seed $$(echo $$run | grep -q stall && echo +stall) \
	    > $(HOSTSPEC_BUILD)/run$$seed.log 2>&1 || true; \
	  grep -E "^(CHECK|PASS|FAIL)" $(HOSTSPEC_BUILD)/run$$seed.log | sed "s/$$/ (seed $$seed)/"; \
	  grep -q "^PASS" $(HOSTSPEC_BUILD)/run$$seed.log || status=1; \
	done; exit $$status

# ============================================================================
# Bad input: shortened bridge timers must fail the timer checks
# ============================================================================
HOSTSPEC_TIMER_CHECKS := wrong_seq_discarded ack_only_after_20us read_timeout

.PHONY: unit-hostspec-bad-timers

$(HOSTSPEC_BUILD)/short/Vtb_hostspec: tb/unit/hostspec/tb_hostspec.sv $(HOSTSPEC_RTL) sim/prims/USRMCLK.sv
	mkdir -p $(HOSTSPEC_BUILD)/short
	verilator $(HOSTSPEC_FLAGS) -DHOSTSPEC_SHORT_TIMERS --top-module tb_hostspec -Mdir $(HOSTSPEC_BUILD)/short \
	  sim/prims/USRMCLK.sv $(HOSTSPEC_RTL) $< > $(HOSTSPEC_BUILD)/short/build.log 2>&1 \
	  || { tail -30 $(HOSTSPEC_BUILD)/short/build.log; exit 1; }

unit-hostspec-bad-timers: $(HOSTSPEC_BUILD)/short/Vtb_hostspec
	$(HOSTSPEC_BUILD)/short/Vtb_hostspec > $(HOSTSPEC_BUILD)/short/run.log 2>&1 || true
	@for check in $(HOSTSPEC_TIMER_CHECKS); do \
	  grep -Eq "^CHECK $$check +FAIL" $(HOSTSPEC_BUILD)/short/run.log \
	    || { echo "$$check did not fail with shortened timers"; exit 1; }; \
	  echo "$$check: caught"; \
	done

# ============================================================================
# Broken copies of the bridge, outside CI
# ============================================================================
.PHONY: unit-hostspec-mutants

unit-hostspec-mutants:
	python3 tb/unit/hostspec/mutants.py --work $(HOSTSPEC_BUILD)/mutants
