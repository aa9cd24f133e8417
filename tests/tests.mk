# ----------------------------------------------------------------------
# tests.mk    Checks of every landing, called by make ci
# ----------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/corregidor_mhe.toml
UNITS          := lane linear sequencer ring io

.PHONY: ci test-model test-units $(addprefix test-unit-,$(UNITS)) test-unit-ring-broadcast test-unit-ring-jobstart \
        function ci-base ci-slot ci-delivered $(addprefix ci-delivered-,$(DELIVERED))

# ======================================================================
# All checks of CI
# ======================================================================

ci: test-model test-units function xcheck ci-base ci-delivered ready-units ready-closing ready-closing-test
	@echo "ci: every check passed"

# Release 1.0's RTL and flow, which the later releases patch and take
# their slot from, through global placement, its netlist proven against
# the RTL
ci-base:
	$(MAKE) --no-print-directory RELEASE=1.0 ci-place equivalence

# Each delivered release through global placement with its own RTL,
# period, floorplan and sign-off configuration, its netlist proven
# against that RTL. Their floorplans take the pins from 1.0's recovered
# layout, which is built in the same folders as 1.0's placement, so it
# is built once, after the checks of that placement. The patched copy
# that both releases read is written before either starts.
ci-slot: ci-base
	$(MAKE) --no-print-directory RELEASE=1.0 build/flow/results/asap7/$(DESIGN)/base/8_recover.def

ci-delivered: $(addprefix ci-delivered-,$(DELIVERED))

$(addprefix ci-delivered-,$(DELIVERED)): ci-delivered-%: ci-slot ready-sources
	$(MAKE) --no-print-directory RELEASE=$* CI_STAGE=place ci-place equivalence

# ======================================================================
# Model, constants and vectors
# ======================================================================

test-model:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py
	python3 model/gen_constants.py --check
	python3 model/gen_vectors.py --check

# ======================================================================
# Unit tests
# ======================================================================

test-units: $(addprefix test-unit-,$(UNITS)) test-unit-ring-broadcast test-unit-ring-jobstart

$(addprefix test-unit-,$(UNITS)): test-unit-%:
	$(MAKE) --no-print-directory -C tests/unit/$* test

# The ring node of releases 1.1 and 1.3, from the patched copies
test-unit-ring-broadcast: broadcast-sources
	$(MAKE) --no-print-directory -C build/broadcast/src/tests/unit/ring test

test-unit-ring-jobstart: jobstart-sources
	$(MAKE) --no-print-directory -C build/jobstart/src/tests/unit/ring test BUILD=$(CURDIR)/build/infra/ring_jobstart

# ======================================================================
# Testbench, design rules and mutants at RTL
# ======================================================================

# The bench runs on release 1.0's RTL, with the mutants, and on the
# delivered releases' RTL, which releases 1.6 and 1.7 share. The
# withdrawn releases' configurations are held to the lock and their
# design descriptions.
WITHDRAWN_CONFIGS := broadcast 1250 1250_spares 1250_jobstart 1250_power compact

function: broadcast-sources jobstart-sources power-sources ready-sources
	signoff run $(SIGNOFF_CONFIG) -j 4 --only lock,design,bench,mutants --out build/signoff/function
	grep -q '^design *= *"build/din_ready/design.json"' signoff/corregidor_mhe_compact_1333.toml
	signoff run signoff/corregidor_mhe_compact_1333.toml -j 4 --only lock,design,bench \
	  --out build/signoff/function_compact_1333
	grep -q '^design *= *"build/din_ready/design.json"' signoff/corregidor_mhe_1250_ready.toml
	signoff run signoff/corregidor_mhe_1250_ready.toml -j 4 --only lock,design --out build/signoff/function_1250_ready
	for config in $(WITHDRAWN_CONFIGS); do \
	  signoff run signoff/corregidor_mhe_$$config.toml -j 4 --only lock,design --out build/signoff/function_$$config \
	    || exit 1; \
	done
