# Scan shift simulation of the placed partition netlist

FLOW_HOME ?= /opt/orfs/flow
SCANSIM_STAGE ?= 11_detail
SCANSIM_DIR := build/scansim
SCANSIM_OPENROAD := openroad -no_init -no_splash -exit
SCANSIM_REPORT := build/ec_partition/reports/scan_chains.rpt

.PHONY: scan-sim-ec_partition scan-sim-fault

$(SCANSIM_DIR)/cells.v: tests/scan_shift/cell_models.py
	@mkdir -p $(SCANSIM_DIR)
	python3 tests/scan_shift/cell_models.py --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --out $@

# Netlist, chain trace and compiled testbench of one database in one folder
define scan_sim_build
	@mkdir -p $(2)
	NETLIST_INPUT=$(1) NETLIST_OUTPUT=$(2)/ec_partition.v \
	  $(SCANSIM_OPENROAD) flow/scripts/scan_netlist.tcl > $(2)/netlist.log 2>&1; \
	  status=$$?; grep WARNING $(2)/netlist.log; exit $$status
	python3 tests/scan_shift/chains.py --netlist $(2)/ec_partition.v --report $(SCANSIM_REPORT) \
	  --out $(2)/chains.svh
	iverilog -g2012 -s scan_shift_tb -I $(2) -o $(2)/scan_shift.vvp tests/scan_shift/scan_shift_tb.sv \
	  $(2)/ec_partition.v $(SCANSIM_DIR)/cells.v tests/scan_shift/fakeram_stubs.v > $(2)/compile.log 2>&1
endef

scan-sim-ec_partition: $(SCANSIM_DIR)/cells.v
	$(call scan_sim_build,build/ec_partition/$(SCANSIM_STAGE).odb,$(SCANSIM_DIR)/ec_partition)
	vvp -n $(SCANSIM_DIR)/ec_partition/scan_shift.vvp > $(SCANSIM_DIR)/ec_partition/sim.log 2>&1; \
	  status=$$?; grep -E '^(chain|scan shift)' $(SCANSIM_DIR)/ec_partition/sim.log; exit $$status
	grep -q '^scan shift PASS' $(SCANSIM_DIR)/ec_partition/sim.log

# Chain 0 cut at its hundredth flop. The simulation must see the break on
# chain 0 alone, with the other chains still passing.
scan-sim-fault: scan-sim-ec_partition
	FAULT_INPUT=build/ec_partition/$(SCANSIM_STAGE).odb FAULT_OUTPUT=$(SCANSIM_DIR)/fault_chain.odb FAULT_KIND=chain \
	  $(SCANSIM_OPENROAD) flow/scripts/check_fault.tcl > $(SCANSIM_DIR)/fault_chain.log 2>&1
	$(call scan_sim_build,$(SCANSIM_DIR)/fault_chain.odb,$(SCANSIM_DIR)/fault_chain)
	! vvp -n $(SCANSIM_DIR)/fault_chain/scan_shift.vvp > $(SCANSIM_DIR)/fault_chain/sim.log 2>&1
	grep -E '^(chain|scan shift)' $(SCANSIM_DIR)/fault_chain/sim.log
	grep -qE '^chain 0 .*mismatches [1-9][0-9]* .*FAIL$$' $(SCANSIM_DIR)/fault_chain/sim.log
	test $$(grep -cE '^chain [12] .*PASS$$' $(SCANSIM_DIR)/fault_chain/sim.log) -eq 2
	grep -q '^scan shift FAIL' $(SCANSIM_DIR)/fault_chain/sim.log
