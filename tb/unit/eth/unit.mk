# ============================================================================
# unit.mk : unit tests and timing of the Ethernet MAC
# ============================================================================

ETH_UNIT_BUILD := build/eth/unit
ETH_COMMON     := rtl/common/sync_bit.sv rtl/common/cdc_reset_side.sv rtl/common/cdc_reset_join.sv \
                  rtl/common/cdc_handshake.sv
ETH_RTL        := $(ETH_COMMON) $(shell grep -v '^//' rtl/eth/eth.f)
ETH_PRIMS      := sim/prims/DELAYF.sv sim/prims/IDDRX1F.sv sim/prims/ODDRX1F.sv
ETH_UNIT_FLAGS := --binary --timing --assert -j 2 --timescale 1ns/1ps -Wall -Wno-UNUSEDSIGNAL \
                  -Wno-PROCASSINIT -Wno-BLKSEQ -Wno-TIMESCALEMOD -Wno-UNUSEDPARAM -Wno-ZERODLY
ETH_UNIT_TESTS := sweep errors pause_rx pause_tx trigger rx_reset tx_reset mdio
ETH_UNIT_SEEDS := 1 7

UNIT_TESTS += unit-eth

.PHONY: unit-eth unit-eth-lint unit-eth-ooc

unit-eth-lint:
	verilator --lint-only -Wall --top-module eth_mac flow/lint.vlt $(ETH_PRIMS) $(ETH_RTL)

$(ETH_UNIT_BUILD)/obj/Vtb_eth_mac: tb/unit/eth/tb_eth_mac.sv $(ETH_RTL) $(ETH_PRIMS)
	mkdir -p $(ETH_UNIT_BUILD)
	verilator $(ETH_UNIT_FLAGS) --top-module tb_eth_mac -Mdir $(ETH_UNIT_BUILD)/obj \
	  $(ETH_PRIMS) $(ETH_RTL) $< > $(ETH_UNIT_BUILD)/build.log 2>&1 \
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
