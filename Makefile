# maypole

.DEFAULT_GOAL := help
PYTHON ?= python3

include blocks/vector_unit/vector_unit.mk
include blocks/vector_unit/tb/tb.mk
include blocks/vector_unit/tb/reset_domains.mk
include blocks/lsu/lsu.mk
include blocks/lsu/tb/tb.mk
include blocks/lsu/model/model.mk
include tests/tests.mk
include tests/cases/catalog/catalog.mk

.PHONY: help ci

help:
	@echo "make unit              unit tests"
	@echo "make ci                what CI runs"
	@echo "make vu-drops          full-size vector unit drops (hours, outside CI)"
	@echo "make vu-full-figures   the checker on every full-size drop and the full catalog"
	@echo "make lsu-drops         full-size load-store unit drops (about half an hour, outside CI)"
	@echo "make release           release run: drops rebuilt, every check, both catalog batches"

# Checker on the reduced vector unit
VU_CHECKS := blocks/vector_unit/checks
CI_OUT    := build/ci

.PHONY: vu-reduced-check vu-reduced-expected catalog-reduced planted ci

vu-reduced-check: vu-reduced-synth
	@mkdir -p $(CI_OUT)
	$(PYTHON) -m maypole check $(VU_CHECKS)/reduced_synth.toml --out $(CI_OUT)/reduced --profile
	$(PYTHON) scripts/expected.py $(CI_OUT)/reduced $(VU_CHECKS)/expected/reduced_synth.txt
	$(PYTHON) -m maypole timer-compare $(VU_CHECKS)/reduced_synth.toml --out $(CI_OUT)/reduced

vu-reduced-expected:
	$(PYTHON) -m maypole check $(VU_CHECKS)/reduced_synth.toml --out $(CI_OUT)/reduced
	$(PYTHON) scripts/expected.py --update $(CI_OUT)/reduced $(VU_CHECKS)/expected/reduced_synth.txt

catalog-reduced: vu-reduced-synth
	$(MAKE) catalog-qualify CATALOG_CONFIGURATION=reduced CATALOG_JOBS=$(CI_JOBS)
	$(MAKE) catalog-score CATALOG_CONFIGURATION=reduced CATALOG_JOBS=$(CI_JOBS)

planted:
	$(PYTHON) scripts/plant_bugs.py run

CI_JOBS ?= 6

ci:
	bash scripts/ci_phases.sh catalog-lock-check unit vu-tb vu-reset-domains vu-formal lsu-tb vu-reduced-check \
	    catalog-reduced planted

# Checker on every full-size drop, outside CI
VU_FULL_CHECKS := reva_synth reva_cts reva_route reva_route_odb revb_synth
FULL_OUT       := build/full

.PHONY: vu-check-drops vu-check-kept vu-full-figures

vu-check-drops: vu-drops
	$(MAKE) vu-check-kept

# Same checks on the drops as they are kept, without rebuilding them
vu-check-kept:
	@mkdir -p $(FULL_OUT)
	@for check in $(VU_FULL_CHECKS); do \
	    echo "=== $$check"; \
	    $(PYTHON) -m maypole check $(VU_CHECKS)/$$check.toml --out $(FULL_OUT)/$$check --profile || exit 1; \
	    $(PYTHON) -m maypole timer-compare $(VU_CHECKS)/$$check.toml --out $(FULL_OUT)/$$check || exit 1; \
	done
	$(PYTHON) -m maypole confirm $(VU_CHECKS)/reva_synth.toml --out $(FULL_OUT)/reva_synth

vu-full-figures: vu-check-drops
	$(MAKE) catalog-qualify CATALOG_CONFIGURATION=full CATALOG_JOBS=8
	$(MAKE) catalog-score CATALOG_CONFIGURATION=full CATALOG_JOBS=8

# Release run: every full-size drop rebuilt from the committed sources, then every check and
# both catalog batches. A stopped run resumes where it was.
.PHONY: release
release:
	$(PYTHON) scripts/release.py
