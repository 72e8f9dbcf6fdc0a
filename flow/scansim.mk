# Scan shift and capture simulations of the placed netlists

FLOW_HOME ?= /opt/orfs/flow
SCANSIM_OPENROAD := openroad -no_init -no_splash -exit

# Databases and the stitch reports that give the chain lengths. Point the
# databases at final.odb once it exists. Fill, tap and decap cells are
# left out of the netlists.
SCANSIM_STAGE ?= 11_detail
SCANSIM_PARTITION_DB ?= build/ec_partition/$(SCANSIM_STAGE).odb
SCANSIM_CLUSTER_DB ?= build/ec_cluster/$(SCANSIM_STAGE).odb
SCANSIM_REPORT ?= build/ec_partition/reports/scan_chains.rpt
SCANSIM_CLUSTER_REPORT ?= build/ec_cluster/reports/scan_chains.rpt

SCANSIM_DIR := build/scansim
SCANSIM_TOP_DIR := build/scansim_top
SCANSIM_PARTITIONS := u_part0 u_part1 u_part2 u_part3
SCANSIM_MODELS = $(SCANSIM_TOP_DIR)/cells.v tests/scan_shift/fakeram_stubs.v

.PHONY: scan-sim-ec_partition scan-sim-fault scan-sim-ec_cluster scan-sim-fault-top \
        scan-capture-ec_partition scan-capture-fault scan-capture-ec_cluster scan-capture-fault-top

%/cells.v: tests/scan_shift/cell_models.py
	@mkdir -p $(@D)
	python3 tests/scan_shift/cell_models.py --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --out $@

# Verilog netlist of one database
define scan_netlist
	NETLIST_INPUT=$(1) NETLIST_OUTPUT=$(2) $(SCANSIM_OPENROAD) flow/scripts/scan_netlist.tcl > $(2:.v=.log) 2>&1; \
	  status=$$?; grep WARNING $(2:.v=.log); exit $$status
endef

# Partition
# Netlist, chain trace and compiled testbench of one database in one folder
define scan_sim_build
	@mkdir -p $(2)
	$(call scan_netlist,$(1),$(2)/ec_partition.v)
	python3 tests/scan_shift/chains.py --netlist $(2)/ec_partition.v --report $(SCANSIM_REPORT) \
	  --out $(2)/chains.svh
	iverilog -g2012 -s scan_shift_tb -I $(2) -I tests/scan_shift -o $(2)/scan_shift.vvp tests/scan_shift/scan_shift_tb.sv \
	  $(2)/ec_partition.v $(SCANSIM_DIR)/cells.v tests/scan_shift/fakeram_stubs.v > $(2)/compile.log 2>&1
endef

scan-sim-ec_partition: $(SCANSIM_DIR)/cells.v
	$(call scan_sim_build,$(SCANSIM_PARTITION_DB),$(SCANSIM_DIR)/ec_partition)
	vvp -n $(SCANSIM_DIR)/ec_partition/scan_shift.vvp > $(SCANSIM_DIR)/ec_partition/sim.log 2>&1; \
	  status=$$?; grep -E '^(chain|scan shift)' $(SCANSIM_DIR)/ec_partition/sim.log; exit $$status
	grep -q '^scan shift PASS' $(SCANSIM_DIR)/ec_partition/sim.log

# Chain 0 cut at its hundredth flop. The simulation must see the break on
# chain 0 alone, with the other chains still passing.
scan-sim-fault: scan-sim-ec_partition
	@echo "bad input $@: chain 0 cut at its hundredth flop; its shift must fail"
	FAULT_INPUT=$(SCANSIM_PARTITION_DB) FAULT_OUTPUT=$(SCANSIM_DIR)/fault_chain.odb FAULT_KIND=chain \
	  $(SCANSIM_OPENROAD) flow/scripts/check_fault.tcl > $(SCANSIM_DIR)/fault_chain.log 2>&1
	$(call scan_sim_build,$(SCANSIM_DIR)/fault_chain.odb,$(SCANSIM_DIR)/fault_chain)
	! vvp -n $(SCANSIM_DIR)/fault_chain/scan_shift.vvp > $(SCANSIM_DIR)/fault_chain/sim.log 2>&1
	grep -E '^(chain|scan shift)' $(SCANSIM_DIR)/fault_chain/sim.log
	grep -qE '^chain 0 .*mismatches [1-9][0-9]* .*FAIL$$' $(SCANSIM_DIR)/fault_chain/sim.log
	test $$(grep -cE '^chain [12] .*PASS$$' $(SCANSIM_DIR)/fault_chain/sim.log) -eq 2
	grep -q '^scan shift FAIL' $(SCANSIM_DIR)/fault_chain/sim.log
	@echo "bad input $@: failed as it must, on chain 0 alone"

# Top
# The top netlist instantiates ec_partition, whose netlist is written from
# the partition's own database. Its chains are traced through the four
# instances, which hold the chains on scan bits 3k to 3k+2.
define scan_top_build
	@mkdir -p $(2)
	$(call scan_netlist,$(SCANSIM_PARTITION_DB),$(2)/ec_partition.v)
	$(call scan_netlist,$(1),$(2)/ec_cluster.v)
	python3 tests/scan_shift/chains.py --netlist $(2)/ec_cluster.v --report $(SCANSIM_CLUSTER_REPORT) \
	  --block $(2)/ec_partition.v --block-report $(SCANSIM_REPORT) --instances $(SCANSIM_PARTITIONS) \
	  --out $(2)/chains.svh --flops $(2)/flops.txt
endef

# One run of the whole cluster takes about three minutes, so the pattern
# goes to one partition per run and the four runs share the machine. Every
# run also carries the top's own chains (bits 12 and 13), and the other
# chains are held at 0.
define scan_top_shift
	iverilog -g2012 -s scan_shift_top_tb -I $(1) -I tests/scan_shift -o $(1)/scan_shift.vvp \
	  tests/scan_shift/scan_shift_top_tb.sv $(1)/ec_cluster.v $(1)/ec_partition.v $(SCANSIM_MODELS) \
	  views/ec_pll_model.sv > $(1)/compile.log 2>&1 || { cat $(1)/compile.log; exit 1; }
	for group in 0 1 2 3; do \
	  mask=$$(printf %x $$(( (7 << (3 * group)) | (3 << 12) ))); \
	  { vvp -n $(1)/scan_shift.vvp +active=$$mask > $(1)/group$$group.log 2>&1; \
	    echo $$? > $(1)/group$$group.status; } & \
	done; wait
	grep -hE '^(chain|scan shift)' $(1)/group?.log
endef

passing_chains = $$(grep -hE '^chain [0-9]+ .*PASS$$' $(1)/group?.log | cut -d' ' -f2 | sort -un | paste -sd' ')
failing_chains = $$(grep -hE '^chain [0-9]+ .*FAIL$$' $(1)/group?.log | cut -d' ' -f2 | sort -un | paste -sd' ')

SCANSIM_TOP_CLEAN := $(SCANSIM_TOP_DIR)/ec_cluster

scan-sim-ec_cluster: $(SCANSIM_TOP_DIR)/cells.v
	$(call scan_top_build,$(SCANSIM_CLUSTER_DB),$(SCANSIM_TOP_CLEAN))
	$(call scan_top_shift,$(SCANSIM_TOP_CLEAN))
	test "$$(cat $(SCANSIM_TOP_CLEAN)/group?.status | sort -u)" = 0
	test $$(cat $(SCANSIM_TOP_CLEAN)/group?.log | grep -c '^scan shift PASS') -eq 4
	test "$(call passing_chains,$(SCANSIM_TOP_CLEAN))" = "$$(seq -s' ' 0 13)"
	@echo "scan shift PASS  all 14 chains of ec_cluster"

# Chain 12, the top's own core chain, cut at its hundredth flop. It must
# fail in every run, and every other chain must pass.
SCANSIM_TOP_FAULT := $(SCANSIM_TOP_DIR)/fault_chain

scan-sim-fault-top: scan-sim-ec_cluster
	@echo "bad input $@: the top's chain 12 cut at its hundredth flop; its shift must fail"
	@mkdir -p $(SCANSIM_TOP_FAULT)
	FAULT_INPUT=$(SCANSIM_CLUSTER_DB) FAULT_OUTPUT=$(SCANSIM_TOP_FAULT)/fault.odb FAULT_CHAIN=12 FAULT_FLOP=100 \
	  $(SCANSIM_OPENROAD) tests/scan_shift/break_chain.tcl > $(SCANSIM_TOP_FAULT)/fault.log 2>&1 \
	  || { cat $(SCANSIM_TOP_FAULT)/fault.log; exit 1; }
	grep '^chain 12 cut' $(SCANSIM_TOP_FAULT)/fault.log
	$(call scan_top_build,$(SCANSIM_TOP_FAULT)/fault.odb,$(SCANSIM_TOP_FAULT))
	$(call scan_top_shift,$(SCANSIM_TOP_FAULT))
	! grep -qx 0 $(SCANSIM_TOP_FAULT)/group?.status
	test $$(cat $(SCANSIM_TOP_FAULT)/group?.log | grep -c '^scan shift FAIL') -eq 4
	test "$(call failing_chains,$(SCANSIM_TOP_FAULT))" = 12
	test "$(call passing_chains,$(SCANSIM_TOP_FAULT))" = "$$(seq -s' ' 0 11) 13"
	@echo "bad input $@: failed as it must, on chain 12 alone"

# Capture
# One capture edge in test mode right after a reset pulse, with the chains
# loaded and unloaded through the scan ports
define scan_capture_run
	iverilog -g2012 -s $(2) -I $(1) -I tests/scan_capture -o $(1)/scan_capture.vvp tests/scan_capture/$(2).sv \
	  $(3) $(SCANSIM_MODELS) > $(1)/compile.log 2>&1 || { cat $(1)/compile.log; exit 1; }
	vvp -n $(1)/scan_capture.vvp +flops=$(1)/flops.txt > $(1)/sim.log 2>&1; echo $$? > $(1)/sim.status
	grep -vE '^(VCD|.*\$$finish called)' $(1)/sim.log
endef

define scan_capture_partition
	@mkdir -p $(2)
	$(call scan_netlist,$(1),$(2)/ec_partition.v)
	python3 tests/scan_shift/chains.py --netlist $(2)/ec_partition.v --report $(SCANSIM_REPORT) \
	  --out $(2)/chains.svh --flops $(2)/flops.txt
	$(call scan_capture_run,$(2),scan_capture_tb,$(2)/ec_partition.v)
endef

# A register that is held in reset shows its reset value, so with test_mode
# tied low every check against a reset value of 0 must fail, while the
# registers without reset still capture.
define capture_held_in_reset
	test "$$(cat $(1)/sim.status)" != 0
	grep -q '^scan capture FAIL' $(1)/sim.log
	! grep -E 'reset value 0 .*PASS$$' $(1)/sim.log
	! grep -E 'no reset .*FAIL$$' $(1)/sim.log
	! grep -E '^chain .*FAIL$$' $(1)/sim.log
	grep -qE 'reset value 0 .*FAIL$$' $(1)/sim.log
endef

SCANSIM_CAPTURE := $(SCANSIM_TOP_DIR)/capture_partition

scan-capture-ec_partition: $(SCANSIM_TOP_DIR)/cells.v
	$(call scan_capture_partition,$(SCANSIM_PARTITION_DB),$(SCANSIM_CAPTURE))
	test "$$(cat $(SCANSIM_CAPTURE)/sim.status)" = 0
	grep -q '^scan capture PASS' $(SCANSIM_CAPTURE)/sim.log

# test_mode tied low behind the partition's port, which removes the
# synchronizers' bypass
SCANSIM_CAPTURE_FAULT := $(SCANSIM_TOP_DIR)/capture_partition_fault

scan-capture-fault: scan-capture-ec_partition
	@echo "bad input $@: test_mode tied low inside the partition; its reset registers must fail to capture"
	@mkdir -p $(SCANSIM_CAPTURE_FAULT)
	FAULT_INPUT=$(SCANSIM_PARTITION_DB) FAULT_OUTPUT=$(SCANSIM_CAPTURE_FAULT)/fault.odb \
	  $(SCANSIM_OPENROAD) tests/scan_capture/tie_test_mode.tcl > $(SCANSIM_CAPTURE_FAULT)/fault.log 2>&1 \
	  || { cat $(SCANSIM_CAPTURE_FAULT)/fault.log; exit 1; }
	grep '^test_mode tied low' $(SCANSIM_CAPTURE_FAULT)/fault.log
	$(call scan_capture_partition,$(SCANSIM_CAPTURE_FAULT)/fault.odb,$(SCANSIM_CAPTURE_FAULT))
	$(call capture_held_in_reset,$(SCANSIM_CAPTURE_FAULT))
	@echo "bad input $@: failed as it must, the partition stays in reset"

# The top's capture takes about six minutes, nearly all of it in the
# unload of the captured state, so it is kept apart from the short runs.
SCANSIM_CAPTURE_TOP := $(SCANSIM_TOP_DIR)/capture_cluster

scan-capture-ec_cluster: $(SCANSIM_TOP_DIR)/cells.v
	$(call scan_top_build,$(SCANSIM_CLUSTER_DB),$(SCANSIM_CAPTURE_TOP))
	$(call scan_capture_run,$(SCANSIM_CAPTURE_TOP),scan_capture_top_tb,\
	  $(SCANSIM_CAPTURE_TOP)/ec_cluster.v $(SCANSIM_CAPTURE_TOP)/ec_partition.v views/ec_pll_model.sv)
	test "$$(cat $(SCANSIM_CAPTURE_TOP)/sim.status)" = 0
	grep -q '^scan capture PASS' $(SCANSIM_CAPTURE_TOP)/sim.log

# test_mode tied low at the four partitions' pins in a copy of the top
# database. The top's stations must still capture, the partitions must not.
SCANSIM_CAPTURE_TOP_FAULT := $(SCANSIM_TOP_DIR)/capture_cluster_fault

scan-capture-fault-top: $(SCANSIM_TOP_DIR)/cells.v
	@echo "bad input $@: test_mode tied low at the four partitions' pins; their reset registers must fail to capture"
	@mkdir -p $(SCANSIM_CAPTURE_TOP_FAULT)
	FAULT_INPUT=$(SCANSIM_CLUSTER_DB) FAULT_OUTPUT=$(SCANSIM_CAPTURE_TOP_FAULT)/fault.odb \
	  FAULT_INSTANCES="$(SCANSIM_PARTITIONS)" \
	  $(SCANSIM_OPENROAD) tests/scan_capture/tie_test_mode.tcl > $(SCANSIM_CAPTURE_TOP_FAULT)/fault.log 2>&1 \
	  || { cat $(SCANSIM_CAPTURE_TOP_FAULT)/fault.log; exit 1; }
	grep '^test_mode tied low' $(SCANSIM_CAPTURE_TOP_FAULT)/fault.log
	$(call scan_top_build,$(SCANSIM_CAPTURE_TOP_FAULT)/fault.odb,$(SCANSIM_CAPTURE_TOP_FAULT))
	$(call scan_capture_run,$(SCANSIM_CAPTURE_TOP_FAULT),scan_capture_top_tb,\
	  $(SCANSIM_CAPTURE_TOP_FAULT)/ec_cluster.v $(SCANSIM_CAPTURE_TOP_FAULT)/ec_partition.v views/ec_pll_model.sv)
	test "$$(cat $(SCANSIM_CAPTURE_TOP_FAULT)/sim.status)" != 0
	! grep -E '^g_channel.*FAIL$$' $(SCANSIM_CAPTURE_TOP_FAULT)/sim.log
	test $$(grep -cE '^u_part[0-3]/.*reset value 0 .*FAIL$$' $(SCANSIM_CAPTURE_TOP_FAULT)/sim.log) -eq 28
	! grep -E '^u_part[0-3]/.*no reset .*FAIL$$' $(SCANSIM_CAPTURE_TOP_FAULT)/sim.log
	@echo "bad input $@: failed as it must, the partitions stay in reset and the top's stations capture"
