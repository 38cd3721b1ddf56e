# Defect catalog

PYTHON                ?= python3
CATALOG_CONFIGURATION ?= full
CATALOG_JOBS          ?= 3

.PHONY: catalog-qualify catalog-score catalog-lock-check

catalog-qualify:
	$(PYTHON) scripts/catalog_qualify.py --configuration $(CATALOG_CONFIGURATION) --jobs $(CATALOG_JOBS)

catalog-score:
	$(PYTHON) scripts/catalog_score.py --configuration $(CATALOG_CONFIGURATION) --jobs $(CATALOG_JOBS)

catalog-lock-check:
	$(PYTHON) scripts/catalog_lock.py --check
