# ============================================================================
# Makefile : build, check and sign off the concentrator
# ============================================================================

SHELL      := /bin/bash
NUM_CORES  ?= 8
LEVELS     := superlayer concentrator

export NUM_CORES

.PHONY: all model test-model bench mutants early ci signoff clean-signoff

all: bench

-include flow/flow.mk

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

model:
	$(MAKE) -C model/murphi

test-model:
	python3 -m pytest -q tests

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(NUM_CORES) --only lock,design,bench --out build/signoff/$$level.bench || exit 1; \
	done

mutants:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(NUM_CORES) --only lock,design,bench,mutants --out build/signoff/$$level.mutants || exit 1; \
	done

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	bash .ci/run

# ----------------------------------------------------------------------------
# Integration notes
# ----------------------------------------------------------------------------

# Pin and supply tables of the integration notes, from the routed databases
PIN_TOP_ODB       ?= $(call results,concentrator)/6_final.odb
PIN_PARTITION_ODB ?= $(call results,superlayer)/6_final.odb

.PHONY: pin-table

pin-table:
	TOP_ODB=$(PIN_TOP_ODB) PARTITION_ODB=$(PIN_PARTITION_ODB) OUTPUT=doc/pin_table.rst \
	  openroad -no_splash -exit -threads 1 scripts/pin_table.tcl

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Builds both levels and then signs them off
signoff:
	bash scripts/signoff_all.sh

clean-signoff:
	rm -rf build/signoff

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in build/views,
# written from the signed-off databases and read back, and the
# qualified-cell list
include flow/views/views.mk
