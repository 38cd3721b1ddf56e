# LSU testbench, lint and cell count

LSU_RTL_DIR   ?= blocks/lsu/rtl
LSU_TB_DIR    := blocks/lsu/tb
LSU_TB_BUILD  ?= build/lsu/tb
LSU_TB_SEEDS  ?= 1 2 3 4
LSU_TB_SIZE   ?= reduced
LSU_TB_COUNT  ?= 20000
LSU_TB_FLAGS  ?=
LSU_TB_REVS   ?= A B C

# RTL in read order: the package first, the top last
LSU_TB_RTL_NAMES = lsu_pkg.sv lsu_sync.sv lsu_reset_sync.sv lsu_async_fifo.sv lsu_handshake.sv \
                   lsu_refresh.sv lsu_core.sv lsu_mem.sv lsu.sv
LSU_RTL_FILES    = $(addprefix $(LSU_RTL_DIR)/,$(LSU_TB_RTL_NAMES))
LSU_SIM_MODELS   = $(LSU_TB_DIR)/lsu_cells.sv $(LSU_TB_DIR)/lsu_sram.sv
LSU_TB_BENCH     = $(LSU_SIM_MODELS) $(LSU_TB_DIR)/lsu_ref.sv $(LSU_TB_DIR)/lsu_tb.sv

# Revisions: A is LSU_RTL_DIR, B and C are derived from it into the build folder unless
# LSU_TB_RTL_B or LSU_TB_RTL_C names another copy
LSU_TB_RTL_A   = $(LSU_RTL_DIR)
LSU_TB_RTL_B  ?= $(LSU_TB_BUILD)/rtl-revB
LSU_TB_RTL_C  ?= $(LSU_TB_BUILD)/rtl-revC
lsu_tb_defines = $(if $(filter B,$(1)),-DLSU_REV_B)$(if $(filter C,$(1)),-DLSU_REV_C)

# Listed fault of each revision (an extended regular expression): its seeds must fail with
# this error and no other. Revisions A and B take requests during a memory reset. Revision C
# shuts its request port at once, which changes the core's register inputs between clock
# edges, and runs with +rdc_observe so that its other checks still count.
LSU_TB_FAULT_A    = request taken while rst_mem_n is asserted
LSU_TB_FAULT_B    = $(LSU_TB_FAULT_A)
LSU_TB_FAULT_C    = (req_ready|take|grant) changed [0-9.]+ ns before a clk_core edge with the core domain out of reset
LSU_TB_PLUSARGS_C = +rdc_observe

# Parameter sets, as in lsu_pkg
LSU_PARAMS_full    = ADDR_W 32 DATA_W 64 TAG_W 8 SQ_DEPTH 32 LQ_DEPTH 16 FIFO_DEPTH 16 REFRESH_W 8
LSU_PARAMS_reduced = ADDR_W 8 DATA_W 8 TAG_W 4 SQ_DEPTH 4 LQ_DEPTH 4 FIFO_DEPTH 4 REFRESH_W 4
lsu_params_G = $(shell echo $(LSU_PARAMS_$(1)) | awk '{for (i = 1; i < NF; i += 2) printf " $(2)%s=%s", $$i, $$(i+1)}')

.PHONY: lsu-tb lsu-tb-full lsu-tb-planted lsu-lint lsu-cell-count lsu-reset-domains

lsu-lint:
	@echo "lsu-lint: full"
	@verilator --lint-only -Wall -Wno-DECLFILENAME --top-module lsu \
	  $(call lsu_params_G,full,-G) $(LSU_RTL_FILES) $(LSU_SIM_MODELS)
	@echo "lsu-lint: reduced"
	@verilator --lint-only -Wall -Wno-DECLFILENAME --top-module lsu \
	  $(call lsu_params_G,reduced,-G) $(LSU_RTL_FILES) $(LSU_SIM_MODELS)
	@echo "lsu-lint: clean"

# Derive, compile and run one revision. Each log must end in a PASS line, or, where the
# revision has a listed fault, in a FAIL line whose errors are all that fault. The testbench
# names the request FIFO's push_q and push_kept_q and the answer handshake's pend_q and
# src_up_q only where the RTL under test has them, so LSU_FIFO_PUSH_KEPT and LSU_HS_PEND are
# defined from that RTL.
define lsu_tb_revision
	@mkdir -p $(LSU_TB_BUILD)
	@if [ $(1) != A ]; then set -o pipefail; \
	  python3 blocks/lsu/revb/derive_revb.py $(LSU_RTL_DIR) $(LSU_TB_BUILD)/rtl-revB | tail -n 1; fi
	@if [ $(1) = C ]; then set -o pipefail; \
	  python3 blocks/lsu/revc/derive_revc.py $(LSU_TB_BUILD)/rtl-revB $(LSU_TB_BUILD)/rtl-revC | tail -n 1; fi
	@set -o pipefail; registers=$$(lsu_rtl=$(LSU_TB_RTL_$(1)); \
	  grep -qw push_kept_q $$lsu_rtl/lsu_async_fifo.sv && echo -DLSU_FIFO_PUSH_KEPT; \
	  grep -qw pend_q $$lsu_rtl/lsu_handshake.sv && echo -DLSU_HS_PEND); \
	  echo "lsu-tb: compiling revision $(1), $(LSU_TB_SIZE) configuration" $$registers; \
	  iverilog -g2012 -Wall -Wno-timescale -Wno-implicit-dimensions \
	  -Wno-sensitivity-entire-array -P lsu_tb.FULL=$(if $(filter full,$(LSU_TB_SIZE)),1,0) \
	  $(call lsu_tb_defines,$(1)) $$registers $(LSU_TB_FLAGS) -s lsu_tb -o $(LSU_TB_BUILD)/lsu_tb_$(LSU_TB_SIZE)_rev$(1).vvp \
	  $(addprefix $(LSU_TB_RTL_$(1))/,$(LSU_TB_RTL_NAMES)) $(LSU_TB_BENCH) 2>&1 \
	  | { grep -v -e 'sorry: constant selects in always_\* processes' || true; }
	@set -o pipefail; fault="$(LSU_TB_FAULT_$(1))"; for seed in $(LSU_TB_SEEDS); do \
	  echo "lsu-tb: revision $(1), $(LSU_TB_SIZE) seed $$seed"; \
	  log=$(LSU_TB_BUILD)/lsu_tb_$(LSU_TB_SIZE)_rev$(1)_seed$$seed.log; \
	  timeout 600 vvp -n $(LSU_TB_BUILD)/lsu_tb_$(LSU_TB_SIZE)_rev$(1).vvp +seed=$$seed +count=$(LSU_TB_COUNT) $(LSU_TB_PLUSARGS_$(1)) > $$log; \
	  status=$$?; \
	  grep -e ' ---- ' -e '^lsu_tb: ' $$log | head -40; \
	  errors=$$(grep -c 'ERROR' $$log); \
	  listed=0; if [ -n "$$fault" ]; then listed=$$(grep -cE "lsu_tb: ERROR $$fault" $$log); fi; \
	  if [ -z "$$fault" ]; then \
	    if [ $$status -ne 0 ] || ! grep -q '^lsu_tb: PASS' $$log || [ $$errors -ne 0 ]; then \
	      grep 'ERROR' $$log | head -10; \
	      echo "lsu-tb: revision $(1) seed $$seed failed, see $$log"; exit 1; \
	    fi; \
	  elif [ $$status -ne 0 ] || ! grep -q '^lsu_tb: FAIL' $$log || [ $$listed -eq 0 ] || [ $$errors -ne $$listed ]; then \
	    grep 'ERROR' $$log | grep -vE "$$fault" | head -10; \
	    echo "lsu-tb: revision $(1) seed $$seed did not fail with its listed fault alone" \
	         "($$listed of $$errors errors are '$$fault'), see $$log"; exit 1; \
	  else \
	    grep -m 3 -E "lsu_tb: ERROR $$fault" $$log; \
	    echo "lsu-tb: revision $(1) seed $$seed failed as listed: $$listed times '$$fault', no other error"; \
	  fi; \
	done; echo "lsu-tb: revision $(1), all $(LSU_TB_SIZE) seeds as expected"

endef

# Every revision in LSU_TB_REVS, in turn
lsu-tb: SHELL := /bin/bash
lsu-tb:
	$(foreach revision,$(LSU_TB_REVS),$(call lsu_tb_revision,$(revision)))

lsu-tb-full:
	$(MAKE) lsu-tb LSU_TB_SIZE=full LSU_TB_SEEDS="1 2"

# Each planted fault in a scratch copy of the RTL must fail the testbench
lsu-tb-planted:
	@mkdir -p $(LSU_TB_BUILD)
	$(PYTHON) $(LSU_TB_DIR)/planted.py $(LSU_TB_BUILD)

# Quick synthesis with the SRAM as a black box, outside the flow
lsu-cell-count: lsu-cell-count-full lsu-cell-count-reduced

lsu-cell-count-%:
	@mkdir -p $(LSU_TB_BUILD)
	@echo "lsu-cell-count: $*"
	@LSU_PARAMS="$(LSU_PARAMS_$*)" LSU_RTL="$(LSU_RTL_FILES)" \
	  yosys -q -l $(LSU_TB_BUILD)/cell_count_$*.log -c $(LSU_TB_DIR)/cell_count.tcl >/dev/null
	@grep -E '[0-9]+ +cells$$|Number of cells|Chip area' $(LSU_TB_BUILD)/cell_count_$*.log | tail -2

# Reset-domain check of the elaborated RTL at both sizes
lsu-reset-domains: lsu-reset-domains-full lsu-reset-domains-reduced

lsu-reset-domains-%:
	@mkdir -p $(LSU_TB_BUILD)
	@echo "lsu-reset-domains: $*"
	@LSU_PARAMS="$(LSU_PARAMS_$*)" LSU_RTL="$(LSU_RTL_FILES)" LSU_JSON=$(LSU_TB_BUILD)/reset_domains_$*.json \
	  yosys -q -l $(LSU_TB_BUILD)/reset_domains_$*.log -c $(LSU_TB_DIR)/reset_domains.tcl >/dev/null
	@$(PYTHON) $(LSU_TB_DIR)/reset_domains.py $(LSU_TB_BUILD)/reset_domains_$*.json
