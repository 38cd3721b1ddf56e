# Load-store unit flow and drops

LSU_DIR       := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LSU_BUILD     := $(abspath build/lsu)
LSU_ORFS      := $(LSU_BUILD)/orfs
LSU_DROPS     := $(LSU_BUILD)/drops
LSU_CORES     ?= 8
FLOW_HOME     ?= /opt/orfs/flow
VU_SCRIPTS    := $(abspath blocks/vector_unit/scripts)

LSU_RTL_NAMES := lsu_pkg.sv lsu_sync.sv lsu_reset_sync.sv lsu_async_fifo.sv lsu_handshake.sv \
                 lsu_refresh.sv lsu_core.sv lsu_mem.sv lsu.sv
LSU_SRAMS     := RM_IHPSG13_1P_64x64_c2_bm_bist
LSU_REDUCED   := ADDR_W 8 DATA_W 8 TAG_W 4 SQ_DEPTH 4 LQ_DEPTH 4 FIFO_DEPTH 4 REFRESH_W 4
LSU_FLOW_FILES := config.mk protect_clock_buffers.tcl release_clock_buffers.tcl keep_clock_cells.tcl \
                  macro_place.tcl make_tracks.tcl fastroute.tcl pdn.tcl

LSU_KIT_LIBS   = $(foreach m,$(LSU_SRAMS),$(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(m)_slow_1p08V_125C.lib)
LSU_ORFS_DIRS  = $(foreach d,logs objects reports results,$(LSU_ORFS)/$(d)/ihp-sg13g2/lsu/$(1))
LSU_RESULTS    = $(LSU_ORFS)/results/ihp-sg13g2/lsu/$(1)
LSU_ORFS_MAKE  = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(LSU_DIR)/flow/config.mk \
                 WORK_HOME=$(LSU_ORFS) FLOW_VARIANT=$(1) LSU_SRC=$(LSU_BUILD)/src/$(1) \
                 LSU_RTL_NAMES="$(LSU_RTL_NAMES)" LSU_SRAMS="$(LSU_SRAMS)" NUM_CORES=$(LSU_CORES)
LSU_NETLIST    = LSU_DB=$(1) LSU_OUT=$(2) openroad -no_init -no_splash -exit -threads 2 \
                 $(LSU_DIR)/scripts/write_netlist.tcl

.PHONY: lsu-drops lsu-reva lsu-reva-synth lsu-revb lsu-revc lsu-reduced-synth lsu-parent \
        lsu-stage-reva lsu-stage-revb lsu-stage-revc lsu-stage-reduced lsu-reva-netlists

lsu-drops: lsu-reva lsu-revb lsu-revc lsu-reduced-synth lsu-parent

# Stage the inputs of one variant by content: NAME, RTL folder
define lsu_stage
	python3 $(LSU_DIR)/scripts/sram_liberty.py --dest $(LSU_BUILD)/lib $(LSU_KIT_LIBS)
	python3 $(VU_SCRIPTS)/stage_inputs.py --dest $(LSU_BUILD)/src/$(1) \
	    --stamp $(LSU_BUILD)/stamps/$(1).sha256 \
	    $(foreach d,$(call LSU_ORFS_DIRS,$(1)),--clean $(d)) --clean $(LSU_DROPS)/$(1) \
	    --flatten-sdc $(LSU_DIR)/sdc/func.sdc func.sdc \
	    $(addprefix $(LSU_DIR)/flow/,$(LSU_FLOW_FILES)) \
	    $(addprefix $(LSU_BUILD)/lib/,$(notdir $(LSU_KIT_LIBS))) \
	    $(addprefix $(2)/,$(LSU_RTL_NAMES))
endef

lsu-stage-reva:
	$(call lsu_stage,revA,$(LSU_DIR)/rtl)

lsu-stage-reduced:
	$(call lsu_stage,reduced,$(LSU_DIR)/rtl)

lsu-stage-revb:
	python3 $(LSU_DIR)/revb/derive_revb.py $(LSU_DIR)/rtl $(LSU_BUILD)/revb-rtl
	$(call lsu_stage,revB,$(LSU_BUILD)/revb-rtl)

lsu-stage-revc:
	python3 $(LSU_DIR)/revb/derive_revb.py $(LSU_DIR)/rtl $(LSU_BUILD)/revb-rtl
	python3 $(LSU_DIR)/revc/derive_revc.py $(LSU_BUILD)/revb-rtl $(LSU_BUILD)/revc-rtl
	$(call lsu_stage,revC,$(LSU_BUILD)/revc-rtl)

# Revision A through routing, full size, every stage's database kept
lsu-reva: lsu-stage-reva
	$(call LSU_ORFS_MAKE,revA) $(LSU_ORFS)/logs/ihp-sg13g2/lsu/revA/6_report.log
	$(MAKE) -f $(LSU_DIR)/lsu.mk lsu-reva-netlists

lsu-reva-synth: lsu-stage-reva
	$(call LSU_ORFS_MAKE,revA) synth
	$(MAKE) -f $(LSU_DIR)/lsu.mk $(LSU_DROPS)/revA/1_synth.v

# Netlists of revision A, written from the kept databases
lsu-reva-netlists: $(LSU_DROPS)/revA/1_synth.v $(LSU_DROPS)/revA/4_cts.v $(LSU_DROPS)/revA/6_final.v

$(LSU_DROPS)/revA/%.v: $(call LSU_RESULTS,revA)/%.odb
	mkdir -p $(dir $@)
	$(call LSU_NETLIST,$<,$@)

# Revision B, renamed registers and one logic change, synthesis only
lsu-revb: lsu-stage-revb
	$(call LSU_ORFS_MAKE,revB) NUM_CORES=2 synth
	mkdir -p $(LSU_DROPS)/revB
	$(call LSU_NETLIST,$(call LSU_RESULTS,revB)/1_synth.odb,$(LSU_DROPS)/revB/1_synth.v)

# Revision C, revision B with the memory reset shutting the request port at once, synthesis
# only, with revision B's flow settings and constraints
lsu-revc: lsu-stage-revc
	$(call LSU_ORFS_MAKE,revC) NUM_CORES=2 synth
	mkdir -p $(LSU_DROPS)/revC
	$(call LSU_NETLIST,$(call LSU_RESULTS,revC)/1_synth.odb,$(LSU_DROPS)/revC/1_synth.v)

# Reduced configuration, synthesis only
lsu-reduced-synth: lsu-stage-reduced
	$(call LSU_ORFS_MAKE,reduced) VERILOG_TOP_PARAMS="$(LSU_REDUCED)" NUM_CORES=2 synth
	mkdir -p $(LSU_DROPS)/reduced
	$(call LSU_NETLIST,$(call LSU_RESULTS,reduced)/1_synth.odb,$(LSU_DROPS)/reduced/1_synth.v)

# Parent wrapper with the block as a black box
lsu-parent:
	mkdir -p $(LSU_DROPS)/parent
	cd $(LSU_DROPS)/parent && LSU_DIR=$(LSU_DIR) FLOW_HOME=$(FLOW_HOME) \
	    LSU_RTL_NAMES="$(LSU_RTL_NAMES)" LSU_SRAMS="$(LSU_SRAMS)" \
	    yosys -q -l synth.log -c $(LSU_DIR)/parent/synth_parent.tcl

# Timer baseline of every drop and mode, or of the drops in LSU_BASELINE_ONLY
LSU_BASELINE_ONLY ?=

.PHONY: lsu-baseline
lsu-baseline:
	FLOW_HOME=$(FLOW_HOME) LSU_SRAMS="$(LSU_SRAMS)" python3 $(LSU_DIR)/scripts/baseline.py \
	    --drops $(LSU_DROPS) --out $(LSU_BUILD)/baseline --jobs 2 \
	    $(if $(LSU_BASELINE_ONLY),--only $(LSU_BASELINE_ONLY))

# Figures of the revision A run: cells and slack per stage, placement picture
LSU_STAGES = 1_synth:1_synth.sdc:0 2_floorplan:2_floorplan.sdc:0 3_place:3_place.sdc:0 \
             4_cts:4_cts.sdc:1 5_route:5_route.sdc:1 6_final:6_1_fill.sdc:1

.PHONY: lsu-record
lsu-record:
	mkdir -p $(LSU_BUILD)/record
	cd $(LSU_BUILD)/record && rm -f stages.txt && for entry in $(LSU_STAGES); do \
	    stage=$${entry%%:*}; rest=$${entry#*:}; sdc=$${rest%%:*}; tree=$${rest#*:}; \
	    LSU_DB=$(call LSU_RESULTS,revA)/$$stage.odb openroad -no_init -no_splash -exit -threads 2 \
	        $(LSU_DIR)/scripts/stage_cells.tcl > cells_$$stage.txt || exit 1; \
	    grep '^stage_cells' cells_$$stage.txt >> stages.txt || exit 1; \
	    spef=$(call LSU_RESULTS,revA)/$$stage.spef; test -f $$spef || spef=; \
	    LSU_SRAMS="$(LSU_SRAMS)" LSU_DB=$(call LSU_RESULTS,revA)/$$stage.odb \
	        LSU_SDC=$(call LSU_RESULTS,revA)/$$sdc LSU_PROPAGATED=$$tree LSU_SPEF=$$spef \
	        FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit -threads 2 \
	        $(LSU_DIR)/scripts/stage_timing.tcl > timing_$$stage.txt || exit 1; \
	    grep '^stage_timing' timing_$$stage.txt >> stages.txt || exit 1; \
	done
	LSU_DB=$(call LSU_RESULTS,revA)/6_final.odb LSU_PPM=$(LSU_BUILD)/record/placement.ppm \
	    openroad -no_init -no_splash -exit -threads 2 $(LSU_DIR)/scripts/placement_picture.tcl
	convert $(LSU_BUILD)/record/placement.ppm -strip $(LSU_BUILD)/record/placement.png
	cat $(LSU_BUILD)/record/stages.txt

# Freeze the block: hash every RTL, constraint, wrapper and flow file, and the
# scripts that derive revisions B and C
LSU_FROZEN ?= $(LSU_BUILD)/FROZEN

.PHONY: lsu-freeze
lsu-freeze:
	mkdir -p $(dir $(LSU_FROZEN))
	{ echo "frozen $$(date -u '+%Y-%m-%d %H:%M:%S UTC')"; \
	  cd $(LSU_DIR) && sha256sum $(addprefix rtl/,$(LSU_RTL_NAMES)) sdc/*.sdc sdc/reva_edit/*.sdc \
	      parent/* flow/* revb/* revc/*; } > $(LSU_FROZEN)
	cat $(LSU_FROZEN)
