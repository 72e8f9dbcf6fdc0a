# Continuous integration
# The function checks and the layout run side by side, so the two halves
# share the machine: sign-off takes eight threads and the flow four.

CI_OUT := build/ci
SIGNOFF_THREADS ?= 8

.PHONY: ci ci-function ci-layout ci-early

ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-layout
	$(MAKE) --no-print-directory ci-early

ci-function: vectors
	$(MAKE) --no-print-directory xsim xsim-fault
	signoff run signoff/ec_partition.toml --only lock,design -j 2 --out $(CI_OUT)/function-ec_partition
	@# The top's configuration models the partition by its final netlist,
	@# which CI does not build, so CI gives an empty stand-in and the
	@# partition's RTL serves, as it did before that model was named.
	@test -s build/ec_partition/views/ec_partition.v || { mkdir -p build/ec_partition/views; \
	  echo "// CI stand-in: the partition's RTL is its model here" > build/ec_partition/views/ec_partition.v; }
	signoff run signoff/ec_cluster.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) \
	  --out $(CI_OUT)/function-ec_cluster

ci-layout:
	$(MAKE) --no-print-directory -j1 THREADS=4 PARTITION_VIEWS=abstract place-ec_cluster
	$(MAKE) --no-print-directory -f flow/check.mk gate-ec_partition gate-ec_cluster gate-fault
	$(MAKE) --no-print-directory -f flow/check.mk check-targets-ec_partition check-targets-ec_cluster check-targets-fault \
	  check-targets-fault-top
	$(MAKE) --no-print-directory scan-sim-fault

ci-early:
	signoff run signoff/ec_partition.toml --early build/ec_partition/11_detail.odb -j $(SIGNOFF_THREADS) \
	  --out $(CI_OUT)/early-ec_partition
	signoff run signoff/ec_cluster.toml --early build/ec_cluster/11_detail.odb -j $(SIGNOFF_THREADS) \
	  --out $(CI_OUT)/early-ec_cluster
