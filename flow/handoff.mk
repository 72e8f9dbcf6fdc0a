# Hand-off package and PLL integration evidence

PYTHON_EXE ?= python3
FLOW_HOME ?= /opt/orfs/flow

# Hand-off package
# The views must already be built (make all). The package only collects
# them, so that it never starts a level's flow on its own.
HANDOFF_RUN ?=
HANDOFF_DIR ?= build/handoff
HANDOFF_PLL_VIEWS ?= views
HANDOFF_MODES := func shift capture
HANDOFF_CORNERS := ss tt ff

# Flat timing record and path excerpt of the handed-off run, where it has
# its own (runs/r1_*.rst for R1), else the newest flat run's by number
newest = $(or $(shell ls -v $(1) 2>/dev/null | tail -1),$(1))
handoff_run_name := $(shell echo '$(HANDOFF_RUN)' | tr A-Z a-z)
HANDOFF_FLAT_PATHS ?= $(or $(wildcard runs/$(handoff_run_name)_worst_paths.rst),$(call newest,runs/f*_worst_paths.rst))
HANDOFF_FLAT_RECORD ?= $(or $(firstword $(filter-out %_worst_paths.rst,$(wildcard runs/$(handoff_run_name)_*.rst))),$(call newest,runs/f*_flat_timing.rst))
HANDOFF_FLAT_SESSIONS := $(foreach mode,$(HANDOFF_MODES),$(mode)_SS $(mode)_FF)

# Files of one hardened level: name, then views folder
level_files = $(1)/$(1).gds=$(2)/$(1).gds $(1)/$(1).lef=$(2)/$(1).lef $(1)/$(1).v=$(2)/$(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).lib=$(2)/$(1)_$(corner).lib $(1)/$(1)_$(corner).spef=$(2)/$(1)_$(corner).spef) \
  $(1)/constraints/$(1).sdc=constraints/$(1).sdc \
  $(foreach mode,$(HANDOFF_MODES),$(1)/constraints/$(1)_$(mode).sdc=constraints/$(1)_$(mode).sdc)

HANDOFF_FILES := \
  $(call level_files,ec_cluster,build/ec_cluster/views) \
  ec_cluster/constraints/ec_cluster_flat.sdc=constraints/ec_cluster_flat.sdc \
  ec_cluster/gds_check.txt= \
  $(call level_files,ec_partition,build/ec_partition/views) \
  $(foreach file,ec_pll.lef $(foreach corner,$(HANDOFF_CORNERS),ec_pll_$(corner).lib) ec_pll_model.sv,ec_pll/$(file)=$(HANDOFF_PLL_VIEWS)/$(file)) \
  budgets/budgets.rst= \
  timing/$(notdir $(HANDOFF_FLAT_RECORD))=$(HANDOFF_FLAT_RECORD) \
  timing/$(notdir $(HANDOFF_FLAT_PATHS))=$(HANDOFF_FLAT_PATHS) \
  timing/flat_summary.txt=build/flat/summary.txt \
  $(foreach session,$(HANDOFF_FLAT_SESSIONS),timing/flat_$(session).txt=build/flat/$(session)/results.txt) \
  doc/integration.rst=doc/integration.rst \
  CONSTRAINTS.txt=

define HANDOFF_CONSTRAINTS_NOTE
Each level has one set of constraints for its three modes. The common file
(ec_cluster.sdc or ec_partition.sdc) reads the mode from the environment
variable SIGNOFF_MODE (func, shift or capture, func when it is unset) and
sources constraints/<level>_<mode>.sdc, relative to the folder that the
timing tool runs in. Run the tool from the level's folder in this package,
so that constraints/ is found there.

func times the core clock from the PLL output (u_pll/clk_out). shift and
capture time the scan test clock at test_clk, with the PLL bypassed.

The common files source the sign-off tool's sdc.tcl for at_mean_arrival,
which places the port budgets at the mean clock arrival of the port
registers. Set ::clock_tree_built to 1 before reading the SDC once the
clock tree exists, and the clocks are then propagated. Without the tree the
budgets count from the ideal clock edge.

ec_cluster_flat.sdc is read after ec_cluster.sdc in flat timing of the
cluster with its four partitions, as in the flat timing reports in timing/.
endef
export HANDOFF_CONSTRAINTS_NOTE

.PHONY: handoff handoff-fault

handoff:
	@test -n "$(HANDOFF_RUN)" || { echo "handoff: name the run, e.g. make handoff HANDOFF_RUN=R1" >&2; exit 1; }
	@case "$(HANDOFF_DIR)" in build/handoff|build/handoff/*) ;; *) echo "handoff: HANDOFF_DIR must lie in build/handoff" >&2; exit 1;; esac
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/ec_cluster $(HANDOFF_DIR)/budgets
	$(PYTHON_EXE) flow/scripts/gds_check.py --top-gds build/ec_cluster/views/ec_cluster.gds --top ec_cluster \
	  --partition-gds build/ec_partition/views/ec_partition.gds --partition ec_partition --copies 4 \
	  --abstract ec_pll --allow-empty 'fakeram.*|ec_pll' --out $(HANDOFF_DIR)/ec_cluster/gds_check.txt
	python3 flow/scripts/rst_section.py doc/plan.rst budget > $(HANDOFF_DIR)/budgets/budgets.rst
	printenv HANDOFF_CONSTRAINTS_NOTE > $(HANDOFF_DIR)/CONSTRAINTS.txt
	@echo "manifest of $(words $(HANDOFF_FILES)) files"
	@python3 flow/scripts/manifest.py --out $(HANDOFF_DIR) --run $(HANDOFF_RUN) $(HANDOFF_FILES)

# Bad inputs
# The partition's own stream given as the top's must fail the GDS check.
# The PLL views given as a folder with an empty LEF and no Liberty or
# model must stop the package on all five, each named.
HANDOFF_FAULT_DIR := build/handoff/fault
handoff-fault:
	rm -rf $(HANDOFF_FAULT_DIR)
	mkdir -p $(HANDOFF_FAULT_DIR)/views
	! $(PYTHON_EXE) flow/scripts/gds_check.py --top-gds build/ec_partition/views/ec_partition.gds --top ec_cluster \
	  --partition-gds build/ec_partition/views/ec_partition.gds --partition ec_partition --copies 4 \
	  --abstract ec_pll --allow-empty 'fakeram.*|ec_pll' --out $(HANDOFF_FAULT_DIR)/gds_check.txt
	grep -E '^(top cell|ec_partition placements) .*FAIL$$' $(HANDOFF_FAULT_DIR)/gds_check.txt
	test $$(grep -c -E '^(top cell|ec_partition placements) .*FAIL$$' $(HANDOFF_FAULT_DIR)/gds_check.txt) = 2
	touch $(HANDOFF_FAULT_DIR)/views/ec_pll.lef
	! $(MAKE) --no-print-directory handoff HANDOFF_RUN=fault HANDOFF_DIR=$(HANDOFF_FAULT_DIR)/package \
	  HANDOFF_PLL_VIEWS=$(HANDOFF_FAULT_DIR)/views > $(HANDOFF_FAULT_DIR)/handoff.log 2>&1
	grep -E '^manifest: ' $(HANDOFF_FAULT_DIR)/handoff.log
	test $$(grep -c -E '^manifest: ec_pll/.* is (missing|empty)$$' $(HANDOFF_FAULT_DIR)/handoff.log) = 5
	test ! -e $(HANDOFF_FAULT_DIR)/package/MANIFEST.tsv
	rm -rf $(HANDOFF_FAULT_DIR)

# PLL integration evidence
# Keep-out and supply pair from the routed top database, and the PLL
# clock's transition at its first load in sta, one session a corner on
# that database's netlist and extracted parasitics. Every part runs, and
# the target fails at the end if any check failed.
PLL_EVIDENCE_DIR ?= build/pll_evidence
PLL_EVIDENCE_DATABASE ?= build/ec_cluster/final.odb
PLL_EVIDENCE_NETLIST ?= build/ec_cluster/views/ec_cluster.v
PLL_EVIDENCE_SPEF_SS ?= build/ec_cluster/views/ec_cluster_ss.spef
PLL_EVIDENCE_SPEF_TT ?= build/ec_cluster/views/ec_cluster_tt.spef
PLL_EVIDENCE_SPEF_FF ?= build/ec_cluster/views/ec_cluster_ff.spef
PLL_EVIDENCE_POWER_CONFIG ?= signoff/ec_cluster.toml
PLL_EVIDENCE_CORNERS ?= SS TT FF
PLL_EVIDENCE_THREADS ?= 4
PLL_TRANSITION_LIMIT := 30
PLL_VIEW_LIBS := build/ec_partition/views/ec_partition_CORNER.lib views/ec_pll_CORNER.lib

# Layout part: output folder, database
define pll_layout
PLL_EVIDENCE_DATABASE=$(2) PLL_EVIDENCE_OUT=$(1) PLL_EVIDENCE_POWER_CONFIG=$(PLL_EVIDENCE_POWER_CONFIG) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -threads $(PLL_EVIDENCE_THREADS) -exit flow/scripts/pll_evidence.tcl > $(1)/layout.log 2>&1
endef

# Transition part: output folder, corner, SPEF
define pll_transition
PLL_EVIDENCE_OUT=$(1) PLL_EVIDENCE_CORNER=$(2) PLL_EVIDENCE_SPEF=$(3) PLL_EVIDENCE_NETLIST=$(PLL_EVIDENCE_NETLIST) \
	  PLL_TRANSITION_LIMIT=$(PLL_TRANSITION_LIMIT) SDC=constraints/ec_cluster.sdc VIEW_LIBS="$(PLL_VIEW_LIBS)" FLOW_HOME=$(FLOW_HOME) \
	  sta -no_init -no_splash -threads $(PLL_EVIDENCE_THREADS) -exit flow/scripts/pll_transition.tcl > $(1)/transition_$(2).log 2>&1
endef

.PHONY: pll-evidence pll-evidence-fault

pll-evidence:
	rm -rf $(PLL_EVIDENCE_DIR)/*.rpt $(PLL_EVIDENCE_DIR)/*.txt $(PLL_EVIDENCE_DIR)/*.log
	mkdir -p $(PLL_EVIDENCE_DIR)
	@status=0; \
	$(call pll_layout,$(PLL_EVIDENCE_DIR),$(PLL_EVIDENCE_DATABASE)) || status=1; \
	$(foreach corner,$(PLL_EVIDENCE_CORNERS),$(call pll_transition,$(PLL_EVIDENCE_DIR),$(corner),$(PLL_EVIDENCE_SPEF_$(corner))) || status=1;) \
	{ echo "PLL evidence from $(PLL_EVIDENCE_DATABASE), $(PLL_EVIDENCE_NETLIST) and its SPEF"; \
	  for part in layout_results $(foreach corner,$(PLL_EVIDENCE_CORNERS),transition_$(shell echo $(corner) | tr A-Z a-z)); do \
	    if test -s $(PLL_EVIDENCE_DIR)/$$part.txt; then cat $(PLL_EVIDENCE_DIR)/$$part.txt; \
	    else echo "$$part: no results, the session stopped early"; status=1; fi; \
	  done; } > $(PLL_EVIDENCE_DIR)/results.rpt; \
	cat $(PLL_EVIDENCE_DIR)/results.rpt; \
	for report in keepout supply $(foreach corner,$(PLL_EVIDENCE_CORNERS),transition_$(shell echo $(corner) | tr A-Z a-z)); do \
	  test -s $(PLL_EVIDENCE_DIR)/$$report.rpt || { echo "pll-evidence: $$report.rpt is missing" >&2; status=1; }; \
	done; \
	exit $$status

# A scratch copy of the top with the PLL clock's first load moved into the
# keep-out and a core VDD shape across a VDD_PLL strap, and a copy of the
# SS SPEF with the PLL clock net's capacitance scaled by 40. Each must
# turn its own checks to FAIL and the run must exit non-zero.
PLL_FAULT_DIR := $(PLL_EVIDENCE_DIR)/fault
PLL_FAULT_CAP_SCALE := 40

pll-evidence-fault:
	rm -rf $(PLL_FAULT_DIR)
	mkdir -p $(PLL_FAULT_DIR)
	FAULT_INPUT=$(PLL_EVIDENCE_DATABASE) FAULT_OUTPUT=$(PLL_FAULT_DIR)/ec_cluster.odb FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -exit flow/scripts/pll_evidence_fault.tcl > $(PLL_FAULT_DIR)/fault.log 2>&1
	! $(call pll_layout,$(PLL_FAULT_DIR),$(PLL_FAULT_DIR)/ec_cluster.odb)
	grep -E '^(keep-out cells|keep-out core supply|VDD_PLL core contact) .*FAIL$$' $(PLL_FAULT_DIR)/layout_results.txt
	test $$(grep -c -E '^(keep-out cells|keep-out core supply|VDD_PLL core contact) .*FAIL$$' $(PLL_FAULT_DIR)/layout_results.txt) = 3
	net=$$(awk '$$2 == "pll_clk" { print $$1; exit }' $(PLL_EVIDENCE_SPEF_SS)); test -n "$$net"; \
	  awk -v net="$$net" -v scale=$(PLL_FAULT_CAP_SCALE) ' \
	    $$1 == "*D_NET" { inside = ($$2 == net); if (inside) $$3 *= scale } \
	    $$1 == "*CAP" { caps = inside; print; next } \
	    $$1 ~ /^\*(RES|END)$$/ { caps = 0 } \
	    caps && NF >= 3 { $$NF *= scale } { print }' $(PLL_EVIDENCE_SPEF_SS) > $(PLL_FAULT_DIR)/ec_cluster_ss.spef
	! cmp -s $(PLL_EVIDENCE_SPEF_SS) $(PLL_FAULT_DIR)/ec_cluster_ss.spef
	! $(call pll_transition,$(PLL_FAULT_DIR),SS,$(PLL_FAULT_DIR)/ec_cluster_ss.spef)
	grep -E '^SS transition at .*FAIL$$' $(PLL_FAULT_DIR)/transition_ss.txt
