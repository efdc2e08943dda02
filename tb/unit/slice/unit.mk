# ============================================================================
# unit.mk : unit test of the crossbar port stage
# ============================================================================

SLICE_UNIT_BUILD := build/unit-slice
SLICE_UNIT_RTL   := rtl/top/crossbar_slice.sv
SLICE_UNIT_FLAGS := --binary --timing --assert -j 2 --timescale 1ns/1ps -Wall -Wno-UNUSEDSIGNAL \
                    -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-SYNCASYNCNET
SLICE_UNIT_SEEDS := 1 2 3

UNIT_TESTS += unit-slice

.PHONY: unit-slice

$(SLICE_UNIT_BUILD)/obj/Vtb_crossbar_slice: tb/unit/slice/tb_crossbar_slice.sv $(SLICE_UNIT_RTL)
	mkdir -p $(SLICE_UNIT_BUILD)
	verilator $(SLICE_UNIT_FLAGS) --top-module tb_crossbar_slice -Mdir $(SLICE_UNIT_BUILD)/obj \
	  $(SLICE_UNIT_RTL) $< > $(SLICE_UNIT_BUILD)/build.log 2>&1 \
	  || { tail -20 $(SLICE_UNIT_BUILD)/build.log; exit 1; }

# Every seed must end in the PASS line
unit-slice: $(SLICE_UNIT_BUILD)/obj/Vtb_crossbar_slice
	for seed in $(SLICE_UNIT_SEEDS); do \
	  $< +seed=$$seed > $(SLICE_UNIT_BUILD)/run-$$seed.log 2>&1 || { tail -20 $(SLICE_UNIT_BUILD)/run-$$seed.log; exit 1; }; \
	  tail -n 5 $(SLICE_UNIT_BUILD)/run-$$seed.log; \
	  grep -q "^PASS tb_crossbar_slice" $(SLICE_UNIT_BUILD)/run-$$seed.log; \
	done
