# ============================================================================
# unit.mk : unit tests of the link-layer transmit side
# ============================================================================

LINK_UNIT_BUILD := build/lltx/unit
LINK_UNIT_RTL   := $(shell cat rtl/tl/link/ll_tx.f)
LINK_UNIT_LANE  := rtl/lane/core/lane_pkg.sv rtl/lane/core/os_tx.sv
LINK_UNIT_TB    := $(LINK_UNIT_LANE) tb/unit/link/ll_tx_ram_faults.sv tb/unit/link/tb_link.sv
LINK_UNIT_WAIVE := -Wno-BLKSEQ -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-INITIALDLY -Wno-PROCASSINIT \
                   -Wno-SYNCASYNCNET -Wno-UNUSEDPARAM
LINK_UNIT_FLAGS := --binary --timing --assert -j 2 --timescale 1ns/1ps -Wall $(LINK_UNIT_WAIVE)

# Runs of the back-to-back testbench: test, then plusargs
LINK_UNIT_RUNS := basic:+tlps=300:+seed=1 \
                  lossy:+tlps=400:+seed=1:+drop=20:+corrupt=30:+slip=3 \
                  lossy:+tlps=400:+seed=2:+drop=20:+corrupt=30:+slip=3 \
                  lossy:+tlps=400:+seed=3:+drop=5:+corrupt=60:+slip=0 \
                  rollover:+tlps=100:+seed=1 \
                  vc1_replay:+seed=1 \
                  vc1_replay:+seed=2 \
                  trigger_wait:+seed=1 \
                  set_order:+tlps=2000:+seed=1 \
                  set_order:+tlps=2000:+seed=2 \
                  bad_lcrc_spaces:+seed=1 \
                  coalesce:+tlps=100:+seed=1 \
                  refresh:+tlps=300:+seed=1 \
                  reset:+tlps=200:+seed=1

# Runs with ll_rx as the far end
LINK_UNIT_REAL := basic:+tlps=300:+seed=1 \
                  lossy:+tlps=400:+seed=1:+drop=20:+corrupt=30:+slip=3 \
                  lossy:+tlps=400:+seed=4:+drop=5:+corrupt=60:+slip=2 \
                  rollover:+tlps=100:+seed=1 \
                  vc1_replay:+seed=1 \
                  trigger_wait:+seed=1 \
                  bad_lcrc_spaces:+seed=1 \
                  coalesce:+tlps=100:+seed=1 \
                  refresh:+tlps=300:+seed=2 \
                  reset:+tlps=200:+seed=1

$(LINK_UNIT_BUILD)/expect.svh: tb/unit/link/gen_expect.py $(wildcard model/python/rootcard_model/*.py)
	mkdir -p $(@D)
	python3 tb/unit/link/gen_expect.py -o $@

$(LINK_UNIT_BUILD)/format/sim: $(LINK_UNIT_BUILD)/expect.svh tb/unit/link/tb_link_format.sv $(LINK_UNIT_RTL)
	mkdir -p $(@D)
	verilator $(LINK_UNIT_FLAGS) --top-module tb_link_format -I$(LINK_UNIT_BUILD) -Mdir $(@D) -o sim \
	  $(LINK_UNIT_RTL) tb/unit/link/tb_link_format.sv > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

$(LINK_UNIT_BUILD)/pair/sim: $(LINK_UNIT_TB) $(LINK_UNIT_RTL)
	mkdir -p $(@D)
	verilator $(LINK_UNIT_FLAGS) --top-module tb_link -Mdir $(@D) -o sim \
	  $(LINK_UNIT_RTL) $(LINK_UNIT_TB) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# The far end as the receive half of the link layer, ll_rx and its queues
LINK_UNIT_RX := $(shell cat rtl/tl/rx/rx.f 2>/dev/null)

$(LINK_UNIT_BUILD)/real/sim: $(LINK_UNIT_TB) $(LINK_UNIT_RTL) $(LINK_UNIT_RX)
	test -n "$(LINK_UNIT_RX)"
	mkdir -p $(@D)
	verilator $(LINK_UNIT_FLAGS) +define+LINK_REAL_RX --top-module tb_link -Mdir $(@D) -o sim \
	  $(LINK_UNIT_RTL) $(LINK_UNIT_RX) $(LINK_UNIT_TB) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# The ECC run takes the replay RAM model that injects bit errors
$(LINK_UNIT_BUILD)/ecc/sim: $(LINK_UNIT_TB) tb/unit/link/ll_tx_ram_model.sv $(LINK_UNIT_RTL)
	mkdir -p $(@D)
	verilator $(LINK_UNIT_FLAGS) --top-module tb_link -Mdir $(@D) -o sim \
	  $(filter-out %/ll_tx_ram.sv,$(LINK_UNIT_RTL)) tb/unit/link/ll_tx_ram_model.sv $(LINK_UNIT_TB) \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

.PHONY: link-lint unit-link unit-link-mutants ooc-link

link-lint:
	test -n "$(LINK_UNIT_RX)"
	verilator --lint-only -Wall --top-module ll_tx $(LINK_UNIT_RTL)
	verilator --lint-only -Wall --top-module link_layer $(LINK_UNIT_RTL) $(LINK_UNIT_RX) rtl/tl/link/link_layer.sv
	yosys -q -p "read_slang $(LINK_UNIT_RTL) $(LINK_UNIT_RX) rtl/tl/link/link_layer.sv --top link_layer; \
	  hierarchy -check -top link_layer"

# Every run must end in its PASS line; a missing line, an error, a crash or
# a time-out fails the target.
unit-link: link-lint $(LINK_UNIT_BUILD)/format/sim $(LINK_UNIT_BUILD)/pair/sim $(LINK_UNIT_BUILD)/ecc/sim \
           $(LINK_UNIT_BUILD)/real/sim
	log=$(LINK_UNIT_BUILD)/format.log; \
	timeout 300 $(LINK_UNIT_BUILD)/format/sim > $$log 2>&1 || { cat $$log; exit 1; }; \
	grep -q 'tb_link_format: PASS' $$log || { cat $$log; exit 1; }; grep 'tb_link_format: PASS' $$log
	set -e; for run in $(addprefix pair:,$(LINK_UNIT_RUNS)) $(addprefix real:,$(LINK_UNIT_REAL)); do \
	  build=$${run%%:*}; run=$${run#*:}; test=$${run%%:*}; args=$$(echo $${run#$$test} | tr ':' ' '); \
	  log=$(LINK_UNIT_BUILD)/$$build-$$(echo $$run | tr ':+=' '_-_').log; \
	  echo "$$build $$test $$args"; \
	  timeout 600 $(LINK_UNIT_BUILD)/$$build/sim +test=$$test $$args > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
	  grep -q "tb_link: PASS $$test" $$log || { grep -v '^- ' $$log | tail -30; exit 1; }; \
	  grep -E "tb_link: (PASS|end|retrain|trigger|ll_rx|VC. (Ack|replays)|[0-9]+ (bytes|corrections))" $$log; \
	done
	log=$(LINK_UNIT_BUILD)/ecc.log; \
	timeout 600 $(LINK_UNIT_BUILD)/ecc/sim +test=ecc +seed=1 > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
	grep -q 'tb_link: PASS ecc' $$log || { grep -v '^- ' $$log | tail -30; exit 1; }; \
	grep -E 'tb_link: (PASS|[0-9]+ corrections)' $$log

# Each broken copy of the RTL must fail the test named for it
unit-link-mutants:
	python3 tb/unit/link/mutants.py build/lltx/mutants

# Out-of-context place and route of the link layer at a third above core_clk.
# OOC_TOP=ll_tx times the transmit half alone.
OOC_LINK_TOP ?= link_layer
OOC_LINK_DIR  = build/lltx/ooc-$(OOC_LINK_TOP)
OOC_LINK_SEED ?= 1

ooc-link:
	test -n "$(LINK_UNIT_RX)"
	mkdir -p $(OOC_LINK_DIR)
	yosys -q -l $(OOC_LINK_DIR)/yosys.log -p "read_slang $(LINK_UNIT_RTL) $(LINK_UNIT_RX) rtl/tl/link/link_layer.sv \
	  --top $(OOC_LINK_TOP); synth_ecp5 -top $(OOC_LINK_TOP) -nowidelut -json $(OOC_LINK_DIR)/unit.json; \
	  tee -q -o $(OOC_LINK_DIR)/stat.txt stat"
	echo 'ctx.addClock("core_clk", 96)' > $(OOC_LINK_DIR)/clocks.py
	echo "nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer heap --threads 2 --out-of-context \
	  --pre-pack $(OOC_LINK_DIR)/clocks.py --json $(OOC_LINK_DIR)/unit.json --write $(OOC_LINK_DIR)/routed.json \
	  --report $(OOC_LINK_DIR)/report.json --detailed-timing-report --seed $(OOC_LINK_SEED) \
	  -q -l $(OOC_LINK_DIR)/nextpnr.log" > $(OOC_LINK_DIR)/command.txt
	bash $(OOC_LINK_DIR)/command.txt || true
	python3 scripts/check_timing.py $(OOC_LINK_DIR) --mode ooc --clock core_clk=96 --out $(OOC_LINK_DIR)/timing.txt
