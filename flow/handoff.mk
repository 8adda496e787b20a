# ============================================================================
# handoff.mk : views of the routed block for the chip
# ============================================================================

HANDOFF_DIR     = $(BUILD)/handoff
HANDOFF_WORK    = $(BUILD)/handoff_work
HANDOFF_THREADS = 4

# The kit's extraction rules are nominal only. Each corner's parasitics are
# the nominal ones with the capacitance scaled, as the sign-off command
# scales them for its slow and fast corners.
HANDOFF_CAPACITANCE_slow = 1.12
HANDOFF_CAPACITANCE_fast = 0.88
HANDOFF_LIBS_slow        = $(KIT_CELL_SLOW_LIB) $(KIT_MACRO_SLOW_LIBS)
HANDOFF_LIBS_fast        = $(KIT_CELL_FAST_LIB) $(KIT_MACRO_FAST_LIBS)

HANDOFF_HASH := $(call content_hash,flow/handoff.tcl flow/handoff.mk tools/tools.mk constraints/*.sdc scripts/check_handoff_*.tcl,\
                $(FINISH_HASH) $(HANDOFF_CAPACITANCE_slow) $(HANDOFF_CAPACITANCE_fast))

HANDOFF_RUN = HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_DB=$(FLOW_RESULTS)/6_final.odb $(HANDOFF_COMMAND)
HANDOFF_STA = sta -no_splash -threads $(HANDOFF_THREADS) -exit

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Parasitics of one corner: $(1) corner
handoff_spef = sed '1,/^\*C_UNIT/s/^\*C_UNIT 1 PF$$/*C_UNIT $(HANDOFF_CAPACITANCE_$(1)) PF/' \
                   $(HANDOFF_WORK)/$(TOP)_nominal.spef > $(HANDOFF_DIR)/$(TOP)_$(1).spef; \
               grep -q '^\*C_UNIT $(HANDOFF_CAPACITANCE_$(1)) PF$$' $(HANDOFF_DIR)/$(TOP)_$(1).spef \
               || { echo "$(TOP)_$(1).spef: capacitance unit not scaled"; false; }

# The models' copy of the constraints drops every driving cell, so that no
# model counts the clock ports' driver into its arcs.
handoff_model_sdc = for sdc in constraints/*.sdc; do \
                        sed '/^[[:space:]]*set_driving_cell/d' $$sdc > $(HANDOFF_WORK)/constraints/$$(basename $$sdc); \
                    done; \
                    ! grep -n set_driving_cell $(HANDOFF_WORK)/constraints/*.sdc

# Timing model of one corner, functional mode: $(1) corner
handoff_model = HANDOFF_STEP=model HANDOFF_LIBS="$(HANDOFF_LIBS_$(1))" HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_$(1).spef \
                HANDOFF_SDC=$(HANDOFF_WORK)/constraints/$(TOP).sdc MODE=func \
                HANDOFF_LIBERTY=$(HANDOFF_DIR)/$(TOP)_$(1).lib \
                $(HANDOFF_RUN) > $(HANDOFF_WORK)/model_$(1).log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/model_$(1).log; false; }

# Constraints of one mode as the routed block reads them at the slow corner,
# which also picks the port budgets' reference pin: $(1) mode
handoff_constraints = HANDOFF_STEP=constraints HANDOFF_LIBS="$(HANDOFF_LIBS_slow)" \
                      HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_slow.spef HANDOFF_SDC=constraints/$(TOP).sdc MODE=$(1) \
                      HANDOFF_WRITTEN_SDC=$(HANDOFF_DIR)/$(TOP)_$(1).sdc \
                      $(HANDOFF_RUN) > $(HANDOFF_WORK)/constraints_$(1).log 2>&1 \
                      || { tail -n 20 $(HANDOFF_WORK)/constraints_$(1).log; false; }

.PHONY: handoff handoff_check
handoff: $(STAMPS)/handoff.$(HANDOFF_HASH)

$(STAMPS)/handoff.$(HANDOFF_HASH): $(STAMPS)/finish.$(FINISH_HASH)
	$(if $(HANDOFF_COMMAND),,$(error HANDOFF_COMMAND is not set in tools/tools.mk))
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK) $(STAMPS)/handoff.*
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)/constraints
	cp $(FINAL_DIR)/$(TOP).gds $(FINAL_DIR)/$(TOP).def $(HANDOFF_DIR)/
	HANDOFF_STEP=layout HANDOFF_NETLIST=$(HANDOFF_DIR)/$(TOP).v HANDOFF_POWER_NETLIST=$(HANDOFF_DIR)/$(TOP).pwr.v \
	HANDOFF_LEF=$(HANDOFF_DIR)/$(TOP).lef HANDOFF_RC_RULES=$(KIT_RC_RULES) \
	HANDOFF_NOMINAL_SPEF=$(HANDOFF_WORK)/$(TOP)_nominal.spef \
	$(HANDOFF_RUN) > $(HANDOFF_WORK)/layout.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/layout.log; false; }
	$(call handoff_spef,slow)
	$(call handoff_spef,fast)
	$(handoff_model_sdc)
	$(call handoff_model,slow)
	$(call handoff_model,fast)
	$(call handoff_constraints,func)
	$(call handoff_constraints,shift)
	$(handoff_checks)
	touch $@

# ----------------------------------------------------------------------------
# Checks of the views
# ----------------------------------------------------------------------------

# Each view is read back by a tool other than the one that wrote it. Every
# check stops at the first fault and prints its figures, each line beginning
# with the view's name.

# Clock pins of the models, and one clock-to-output arc of each clock
HANDOFF_CLOCKS = core_clk fabric_clk
HANDOFF_ARCS   = core_clk:pix_valid fabric_clk:m_axi_arvalid

# The block routes on Metal1 to Metal5 and has its supply pins on TopMetal1.
HANDOFF_BLOCKED_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
HANDOFF_OPEN_LAYERS    = TopMetal2
HANDOFF_SUPPLY_LAYER   = TopMetal1
HANDOFF_SUPPLIES       = VDD VSS




# A view that reads back with a warning fails too: $(1) log
handoff_quiet = ! grep -i -m 5 '^\[*warning' $(HANDOFF_WORK)/$(1).log

# Liberty of one corner: $(1) corner
check_liberty = CHECK_LIBERTY=$(HANDOFF_DIR)/$(TOP)_$(1).lib CHECK_TOP=$(TOP) CHECK_WORK=$(HANDOFF_WORK) \
                CHECK_CLOCKS="$(HANDOFF_CLOCKS)" CHECK_ARCS="$(HANDOFF_ARCS)" \
                $(HANDOFF_STA) scripts/check_handoff_liberty.tcl > $(HANDOFF_WORK)/liberty_check_$(1).log 2>&1 \
                && $(call handoff_quiet,liberty_check_$(1)) || { tail -n 20 $(HANDOFF_WORK)/liberty_check_$(1).log; false; }

# Parasitics of one corner with the netlist, and constraints read back: $(1) corner, $(2) mode
check_spef = CHECK_SPEF=$(HANDOFF_DIR)/$(TOP)_$(1).spef CHECK_LIBS="$(HANDOFF_LIBS_$(1))" CHECK_TOP=$(TOP) \
             CHECK_NETLIST=$(HANDOFF_DIR)/$(TOP).v CHECK_SDC=$(HANDOFF_DIR)/$(TOP)_$(2).sdc \
             $(HANDOFF_STA) scripts/check_handoff_spef.tcl > $(HANDOFF_WORK)/spef_check_$(1)_$(2).log 2>&1 \
             && $(call handoff_quiet,spef_check_$(1)_$(2)) \
             || { tail -n 20 $(HANDOFF_WORK)/spef_check_$(1)_$(2).log; false; }

# Each mode's constraints are read back in a session of their own, shift
# mode at the slow corner only.
define handoff_checks
	rm -f $(HANDOFF_WORK)/*_check*
	mkdir -p $(HANDOFF_WORK)
	$(call check_liberty,slow)
	$(call check_liberty,fast)
	CHECK_LEF=$(HANDOFF_DIR)/$(TOP).lef CHECK_KIT_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEFS)" \
	CHECK_LIBS="$(HANDOFF_LIBS_slow)" \
	CHECK_NETLIST=$(HANDOFF_DIR)/$(TOP).v CHECK_TOP=$(TOP) CHECK_SUPPLIES="$(HANDOFF_SUPPLIES)" \
	CHECK_SUPPLY_LAYER=$(HANDOFF_SUPPLY_LAYER) CHECK_BLOCKED_LAYERS="$(HANDOFF_BLOCKED_LAYERS)" \
	CHECK_OPEN_LAYERS="$(HANDOFF_OPEN_LAYERS)" \
	openroad -no_splash -threads $(HANDOFF_THREADS) -exit scripts/check_handoff_lef.tcl \
	    > $(HANDOFF_WORK)/lef_check.log 2>&1 && $(call handoff_quiet,lef_check) \
	    || { tail -n 20 $(HANDOFF_WORK)/lef_check.log; false; }
	$(call check_spef,slow,func)
	$(call check_spef,slow,shift)
	$(call check_spef,fast,func)
	grep -h "^$(TOP)" $(HANDOFF_WORK)/*_check*.log
endef

# The checks alone, on the views in HANDOFF_DIR
handoff_check:
	$(handoff_checks)
