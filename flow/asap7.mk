# ============================================================================
# asap7.mk          Kit files and cell choices
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR  := $(PLATFORM_DIR)/lef

# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------

# LVT carries logic, flops and the clock tree. The RVT sequential library
# stays loaded because the clock-gate wrapper names an RVT ICG cell.
kit_liberty = $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
              $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
              $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
              $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
              $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

LIBERTY_SS := $(call kit_liberty,LVT,SS) $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
LIBERTY_TT := $(call kit_liberty,LVT,TT) $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
LIBERTY_FF := $(call kit_liberty,LVT,FF) $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib

# The SRAM has one typical view, read at every corner.
MACRO_LIBERTY := $(KIT_LIB_DIR)/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

TECH_LEF   := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS  := $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef
MACRO_LEFS := $(KIT_LEF_DIR)/fakeram_256x128.lef

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

# ----------------------------------------------------------------------------
# Cells kept out
# ----------------------------------------------------------------------------

# Fractional drives crowd the pins. DFFHQx4, falling-edge, set/reset and latch
# cells have no scan twin. Scan flops come in by the swap after the floorplan,
# clock gates only from the RTL, and RVT is for those clock gates alone.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQN* DFFL* DHL* DLL* SDF* ICG* *_ASAP7_75t_R

export PLATFORM_DIR LIBERTY_SS LIBERTY_TT LIBERTY_FF MACRO_LIBERTY TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE
