# ----------------------------------------------------------------------
# tests.mk    Checks of every landing, called by make ci
# ----------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/corregidor_mhe.toml
UNITS          := lane linear sequencer ring io

.PHONY: ci test-model test-units $(addprefix test-unit-,$(UNITS)) test-unit-ring-broadcast test-unit-ring-jobstart \
        function ci-delivered

# ======================================================================
# All checks of CI
# ======================================================================

ci: test-model test-units function xcheck ci-place equivalence ci-delivered ready-units ready-closing \
    ready-closing-test
	@echo "ci: every check passed"

# The delivered release through global placement with its own RTL,
# period, floorplan and sign-off configuration, its netlist proven
# against that RTL. Its floorplan takes its pins from 1.0's recovered
# layout, which is built in the same folders as 1.0's placement, so it
# starts after the checks of that placement.
DELIVERED := 1.6

ci-delivered: ci-place equivalence
	$(MAKE) --no-print-directory RELEASE=$(DELIVERED) CI_STAGE=place ci-place equivalence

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

# The 1.25 GHz grade and its spare-cell base have release 1.1's design
# description, RTL and bench, so their bench would repeat the run of the
# broadcast configuration. The job-start change, the power base and the
# 1.333 GHz grade have benches of their own, and the compact slot takes
# the power base's.
function: broadcast-sources jobstart-sources power-sources ready-sources
	signoff run $(SIGNOFF_CONFIG) -j 4 --only lock,design,bench,mutants --out build/signoff/function
	signoff run signoff/corregidor_mhe_broadcast.toml -j 4 --only lock,design,bench \
	  --out build/signoff/function_broadcast
	grep -q '^design *= *"build/broadcast/design.json"' signoff/corregidor_mhe_1250.toml
	signoff run signoff/corregidor_mhe_1250.toml -j 4 --only lock,design --out build/signoff/function_1250
	grep -q '^design *= *"build/broadcast/design.json"' signoff/corregidor_mhe_1250_spares.toml
	signoff run signoff/corregidor_mhe_1250_spares.toml -j 4 --only lock,design --out build/signoff/function_spares
	signoff run signoff/corregidor_mhe_1250_jobstart.toml -j 4 --only lock,design,bench \
	  --out build/signoff/function_jobstart
	signoff run signoff/corregidor_mhe_1250_power.toml -j 4 --only lock,design,bench \
	  --out build/signoff/function_power
	grep -q '^design *= *"build/power/design.json"' signoff/corregidor_mhe_compact.toml
	signoff run signoff/corregidor_mhe_compact.toml -j 4 --only lock,design --out build/signoff/function_compact
	grep -q '^design *= *"build/din_ready/design.json"' signoff/corregidor_mhe_compact_1333.toml
	signoff run signoff/corregidor_mhe_compact_1333.toml -j 4 --only lock,design,bench \
	  --out build/signoff/function_compact_1333
