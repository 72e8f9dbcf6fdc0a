# Floorplan and scan targets of the placed levels

CHECK_STAGE ?= 11_detail
CHECK_OPENROAD := openroad -no_init -no_splash -exit

.PHONY: check-targets check-targets-ec_partition check-targets-ec_cluster check-targets-fault

check-targets: check-targets-ec_partition check-targets-ec_cluster

check-targets-ec_partition check-targets-ec_cluster: check-targets-%:
	@mkdir -p build/check
	CHECK_LEVEL=$* CHECK_DATABASE=build/$*/$(CHECK_STAGE).odb CHECK_CONFIG=flow/$*/config.mk \
	  $(CHECK_OPENROAD) flow/scripts/check_targets.tcl > build/check/$*.log 2>&1; \
	  status=$$?; cat build/check/$*.log; exit $$status

# Bad copies of the placed partition
# Each fault must turn its own target from PASS on the placed database to
# FAIL on the copy, and the check as a whole must exit non-zero.
FAULTS := bank pin chain
fault_target.bank := bank pair south
fault_target.pin := pins on west edge
fault_target.chain := scan chain 0
FAULT_SOURCE := build/ec_partition/$(CHECK_STAGE).odb

check-targets-fault: $(addprefix check-targets-fault-,$(FAULTS))

build/check/fault_source.log: $(FAULT_SOURCE)
	@mkdir -p build/check
	-CHECK_LEVEL=ec_partition CHECK_DATABASE=$(FAULT_SOURCE) CHECK_CONFIG=flow/ec_partition/config.mk \
	  $(CHECK_OPENROAD) flow/scripts/check_targets.tcl > $@ 2>&1

$(addprefix check-targets-fault-,$(FAULTS)): check-targets-fault-%: build/check/fault_source.log
	grep -E '^$(fault_target.$*) .*PASS$$' build/check/fault_source.log
	FAULT_INPUT=$(FAULT_SOURCE) FAULT_OUTPUT=build/check/fault_$*.odb FAULT_KIND=$* \
	  $(CHECK_OPENROAD) flow/scripts/check_fault.tcl > build/check/fault_$*.log 2>&1
	! CHECK_LEVEL=ec_partition CHECK_DATABASE=build/check/fault_$*.odb CHECK_CONFIG=flow/ec_partition/config.mk \
	  $(CHECK_OPENROAD) flow/scripts/check_targets.tcl > build/check/fault_$*.check.log 2>&1
	grep -E '^$(fault_target.$*) .*FAIL$$' build/check/fault_$*.check.log

# Placement gate on the placed levels, and its failing copy
.PHONY: gate-ec_partition gate-ec_cluster gate-fault

gate-ec_partition gate-ec_cluster: gate-%:
	@mkdir -p build/check
	GATE_DATABASE=build/$*/$(CHECK_STAGE).odb $(CHECK_OPENROAD) flow/scripts/gate.tcl > build/check/gate_$*.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|gate|macros|supply)' build/check/gate_$*.log; exit $$status

gate-fault:
	@mkdir -p build/check
	FAULT_INPUT=build/ec_partition/$(CHECK_STAGE).odb FAULT_OUTPUT=build/check/gate_fault.odb \
	  $(CHECK_OPENROAD) flow/scripts/gate_fault.tcl > build/check/gate_fault_make.log 2>&1
	! GATE_DATABASE=build/check/gate_fault.odb $(CHECK_OPENROAD) flow/scripts/gate.tcl > build/check/gate_fault.log 2>&1
	grep -E '^FAIL .*has no supply net' build/check/gate_fault.log
