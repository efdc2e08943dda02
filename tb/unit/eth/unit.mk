# ============================================================================
# unit.mk : unit tests and timing of the Ethernet MAC
# ============================================================================

ETH_UNIT_BUILD := build/eth/unit
ETH_COMMON     := rtl/common/sync_bit.sv rtl/common/cdc_reset_side.sv rtl/common/cdc_reset_join.sv \
                  rtl/common/cdc_handshake.sv rtl/common/async_fifo_body.sv
ETH_RTL        := $(ETH_COMMON) $(shell grep -v '^//' rtl/eth/eth.f)
ETH_PRIMS      := sim/prims/DELAYF.sv sim/prims/IDDRX1F.sv sim/prims/ODDRX1F.sv
ETH_TB_SHARED  := tb/top/host_frame_pkg.sv tb/top/mdio_phy_model.sv
ETH_UNIT_FLAGS := --binary --timing --assert -j 2 --timescale 1ns/1ps -Wall -Wno-UNUSEDSIGNAL \
                  -Wno-PROCASSINIT -Wno-BLKSEQ -Wno-TIMESCALEMOD -Wno-UNUSEDPARAM -Wno-ZERODLY
ETH_UNIT_TESTS := sweep errors pause_rx pause_tx trigger rx_reset rx_phase tx_reset tx_burst mdio
ETH_UNIT_SEEDS := 1 7

UNIT_TESTS += unit-eth

.PHONY: unit-eth unit-eth-lint unit-eth-ooc unit-eth-mutants

unit-eth-lint:
	verilator --lint-only -Wall --top-module eth_mac flow/lint.vlt $(ETH_PRIMS) $(ETH_RTL)

$(ETH_UNIT_BUILD)/obj/Vtb_eth_mac: tb/unit/eth/tb_eth_mac.sv $(ETH_TB_SHARED) $(ETH_RTL) $(ETH_PRIMS)
	mkdir -p $(ETH_UNIT_BUILD)
	verilator $(ETH_UNIT_FLAGS) --top-module tb_eth_mac -Mdir $(ETH_UNIT_BUILD)/obj \
	  $(ETH_PRIMS) $(ETH_RTL) $(ETH_TB_SHARED) $< > $(ETH_UNIT_BUILD)/build.log 2>&1 \
	  || { tail -20 $(ETH_UNIT_BUILD)/build.log; exit 1; }

# Every run must end in its PASS line; an error, a crash or a missing line
# fails the target.
unit-eth: unit-eth-lint $(ETH_UNIT_BUILD)/obj/Vtb_eth_mac
	set -e; for seed in $(ETH_UNIT_SEEDS); do for test in $(ETH_UNIT_TESTS); do \
	  log=$(ETH_UNIT_BUILD)/$${test}_$$seed.log; \
	  $(ETH_UNIT_BUILD)/obj/Vtb_eth_mac +test=$$test +verilator+seed+$$seed > $$log 2>&1 \
	    || { tail -30 $$log; exit 1; }; \
	  grep -q "^PASS tb_eth_mac $$test$$" $$log || { tail -30 $$log; exit 1; }; \
	  echo "PASS eth $$test seed $$seed"; \
	done; done

# ============================================================================
# Out of context, a third above each clock
# ============================================================================
# The RGMII DDR registers need their pins, so eth_mac_core is placed alone.
ETH_OOC_DIR    := build/eth/ooc/seed$(SEED)
ETH_OOC_CLOCKS := core_clk=96 eth_rx_clk=167 eth_tx_clk=167

unit-eth-ooc:
	mkdir -p $(ETH_OOC_DIR)
	yosys -q -l $(ETH_OOC_DIR)/yosys.log -p "read_slang $(ETH_RTL) --top eth_mac_core; \
	  synth_ecp5 -top eth_mac_core -nowidelut -json $(ETH_OOC_DIR)/unit.json; \
	  tee -q -o $(ETH_OOC_DIR)/stat.txt stat"
	printf 'ctx.addClock("%s", %s)\n' $(subst =, ,$(ETH_OOC_CLOCKS)) > $(ETH_OOC_DIR)/clocks.py
	echo "nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --router router2 --threads 2 \
	  --out-of-context --seed $(SEED)" > $(ETH_OOC_DIR)/command.txt
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --router router2 --threads 2 \
	  --out-of-context --pre-pack $(ETH_OOC_DIR)/clocks.py --json $(ETH_OOC_DIR)/unit.json \
	  --write $(ETH_OOC_DIR)/routed.json --report $(ETH_OOC_DIR)/report.json \
	  --detailed-timing-report --seed $(SEED) -q -l $(ETH_OOC_DIR)/nextpnr.log || true
	python3 scripts/check_timing.py $(ETH_OOC_DIR) --mode ooc $(addprefix --clock ,$(ETH_OOC_CLOCKS)) \
	  --out $(ETH_OOC_DIR)/timing.txt

# Each broken copy of the MAC must fail the tests named for it
unit-eth-mutants:
	python3 tb/unit/eth/mutants.py --work build/eth/mutants
