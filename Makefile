# Picrite-ANC build
# PRODUCT=picrite_anc16 builds the sixteen-carrier derivative in build/sixteen
PRODUCT ?= picrite_anc
include flow/products/$(PRODUCT).mk
include flow/common.mk
include flow/tile.mk
-include flow/top.mk
include flow/checks.mk
include flow/model_vs_flat.mk
-include flow/handoff.mk
ifeq ($(PRODUCT),picrite_anc)
include flow/eco1.mk
endif

.DEFAULT_GOAL := tile

SIGNOFF := signoff

# Landing checks
.PHONY: ci ci-model ci-function-top ci-function-top-base ci-function-tile ci-coverage-top ci-coverage-tile ci-early-tile ci-early-top

ci: ci-model ci-function-top ci-function-tile ci-coverage-top ci-coverage-tile ci-tile check-floorplan-tile \
  ci-early-tile ci-early-top ci-derivative ci-eco

# The derivative's lock, design and bench runs, and its tile through placement
.PHONY: ci-derivative
ci-derivative:
	$(MAKE) --no-print-directory PRODUCT=picrite_anc16 ci-function-top-base ci-function-tile ci-tile \
	  check-floorplan-tile ci-early-tile ci-early-top

# The ECO level's lock, design and bench, on the patched copy
.PHONY: ci-eco
ci-eco:
	$(MAKE) --no-print-directory eco-src
	$(SIGNOFF) run signoff/picrite_anc_eco1.toml --only lock,design,bench --out $(BUILD)/ci_eco

ci-model:
	$(PYTHON) -m pytest -q tests/test_model.py

ci-function-top:
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench,mutants --out $(BUILD)/ci_function_top

ci-function-top-base:
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench --out $(BUILD)/ci_function_top

ci-function-tile:
	$(SIGNOFF) run signoff/$(TILE).toml --only lock,design,bench --out $(BUILD)/ci_function_tile

ci-coverage-top:
	$(SIGNOFF) run signoff/$(TOP).toml --only coverage --out $(BUILD)/ci_coverage_top

ci-coverage-tile:
	$(SIGNOFF) run signoff/$(TILE).toml --only coverage --out $(BUILD)/ci_coverage_tile

ci-early-tile: $(TILE_BUILD)/3_place.odb
	$(SIGNOFF) run signoff/$(TILE).toml --early $< --out $(BUILD)/ci_early_tile

ci-early-top: $(TOP_BUILD)/1_synth.v
	$(SIGNOFF) run signoff/$(TOP).toml --early $< --out $(BUILD)/ci_early_top

# Both levels from a clean checkout to sign-off
# The tile's sign-off runs beside the top's flow, and the own checks beside the
# top's sign-off. Every step runs even after a failure, which fails the target
# at the end. Sign-off, checks, hand-off and IR maps log under build/logs.
SIGNOFF_LOGS := $(BUILD)/logs
CHECK_JOBS := 4

.PHONY: signoff
signoff: tile-final tile-views-final
	@mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	$(SIGNOFF) run signoff/$(TILE).toml --out $(BUILD)/signoff_$(TILE) > $(SIGNOFF_LOGS)/signoff_$(TILE).log 2>&1 & \
	tile_signoff=$$!; \
	$(MAKE) top-final top-views-final || status=1; \
	wait $$tile_signoff || status=1; \
	tail -1 $(SIGNOFF_LOGS)/signoff_$(TILE).log; \
	$(SIGNOFF) run signoff/$(TOP).toml --out $(BUILD)/signoff_$(TOP) > $(SIGNOFF_LOGS)/signoff_$(TOP).log 2>&1 & \
	top_signoff=$$!; \
	$(MAKE) -k -j$(CHECK_JOBS) checks CHECK_TILE_DB=$(TILE_BUILD)/6_final.odb CHECK_TOP_DB=$(TOP_BUILD)/6_final.odb \
	  XCHECK_DESIGN=netlist > $(SIGNOFF_LOGS)/checks.log 2>&1 || status=1; \
	grep -h '^PASS\|^FAIL\|failed' $(SIGNOFF_LOGS)/checks.log; \
	$(MAKE) handoff > $(SIGNOFF_LOGS)/handoff.log 2>&1 || status=1; \
	tail -1 $(SIGNOFF_LOGS)/handoff.log; \
	wait $$top_signoff || status=1; \
	tail -1 $(SIGNOFF_LOGS)/signoff_$(TOP).log; \
	$(MAKE) check-ir-sum > $(SIGNOFF_LOGS)/ir_sum.log 2>&1 || status=1; \
	grep -h '^PASS\|^FAIL' $(SIGNOFF_LOGS)/ir_sum.log; \
	$(MAKE) ir-maps IR_MAP_OUT=$(BUILD)/ir_maps > $(SIGNOFF_LOGS)/ir_maps.log 2>&1 || status=1; \
	grep -h 'worst\|FAIL' $(SIGNOFF_LOGS)/ir_maps.log; \
	exit $$status
