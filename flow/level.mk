# Flow of one level: ORFS synthesis, then our own OpenROAD stages

LEVEL ?= ec_partition
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
PARTITION_VIEWS ?= views

config_before := $(.VARIABLES)
include flow/$(LEVEL)/config.mk
CONFIG_VARS := $(sort $(filter-out $(config_before) config_before,$(.VARIABLES)))

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD := build/$(LEVEL)
SDC ?= constraints/$(LEVEL).sdc
export BUILD LEVEL FLOW_HOME SDC

# DFFHQx4 has no scan twin, and the platform's own list is lost once
# DONT_USE_CELLS is given on the command line, so the whole list is here.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
TIME := /usr/bin/time -f 'elapsed %e s, peak memory %M kB'

# Stages, their scripts and the settings that each one reads
# The top has one stage more, post-route fixes on the ECO's database.
FIX_STAGE := $(if $(filter ec_cluster,$(LEVEL)),15_fix)
STAGES := 2_floorplan 3_macros 4_pins 5_tapcell 6_pdn 7_scan 8_global 9_stitch 10_repair 11_detail \
  12_cts 13_groute 14_droute 15_eco $(FIX_STAGE) 16_final
stage_name = $(word 2,$(subst _, ,$(1)))
stage_script = $(firstword $(wildcard flow/scripts/$(call stage_name,$(1))_$(LEVEL).tcl) flow/scripts/$(call stage_name,$(1)).tcl)
prefix.floorplan := FLOORPLAN_ VIEW_
prefix.macros := MACRO_
prefix.pins := PIN_
prefix.tapcell := TAP_
prefix.pdn := PDN_
prefix.scan := SCAN_
prefix.global := PLACE_
prefix.stitch := SCAN_
prefix.repair := REPAIR_
prefix.detail := DETAIL_
prefix.cts := CTS_
prefix.groute := GROUTE_
prefix.droute := DROUTE_
prefix.eco := ECO_
prefix.fix := FIX_
prefix.final := FINAL_
stage_vars = $(filter $(addsuffix %,$(prefix.$(call stage_name,$(1)))),$(CONFIG_VARS))
SYNTH_VARS := $(filter-out $(foreach s,$(STAGES),$(call stage_vars,$(s))),$(CONFIG_VARS))
settings = $(foreach v,$(1),$(v)=$($(v)))

# Timing-driven stages also hash the constraints, with the mode files that
# the level's SDC sources.
SDC_FILES := $(sort $(SDC) $(wildcard constraints/$(LEVEL)_*.sdc))
timing_inputs = $(if $(filter scan global stitch repair detail cts groute eco fix final,$(call stage_name,$(1))),$(SDC_FILES))

# A stage reruns when the hash of its inputs changes, never on dates alone,
# because the checkout is laid anew in every session.
define update_hash
	@mkdir -p $(@D)
	@$(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

.PHONY: synth global place abstract cts groute route eco fix final views FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/1_synth.v
global: $(BUILD)/8_global.odb
place: $(BUILD)/11_detail.odb
abstract: $(BUILD)/abstract/$(LEVEL).lef
cts: $(BUILD)/12_cts.odb
groute: $(BUILD)/13_groute.odb
route: $(BUILD)/14_droute.odb
eco: $(BUILD)/15_eco.odb
fix: $(BUILD)/15_fix.odb
final: $(BUILD)/16_final.gds
views: $(BUILD)/views/$(LEVEL).lef

$(SDC):
	@echo "No constraints at $(SDC): give SDC=... for a stand-in under build/." >&2
	@exit 1

# Synthesis in ORFS
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/$(LEVEL)/base
ORFS_REPORTS := $(BUILD)/orfs/reports/asap7/$(LEVEL)/base

$(BUILD)/1_synth.hash: $(SDC) FORCE
	$(call update_hash,{ sha256sum $(VERILOG_FILES) flow/scripts/synth_wrappers.tcl flow/scripts/ec_clock_gate_icg.v; echo '$(call settings,$(SYNTH_VARS) DONT_USE_CELLS)'; })

$(BUILD)/1_synth.v: $(BUILD)/1_synth.hash
	rm -rf $(BUILD)/orfs
	mkdir -p $(BUILD)/logs
	$(TIME) $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=flow/$(LEVEL)/config.mk WORK_HOME=$(BUILD)/orfs \
	  NUM_CORES=$(THREADS) SDC_FILE=$(SDC) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	  do-yosys-canonicalize do-yosys > $(BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -40 $(BUILD)/logs/1_synth.log; exit 1; }
	tail -1 $(BUILD)/logs/1_synth.log
	mkdir -p $(BUILD)/reports
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# Placement stages
# The first stage after synthesis hashes the netlist's content, not the
# synthesis inputs, so that an RTL change elsewhere (every rtl/*.sv is read,
# but only the level's own modules are kept) rebuilds nothing when the
# netlist comes out the same.
prev_hash = $(if $(filter 1_synth,$(1)),sha256sum $(BUILD)/1_synth.v,cat $(BUILD)/$(1).hash)
prev_target = $(if $(filter 1_synth,$(1)),$(BUILD)/1_synth.v,$(BUILD)/$(1).hash)

define stage_rules
$(BUILD)/$(1).hash: $(call prev_target,$(2)) $(call timing_inputs,$(1)) FORCE
	$$(call update_hash,{ $(call prev_hash,$(2)); sha256sum flow/scripts/common.tcl $(call stage_script,$(1)) $(call timing_inputs,$(1)) $(3); echo '$(call settings,$(call stage_vars,$(1)))'; })

$(BUILD)/$(1).odb: $(BUILD)/$(1).hash $(BUILD)/$(2).$(if $(filter 1_synth,$(2)),v,odb)
	@mkdir -p $(BUILD)/logs
	STAGE_INPUT=$(BUILD)/$(2).$(if $(filter 1_synth,$(2)),v,odb) STAGE_OUTPUT=$$@ \
	  $(TIME) $(OPENROAD) $(call stage_script,$(1)) > $(BUILD)/logs/$(1).log 2>&1 \
	  || { tail -40 $(BUILD)/logs/$(1).log; exit 1; }
	@tail -1 $(BUILD)/logs/$(1).log
	@# STA-1111 is the kit's FF and SS libraries disagreeing on an arc.
	@! grep -E "WARNING STA-[0-9]+.*not found" $(BUILD)/logs/$(1).log | grep -v STA-1111 \
	  || { echo "$(1): the constraints name objects that do not exist" >&2; rm -f $$@; exit 1; }
endef

# The top floorplan reads the partition's views (its LEF and a Liberty view
# per corner), so its hash carries their content: a partition rerun whose
# views come out the same leaves the top as it is.
FLOORPLAN_EXTRA := $(if $(filter ec_cluster,$(LEVEL)),$(addprefix build/ec_partition/$(PARTITION_VIEWS)/ec_partition,.lef _ss.lib _tt.lib _ff.lib))

$(eval $(call stage_rules,2_floorplan,1_synth,$(FLOORPLAN_EXTRA)))
$(eval $(call stage_rules,3_macros,2_floorplan))
$(eval $(call stage_rules,4_pins,3_macros))
$(eval $(call stage_rules,5_tapcell,4_pins))
$(eval $(call stage_rules,6_pdn,5_tapcell))
$(eval $(call stage_rules,7_scan,6_pdn))
$(eval $(call stage_rules,8_global,7_scan))
$(eval $(call stage_rules,9_stitch,8_global))
$(eval $(call stage_rules,10_repair,9_stitch))
$(eval $(call stage_rules,11_detail,10_repair))
$(eval $(call stage_rules,12_cts,11_detail,flow/scripts/late.tcl flow/scripts/mirror.tcl))
$(eval $(call stage_rules,13_groute,12_cts,flow/scripts/late.tcl))
$(eval $(call stage_rules,14_droute,13_groute,flow/scripts/late.tcl))
$(eval $(call stage_rules,15_eco,14_droute,flow/scripts/late.tcl))
ifneq ($(FIX_STAGE),)
$(eval $(call stage_rules,15_fix,15_eco,flow/scripts/late.tcl flow/scripts/fix_hold_ff.tcl))
endif
$(eval $(call stage_rules,16_final,$(or $(FIX_STAGE),15_eco),flow/scripts/late.tcl))

# GDS
# The kit's SRAMs have no layout and the PLL is a black box, so their
# cells stay empty in the stream.
KLAYOUT_TECH := $(BUILD)/gds/klayout.lyt
GDS_CELLS := $(addprefix $(PLATFORM_DIR)/gds/asap7sc7p5t_28_,R_220121a.gds L_220121a.gds SL_220121a.gds)
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(addprefix $(PLATFORM_DIR)/lef/asap7sc7p5t_28_,R_1x_220121a.lef L_1x_220121a.lef SL_1x_220121a.lef) $(VIEW_LEFS)

$(BUILD)/16_final.gds: $(BUILD)/16_final.odb $(FINAL_GDS_EXTRA)
	@mkdir -p $(BUILD)/gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(KLAYOUT_TECH) --lef-files $(GDS_LEFS) --reference-dir $(BUILD) > $(BUILD)/logs/gds.log 2>&1
	GDS_ALLOW_EMPTY='$(FINAL_GDS_ALLOW_EMPTY)' $(TIME) klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(BUILD)/16_final.def \
	  -rd in_files="$(GDS_CELLS) $(FINAL_GDS_EXTRA)" -rd seal_file="" -rd out_file=$(BUILD)/gds/stream.gds \
	  -rd tech_file=$(KLAYOUT_TECH) -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/gds.log; exit 1; }
	@! grep -E '^\[ERROR\]|WARNING.*(not found|could not)' $(BUILD)/logs/gds.log
	mv $(BUILD)/gds/stream.gds $@
	ln -sfn 16_final.odb $(BUILD)/final.odb
	ln -sfn 16_final.gds $(BUILD)/final.gds
	@tail -1 $(BUILD)/logs/gds.log

# Hand-off views of the routed level: LEF, Liberty and SPEF per corner,
# netlist, SDC and GDS, each corner in a session of its own
$(BUILD)/views.hash: $(BUILD)/16_final.hash $(SDC_FILES) FORCE
	$(call update_hash,{ cat $(BUILD)/16_final.hash; sha256sum flow/scripts/late.tcl flow/scripts/views.tcl $(SDC_FILES); })

$(BUILD)/views/$(LEVEL).lef: $(BUILD)/views.hash $(BUILD)/16_final.gds
	@mkdir -p $(BUILD)/views $(BUILD)/logs
	for corner in SS TT FF; do \
	  STAGE_INPUT=$(BUILD)/16_final.odb VIEW_CORNER=$$corner \
	    $(TIME) $(OPENROAD) flow/scripts/views.tcl > $(BUILD)/logs/views_$$corner.log 2>&1 \
	    || { tail -40 $(BUILD)/logs/views_$$corner.log; exit 1; }; \
	done
	cp $(BUILD)/16_final.v $(BUILD)/views/$(LEVEL).v
	cp $(BUILD)/16_final.gds $(BUILD)/views/$(LEVEL).gds

# Abstract of the placed level for the level above, LEF and one timing
# view per corner, each corner in a session of its own
$(BUILD)/abstract.hash: $(BUILD)/11_detail.hash $(SDC_FILES) FORCE
	$(call update_hash,{ cat $(BUILD)/11_detail.hash; sha256sum flow/scripts/common.tcl flow/scripts/abstract.tcl $(SDC_FILES); })

$(BUILD)/abstract/$(LEVEL).lef: $(BUILD)/abstract.hash $(BUILD)/11_detail.odb
	@mkdir -p $(BUILD)/abstract $(BUILD)/logs
	for corner in SS TT FF; do \
	  STAGE_INPUT=$(BUILD)/11_detail.odb VIEW_CORNER=$$corner \
	    $(TIME) $(OPENROAD) flow/scripts/abstract.tcl > $(BUILD)/logs/abstract_$$corner.log 2>&1 \
	    || { tail -40 $(BUILD)/logs/abstract_$$corner.log; exit 1; }; \
	done

FORCE:
