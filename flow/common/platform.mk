# ==============================================================================
# platform.mk : ASAP7 views used by synthesis and layout
# ==============================================================================

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# Threshold flavours in order of preference
VT_FLAVOURS  := LVT RVT SLVT

# Cell libraries of one corner (SS, TT or FF), one set of files per flavour
corner_cell_libs = $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# Slow (SS, 0.63 V, 100 C), typical (TT, 0.7 V, 25 C), fast (FF, 0.77 V, 0 C)
SLOW_CELL_LIBS    := $(call corner_cell_libs,SS)
TYPICAL_CELL_LIBS := $(call corner_cell_libs,TT)
FAST_CELL_LIBS    := $(call corner_cell_libs,FF)

TECH_LEF  := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
             $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
             $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# Kit macros: Liberty (typical only) and LEF by name
macro_libs = $(foreach macro,$(1),$(LIB_DIR)/$(macro).lib)
macro_lefs = $(foreach macro,$(1),$(LEF_DIR)/$(macro).lef)

# Cells kept out of synthesis and repair: the kit's weak and odd-sized cells,
# scan flops and clock gates (placed by the flow and the RTL only), and the
# one flip-flop that has no scan twin
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TAP_CELL       := TAPCELL_ASAP7_75t_L

# Cell layouts of every flavour, for the GDS merge
CELL_GDS       := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
KLAYOUT_TECH   := $(PLATFORM_DIR)/KLayout/asap7.lyt
