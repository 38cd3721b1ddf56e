# Unit and reference tests

TESTS_BUILD := build/tests

.PHONY: unit

unit:
	@test -n "$(FLOW_HOME)" || { echo "unit: FLOW_HOME is not set"; exit 1; }
	@test -n "$(PDK_ROOT)" || { echo "unit: PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(TESTS_BUILD)
	python3 -m pytest -q tests/unit
