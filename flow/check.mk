# Floorplan, scan and layout targets of the placed and routed levels

CHECK_STAGE ?= 11_detail
CHECK_OUT ?= build/check
CHECK_POWER_CONFIG ?= signoff/ec_cluster.toml
CHECK_OPENROAD := openroad -no_init -no_splash -exit

# CHECK_DATABASE.<level> points a check at another database of that level.
# The check of a level takes a second argument to read other feed points.
check_database = $(or $(CHECK_DATABASE.$(1)),build/$(1)/$(CHECK_STAGE).odb)
check_level = CHECK_LEVEL=$(1) CHECK_CONFIG=flow/$(1)/config.mk CHECK_POWER_CONFIG=$(or $(2),$(CHECK_POWER_CONFIG)) \
  $(CHECK_OPENROAD) flow/scripts/check_targets.tcl

.PHONY: check-targets check-targets-ec_partition check-targets-ec_cluster check-targets-fault check-targets-fault-top

check-targets: check-targets-ec_partition check-targets-ec_cluster

check-targets-ec_partition check-targets-ec_cluster: check-targets-%:
	@mkdir -p $(CHECK_OUT)
	CHECK_DATABASE=$(call check_database,$*) $(call check_level,$*) > $(CHECK_OUT)/$*.log 2>&1; \
	  status=$$?; cat $(CHECK_OUT)/$*.log; exit $$status

# Bad copies of the partition
# Each fault must turn its own target from PASS on the source database to
# FAIL on the copy, and the check as a whole must exit non-zero.
FAULTS := bank pin chain slvt routed
fault_target.bank := bank pair south
fault_target.pin := pins on west edge
fault_target.chain := scan chain 0
fault_target.slvt := slvt share
fault_target.routed := utilisation
FAULT_SOURCE := $(call check_database,ec_partition)

check-targets-fault: $(addprefix check-targets-fault-,$(FAULTS))

$(CHECK_OUT)/fault_source.log: $(FAULT_SOURCE) flow/scripts/check_targets.tcl
	@mkdir -p $(CHECK_OUT)
	-CHECK_DATABASE=$(FAULT_SOURCE) $(call check_level,ec_partition) > $@ 2>&1

$(addprefix check-targets-fault-,$(FAULTS)): check-targets-fault-%: $(CHECK_OUT)/fault_source.log
	@echo "bad input $@: a copy of the partition made to miss '$(fault_target.$*)'; it must fail"
	grep -E '^$(fault_target.$*) .*PASS$$' $(CHECK_OUT)/fault_source.log
	FAULT_INPUT=$(FAULT_SOURCE) FAULT_OUTPUT=$(CHECK_OUT)/fault_$*.odb FAULT_KIND=$* \
	  $(CHECK_OPENROAD) flow/scripts/check_fault.tcl > $(CHECK_OUT)/fault_$*.log 2>&1
	! CHECK_DATABASE=$(CHECK_OUT)/fault_$*.odb $(call check_level,ec_partition) > $(CHECK_OUT)/fault_$*.check.log 2>&1
	grep -E '^$(fault_target.$*) .*FAIL$$' $(CHECK_OUT)/fault_$*.check.log
	@echo "bad input $@: failed as it must"

# Bad copies of the top
# The feed points of these runs are written from the database's own M7
# straps, so they hold whether or not the sign-off configuration lists any.
TOP_FAULTS := slvt channel blockage wire iterm strap source core_source
top_fault_target.slvt := slvt share
top_fault_target.channel := partition channel west
top_fault_target.blockage := keep-out blockage
top_fault_target.wire := keep-out signal routing
top_fault_target.iterm := pll supply connections
top_fault_target.strap := pll supply wires
top_fault_target.source := pll supply feed points
top_fault_target.core_source := pll supply feed points
FAULT_SOURCE_TOP := $(call check_database,ec_cluster)

check-targets-fault-top: $(addprefix check-targets-fault-top-,$(TOP_FAULTS))

$(CHECK_OUT)/fault_top_base.log: $(FAULT_SOURCE_TOP) flow/scripts/check_targets.tcl flow/scripts/check_fault.tcl
	@mkdir -p $(CHECK_OUT)
	FAULT_INPUT=$(FAULT_SOURCE_TOP) FAULT_KIND=none FAULT_POWER_CONFIG=$(CHECK_OUT)/fault_top_base.toml \
	  $(CHECK_OPENROAD) flow/scripts/check_fault.tcl > $(CHECK_OUT)/fault_top_base_write.log 2>&1
	-CHECK_DATABASE=$(FAULT_SOURCE_TOP) $(call check_level,ec_cluster,$(CHECK_OUT)/fault_top_base.toml) > $@ 2>&1

$(addprefix check-targets-fault-top-,$(TOP_FAULTS)): check-targets-fault-top-%: $(CHECK_OUT)/fault_top_base.log
	@echo "bad input $@: a copy of the top made to miss '$(top_fault_target.$*)'; it must fail"
	grep -E '^$(top_fault_target.$*) .*PASS$$' $(CHECK_OUT)/fault_top_base.log
	FAULT_INPUT=$(FAULT_SOURCE_TOP) FAULT_OUTPUT=$(CHECK_OUT)/fault_top_$*.odb FAULT_KIND=$* \
	  FAULT_POWER_CONFIG=$(CHECK_OUT)/fault_top_$*.toml \
	  $(CHECK_OPENROAD) flow/scripts/check_fault.tcl > $(CHECK_OUT)/fault_top_$*.log 2>&1
	! CHECK_DATABASE=$(CHECK_OUT)/fault_top_$*.odb $(call check_level,ec_cluster,$(CHECK_OUT)/fault_top_$*.toml) \
	  > $(CHECK_OUT)/fault_top_$*.check.log 2>&1
	grep -E '^$(top_fault_target.$*) .*FAIL$$' $(CHECK_OUT)/fault_top_$*.check.log
	@echo "bad input $@: failed as it must"

# Placement gate on the placed levels, and its failing copy
.PHONY: gate-ec_partition gate-ec_cluster gate-fault

gate-ec_partition gate-ec_cluster: gate-%:
	@mkdir -p build/check
	GATE_DATABASE=build/$*/$(CHECK_STAGE).odb $(CHECK_OPENROAD) flow/scripts/gate.tcl > build/check/gate_$*.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|gate|macros|supply)' build/check/gate_$*.log; exit $$status

gate-fault:
	@echo "bad input $@: a placed partition with one cell's VDD pin left open; the gate must fail"
	@mkdir -p build/check
	FAULT_INPUT=build/ec_partition/$(CHECK_STAGE).odb FAULT_OUTPUT=build/check/gate_fault.odb \
	  $(CHECK_OPENROAD) flow/scripts/gate_fault.tcl > build/check/gate_fault_make.log 2>&1
	! GATE_DATABASE=build/check/gate_fault.odb $(CHECK_OPENROAD) flow/scripts/gate.tcl > build/check/gate_fault.log 2>&1
	grep -E '^FAIL .*has no supply net' build/check/gate_fault.log
	@echo "bad input $@: failed as it must"
