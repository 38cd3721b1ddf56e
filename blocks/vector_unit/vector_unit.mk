# Vector unit flow and drops

VU_DIR       := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
VU_BUILD     := $(abspath build/vu)
VU_ORFS      := $(VU_BUILD)/orfs
VU_DROPS     := $(VU_BUILD)/drops
VU_CORES     ?= 12
FLOW_HOME    ?= /opt/orfs/flow

VU_RTL_NAMES := vu_pkg.sv vu_sync.sv vu_reset_sync.sv vu_async_fifo.sv vu_handshake.sv \
                vu_lane.sv vu_rbus.sv vu_core.sv vector_unit.sv
VU_ORFS_DIRS  = $(foreach d,logs objects reports results,$(VU_ORFS)/$(d)/asap7/vector_unit/$(1))
VU_RESULTS    = $(VU_ORFS)/results/asap7/vector_unit/$(1)
VU_ORFS_MAKE  = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(VU_DIR)/flow/config.mk \
                WORK_HOME=$(VU_ORFS) FLOW_VARIANT=$(1) VU_SRC=$(VU_BUILD)/src/$(1) \
                NUM_CORES=$(VU_CORES)

.PHONY: vu-drops vu-reva vu-reva-synth vu-revb vu-reduced-synth vu-parent vu-stage-reva \
        vu-stage-revb vu-stage-reduced

vu-drops: vu-reva vu-revb vu-reduced-synth vu-parent

# Stage the inputs of one variant: NAME, RTL folder
define vu_stage
	python3 $(VU_DIR)/scripts/stage_inputs.py --dest $(VU_BUILD)/src/$(1) \
	    --stamp $(VU_BUILD)/stamps/$(1).sha256 \
	    $(foreach d,$(call VU_ORFS_DIRS,$(1)),--clean $(d)) --clean $(VU_DROPS)/$(1) \
	    --flatten-sdc $(VU_DIR)/sdc/func.sdc func.sdc \
	    $(VU_DIR)/flow/config.mk $(VU_DIR)/flow/keep_clock_cells.tcl \
	    $(addprefix $(2)/,$(VU_RTL_NAMES))
endef

vu-stage-reva:
	$(call vu_stage,revA,$(VU_DIR)/rtl)

vu-stage-reduced:
	$(call vu_stage,reduced,$(VU_DIR)/rtl)

vu-stage-revb:
	python3 $(VU_DIR)/revb/derive_revb.py $(VU_DIR)/rtl $(VU_BUILD)/revb-rtl
	$(call vu_stage,revB,$(VU_BUILD)/revb-rtl)

# Revision A through routing, full size
vu-reva: vu-stage-reva
	$(call VU_ORFS_MAKE,revA) $(VU_ORFS)/logs/asap7/vector_unit/revA/6_report.log
	$(MAKE) -f $(VU_DIR)/vector_unit.mk vu-reva-netlists

vu-reva-synth: vu-stage-reva
	$(call VU_ORFS_MAKE,revA) synth
	$(MAKE) -f $(VU_DIR)/vector_unit.mk $(VU_DROPS)/revA/1_synth.v

# Netlists of revision A, written from the kept databases
.PHONY: vu-reva-netlists
vu-reva-netlists: $(VU_DROPS)/revA/1_synth.v $(VU_DROPS)/revA/4_cts.v $(VU_DROPS)/revA/6_final.v

$(VU_DROPS)/revA/1_synth.v: $(call VU_RESULTS,revA)/1_2_yosys.v
	mkdir -p $(dir $@)
	cp $< $@

$(VU_DROPS)/revA/%.v: $(call VU_RESULTS,revA)/%.odb
	mkdir -p $(dir $@)
	VU_DB=$< VU_OUT=$@ openroad -no_init -no_splash -exit -threads 2 \
	    $(VU_DIR)/scripts/write_netlist.tcl

# Revision B, renamed registers, synthesis only
vu-revb: vu-stage-revb
	$(call VU_ORFS_MAKE,revB) NUM_CORES=2 synth
	mkdir -p $(VU_DROPS)/revB
	cp $(call VU_RESULTS,revB)/1_2_yosys.v $(VU_DROPS)/revB/1_synth.v

# Reduced configuration, synthesis only
vu-reduced-synth: vu-stage-reduced
	$(call VU_ORFS_MAKE,reduced) VERILOG_TOP_PARAMS="LANES 2 DATA_W 8" NUM_CORES=2 synth
	mkdir -p $(VU_DROPS)/reduced
	cp $(call VU_RESULTS,reduced)/1_2_yosys.v $(VU_DROPS)/reduced/1_synth.v

# Parent wrapper with the block as a black box
vu-parent:
	mkdir -p $(VU_DROPS)/parent
	cd $(VU_DROPS)/parent && VU_DIR=$(VU_DIR) FLOW_HOME=$(FLOW_HOME) \
	    yosys -q -l synth.log -c $(VU_DIR)/parent/synth_parent.tcl

# Timer baseline of every drop and mode
.PHONY: vu-baseline
vu-baseline:
	FLOW_HOME=$(FLOW_HOME) python3 $(VU_DIR)/scripts/baseline.py --drops $(VU_DROPS) \
	    --out $(VU_BUILD)/baseline --jobs 2

# Figures of the revision A run: cells and slack per stage, placement picture
VU_LIBERTY = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/, \
               asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
               asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
               asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz fakeram7_256x32.lib)
VU_STAGES  = 1_synth:1_synth.sdc:0 2_floorplan:2_floorplan.sdc:0 3_place:3_place.sdc:0 \
             4_cts:4_cts.sdc:1 5_route:5_route.sdc:1 6_final:6_1_fill.sdc:1

.PHONY: vu-record
vu-record:
	mkdir -p $(VU_BUILD)/record
	cd $(VU_BUILD)/record && rm -f stages.txt && for entry in $(VU_STAGES); do \
	    stage=$${entry%%:*}; rest=$${entry#*:}; sdc=$${rest%%:*}; tree=$${rest#*:}; \
	    VU_DB=$(call VU_RESULTS,revA)/$$stage.odb openroad -no_init -no_splash -exit -threads 2 \
	        $(VU_DIR)/scripts/stage_cells.tcl | grep '^stage_cells' >> stages.txt; \
	    spef=$(call VU_RESULTS,revA)/$$stage.spef; test -f $$spef || spef=; \
	    VU_LIBERTY="$(VU_LIBERTY)" VU_DB=$(call VU_RESULTS,revA)/$$stage.odb \
	        VU_SDC=$(call VU_RESULTS,revA)/$$sdc VU_PROPAGATED=$$tree VU_SPEF=$$spef \
	        FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit -threads 2 \
	        $(VU_DIR)/scripts/stage_timing.tcl > timing_$$stage.txt; \
	    grep '^stage_timing' timing_$$stage.txt >> stages.txt; \
	done
	VU_DB=$(call VU_RESULTS,revA)/6_final.odb VU_PPM=$(VU_BUILD)/record/placement.ppm \
	    openroad -no_init -no_splash -exit -threads 2 $(VU_DIR)/scripts/placement_picture.tcl
	convert $(VU_BUILD)/record/placement.ppm $(VU_BUILD)/record/placement.png
	cat $(VU_BUILD)/record/stages.txt
