# Crocodileclip-EC build

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Threads of each level's build. Builds at the same thread count have
# repeated (R4 to R6 byte for byte, R11 in every sign-off figure), and a
# parallel placer or router need not choose the same at another count, so
# each level has its count pinned: those of run R10, on whose databases
# release 1.4 was signed off. THREADS=<n> on the command line sets both
# levels to n, and gives databases that were not signed off.
THREADS ?=
THREADS.ec_partition ?= 6
THREADS.ec_cluster ?= 12

level_make = $(MAKE) --no-print-directory -f flow/level.mk LEVEL=$(1) THREADS=$(or $(THREADS),$(THREADS.$(1)))

PARTITION_VIEWS ?= views
export PARTITION_VIEWS
LEVELS := ec_partition ec_cluster

.PHONY: all vectors picture $(foreach stage,synth global place cts groute route eco final views,$(addprefix $(stage)-,$(LEVELS))) \
        abstract-ec_partition

# Hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF and SDC
all: views-ec_partition views-ec_cluster

vectors:
	python3 model/vectors.py --out build/vectors

# Stages of one level
# The top floorplan reads the partition's views, so each top stage first
# brings those up to date.
$(foreach stage,synth global place cts groute route eco final views,$(addprefix $(stage)-,$(LEVELS))):
	$(call level_make,$(lastword $(subst -, ,$@))) $(firstword $(subst -, ,$@))

abstract-ec_partition:
	$(call level_make,ec_partition) abstract

$(foreach stage,global place cts groute route eco final views,$(stage)-ec_cluster): $(PARTITION_VIEWS)-ec_partition
final-ec_cluster views-ec_cluster: views-ec_partition

# Layout pictures of the routed levels
PICTURE_STAGE ?= 16_final
picture: runs/ec_partition.png runs/ec_cluster.png

KIT_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x64.lef fakeram7_128x64.lef)
PICTURE_LEFS = $(KIT_LEFS) $(if $(filter ec_cluster,$*),build/ec_partition/$(PARTITION_VIEWS)/ec_partition.lef views/ec_pll.lef)

runs/%.png: FORCE
	@mkdir -p runs
	PICTURE_INPUT=build/$*/$(PICTURE_STAGE).odb PICTURE_DEF=build/$*/picture.def \
	  openroad -no_init -no_splash -exit flow/scripts/picture.tcl > build/$*/logs/picture.log 2>&1
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=build/$*/picture.def PICTURE_OUTPUT=$@ \
	  klayout -zz -r flow/scripts/picture.py >> build/$*/logs/picture.log 2>&1
	@test $$(stat -c %s $@) -lt 200000 || { echo "$@ is over 200 kB" >&2; exit 1; }

# The cluster is drawn from its merged GDS instead, so the partitions show
# their own macros and cells. The SRAM and PLL cells are empty there and are
# drawn at their LEF size.
CLUSTER_GDS ?= build/ec_cluster/final.gds
CLUSTER_DEF ?= build/ec_cluster/16_final.def
MACRO_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x64.lef fakeram7_128x64.lef) views/ec_pll.lef

runs/ec_cluster.png: FORCE
	@mkdir -p runs
	PICTURE_GDS=$(CLUSTER_GDS) PICTURE_DEF=$(CLUSTER_DEF) PICTURE_MACRO_LEFS="$(MACRO_LEFS)" PICTURE_OUTPUT=$@ \
	  klayout -zz -r flow/scripts/picture_gds.py
	@test $$(stat -c %s $@) -lt 200000 || { echo "$@ is over 200 kB" >&2; exit 1; }

FORCE:

# Sign-off
# A full run of each level from a clean checkout, the partition first,
# because the top's levels check reads its verdict. Our own scripts follow
# on the final databases.
SIGNOFF_THREADS ?= 8
# Extra options for both runs, --record for example
SIGNOFF_ARGS ?=
.PHONY: signoff signoff-ec_partition signoff-ec_cluster own-checks

signoff: signoff-ec_partition signoff-ec_cluster own-checks

signoff-ec_partition: vectors views-ec_partition
	signoff run signoff/ec_partition.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

signoff-ec_cluster: vectors views-ec_cluster signoff-ec_partition
	signoff run signoff/ec_cluster.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

# Our own checks on the final databases, each also run on its bad input.
# A bad input's run prints FAIL lines of its own; the lines marked
# 'bad input' tell where each one starts and that it failed as it must.
# The checks run one after another (-j1, which make reports by resetting
# its job server for them), so under 'make -j2 signoff' they hold one job
# slot and the top's sign-off gets the other once the partition's is done.
own-checks: views-ec_cluster
	$(MAKE) --no-print-directory -j1 CHECK_STAGE=final check-targets check-targets-fault check-targets-fault-top
	$(MAKE) --no-print-directory -j1 SCANSIM_STAGE=final scan-sim-ec_partition scan-sim-fault \
	  scan-sim-ec_cluster scan-sim-fault-top scan-capture-ec_partition scan-capture-fault \
	  scan-capture-ec_cluster scan-capture-fault-top
	$(MAKE) --no-print-directory -j1 xsim xsim-fault
	$(MAKE) --no-print-directory -j1 flat flat-fault
	$(MAKE) --no-print-directory -j1 port-slack port-slack-fault
	@echo "own checks PASS"

# Own checks and CI
include flow/check.mk
include flow/xsim.mk
include flow/scansim.mk
include flow/ci.mk
include flow/flat.mk
include flow/handoff.mk

# Bump feed points for the top's IR analysis, written from its power grid
BUMP_PITCH ?= 30
.PHONY: bumps
bumps:
	BUMP_DATABASE=build/ec_cluster/6_pdn.odb BUMP_PITCH=$(BUMP_PITCH) BUMP_OUTPUT=signoff/ec_cluster.bumps.toml \
	  openroad -no_init -no_splash -exit flow/scripts/bumps.tcl
