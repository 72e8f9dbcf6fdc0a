# Crocodileclip-EC build

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export THREADS FLOW_HOME

LEVEL_MAKE = $(MAKE) --no-print-directory -f flow/level.mk THREADS=$(THREADS)

.PHONY: vectors synth-ec_partition synth-ec_cluster place-ec_partition place-ec_cluster \
        gpl-ec_partition abstract-ec_partition picture cts route views signoff

vectors:
	python3 model/vectors.py --out build/vectors

# Partition
synth-ec_partition:
	$(LEVEL_MAKE) LEVEL=ec_partition synth

gpl-ec_partition:
	$(LEVEL_MAKE) LEVEL=ec_partition global

place-ec_partition:
	$(LEVEL_MAKE) LEVEL=ec_partition place

abstract-ec_partition:
	$(LEVEL_MAKE) LEVEL=ec_partition abstract

# Top
synth-ec_cluster:
	$(LEVEL_MAKE) LEVEL=ec_cluster synth

place-ec_cluster: abstract-ec_partition
	$(LEVEL_MAKE) LEVEL=ec_cluster place

# Layout pictures of the placed levels
picture: runs/ec_partition.png runs/ec_cluster.png

KIT_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x64.lef fakeram7_128x64.lef)
PICTURE_LEFS = $(KIT_LEFS) $(if $(filter ec_cluster,$*),build/ec_partition/abstract/ec_partition.lef views/ec_pll.lef)

runs/%.png: place-%
	@mkdir -p runs
	PICTURE_INPUT=build/$*/11_detail.odb PICTURE_DEF=build/$*/picture.def \
	  openroad -no_init -no_splash -exit flow/scripts/picture.tcl > build/$*/logs/picture.log 2>&1
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=build/$*/picture.def PICTURE_OUTPUT=$@ \
	  klayout -zz -r flow/scripts/picture.py >> build/$*/logs/picture.log 2>&1
	@test $$(stat -c %s $@) -lt 200000 || { echo "$@ is over 200 kB" >&2; exit 1; }

# Later stages
cts route views signoff:
	@echo "make $@: this stage is not written yet; the flow ends at detailed placement." >&2
	@exit 1

# Own checks and CI
include flow/check.mk
include flow/xsim.mk
include flow/scansim.mk
include flow/ci.mk
