# ============================================================================
# unit.mk : unit test of the traffic port counters and sink
# ============================================================================

TRAFFIC_UNIT_BUILD := build/unit-traffic
TRAFFIC_UNIT_RTL   := rtl/tl/top/tl_event_counters.sv rtl/tl/top/traffic_port.sv
TRAFFIC_UNIT_FLAGS := --binary --timing --assert -j 2 --timescale 1ns/1ps -Wall -Wno-UNUSEDSIGNAL -Wno-PROCASSINIT

UNIT_TESTS += unit-traffic

.PHONY: unit-traffic

$(TRAFFIC_UNIT_BUILD)/obj/Vtb_traffic: tb/unit/traffic/tb_traffic.sv $(TRAFFIC_UNIT_RTL)
	mkdir -p $(TRAFFIC_UNIT_BUILD)
	verilator $(TRAFFIC_UNIT_FLAGS) --top-module tb_traffic -Mdir $(TRAFFIC_UNIT_BUILD)/obj \
	  $(TRAFFIC_UNIT_RTL) $< > $(TRAFFIC_UNIT_BUILD)/build.log 2>&1 \
	  || { tail -20 $(TRAFFIC_UNIT_BUILD)/build.log; exit 1; }

# The run must end in the PASS line
unit-traffic: $(TRAFFIC_UNIT_BUILD)/obj/Vtb_traffic
	$< | tee $(TRAFFIC_UNIT_BUILD)/run.log
	grep -q "^PASS traffic port counters and sink" $(TRAFFIC_UNIT_BUILD)/run.log
