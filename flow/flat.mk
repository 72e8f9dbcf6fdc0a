# Flat timing of the cluster across both levels

FLOW_HOME ?= /opt/orfs/flow
FLAT_DIR ?= build/flat
FLAT_MODES ?= func shift capture
FLAT_CORNERS ?= SS FF
FLAT_THREADS ?= 4
FLAT_CLOCKS ?= propagated
FLAT_SDC ?= constraints/ec_cluster.sdc
FLAT_PARTITION_SDC ?= constraints/ec_cluster_flat.sdc

FLAT_PARTITION_NETLIST ?= build/ec_partition/views/ec_partition.v
FLAT_TOP_NETLIST ?= build/ec_cluster/views/ec_cluster.v
FLAT_PARTITION_SPEF_SS ?= build/ec_partition/views/ec_partition_ss.spef
FLAT_PARTITION_SPEF_TT ?= build/ec_partition/views/ec_partition_tt.spef
FLAT_PARTITION_SPEF_FF ?= build/ec_partition/views/ec_partition_ff.spef
FLAT_TOP_SPEF_SS ?= build/ec_cluster/views/ec_cluster_ss.spef
FLAT_TOP_SPEF_TT ?= build/ec_cluster/views/ec_cluster_tt.spef
FLAT_TOP_SPEF_FF ?= build/ec_cluster/views/ec_cluster_ff.spef

FLAT_REPORTS := annotation check_setup clock_arrival totals setup hold recovery removal paths \
  port_registers clock_skew pll_transition
FLAT_STA := sta -no_init -no_splash -threads $(FLAT_THREADS) -exit

FLAT_JOBS ?= 3
# The excerpt of summaries and worst paths goes to the build folder; a
# committed record is written by naming it, for example
# FLAT_EXCERPT=runs/r6_worst_paths.rst FLAT_RUN_NAME=R6.
FLAT_EXCERPT ?= $(FLAT_DIR)/worst_paths.rst
FLAT_RUN_NAME ?= this build

.PHONY: flat flat-fault flat-fault-spef flat-fault-period flat-fault-clock-gates

# One session of sta: mode, corner, output folder, then extra variables.
# It passes when sta exits 0, writes its summary line and every report.
define flat_session
	@rm -rf $(3)
	@mkdir -p $(3)
	SIGNOFF_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) \
	  FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_SDC=$(FLAT_SDC) \
	  FLAT_PARTITION_SDC=$(FLAT_PARTITION_SDC) FLOW_HOME=$(FLOW_HOME) \
	  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF_$(2)) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) $(4) \
	  /usr/bin/time -f 'elapsed %e s, peak memory %M kB' \
	  $(FLAT_STA) flow/scripts/flat_timing.tcl > $(3)/sta.log 2>&1; \
	  echo $$? > $(3)/status
	@grep -E ' (PASS|FAIL)$$' $(3)/sta.log | grep -v -E '^(setup|hold) (inside|top|partition|port|register)' || true
	@tail -1 $(3)/sta.log
	@test "$$(cat $(3)/status)" = 0 || { grep -E '^(Error|failed|timing misses)' $(3)/sta.log; exit 1; }
	@test -s $(3)/summary.line || { echo "$(3): no summary line" >&2; exit 1; }
	@for report in $(FLAT_REPORTS); do \
	  test -s $(3)/$$report.rpt || { echo "$(3): $$report.rpt is missing" >&2; exit 1; }; done
endef

FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

# Every mode and corner, the summary, then the committed excerpt
# A session that fails still leaves its reports, and the summary says which.
# FLAT_JOBS sessions run at once, each at FLAT_THREADS threads.
flat:
	@mkdir -p $(FLAT_DIR)
	@status=0; $(MAKE) --no-print-directory --output-sync=target -k -j $(FLAT_JOBS) -f flow/flat.mk \
	  $(addprefix $(FLAT_DIR)/,$(FLAT_RUNS)) || status=1; \
	  rm -f $(FLAT_DIR)/summary.txt; \
	  for run in $(FLAT_RUNS); do \
	    if test -s $(FLAT_DIR)/$$run/summary.line; then cat $(FLAT_DIR)/$$run/summary.line; \
	    else echo "$$run: session failed before its summary"; fi; \
	  done > $(FLAT_DIR)/summary.txt; \
	  cat $(FLAT_DIR)/summary.txt; \
	  python3 flow/scripts/flat_worst_paths.py --dir $(FLAT_DIR) --run '$(FLAT_RUN_NAME)' --out $(FLAT_EXCERPT) \
	    --view $(FLAT_PARTITION_NETLIST) --view $(FLAT_TOP_NETLIST) $(FLAT_RUNS) || status=1; \
	  exit $$status

.PHONY: $(addprefix $(FLAT_DIR)/,$(FLAT_RUNS))
$(addprefix $(FLAT_DIR)/,$(FLAT_RUNS)): $(FLAT_DIR)/%:
	$(call flat_session,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$@)

# Fault runs
# Each must fail in its own way. With the SPEF of u_part3 left out, the
# run must fail on annotation. With the core clock cut from 1000 to 900 ps
# in a copy of the constraints, the session must fail on setup, with a
# worst slack at least 90 ps below that of a passing reference run on the
# same inputs. With the clock
# gate section taken out of the flat constraints, shift must fail on the
# registers behind the gates, which then have no clock arrival.
FLAT_FAULT_DIR := $(FLAT_DIR)/fault

flat-fault: flat-fault-spef flat-fault-period flat-fault-clock-gates

flat-fault-spef:
	@echo "bad input $@: flat timing without the SPEF of u_part3; the session must fail"
	! $(MAKE) --no-print-directory -f flow/flat.mk $(FLAT_FAULT_DIR)/spef_func_SS
	grep -E '^annotation .*FAIL$$' $(FLAT_FAULT_DIR)/spef_func_SS/results.txt
	grep -c -E '^ +u_part3/' $(FLAT_FAULT_DIR)/spef_func_SS/annotation.rpt
	@echo "bad input $@: failed as it must, on annotation"

$(FLAT_FAULT_DIR)/constraints/ec_cluster.sdc: $(FLAT_SDC) constraints/ec_cluster_func.sdc
	@mkdir -p $(@D)
	sed 's#^source constraints/ec_cluster_$$mode.sdc#source $(@D)/ec_cluster_$$mode.sdc#' $(FLAT_SDC) > $@
	sed 's#-name core_clk -period 1000 #-name core_clk -period 900 #' constraints/ec_cluster_func.sdc \
	  > $(@D)/ec_cluster_func.sdc
	grep -q '^source $(@D)/ec_cluster_$$mode.sdc' $@
	grep -q -- '-name core_clk -period 900 ' $(@D)/ec_cluster_func.sdc

flat-fault-period: $(FLAT_FAULT_DIR)/constraints/ec_cluster.sdc
	@echo "bad input $@: the core clock at 900 ps; its session must fail on setup"
	$(MAKE) --no-print-directory -f flow/flat.mk $(FLAT_FAULT_DIR)/reference_func_SS
	! $(MAKE) --no-print-directory -f flow/flat.mk $(FLAT_FAULT_DIR)/period_func_SS \
	  FLAT_SDC=$(FLAT_FAULT_DIR)/constraints/ec_cluster.sdc
	grep -E '^timing misses: .*setup worst slack' $(FLAT_FAULT_DIR)/period_func_SS/sta.log
	grep -E '^setup worst slack .*FAIL$$' $(FLAT_FAULT_DIR)/period_func_SS/results.txt
	@good=$$(grep -E '^setup worst slack ' $(FLAT_FAULT_DIR)/reference_func_SS/results.txt | awk '{print $$4}'); \
	  bad=$$(grep -E '^setup worst slack ' $(FLAT_FAULT_DIR)/period_func_SS/results.txt | awk '{print $$4}'); \
	  echo "setup worst slack, func at SS: $$good ps at 1000 ps, $$bad ps at 900 ps"; \
	  awk -v good="$$good" -v bad="$$bad" 'BEGIN { exit !(good != "" && bad != "" && good - bad >= 90) }'
	@echo "bad input $@: failed as it must, on setup"

.PHONY: $(addprefix $(FLAT_FAULT_DIR)/,spef_func_SS reference_func_SS period_func_SS)
$(FLAT_FAULT_DIR)/spef_func_SS:
	$(call flat_session,func,SS,$@,FLAT_SPEF_PARTITIONS="u_part0 u_part1 u_part2")

$(FLAT_FAULT_DIR)/reference_func_SS $(FLAT_FAULT_DIR)/period_func_SS:
	$(call flat_session,func,SS,$@)

$(FLAT_FAULT_DIR)/constraints/ec_cluster_flat.sdc: $(FLAT_PARTITION_SDC)
	@mkdir -p $(@D)
	sed '/^# Clock gates$$/,/^# SRAM derates$$/{/^# SRAM derates$$/!d}' $(FLAT_PARTITION_SDC) > $@
	! grep -q 'set_case_analysis' $@
	grep -q '^# SRAM derates' $@

flat-fault-clock-gates: $(FLAT_FAULT_DIR)/constraints/ec_cluster_flat.sdc
	@echo "bad input $@: the flat constraints without their clock gate section; shift must fail"
	! $(MAKE) --no-print-directory -f flow/flat.mk $(FLAT_FAULT_DIR)/gates_shift_SS \
	  FLAT_PARTITION_SDC=$(FLAT_FAULT_DIR)/constraints/ec_cluster_flat.sdc
	grep -E '^registers without clock arrival +[1-9][0-9]* of [0-9]+ .*FAIL$$' $(FLAT_FAULT_DIR)/gates_shift_SS/results.txt
	grep -c 'no arrival on test_clk' $(FLAT_FAULT_DIR)/gates_shift_SS/clock_arrival.rpt
	@echo "bad input $@: failed as it must, on registers without clock arrival"

.PHONY: $(FLAT_FAULT_DIR)/gates_shift_SS
$(FLAT_FAULT_DIR)/gates_shift_SS:
	$(call flat_session,shift,SS,$@)

# Flat slack through each partition instance's port groups
# Four sta sessions (func and capture, setup at SS and hold at FF) on the
# same views as make flat, then the committed table beside the plan's
# budgets. PORT_SLACK_RUN names the run whose views they are; the
# committed table is written with PORT_SLACK_OUT=runs/<run>_port_slack.rst.
PORT_SLACK_DIR ?= build/port_slack
PORT_SLACK_RUN ?= this build
PORT_SLACK_OUT ?= $(PORT_SLACK_DIR)/port_slack.rst
PORT_SLACK_SESSIONS := func_SS capture_SS func_FF capture_FF

define port_slack_session
	@rm -rf $(4)
	@mkdir -p $(4)
	SIGNOFF_MODE=$(1) FLAT_CORNER=$(2) PORT_SLACK_CHECK=$(3) FLAT_OUT=$(4) \
	  FLAT_SDC=$(FLAT_SDC) FLAT_PARTITION_SDC=$(FLAT_PARTITION_SDC) FLOW_HOME=$(FLOW_HOME) \
	  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF_$(2)) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) \
	  $(FLAT_STA) flow/scripts/flat_port_slack.tcl > $(4)/sta.log 2>&1 \
	  || { tail -20 $(4)/sta.log; exit 1; }
	@tail -1 $(4)/sta.log
	@test -s $(4)/port_slack.txt || { echo "$(4): no port_slack.txt" >&2; exit 1; }
endef

.PHONY: port-slack port-slack-fault $(addprefix $(PORT_SLACK_DIR)/,$(PORT_SLACK_SESSIONS))
port-slack:
	$(MAKE) --no-print-directory -j $(FLAT_JOBS) -f flow/flat.mk $(addprefix $(PORT_SLACK_DIR)/,$(PORT_SLACK_SESSIONS))
	python3 flow/scripts/port_slack_table.py --dir $(PORT_SLACK_DIR) --run '$(PORT_SLACK_RUN)' --out $(PORT_SLACK_OUT)

$(addprefix $(PORT_SLACK_DIR)/,$(PORT_SLACK_SESSIONS)): $(PORT_SLACK_DIR)/%:
	$(call port_slack_session,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$(if $(filter SS,$(lastword $(subst _, ,$*))),setup,hold),$@)

# Bad inputs of the table: a session left out, and a group's line left
# out of another. Each must stop the generator.
# They are copies of the sessions of port-slack, which therefore comes first.
PORT_SLACK_FAULT_DIR := $(PORT_SLACK_DIR)/fault
port-slack-fault: port-slack
	@echo "bad input $@: a session left out, then a group's line left out; the table must stop on each"
	rm -rf $(PORT_SLACK_FAULT_DIR)
	mkdir -p $(PORT_SLACK_FAULT_DIR)/missing $(PORT_SLACK_FAULT_DIR)/short
	cp -r $(addprefix $(PORT_SLACK_DIR)/,func_SS capture_SS func_FF) $(PORT_SLACK_FAULT_DIR)/missing/
	! python3 flow/scripts/port_slack_table.py --dir $(PORT_SLACK_FAULT_DIR)/missing --run fault \
	  --out $(PORT_SLACK_FAULT_DIR)/missing.rst 2> $(PORT_SLACK_FAULT_DIR)/missing.log
	grep -q 'capture_FF/port_slack.txt is missing' $(PORT_SLACK_FAULT_DIR)/missing.log
	cp -r $(addprefix $(PORT_SLACK_DIR)/,$(PORT_SLACK_SESSIONS)) $(PORT_SLACK_FAULT_DIR)/short/
	sed -i '/^u_part2 rx /d' $(PORT_SLACK_FAULT_DIR)/short/func_SS/port_slack.txt
	! python3 flow/scripts/port_slack_table.py --dir $(PORT_SLACK_FAULT_DIR)/short --run fault \
	  --out $(PORT_SLACK_FAULT_DIR)/short.rst 2> $(PORT_SLACK_FAULT_DIR)/short.log
	grep -q 'no line for u_part2 rx' $(PORT_SLACK_FAULT_DIR)/short.log
	cat $(PORT_SLACK_FAULT_DIR)/missing.log $(PORT_SLACK_FAULT_DIR)/short.log
	@echo "bad input $@: failed as it must, on each"
