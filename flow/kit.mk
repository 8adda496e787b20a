# ============================================================================
# kit.mk : IHP SG13G2 views used by synthesis and layout
# ============================================================================

KIT_PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's own SRAM views are used throughout: the platform lacks the two-port
# macro, and its copy of the 512x64 slow view gives a capacitance limit of 64 aF.
KIT_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist \
             RM_IHPSG13_1P_512x64_c2_bm_bist \
             RM_IHPSG13_2P_256x32_c2_bm_bist

KIT_MACRO_LEFS      = $(foreach m,$(KIT_MACROS),$(KIT_SRAM_DIR)/lef/$(m).lef)
KIT_MACRO_GDS       = $(foreach m,$(KIT_MACROS),$(KIT_SRAM_DIR)/gds/$(m).gds)
KIT_MACRO_SLOW_LIBS = $(foreach m,$(KIT_MACROS),$(KIT_SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
KIT_MACRO_FAST_LIBS = $(foreach m,$(KIT_MACROS),$(KIT_SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
KIT_MACRO_TYP_LIBS  = $(foreach m,$(KIT_MACROS),$(KIT_SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------

KIT_TECH_LEF      = $(KIT_PLATFORM_DIR)/lef/sg13g2_tech.lef
KIT_CELL_LEF      = $(KIT_PLATFORM_DIR)/lef/sg13g2_stdcell.lef
KIT_CELL_SLOW_LIB = $(KIT_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_CELL_FAST_LIB = $(KIT_PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
KIT_CELL_TYP_LIB  = $(KIT_PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# ----------------------------------------------------------------------------
# Simulation models and extraction
# ----------------------------------------------------------------------------

# The SRAM models need FUNCTIONAL defined. The two-port macro's model builds
# on the ideal two-port core.
KIT_SRAM_MODELS  = $(KIT_SRAM_DIR)/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                   $(KIT_SRAM_DIR)/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                   $(KIT_SRAM_DIR)/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                   $(KIT_SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(KIT_SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
KIT_CELL_MODELS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
KIT_SIM_MODELS   = $(KIT_SRAM_MODELS) $(KIT_CELL_MODELS)

KIT_RC_RULES     = $(KIT_PLATFORM_DIR)/rcx_patterns.rules
KIT_RC_ESTIMATES = $(KIT_PLATFORM_DIR)/setRC.tcl
