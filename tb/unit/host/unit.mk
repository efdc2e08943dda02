# ============================================================================
# unit.mk : unit tests of the host bridge, flash and statistics
# ============================================================================

HOST_UNIT_BUILD := build/unit-host
HOST_UNIT_RTL   := $(shell cat rtl/host/host.f)
HOST_UNIT_FLAGS := --binary --timing --assert -j 2 --timescale 1ns/1ps -Wall \
                   -Wno-UNUSEDSIGNAL -Wno-PROCASSINIT -Wno-TIMESCALEMOD -Wno-BLKSEQ -Wno-INITIALDLY -Wno-SYNCASYNCNET
HOST_BENCHES    := tb_host tb_flash tb_stats

UNIT_TESTS += unit-host

.PHONY: unit-host unit-host-lint unit-host-mutants unit-host-4state unit-host-ooc unit-host-model

unit-host-lint:
	verilator --lint-only -Wall --top-module host_bridge $(HOST_UNIT_RTL)
	verilator --lint-only -Wall --top-module flash_ctrl sim/prims/USRMCLK.sv rtl/host/flash_ctrl.sv
	verilator --lint-only -Wall --top-module link_stats rtl/host/link_stats.sv

define host_bench
$(HOST_UNIT_BUILD)/$(1)/V$(1): tb/unit/host/$(1).sv $(HOST_UNIT_RTL) sim/prims/USRMCLK.sv
	mkdir -p $(HOST_UNIT_BUILD)/$(1)
	verilator $(HOST_UNIT_FLAGS) --top-module $(1) -Mdir $(HOST_UNIT_BUILD)/$(1) \
	  sim/prims/USRMCLK.sv $(HOST_UNIT_RTL) $$< > $(HOST_UNIT_BUILD)/$(1)/build.log 2>&1 \
	  || { tail -20 $(HOST_UNIT_BUILD)/$(1)/build.log; exit 1; }
endef
$(foreach bench,$(HOST_BENCHES),$(eval $(call host_bench,$(bench))))

# Every bench must end in its PASS line, on two seeds
unit-host: unit-host-lint unit-host-4state $(foreach bench,$(HOST_BENCHES),$(HOST_UNIT_BUILD)/$(bench)/V$(bench))
	@for bench in $(HOST_BENCHES); do for seed in 1 2; do \
	  $(HOST_UNIT_BUILD)/$$bench/V$$bench +seed=$$seed > $(HOST_UNIT_BUILD)/$$bench/run$$seed.log 2>&1 || true; \
	  grep -E "^(PASS|FAIL)" $(HOST_UNIT_BUILD)/$$bench/run$$seed.log | sed "s/$$/ (seed $$seed)/"; \
	  grep -q "^PASS" $(HOST_UNIT_BUILD)/$$bench/run$$seed.log || { grep ERROR $(HOST_UNIT_BUILD)/$$bench/run$$seed.log | head; exit 1; }; \
	done; done

# Four-state run in Icarus: no unknown control output after reset
unit-host-4state: tb/unit/host/tb_four_state.sv $(HOST_UNIT_RTL) sim/prims/USRMCLK.sv
	mkdir -p $(HOST_UNIT_BUILD)/four_state
	iverilog -g2012 -o $(HOST_UNIT_BUILD)/four_state/run.vvp $< sim/prims/USRMCLK.sv $(HOST_UNIT_RTL) \
	  > $(HOST_UNIT_BUILD)/four_state/build.log 2>&1 || { grep -i error $(HOST_UNIT_BUILD)/four_state/build.log; exit 1; }
	vvp -n $(HOST_UNIT_BUILD)/four_state/run.vvp | tee $(HOST_UNIT_BUILD)/four_state/run.log
	grep -q "^PASS no unknown control output" $(HOST_UNIT_BUILD)/four_state/run.log

# Each broken copy of the RTL must fail the bench named for it
unit-host-mutants:
	python3 tb/unit/host/mutants.py --work $(HOST_UNIT_BUILD)/mutants

# ============================================================================
# Out of context at 96 MHz, a third above core_clk, on seeds 1 and 2
# ============================================================================
# Until rtl/files.f lists rtl/host/host.f, the units are read from a list
# that adds it. Every run must pass its timing check.
HOST_OOC_LIST  := $(HOST_UNIT_BUILD)/ooc-files.f
HOST_OOC_UNITS := bridge arbiter flash stats

unit-host-ooc:
	mkdir -p $(HOST_UNIT_BUILD)
	cat rtl/files.f > $(HOST_OOC_LIST)
	grep -vxFf rtl/files.f rtl/host/host.f >> $(HOST_OOC_LIST) || true
	@status=0; for unit in $(HOST_OOC_UNITS); do for seed in 1 2; do \
	  $(MAKE) --no-print-directory ooc UNIT=$$unit SEED=$$seed RTL_LIST=$(HOST_OOC_LIST) \
	    > $(HOST_UNIT_BUILD)/ooc-$$unit-seed$$seed.log 2>&1 || status=1; \
	  echo "$$unit seed $$seed: $$(grep -m1 '^core_clk ' build/ooc-$$unit/timing.txt)"; \
	done; done; exit $$status

# ============================================================================
# Murphi model of the host frame sequence and acknowledge, outside CI
# ============================================================================
HOST_MODEL     := tb/unit/host/host_frames.m
HOST_MODEL_DIR := $(HOST_UNIT_BUILD)/murphi
HOST_MODEL_RUN  = MURPHI_BUILD=$(HOST_MODEL_DIR) MURPHI_THREADS=2 sh model/murphi/run_model.sh $(HOST_MODEL)

# The runner finds the text of an invariant in its error trace, but a
# liveness failure prints no trace header, so that variant is checked here.
unit-host-model:
	mkdir -p $(HOST_MODEL_DIR) && rm -f $(HOST_MODEL_DIR)/summary.txt
	$(HOST_MODEL_RUN) frames_lossy pass
	$(HOST_MODEL_RUN) frames_root_answers pass ROOT_FRAMES=true
	$(HOST_MODEL_RUN) frames_wide pass FRAMES=5 WINDOW=3 SPACE=4 DEPTH=3 ROOT_FRAMES=true
	$(HOST_MODEL_RUN) bad_frames_space_too_small "frame acknowledged before it was executed" SPACE=2
	! $(HOST_MODEL_RUN) bad_frames_no_ack_after_discard pass ACK_AFTER_DISCARD=false
	grep -q 'liveness property "every frame is acknowledged" violated' \
	  $(HOST_MODEL_DIR)/bad_frames_no_ack_after_discard/verifier.log
	@echo "bad_frames_no_ack_after_discard: caught, liveness violated"
