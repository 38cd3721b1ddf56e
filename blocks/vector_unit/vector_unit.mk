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

vu-drops: vu-reva vu-revb vu-reduced-synth vu-parent vu-revc vu-parent-revc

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

# Revision A through routing, full size. Hold repair stops with ODB-1200 on this netlist, an
# OpenROAD fault in InsertBufferBeforeLoads that is still open upstream, so a hold margin below
# the worst hold slack turns hold repair off. Setup repair still runs.
VU_REVA_SETTINGS := HOLD_SLACK_MARGIN=-1000

vu-reva: vu-stage-reva
	$(call VU_ORFS_MAKE,revA) $(VU_REVA_SETTINGS) $(VU_ORFS)/logs/asap7/vector_unit/revA/6_report.log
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

# Revision C, renamed hierarchy, kept from synthesis to routing
VU_REVC_CORES ?= 7
VU_REVC_NAMES := vu_pkg.sv vec_sync.sv vec_reset_sync.sv vec_async_fifo.sv vec_handshake.sv \
                 vec_lane.sv vec_regs.sv vec_ctrl.sv vec_clocking.sv vec_lane_array.sv \
                 vec_bus_side.sv vec_crossing.sv vector_unit.sv
VU_REVC_MAKE   = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(VU_DIR)/revc/config_revc.mk \
                 WORK_HOME=$(VU_ORFS) FLOW_VARIANT=revC VU_SRC=$(VU_BUILD)/src/revC \
                 NUM_CORES=$(VU_REVC_CORES)

.PHONY: vu-revc vu-revc-synth vu-revc-netlists vu-derive-revc vu-stage-revc vu-tb-revc \
        vu-parent-revc vu-baseline-revc

vu-derive-revc:
	python3 $(VU_DIR)/revc/derive_revc.py $(VU_DIR)/rtl $(VU_BUILD)/revc-rtl \
	    --tb $(VU_DIR)/tb --tb-out $(VU_BUILD)/revc-tb

vu-stage-revc: vu-derive-revc
	python3 $(VU_DIR)/scripts/stage_inputs.py --dest $(VU_BUILD)/src/revC \
	    --stamp $(VU_BUILD)/stamps/revC.sha256 \
	    $(foreach d,$(call VU_ORFS_DIRS,revC),--clean $(d)) --clean $(VU_DROPS)/revC \
	    --flatten-sdc $(VU_DIR)/sdc_revc/func.sdc func.sdc \
	    $(VU_DIR)/flow/config.mk $(VU_DIR)/revc/config_revc.mk $(VU_DIR)/revc/keep_clock_cells.tcl \
	    $(addprefix $(VU_BUILD)/revc-rtl/,$(VU_REVC_NAMES))

vu-revc: vu-stage-revc
	$(VU_REVC_MAKE) $(VU_ORFS)/logs/asap7/vector_unit/revC/6_report.log
	$(MAKE) -f $(VU_DIR)/vector_unit.mk vu-revc-netlists

vu-revc-synth: vu-stage-revc
	$(VU_REVC_MAKE) synth
	$(MAKE) -f $(VU_DIR)/vector_unit.mk $(VU_DROPS)/revC/1_synth.v

# Netlists of revision C. The synthesized one keeps its hierarchy. The post-CTS and
# routed ones are written flat, each instance under its hierarchical name as an
# escaped identifier (\u_lanes/g_lane[0].u_icg), because the hierarchical netlists
# that OpenROAD writes from those databases leave the lane clock trees undriven.
vu-revc-netlists: $(VU_DROPS)/revC/1_synth.v $(VU_DROPS)/revC/4_cts.v $(VU_DROPS)/revC/6_final.v

$(VU_DROPS)/revC/1_synth.v: $(call VU_RESULTS,revC)/1_2_yosys.v
	mkdir -p $(dir $@)
	cp $< $@

# Write a flat netlist again only when its database or the script changes content, so
# that a database with a new date alone costs a hash
VU_REVC_FLAT = $(VU_DIR)/revc/write_flat_netlist.tcl

$(VU_DROPS)/revC/4_cts.v $(VU_DROPS)/revC/6_final.v: $(VU_DROPS)/revC/%.v: \
        $(call VU_RESULTS,revC)/%.odb $(VU_REVC_FLAT)
	mkdir -p $(dir $@)
	key=$$(cat $^ | sha256sum | cut -d' ' -f1); \
	if [ -f $@ ] && [ "$$(cat $@.sha256 2>/dev/null)" = "$$key" ]; then \
	    echo "vu-revc-netlists: $@ unchanged"; touch $@; \
	else \
	    rm -f $@ $@.sha256 && \
	    VU_DB=$< VU_OUT=$@.tmp openroad -no_init -no_splash -exit -threads 2 $(VU_REVC_FLAT) && \
	    test -s $@.tmp && mv $@.tmp $@ && echo $$key > $@.sha256; \
	fi

# Hierarchical netlist of a later stage, for inspection only
$(VU_BUILD)/revc-stages/%.v: $(call VU_RESULTS,revC)/%.odb
	mkdir -p $(dir $@)
	VU_DB=$< VU_OUT=$@ VU_HIER=1 openroad -no_init -no_splash -exit -threads 2 \
	    $(VU_DIR)/scripts/write_netlist.tcl

# Smallest case of the hierarchical writer's fault: CTS on a clock gate that clocks an
# SRAM and registers inside one module. The hierarchical netlist must show the fault and
# the flat one written from the same database must not.
VU_HIER_CASE = $(VU_BUILD)/revc-hier-case

.PHONY: vu-revc-hier-case
vu-revc-hier-case:
	rm -rf $(VU_HIER_CASE)
	CASE_OUT=$(VU_HIER_CASE) CASE_LIBERTY="$(VU_LIBERTY)" FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -no_splash -exit -threads 2 $(VU_DIR)/revc/hier_case.tcl
	VU_DB=$(VU_HIER_CASE)/case.odb VU_OUT=$(VU_HIER_CASE)/flat.v \
	    openroad -no_init -no_splash -exit -threads 2 $(VU_REVC_FLAT)
	CHECK_LIBERTY="$(VU_LIBERTY)" CHECK_NETLIST=$(VU_HIER_CASE)/hier.v CHECK_TOP=top \
	    CHECK_SDC=$(VU_HIER_CASE)/case.sdc CHECK_EXPECT=fault \
	    sta -no_init -no_splash -exit $(VU_DIR)/revc/hier_case_check.tcl
	CHECK_LIBERTY="$(VU_LIBERTY)" CHECK_NETLIST=$(VU_HIER_CASE)/flat.v CHECK_TOP=top \
	    CHECK_SDC=$(VU_HIER_CASE)/case.sdc CHECK_EXPECT=clean \
	    sta -no_init -no_splash -exit $(VU_DIR)/revc/hier_case_check.tcl

# Testbench on the revision C RTL, reduced size
vu-tb-revc: vu-derive-revc
	$(MAKE) vu-tb VU_TB_RTL=$(VU_BUILD)/revc-rtl VU_TB_DIR=$(VU_BUILD)/revc-tb \
	    VU_TB_BUILD=build/vu-tb-revc

# Revision C wrapper, one level deeper, with the block as a black box
vu-parent-revc: vu-derive-revc
	mkdir -p $(VU_DROPS)/parent_revC
	cd $(VU_DROPS)/parent_revC && VU_DIR=$(VU_DIR) VU_RTL=$(VU_BUILD)/revc-rtl \
	    FLOW_HOME=$(FLOW_HOME) yosys -q -l synth.log -c $(VU_DIR)/parent_revc/synth_parent.tcl

# Timer baseline of revision A with SDC revision 2
VU_BASELINE_R2_OUT ?= $(VU_BUILD)/baseline

.PHONY: vu-baseline-r2
vu-baseline-r2:
	FLOW_HOME=$(FLOW_HOME) python3 $(VU_DIR)/scripts/baseline.py --drops $(VU_DROPS) \
	    --out $(VU_BASELINE_R2_OUT) --jobs 2 --only revA-synth-r2 revA-cts-r2 revA-route-r2 \
	    parent-revA-r2 parent-revA-cts-r2 parent-revA-route-r2

# Timed paths under each exception of SDC revision 2, on the synthesized netlist
VU_PATHS_OUT ?= $(VU_BUILD)/exception-paths

.PHONY: vu-exception-paths-r2
vu-exception-paths-r2:
	@mkdir -p $(VU_PATHS_OUT)
	@for mode in func lowpower switch; do \
	    echo "vu-exception-paths-r2: block $$mode"; \
	    PATHS_LIBERTY="$(VU_LIBERTY)" PATHS_NETLISTS=$(VU_DROPS)/revA/1_synth.v PATHS_TOP=vector_unit \
	        PATHS_SDC=$(VU_DIR)/sdc_r2/$$mode.sdc PATHS_OUT=$(VU_PATHS_OUT)/block_$$mode.tsv \
	        sta -no_init -no_splash -exit $(VU_DIR)/scripts/exception_paths.tcl \
	        > $(VU_PATHS_OUT)/block_$$mode.log 2>&1 || exit 1; \
	    echo "vu-exception-paths-r2: parent $$mode"; \
	    PATHS_LIBERTY="$(VU_LIBERTY)" PATHS_TOP=vector_unit_top \
	        PATHS_NETLISTS="$(VU_DROPS)/revA/1_synth.v $(VU_DROPS)/parent/vector_unit_top.v" \
	        PATHS_SDC=$(VU_DIR)/parent_r2/$$mode.sdc PATHS_OUT=$(VU_PATHS_OUT)/parent_$$mode.tsv \
	        sta -no_init -no_splash -exit $(VU_DIR)/scripts/exception_paths.tcl \
	        > $(VU_PATHS_OUT)/parent_$$mode.log 2>&1 || exit 1; \
	done
	@awk -F'\t' 'FNR > 1 && $$5 == 0 {print "vu-exception-paths-r2: no timed path: " FILENAME ": " $$0; bad = 1} \
	    END {exit bad}' $(VU_PATHS_OUT)/*.tsv

# Proof of the reset synchronizer behind its false paths
VU_FORMAL_OUT ?= $(abspath build/vu-formal)

.PHONY: vu-formal
vu-formal:
	@mkdir -p $(VU_FORMAL_OUT)
	cd $(VU_DIR)/formal && sby -f --prefix $(VU_FORMAL_OUT)/reset_sync reset_sync.sby

# Timer baseline of the revision C drops, compared register by register with revision A at
# the same stage
vu-baseline-revc:
	FLOW_HOME=$(FLOW_HOME) python3 $(VU_DIR)/scripts/baseline.py --drops $(VU_DROPS) \
	    --out $(VU_BUILD)/baseline --jobs 2 --only revC-synth revC-cts revC-route parent-revC
	python3 $(VU_DIR)/revc/compare_clocks.py $(VU_BUILD)/baseline/revA-synth \
	    $(VU_BUILD)/baseline/revC-synth
	python3 $(VU_DIR)/revc/compare_clocks.py $(VU_BUILD)/baseline/revA-cts \
	    $(VU_BUILD)/baseline/revC-cts
	python3 $(VU_DIR)/revc/compare_clocks.py $(VU_BUILD)/baseline/revA-route \
	    $(VU_BUILD)/baseline/revC-route
	python3 $(VU_DIR)/revc/compare_clocks.py --parent $(VU_BUILD)/baseline/parent-revA \
	    $(VU_BUILD)/baseline/parent-revC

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

# Timer baseline of revisions A and B, the reduced unit and revision A's wrapper, every mode.
# Revision C and SDC revision 2 are left to their own targets, which wait for their own drops.
.PHONY: vu-baseline
vu-baseline:
	FLOW_HOME=$(FLOW_HOME) python3 $(VU_DIR)/scripts/baseline.py --drops $(VU_DROPS) \
	    --out $(VU_BUILD)/baseline --jobs 2 --only revA-synth revA-cts revA-route revB-synth \
	    reduced-synth parent-revA

# Figures of the revision A run: cells and slack per stage, placement picture
VU_LIBERTY = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/, \
               asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
               asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
               asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz fakeram7_256x32.lib)
VU_STAGES  = 1_synth:1_synth.sdc:0 2_floorplan:2_floorplan.sdc:0 3_place:3_place.sdc:0 \
             4_cts:4_cts.sdc:1 5_route:5_route.sdc:1 6_final:6_1_fill.sdc:1

.PHONY: vu-record vu-record-revc
VU_RECORD_VARIANT ?= revA
VU_RECORD_DIR     ?= $(VU_BUILD)/record

vu-record:
	mkdir -p $(VU_RECORD_DIR)
	cd $(VU_RECORD_DIR) && rm -f stages.txt && for entry in $(VU_STAGES); do \
	    stage=$${entry%%:*}; rest=$${entry#*:}; sdc=$${rest%%:*}; tree=$${rest#*:}; \
	    VU_DB=$(call VU_RESULTS,$(VU_RECORD_VARIANT))/$$stage.odb openroad -no_init -no_splash -exit -threads 2 \
	        $(VU_DIR)/scripts/stage_cells.tcl | grep '^stage_cells' >> stages.txt; \
	    spef=$(call VU_RESULTS,$(VU_RECORD_VARIANT))/$$stage.spef; test -f $$spef || spef=; \
	    VU_LIBERTY="$(VU_LIBERTY)" VU_DB=$(call VU_RESULTS,$(VU_RECORD_VARIANT))/$$stage.odb \
	        VU_SDC=$(call VU_RESULTS,$(VU_RECORD_VARIANT))/$$sdc VU_PROPAGATED=$$tree VU_SPEF=$$spef \
	        FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit -threads 2 \
	        $(VU_DIR)/scripts/stage_timing.tcl > timing_$$stage.txt; \
	    grep '^stage_timing' timing_$$stage.txt >> stages.txt; \
	done
	VU_DB=$(call VU_RESULTS,$(VU_RECORD_VARIANT))/6_final.odb VU_PPM=$(VU_RECORD_DIR)/placement.ppm \
	    openroad -no_init -no_splash -exit -threads 2 $(VU_DIR)/scripts/placement_picture.tcl
	convert $(VU_RECORD_DIR)/placement.ppm $(VU_RECORD_DIR)/placement.png
	cat $(VU_RECORD_DIR)/stages.txt

# Figures of the revision C run, and the module hierarchy kept at each stage
VU_REVC_STAGES = 1_synth 2_floorplan 3_place 4_cts 5_route 6_final

vu-record-revc:
	$(MAKE) -f $(VU_DIR)/vector_unit.mk vu-record VU_RECORD_VARIANT=revC \
	    VU_RECORD_DIR=$(VU_BUILD)/record-revc
	cd $(VU_BUILD)/record-revc && rm -f hierarchy.txt && for stage in $(VU_REVC_STAGES); do \
	    VU_DB=$(call VU_RESULTS,revC)/$$stage.odb openroad -no_init -no_splash -exit -threads 2 \
	        $(VU_DIR)/scripts/stage_hierarchy.tcl | grep '^stage_hierarchy' >> hierarchy.txt || exit 1; \
	done
	grep -v ' instance \| clock_cell ' $(VU_BUILD)/record-revc/hierarchy.txt
