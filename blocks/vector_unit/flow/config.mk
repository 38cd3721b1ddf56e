# Vector unit, ASAP7
export PLATFORM           = asap7
export DESIGN_NAME        = vector_unit
export DESIGN_NICKNAME    = vector_unit

# Inputs, copied into the build folder when their content changes

export VERILOG_FILES      = $(addprefix $(VU_SRC)/, \
                              vu_pkg.sv vu_sync.sv vu_reset_sync.sv vu_async_fifo.sv \
                              vu_handshake.sv vu_lane.sv vu_rbus.sv vu_core.sv vector_unit.sv)
export SDC_FILE           = $(VU_SRC)/func.sdc
export SYNTH_HDL_FRONTEND = slang

# Register-file SRAM
export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Synthesis and timing at the slow corner
export CORNER             = WC

# Floorplan: twelve SRAMs with their halos take over half of the core
export CORE_UTILIZATION   = 30
export MACRO_PLACE_HALO   = 8 8
export CORE_ASPECT_RATIO  = 1
export CORE_MARGIN        = 2
export POST_PDN_TCL      = $(VU_SRC)/keep_clock_cells.tcl

# Reports: the mode input selects the lane clock, so skip the metrics reports
export SKIP_REPORT_METRICS = 1
