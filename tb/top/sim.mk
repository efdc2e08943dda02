# ============================================================================
# sim.mk : top-level testbench builds and runs
# ============================================================================

TB_DIR        := tb/top
TB_BUILD      := $(BUILD)/tb
TB_TOP        := tb_rootcard
TB_MODEL      := $(TB_DIR)/link_code_pkg.sv $(TB_DIR)/card_tlp.sv $(TB_DIR)/card_link_model.sv \
                 $(TB_DIR)/slot_card_model.sv
TB_INCLUDES   := $(TB_DIR)/system_peer.svh $(TB_DIR)/system_host.svh
TB_SOURCES    := $(TB_DIR)/link_code_pkg.sv $(TB_DIR)/register_map_pkg.sv $(TB_DIR)/card_tlp.sv \
                 $(TB_DIR)/card_link_model.sv $(TB_DIR)/card_peer.sv $(TB_DIR)/slot_card_model.sv \
                 $(TB_DIR)/tb_jtag_master.sv $(TB_DIR)/host_frame_pkg.sv $(TB_DIR)/host_model.sv \
                 $(TB_DIR)/mdio_phy_model.sv $(TB_DIR)/tb_rootcard.sv
TB_LISTS      := rtl/files.f sim/prims/files.f
TB_DESIGN      = $(shell sed -e 's@//.*@@' $(TB_LISTS) 2>/dev/null | grep -v '^[-+]')
# Each run is one single-threaded simulation, so the runs go side by side
TB_JOBS       ?= 2
TB_RUN        := $(PYTHON) $(TB_DIR)/run_sim.py --list $(TB_DIR)/test_list.txt --jobs $(TB_JOBS)

# No delay in the testbench or the primitive models is zero at run time.
# The design's assertions are compiled in on every Verilator version.
TB_FLAGS      := -I$(TB_DIR) --timing --no-sched-zero-delay --timescale 1ps/1ps --assert
# The generated code runs as fast at -O1 as at -O2 and builds in two thirds
# of the time
TB_VERILATOR  := verilator --binary $(TB_FLAGS) -j 2 -O2 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
                 $(TB_DIR)/tb.vlt

.PHONY: sim-build sim-short sim-long sim-lint sim-card-pair sim-host-port sim-gate gate-smoke sim-4state coverage

# The traffic runs of the short suite read the scripts made by traffic-scripts,
# the peer runs the send lists made by peer-scripts
include $(TB_DIR)/traffic.mk
include $(TB_DIR)/peer.mk
include $(TB_DIR)/host.mk

# ============================================================================
# Slot-card model against itself in the root role
# ============================================================================
$(TB_BUILD)/pair/Vtb_card_pair: $(TB_MODEL) $(TB_DIR)/tb_card_pair.sv $(TB_DIR)/tb.vlt
	@mkdir -p $(TB_BUILD)/pair
	$(TB_VERILATOR) --top-module tb_card_pair --Mdir $(TB_BUILD)/pair -o Vtb_card_pair \
	  $(TB_MODEL) $(TB_DIR)/tb_card_pair.sv > $(TB_BUILD)/pair/build.log 2>&1 \
	  || { tail -n 40 $(TB_BUILD)/pair/build.log; exit 1; }

sim-card-pair: $(TB_BUILD)/pair/Vtb_card_pair
	$< > $(TB_BUILD)/pair/run.log 2>&1 || { tail -n 30 $(TB_BUILD)/pair/run.log; exit 1; }
	@grep -E "PASS|FAIL|passed" $(TB_BUILD)/pair/run.log

# ============================================================================
# Host model against the MAC and host bridge
# ============================================================================
HOST_PORT_SOURCES := $(TB_DIR)/host_frame_pkg.sv $(TB_DIR)/host_model.sv $(TB_DIR)/mdio_phy_model.sv
HOST_PORT_DESIGN  := rtl/common/sync_bit.sv rtl/common/cdc_reset_side.sv rtl/common/cdc_reset_join.sv \
                     rtl/common/cdc_handshake.sv rtl/common/async_fifo_body.sv \
                     $(shell grep -v '^//' rtl/eth/eth.f) sim/prims/DELAYF.sv sim/prims/IDDRX1F.sv \
                     sim/prims/ODDRX1F.sv rtl/regs/bus_slice.sv rtl/host/reg_arbiter.sv rtl/host/host_reads.sv \
                     rtl/host/host_rx.sv rtl/host/host_trigger_rx.sv rtl/host/host_tx.sv rtl/host/host_bridge.sv

$(TB_BUILD)/hostport/Vtb_host_port: $(HOST_PORT_SOURCES) $(TB_DIR)/tb_host_port.sv $(HOST_PORT_DESIGN) $(TB_DIR)/tb.vlt
	@mkdir -p $(TB_BUILD)/hostport
	$(TB_VERILATOR) --top-module tb_host_port --Mdir $(TB_BUILD)/hostport -o Vtb_host_port \
	  $(HOST_PORT_DESIGN) $(HOST_PORT_SOURCES) $(TB_DIR)/tb_host_port.sv > $(TB_BUILD)/hostport/build.log 2>&1 \
	  || { tail -n 40 $(TB_BUILD)/hostport/build.log; exit 1; }

sim-host-port: $(TB_BUILD)/hostport/Vtb_host_port
	$< > $(TB_BUILD)/hostport/run.log 2>&1 || { tail -n 30 $(TB_BUILD)/hostport/run.log; exit 1; }
	@grep -q "^PASS tb_host_port$$" $(TB_BUILD)/hostport/run.log || { tail -n 30 $(TB_BUILD)/hostport/run.log; exit 1; }
	@grep -E "MB/s|paused|PASS" $(TB_BUILD)/hostport/run.log

# ============================================================================
# Root card testbench
# ============================================================================
# One binary of each image: the product image in rtl/, the bring-up image in
# bringup/ and the traffic image, the product with a traffic port on each
# link in place of the crossbar, in traffic/. Each run of the test list names
# its image.
TB_PRODUCT    := $(TB_BUILD)/rtl/V$(TB_TOP)
TB_BRINGUP    := $(TB_BUILD)/bringup/V$(TB_TOP)
TB_TRAFFIC    := $(TB_BUILD)/traffic/V$(TB_TOP)
TB_BINARIES    = --binary product=$(TB_PRODUCT) --binary bringup=$(TB_BRINGUP) --binary traffic=$(TB_TRAFFIC)

$(TB_PRODUCT): $(TB_SOURCES) $(TB_INCLUDES) $(TB_DIR)/tb.vlt $(TB_LISTS) $(TB_DESIGN)
	@mkdir -p $(TB_BUILD)/rtl
	$(TB_VERILATOR) --top-module $(TB_TOP) --Mdir $(TB_BUILD)/rtl -o V$(TB_TOP) \
	  $(addprefix -f ,$(TB_LISTS)) $(TB_SOURCES) > $(TB_BUILD)/rtl/build.log 2>&1 \
	  || { tail -n 40 $(TB_BUILD)/rtl/build.log; exit 1; }

$(TB_BRINGUP): $(TB_SOURCES) $(TB_INCLUDES) $(TB_DIR)/tb.vlt $(TB_LISTS) $(TB_DESIGN)
	@mkdir -p $(TB_BUILD)/bringup
	$(TB_VERILATOR) --top-module $(TB_TOP) -DBRINGUP_IMAGE --Mdir $(TB_BUILD)/bringup -o V$(TB_TOP) \
	  $(addprefix -f ,$(TB_LISTS)) $(TB_SOURCES) > $(TB_BUILD)/bringup/build.log 2>&1 \
	  || { tail -n 40 $(TB_BUILD)/bringup/build.log; exit 1; }

$(TB_TRAFFIC): $(TB_SOURCES) $(TB_INCLUDES) $(TB_DIR)/tb.vlt $(TB_LISTS) $(TB_DESIGN)
	@mkdir -p $(TB_BUILD)/traffic
	$(TB_VERILATOR) --top-module $(TB_TOP) -DTRAFFIC_PORTS --Mdir $(TB_BUILD)/traffic -o V$(TB_TOP) \
	  $(addprefix -f ,$(TB_LISTS)) $(TB_SOURCES) > $(TB_BUILD)/traffic/build.log 2>&1 \
	  || { tail -n 40 $(TB_BUILD)/traffic/build.log; exit 1; }

sim-build: $(TB_PRODUCT) $(TB_BRINGUP) $(TB_TRAFFIC)

sim-short: sim-card-pair sim-host-port traffic-scripts peer-scripts host-scripts $(TB_PRODUCT) $(TB_BRINGUP) \
           $(TB_TRAFFIC)
	$(TB_RUN) $(TB_BINARIES) --suite short --out $(TB_BUILD)/short

sim-long: sim-card-pair peer-scripts host-scripts $(TB_PRODUCT) $(TB_BRINGUP) $(TB_TRAFFIC)
	$(TB_RUN) $(TB_BINARIES) --suite long --out $(TB_BUILD)/long

# Testbench sources with every warning on; the design has its own lint
sim-lint:
	verilator --lint-only -Wall $(TB_FLAGS) $(TB_DIR)/tb.vlt $(TB_DIR)/tb_lint.vlt \
	  $(addprefix -f ,$(TB_LISTS)) $(TB_SOURCES) --top-module $(TB_TOP)
	verilator --lint-only -Wall $(TB_FLAGS) $(TB_DIR)/tb.vlt $(TB_MODEL) $(TB_DIR)/tb_card_pair.sv \
	  --top-module tb_card_pair

# ============================================================================
# Line coverage of the design over the short suite
# ============================================================================
COVERAGE_SUITE ?= short

# Every image is built with coverage, and the lines of all are summed
$(TB_BUILD)/coverage/product/V$(TB_TOP): $(TB_SOURCES) $(TB_INCLUDES) $(TB_DIR)/tb.vlt $(TB_LISTS) $(TB_DESIGN)
	@mkdir -p $(@D)
	$(TB_VERILATOR) --coverage-line --top-module $(TB_TOP) --Mdir $(@D) -o V$(TB_TOP) \
	  $(addprefix -f ,$(TB_LISTS)) $(TB_SOURCES) > $(@D)/build.log 2>&1 \
	  || { tail -n 40 $(@D)/build.log; exit 1; }

$(TB_BUILD)/coverage/bringup/V$(TB_TOP): $(TB_SOURCES) $(TB_INCLUDES) $(TB_DIR)/tb.vlt $(TB_LISTS) $(TB_DESIGN)
	@mkdir -p $(@D)
	$(TB_VERILATOR) --coverage-line --top-module $(TB_TOP) -DBRINGUP_IMAGE --Mdir $(@D) -o V$(TB_TOP) \
	  $(addprefix -f ,$(TB_LISTS)) $(TB_SOURCES) > $(@D)/build.log 2>&1 \
	  || { tail -n 40 $(@D)/build.log; exit 1; }

$(TB_BUILD)/coverage/traffic/V$(TB_TOP): $(TB_SOURCES) $(TB_INCLUDES) $(TB_DIR)/tb.vlt $(TB_LISTS) $(TB_DESIGN)
	@mkdir -p $(@D)
	$(TB_VERILATOR) --coverage-line --top-module $(TB_TOP) -DTRAFFIC_PORTS --Mdir $(@D) -o V$(TB_TOP) \
	  $(addprefix -f ,$(TB_LISTS)) $(TB_SOURCES) > $(@D)/build.log 2>&1 \
	  || { tail -n 40 $(@D)/build.log; exit 1; }

# The coverage is summed even when a test fails, and the target then fails
coverage: $(TB_BUILD)/coverage/product/V$(TB_TOP) $(TB_BUILD)/coverage/bringup/V$(TB_TOP) \
          $(TB_BUILD)/coverage/traffic/V$(TB_TOP) traffic-scripts peer-scripts host-scripts
	rm -rf $(TB_BUILD)/coverage/runs
	status=0; \
	$(TB_RUN) --binary product=$(TB_BUILD)/coverage/product/V$(TB_TOP) \
	  --binary bringup=$(TB_BUILD)/coverage/bringup/V$(TB_TOP) \
	  --binary traffic=$(TB_BUILD)/coverage/traffic/V$(TB_TOP) \
	  --suite $(COVERAGE_SUITE) --out $(TB_BUILD)/coverage/runs --coverage || status=1; \
	$(PYTHON) $(TB_DIR)/line_coverage.py $(TB_BUILD)/coverage/runs/*.dat --under rtl/ --minimum 90 \
	  --report $(TB_BUILD)/coverage/report.txt || status=1; \
	exit $$status

# ============================================================================
# Smoke test of the synthesized netlist
# ============================================================================
# The netlist of the bring-up image runs with the Yosys ECP5 cell models and
# the primitive models, trains every link and checks a short pattern run.
# The cell library is read where Yosys installed it.
GATE_DIR      := $(TB_BUILD)/gate
GATE_NETLIST  := $(BUILD)/synth-bringup/rootcard.json
GATE_CELLS     = $(shell yosys-config --datdir)/ecp5
GATE_PRIMS     = $(shell sed -e 's@//.*@@' sim/prims/files.f 2>/dev/null | grep -v '^[-+]')

$(GATE_DIR)/rootcard_gate.v: $(GATE_NETLIST)
	@mkdir -p $(GATE_DIR)
	yosys -q -p "read_json $<; write_verilog -noattr $@"

# Warnings of the cell library and the netlist are waived by file in tb.vlt,
# so any other warning stops the build
$(GATE_DIR)/V$(TB_TOP): $(GATE_DIR)/rootcard_gate.v $(TB_SOURCES) $(TB_DIR)/tb.vlt sim/prims/files.f $(GATE_PRIMS)
	$(TB_VERILATOR) --top-module $(TB_TOP) -DGATE_LEVEL -I$(GATE_CELLS) \
	  $(GATE_CELLS)/cells_sim.v -f sim/prims/files.f $< --Mdir $(GATE_DIR) -o V$(TB_TOP) \
	  $(TB_SOURCES) > $(GATE_DIR)/build.log 2>&1 || { tail -n 40 $(GATE_DIR)/build.log; exit 1; }

$(GATE_NETLIST):
	@echo "error: $@ is missing, run make synth IMAGE=bringup first" >&2; exit 1

# The bring-up image is synthesized first, whatever IMAGE holds, and its
# stage reruns only when its sources changed
sim-gate:
	@$(MAKE) --no-print-directory synth IMAGE=bringup TL_LINKS=
	@$(MAKE) --no-print-directory $(GATE_DIR)/V$(TB_TOP)
	rm -rf $(GATE_DIR)/runs
	$(TB_RUN) --binary bringup=$(GATE_DIR)/V$(TB_TOP) --suite gate --out $(GATE_DIR)/runs

gate-smoke: sim-gate

# ============================================================================
# Four-state run in Icarus
# ============================================================================
# Icarus reads the design as Yosys writes it after elaboration, because it
# does not parse every construct of the sources.
FOURSTATE_DIR := $(TB_BUILD)/fourstate

$(FOURSTATE_DIR)/rootcard_rtl.v: $(TB_LISTS) $(TB_DESIGN)
	@mkdir -p $(FOURSTATE_DIR)
	yosys -q -l $(FOURSTATE_DIR)/yosys.log -p "read_slang -v $(ECP5_CELLS) -f rtl/files.f \
	  --top rootcard_top; proc; bwmuxmap; opt_clean; write_verilog -noattr $@"

sim-4state: $(FOURSTATE_DIR)/rootcard_rtl.v $(TB_DIR)/tb_fourstate.sv
	iverilog -g2012 -o $(FOURSTATE_DIR)/tb_fourstate.vvp -s tb_fourstate \
	  $(FOURSTATE_DIR)/rootcard_rtl.v $(shell sed -e 's@//.*@@' sim/prims/files.f) $(TB_DIR)/tb_fourstate.sv
	vvp -n $(FOURSTATE_DIR)/tb_fourstate.vvp | tee $(FOURSTATE_DIR)/run.log
	grep -q "^1 passed, 0 failed$$" $(FOURSTATE_DIR)/run.log
