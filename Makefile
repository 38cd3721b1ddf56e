# maypole

.DEFAULT_GOAL := help
PYTHON ?= python3

include blocks/vector_unit/vector_unit.mk
include blocks/vector_unit/tb/tb.mk
include tests/tests.mk
include tests/cases/catalog/catalog.mk

.PHONY: help ci

help:
	@echo "make unit              unit tests"
	@echo "make ci                what CI runs"
	@echo "make vu-drops          full-size vector unit drops (hours, outside CI)"
