# Vector unit testbench

VU_TB_DIR   := blocks/vector_unit/tb
VU_TB_BUILD ?= build/vu-tb
VU_TB_RTL   ?= blocks/vector_unit/rtl
VU_TB_SEEDS ?= 1 2 3
VU_TB_SCALE ?= 2
VU_TB_FLAGS ?=
VU_TB_PLUSARGS ?=
VU_TB_CELLS  = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Multiplier of the configuration register multicycles, as the SDC gives it
VU_TB_CONFIG_SDC    ?= blocks/vector_unit/sdc_r2/common.sdc
VU_TB_CONFIG_CYCLES ?= $(shell sed -n 's/^set config_cycles \([0-9][0-9]*\).*/\1/p' $(VU_TB_CONFIG_SDC))

# Compile the package first, since every module imports it
VU_TB_RTL_FILES = $(sort $(wildcard $(VU_TB_RTL)/*.sv))
VU_TB_SOURCES = $(filter %/vu_pkg.sv,$(VU_TB_RTL_FILES)) \
                $(filter-out %/vu_pkg.sv,$(VU_TB_RTL_FILES)) \
                $(sort $(wildcard blocks/vector_unit/model/*.sv)) \
                $(VU_TB_DIR)/vu_ref.sv $(VU_TB_DIR)/vu_config_check.sv $(VU_TB_DIR)/vu_tb.sv

# The testbench names the command FIFO's commit count and kept push only where the RTL under
# test has both. RTL with one of them alone is refused, since the setup-window steps would
# then leave a register out.
VU_TB_WRITE_REGS = $(sort $(shell grep -ohw -e wcommit_q -e push_kept_q /dev/null $(VU_TB_RTL_FILES) 2>/dev/null))
VU_TB_DEFINES    = $(if $(filter 2,$(words $(VU_TB_WRITE_REGS))),-DVU_TB_COMMIT_STAGE)

# The platform's own cell models run in Icarus. Their specify blocks give a
# "sorry: ifnone" notice per edge-sensitive path, which is filtered because
# every path delay is zero.
VU_TB_CELL_MODELS = $(VU_TB_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                    $(VU_TB_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
                    $(VU_TB_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v

.PHONY: vu-tb vu-tb-build

vu-tb-build: SHELL := /bin/bash
vu-tb-build:
	@test -n "$(FLOW_HOME)" || { echo "vu-tb: FLOW_HOME is not set"; exit 1; }
	@test -f $(VU_TB_RTL)/vu_pkg.sv || { echo "vu-tb: no RTL in $(VU_TB_RTL)"; exit 1; }
	@test -n "$(VU_TB_CONFIG_CYCLES)" || { echo "vu-tb: no config_cycles in $(VU_TB_CONFIG_SDC)"; exit 1; }
	@test $(words $(VU_TB_WRITE_REGS)) -ne 1 || \
	  { echo "vu-tb: $(VU_TB_RTL) has $(VU_TB_WRITE_REGS) but not $(filter-out $(VU_TB_WRITE_REGS),wcommit_q push_kept_q)"; exit 1; }
	@mkdir -p $(VU_TB_BUILD)
	@echo "vu-tb: compiling $(words $(VU_TB_SOURCES)) sources from $(VU_TB_RTL) $(VU_TB_DEFINES)"
	@set -o pipefail; iverilog -g2012 -Wall -Wno-timescale -Wno-implicit-dimensions \
	  -DVU_CONFIG_CYCLES=$(VU_TB_CONFIG_CYCLES) $(VU_TB_DEFINES) $(VU_TB_FLAGS) -s vu_tb -o $(VU_TB_BUILD)/vu_tb.vvp $(VU_TB_SOURCES) $(VU_TB_CELL_MODELS) 2>&1 \
	  | { grep -v -e 'sorry: ifnone with an edge-sensitive path' \
	              -e 'sorry: constant selects in always_\* processes' || true; }

# Run each seed; the log must end in a PASS line
vu-tb: SHELL := /bin/bash
vu-tb: vu-tb-build
	@set -o pipefail; for seed in $(VU_TB_SEEDS); do \
	  echo "vu-tb: seed $$seed"; \
	  log=$(VU_TB_BUILD)/vu_tb_seed$$seed.log; \
	  (cd $(VU_TB_BUILD) && vvp -n vu_tb.vvp +seed=$$seed +scale=$(VU_TB_SCALE) $(VU_TB_PLUSARGS)) | tee $$log \
	    | grep -e 'ERROR' -e 'PASS' -e 'FAIL' -e ' ---- ' -e 'STATUS' -e 'beats in' -e 'first cycle after reset:' \
	           -e 'multicycle' -e 'case [A-I]' -e 'crossing resets taken' -e 'between clock edges'; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^vu_tb: PASS$$' $$log || grep -q 'ERROR' $$log; then \
	    echo "vu-tb: seed $$seed failed, see $$log"; exit 1; \
	  fi; \
	done; echo "vu-tb: all seeds passed"
