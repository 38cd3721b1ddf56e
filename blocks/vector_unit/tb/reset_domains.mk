# Vector unit reset-domain check

VU_RESET_DOMAINS_RTL     ?= blocks/vector_unit/rtl
VU_RESET_DOMAINS_BUILD   ?= build/vu-reset-domains
VU_RESET_DOMAINS_LIBERTY ?= $(VU_LIBERTY)
PYTHON                   ?= python3

# The package goes first, since every module imports it
VU_RESET_DOMAINS_SOURCES = $(sort $(wildcard $(VU_RESET_DOMAINS_RTL)/*.sv))
VU_RESET_DOMAINS_FILES   = $(filter %/vu_pkg.sv,$(VU_RESET_DOMAINS_SOURCES)) \
                           $(filter-out %/vu_pkg.sv,$(VU_RESET_DOMAINS_SOURCES))

# Parameter sets: the full size is the package default
VU_RESET_DOMAINS_PARAMS_full    =
VU_RESET_DOMAINS_PARAMS_reduced = LANES 2 DATA_W 8

.PHONY: vu-reset-domains vu-reset-domains-full vu-reset-domains-reduced

vu-reset-domains: vu-reset-domains-full vu-reset-domains-reduced

vu-reset-domains-full vu-reset-domains-reduced: vu-reset-domains-%:
	@test -f $(VU_RESET_DOMAINS_RTL)/vu_pkg.sv -a -f $(VU_RESET_DOMAINS_RTL)/vector_unit.sv || \
	  { echo "vu-reset-domains: no vector unit RTL in $(VU_RESET_DOMAINS_RTL)"; exit 1; }
	@test -n "$(strip $(VU_RESET_DOMAINS_LIBERTY))" || \
	  { echo "vu-reset-domains: no Liberty files, VU_LIBERTY is not set"; exit 1; }
	@mkdir -p $(VU_RESET_DOMAINS_BUILD)
	@rm -f $(VU_RESET_DOMAINS_BUILD)/$*.json
	@echo "vu-reset-domains: $*, $(words $(VU_RESET_DOMAINS_FILES)) files from $(VU_RESET_DOMAINS_RTL)"
	@VU_PARAMS="$(VU_RESET_DOMAINS_PARAMS_$*)" VU_RTL_FILES="$(VU_RESET_DOMAINS_FILES)" \
	  VU_LIBERTY="$(VU_RESET_DOMAINS_LIBERTY)" VU_JSON=$(VU_RESET_DOMAINS_BUILD)/$*.json \
	  yosys -q -l $(VU_RESET_DOMAINS_BUILD)/$*.log -c blocks/vector_unit/tb/reset_domains.tcl >/dev/null
	@$(PYTHON) blocks/vector_unit/tb/reset_domains.py $(VU_RESET_DOMAINS_BUILD)/$*.json
