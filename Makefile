# iommu_ctx_msi: build, test and sign-off entry points
SHELL := /bin/bash
export TMPDIR ?= /tmp
NUM_THREADS ?= 8
SIGNOFF_CONFIG := signoff/iommu_ctx_msi.toml

.PHONY: all test function early check-floorplan signoff model clean

all: place

# Front-end checks of the sign-off command: lock, design rules and the bench
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,goals --out build/signoff/function

# Constraints and taps on the placed database
early: build/flow/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early build/flow/3_place.odb --out build/signoff/early

# The test command of README and CI
test: function place early check-floorplan check-floorplan-fault

signoff:
	$(MAKE) final
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/iommu_ctx_msi

clean:
	rm -rf build/flow build/signoff

include flow/flow.mk
include murphi/model.mk
