# Four-state reset simulation of the cluster in Icarus

FLOW_HOME ?= /opt/orfs/flow

XSIM_DIR := build/xsim
XSIM_BENCH := tests/reset_x/ec_reset_x_tb.sv
XSIM_MODELS := views/ec_pll_model.sv views/fakeram7_128x64_model.v $(XSIM_DIR)/fakeram_256x64.v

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

# Compile and run from one RTL folder into one output folder
# ec_pll.sv is the black-box stub, replaced by the behavioural model.
define xsim_run
	iverilog -g2012 -gsupported-assertions -s ec_reset_x_tb -o $(2)/ec_reset_x_tb.vvp \
	  $(1)/ec_pkg.sv $$(ls $(1)/*.sv | grep -v -e '/ec_pkg.sv$$' -e '/ec_pll.sv$$') \
	  $(XSIM_MODELS) $(XSIM_BENCH) > $(2)/compile.log 2>&1 || { cat $(2)/compile.log; exit 1; }
	vvp -n $(2)/ec_reset_x_tb.vvp > $(2)/sim.log 2>&1; echo $$? > $(2)/sim.status
	@grep -v -e '^VCD' -e '\$$finish called' $(2)/sim.log
	@echo "vvp exit status $$(cat $(2)/sim.status)"
endef

# Design as checked in
xsim: $(XSIM_DIR)/fakeram_256x64.v
	@mkdir -p $(XSIM_DIR)/clean
	$(call xsim_run,rtl,$(XSIM_DIR)/clean)
	test "$$(cat $(XSIM_DIR)/clean/sim.status)" = 0
	grep -qx 'XSIM PASS' $(XSIM_DIR)/clean/sim.log

# Copy with the sweep flag of the framer left without reset
# The output station's valid is not used for this. Its input is cleared
# within two core edges of the clock starting and the pin is gated until
# then, so losing that reset never shows at the pins.
XSIM_FAULT_DIR := $(XSIM_DIR)/fault

xsim-fault: $(XSIM_DIR)/fakeram_256x64.v
	rm -rf $(XSIM_FAULT_DIR)
	mkdir -p $(XSIM_FAULT_DIR)/rtl
	cp rtl/*.sv $(XSIM_FAULT_DIR)/rtl/
	sed -i '/sweep_active <= 1.b1;/d' $(XSIM_FAULT_DIR)/rtl/ec_framer.sv
	! cmp -s rtl/ec_framer.sv $(XSIM_FAULT_DIR)/rtl/ec_framer.sv
	$(call xsim_run,$(XSIM_FAULT_DIR)/rtl,$(XSIM_FAULT_DIR))
	test "$$(cat $(XSIM_FAULT_DIR)/sim.status)" != 0
	grep -qx 'XSIM FAIL' $(XSIM_FAULT_DIR)/sim.log
	grep -q '^out0..3_valid *FAIL' $(XSIM_FAULT_DIR)/sim.log
