# Four-state reset simulations of the cluster in Icarus

FLOW_HOME ?= /opt/orfs/flow

XSIM_DIR := build/xsim
XSIM_MORE_DIR := build/xsim_more
XSIM_BENCH := tests/reset_x/ec_reset_x_tb.sv
XSIM_MODELS := views/ec_pll_model.sv views/fakeram7_128x64_model.v $(XSIM_DIR)/fakeram_256x64.v

# Resets run besides rst_n, each alone with its own domain unknown before it
XSIM_RESETS := ring soft lock

.PHONY: xsim xsim-fault

# Coefficient bank model
# The kit model ORs every write into the stored word, so a word that starts
# as X stays X after the sweep writes zero. We drop the OR to get a plain
# write. Icarus cannot parse the edge path in the specify block, which holds
# only zero-delay placeholders, so that block is dropped too.
$(XSIM_DIR)/fakeram_256x64.v: $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v
	@mkdir -p $(XSIM_DIR)
	sed -e 's/ | (mem\[addr_in\])//' -e '/^ *specify/,/^ *endspecify/d' $< > $@.tmp
	grep -q 'mem\[addr_in\] <= (wd_in);' $@.tmp
	! grep -q -e 'specify' -e '| (mem' $@.tmp
	mv $@.tmp $@

# Compile one RTL folder into one output folder
# ec_pll.sv is the black-box stub, replaced by the behavioural model.
define xsim_compile
	@mkdir -p $(2)
	iverilog -g2012 -gsupported-assertions -s ec_reset_x_tb -o $(2)/ec_reset_x_tb.vvp \
	  $(1)/ec_pkg.sv $$(ls $(1)/*.sv | grep -v -e '/ec_pkg.sv$$' -e '/ec_pll.sv$$') \
	  $(XSIM_MODELS) $(XSIM_BENCH) > $(2)/compile.log 2>&1 || { cat $(2)/compile.log; exit 1; }
endef

# Run one compiled bench for one reset into one folder. The selector's
# unique-case warnings of the unknown start are left in sim.log only.
define xsim_sim
	@mkdir -p $(2)
	vvp -n $(1)/ec_reset_x_tb.vvp +reset=$(3) > $(2)/sim.log 2>&1; echo $$? > $(2)/sim.status
	@grep -v -e '^VCD' -e '\$$finish called' -e 'unique case statement' -e '^ *Time: ' $(2)/sim.log
	@echo "vvp exit status $$(cat $(2)/sim.status)"
endef

define xsim_passed
	test "$$(cat $(1)/sim.status)" = 0
	grep -qx 'XSIM PASS' $(1)/sim.log
endef

# The blank line ends each run, so that runs made by foreach stay apart.
define xsim_clean_run
	$(call xsim_sim,$(XSIM_DIR)/clean,$(XSIM_MORE_DIR)/$(1),$(1))
	$(call xsim_passed,$(XSIM_MORE_DIR)/$(1))

endef

# Design as checked in, rst_n first, then each other reset
xsim: $(XSIM_DIR)/fakeram_256x64.v
	$(call xsim_compile,rtl,$(XSIM_DIR)/clean)
	$(call xsim_sim,$(XSIM_DIR)/clean,$(XSIM_DIR)/clean,full)
	$(call xsim_passed,$(XSIM_DIR)/clean)
	$(foreach reset,$(XSIM_RESETS),$(call xsim_clean_run,$(reset)))

# Copy with the sweep flag of the framer left without reset
# The output station's valid is not used for this. The pin is gated by the
# core reset, so losing that reset never shows at the pins.
XSIM_FAULT_DIR := $(XSIM_DIR)/fault

# Copies in which each other reset misses its domain: the partitions' ring
# synchronizer without ring_rst_n, and the top's core reset without the
# soft reset or without the clock switch's hand-over
XSIM_FAULT_FILE.ring := ec_partition.sv
XSIM_FAULT_EDIT.ring := s/\.rst_n      (rst_n \&\& ring_rst_n),/.rst_n      (rst_n),/
XSIM_FAULT_GROUP.ring := ring_out
XSIM_FAULT_FILE.soft := ec_cluster.sv
XSIM_FAULT_EDIT.soft := s/(core_run \&\& !soft_reset_seen)/(core_run)/
XSIM_FAULT_GROUP.soft := out0..3_valid
XSIM_FAULT_FILE.lock := ec_cluster.sv
XSIM_FAULT_EDIT.lock := s/(core_run \&\& !soft_reset_seen)/(!soft_reset_seen)/
XSIM_FAULT_GROUP.lock := out0..3_valid

define xsim_fault_copy
	rm -rf $(2)
	mkdir -p $(2)/rtl
	cp rtl/*.sv $(2)/rtl/
	sed -i '$(3)' $(2)/rtl/$(1)
	! cmp -s rtl/$(1) $(2)/rtl/$(1)
endef

define xsim_failed
	test "$$(cat $(1)/sim.status)" != 0
	grep -qx 'XSIM FAIL' $(1)/sim.log
	grep -q '^$(2) *FAIL' $(1)/sim.log
endef

define xsim_fault_run
	@echo "bad input xsim-fault $(1): $(XSIM_FAULT_FILE.$(1)) edited so that the $(1) reset misses its domain; the run must fail"
	$(call xsim_fault_copy,$(XSIM_FAULT_FILE.$(1)),$(XSIM_MORE_DIR)/fault_$(1),$(XSIM_FAULT_EDIT.$(1)))
	$(call xsim_compile,$(XSIM_MORE_DIR)/fault_$(1)/rtl,$(XSIM_MORE_DIR)/fault_$(1))
	$(call xsim_sim,$(XSIM_MORE_DIR)/fault_$(1),$(XSIM_MORE_DIR)/fault_$(1),$(1))
	$(call xsim_failed,$(XSIM_MORE_DIR)/fault_$(1),$(XSIM_FAULT_GROUP.$(1)))
	@echo "bad input xsim-fault $(1): failed as it must, on $(XSIM_FAULT_GROUP.$(1))"

endef

xsim-fault: $(XSIM_DIR)/fakeram_256x64.v
	@echo "bad input xsim-fault sweep: the framer's sweep flag without reset; the run must fail"
	$(call xsim_fault_copy,ec_framer.sv,$(XSIM_FAULT_DIR),/sweep_active <= 1.b1;/d)
	$(call xsim_compile,$(XSIM_FAULT_DIR)/rtl,$(XSIM_FAULT_DIR))
	$(call xsim_sim,$(XSIM_FAULT_DIR),$(XSIM_FAULT_DIR),full)
	$(call xsim_failed,$(XSIM_FAULT_DIR),out0..3_valid)
	@echo "bad input xsim-fault sweep: failed as it must, on out0..3_valid"
	$(foreach reset,$(XSIM_RESETS),$(call xsim_fault_run,$(reset)))
