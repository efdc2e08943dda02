# ============================================================================
# unit.mk : unit tests of the link layer receive half and receive path
# ============================================================================

RX_UNIT_BUILD := build/llrx/unit
RX_UNIT_RTL   := $(shell cat rtl/tl/rx/rx.f)
# The RTL is linted on its own by rx-lint; these waivers cover testbench style
RX_UNIT_FLAGS := --binary --timing --assert -j 2 --timescale 1ns/1ps -Wall -Wno-BLKSEQ -Wno-INITIALDLY \
                 -Wno-PROCASSINIT -Wno-SYNCASYNCNET -Wno-UNUSEDSIGNAL
RX_UNIT_CASES := basic lcrc sequence wrap checks vc1 ecc room dllp reset hunt stream

# seed:gap:stall, where gap is the largest idle run between columns and stall
# the percentage of cycles in which a ready bit drops. The rate case then runs
# at line rate and must never leave the card waiting for credits, nor hold a
# posted entry longer than the credit round trip of the budget allows
# (queue_release_cycles of scripts/budget.py).
RX_UNIT_RUNS  := 1:0:0 2:0:30 3:2:10 4:1:60
RX_RELEASE_CYCLES := 109

UNIT_TESTS    += unit-rx

.PHONY: rx-lint unit-rx unit-rx-mutants

rx-lint:
	verilator --lint-only -Wall --top-module ll_rx $(RX_UNIT_RTL)

$(RX_UNIT_BUILD)/tb_ll_rx/sim: tb/unit/rx/tb_ll_rx.sv $(RX_UNIT_RTL)
	mkdir -p $(RX_UNIT_BUILD)
	verilator $(RX_UNIT_FLAGS) --top-module tb_ll_rx -Mdir $(RX_UNIT_BUILD)/tb_ll_rx -o sim \
	  $(RX_UNIT_RTL) $< > $(RX_UNIT_BUILD)/tb_ll_rx.build.log 2>&1 \
	  || { tail -30 $(RX_UNIT_BUILD)/tb_ll_rx.build.log; exit 1; }

# Every case must end in the comparator's PASS line in every run; a missing
# log, a crash or a mismatch fails the target.
unit-rx: rx-lint $(RX_UNIT_BUILD)/tb_ll_rx/sim
	rm -rf $(RX_UNIT_BUILD)/cases $(RX_UNIT_BUILD)/runs
	PYTHONPATH=model/python python3 tb/unit/rx/gen_rx_cases.py --outdir $(RX_UNIT_BUILD)/cases \
	  $(RX_UNIT_CASES) rate
	mkdir -p $(RX_UNIT_BUILD)/runs
	set -e; passed=0; for run in $(RX_UNIT_RUNS); do \
	  seed=$${run%%:*}; rest=$${run#*:}; gap=$${rest%%:*}; stall=$${rest#*:}; \
	  for case in $(RX_UNIT_CASES); do \
	    log=$(RX_UNIT_BUILD)/runs/$$case-$$seed; \
	    $(RX_UNIT_BUILD)/tb_ll_rx/sim +stim=$(RX_UNIT_BUILD)/cases/$$case.stim +log=$$log.log \
	      +seed=$$seed +gap=$$gap +stall=$$stall > $$log.out 2>&1 || { tail -20 $$log.out; exit 1; }; \
	    grep -q 'tb_ll_rx: DONE' $$log.out || { tail -20 $$log.out; exit 1; }; \
	    python3 tb/unit/rx/compare_rx.py $(RX_UNIT_BUILD)/cases/$$case.expect $$log.log \
	      | sed "s/\$$/ seed $$seed gap $$gap stall $$stall/"; \
	    passed=$$((passed + 1)); \
	  done; \
	done; \
	log=$(RX_UNIT_BUILD)/runs/rate; \
	$(RX_UNIT_BUILD)/tb_ll_rx/sim +stim=$(RX_UNIT_BUILD)/cases/rate.stim +log=$$log.log +seed=1 \
	  +gap=-1 +stall=0 +max_credit_wait=0 +max_release=$(RX_RELEASE_CYCLES) > $$log.out 2>&1 \
	  || { tail -20 $$log.out; exit 1; }; \
	grep -q 'tb_ll_rx: DONE' $$log.out || { tail -20 $$log.out; exit 1; }; \
	grep -E 'cycles waiting for credits|longest posted release' $$log.out; \
	python3 tb/unit/rx/compare_rx.py $(RX_UNIT_BUILD)/cases/rate.expect $$log.log; \
	echo "unit-rx: $$((passed + 1)) runs passed"

# Each broken copy of the RTL must fail the case named for it
unit-rx-mutants:
	python3 tb/unit/rx/mutants.py $(RX_UNIT_BUILD)/mutants
