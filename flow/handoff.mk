# ============================================================================
# handoff.mk : views of both routed revisions for the chip
# ============================================================================

HANDOFF_DIR     = $(BUILD)/handoff
HANDOFF_WORK    = $(BUILD)/handoff_work
HANDOFF_THREADS = 4

# ----------------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------------

# What each revision's views are written from. The ECO revision's layout is
# the eco_rev stage's, on the base's routed database.
HANDOFF_BUILT_base  = $(STAMPS)/finish.$(FINISH_HASH)
HANDOFF_DB_base     = $(FLOW_RESULTS)/6_final.odb
HANDOFF_FINAL_base  = $(FINAL_DIR)
HANDOFF_CONFIG_base = signoff/$(TOP).toml

HANDOFF_BUILT_eco   = $(STAMPS)/$(ECO_VARIANT).$(ECO_REV_HASH)
HANDOFF_DB_eco      = $(ECO_RESULTS)/6_final.odb
HANDOFF_FINAL_eco   = $(ECO_REV_DIR)/final
HANDOFF_CONFIG_eco  = signoff/$(TOP)_eco.toml

# The kit's extraction rules are nominal only. Each corner's parasitics are
# the nominal ones with the capacitance scaled, as the sign-off command
# scales them for its slow and fast corners.
HANDOFF_CAPACITANCE_slow = 1.12
HANDOFF_CAPACITANCE_fast = 0.88
HANDOFF_LIBS_slow        = $(KIT_CELL_SLOW_LIB) $(KIT_MACRO_SLOW_LIBS)
HANDOFF_LIBS_fast        = $(KIT_CELL_FAST_LIB) $(KIT_MACRO_FAST_LIBS)

HANDOFF_INPUTS = flow/handoff.tcl flow/handoff.mk flow/eco_query.tcl tools/tools.mk constraints/*.sdc \
                 scripts/check_handoff_*.tcl scripts/check_handoff_*.py scripts/config_files.py \
                 scripts/pin_order.py signoff/*.toml
HANDOFF_HASH_base := $(call content_hash,$(HANDOFF_INPUTS),$(HANDOFF_BUILT_base) $(HANDOFF_CONFIG_base) \
                     $(HANDOFF_CAPACITANCE_slow) $(HANDOFF_CAPACITANCE_fast))
HANDOFF_HASH_eco  := $(call content_hash,$(HANDOFF_INPUTS),$(HANDOFF_BUILT_eco) $(HANDOFF_CONFIG_eco) \
                     $(HANDOFF_CAPACITANCE_slow) $(HANDOFF_CAPACITANCE_fast))
HANDOFF_HASH      := $(call content_hash,,$(HANDOFF_HASH_base) $(HANDOFF_HASH_eco))

HANDOFF_STA = sta -no_splash -threads $(HANDOFF_THREADS) -exit

# ----------------------------------------------------------------------------
# Views of one revision
# ----------------------------------------------------------------------------

# Every function below takes the revision (base or eco) first.
handoff_run = HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_DB=$(HANDOFF_DB_$(1)) $(HANDOFF_COMMAND)

# Parasitics of one corner: $(2) corner
handoff_spef = sed '1,/^\*C_UNIT/s/^\*C_UNIT 1 PF$$/*C_UNIT $(HANDOFF_CAPACITANCE_$(2)) PF/' \
                   $(HANDOFF_WORK)/$(1)/$(TOP)_nominal.spef > $(HANDOFF_DIR)/$(1)/$(TOP)_$(2).spef; \
               grep -q '^\*C_UNIT $(HANDOFF_CAPACITANCE_$(2)) PF$$' $(HANDOFF_DIR)/$(1)/$(TOP)_$(2).spef \
               || { echo "$(1)/$(TOP)_$(2).spef: capacitance unit not scaled"; false; }

# The models' copy of the constraints drops every driving cell, so that no
# model counts the clock ports' driver into its arcs.
handoff_model_sdc = for sdc in constraints/*.sdc; do \
                        sed '/^[[:space:]]*set_driving_cell/d' $$sdc > $(HANDOFF_WORK)/$(1)/constraints/$$(basename $$sdc); \
                    done; \
                    ! grep -n set_driving_cell $(HANDOFF_WORK)/$(1)/constraints/*.sdc

# Timing model of one mode at one corner, each in a session of its own:
# $(2) mode, $(3) corner. The functional models keep their plain names.
handoff_liberty = $(HANDOFF_DIR)/$(1)/$(TOP)$(if $(filter shift,$(2)),_shift)_$(3).lib
handoff_model = HANDOFF_STEP=model HANDOFF_LIBS="$(HANDOFF_LIBS_$(3))" HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(TOP)_$(3).spef \
                HANDOFF_SDC=$(HANDOFF_WORK)/$(1)/constraints/$(TOP).sdc MODE=$(2) \
                HANDOFF_LIBERTY=$(call handoff_liberty,$(1),$(2),$(3)) \
                $(call handoff_run,$(1)) > $(HANDOFF_WORK)/$(1)/model_$(2)_$(3).log 2>&1 \
                || { tail -n 20 $(HANDOFF_WORK)/$(1)/model_$(2)_$(3).log; false; }

# Constraints of one mode as the routed block reads them at the slow corner,
# which also picks the port budgets' reference pin: $(2) mode
handoff_constraints = HANDOFF_STEP=constraints HANDOFF_LIBS="$(HANDOFF_LIBS_slow)" \
                      HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(TOP)_slow.spef HANDOFF_SDC=constraints/$(TOP).sdc MODE=$(2) \
                      HANDOFF_WRITTEN_SDC=$(HANDOFF_DIR)/$(1)/$(TOP)_$(2).sdc \
                      $(call handoff_run,$(1)) > $(HANDOFF_WORK)/$(1)/constraints_$(2).log 2>&1 \
                      || { tail -n 20 $(HANDOFF_WORK)/$(1)/constraints_$(2).log; false; }

# The sign-off configuration and the files it includes, at their paths below
# the project's root
handoff_config = files=$$(python3 scripts/config_files.py $(HANDOFF_CONFIG_$(1))) \
                 && cp --parents $$files $(HANDOFF_DIR)/$(1)/

define handoff_views
	$(if $(HANDOFF_COMMAND),,$(error HANDOFF_COMMAND is not set in tools/tools.mk))
	rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1) $(STAMPS)/handoff_$(1).*
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)/constraints
	cp $(HANDOFF_FINAL_$(1))/$(TOP).gds $(HANDOFF_FINAL_$(1))/$(TOP).def $(HANDOFF_DIR)/$(1)/
	$(call handoff_config,$(1))
	HANDOFF_STEP=layout HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(TOP).v \
	HANDOFF_POWER_NETLIST=$(HANDOFF_DIR)/$(1)/$(TOP).pwr.v HANDOFF_LEF=$(HANDOFF_DIR)/$(1)/$(TOP).lef \
	HANDOFF_SCAN=$(HANDOFF_DIR)/$(1)/$(TOP).scan HANDOFF_SPARES=$(HANDOFF_DIR)/$(1)/$(TOP).spares HANDOFF_RC_RULES=$(KIT_RC_RULES) \
	HANDOFF_NOMINAL_SPEF=$(HANDOFF_WORK)/$(1)/$(TOP)_nominal.spef \
	$(call handoff_run,$(1)) > $(HANDOFF_WORK)/$(1)/layout.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_WORK)/$(1)/layout.log; false; }
	grep -h '^scan chain\|^spare cells' $(HANDOFF_WORK)/$(1)/layout.log
	python3 scripts/pin_order.py --def $(HANDOFF_DIR)/$(1)/$(TOP).def --list $(HANDOFF_DIR)/$(1)/$(TOP).pins
	$(call handoff_spef,$(1),slow)
	$(call handoff_spef,$(1),fast)
	$(call handoff_model_sdc,$(1))
	$(call handoff_model,$(1),func,slow)
	$(call handoff_model,$(1),func,fast)
	$(call handoff_model,$(1),shift,slow)
	$(call handoff_model,$(1),shift,fast)
	$(call handoff_constraints,$(1),func)
	$(call handoff_constraints,$(1),shift)
	$(call handoff_checks,$(1))
endef

# ----------------------------------------------------------------------------
# Both revisions
# ----------------------------------------------------------------------------

# The chip puts either revision in the same place, so both must give the
# same pins at the same places: $(1) and $(2) pin lists
handoff_pins = diff $(1) $(2) && echo "pin order: $$(wc -l < $(1)) signal pins, the same in both revisions" \
               || { echo "pin order: the revisions differ"; false; }

.PHONY: handoff handoff_base handoff_eco handoff_check handoff_cases
handoff:      $(STAMPS)/handoff.$(HANDOFF_HASH)
handoff_base: $(STAMPS)/handoff_base.$(HANDOFF_HASH_base)
handoff_eco:  $(STAMPS)/handoff_eco.$(HANDOFF_HASH_eco)

$(STAMPS)/handoff_base.$(HANDOFF_HASH_base): $(HANDOFF_BUILT_base)
	$(call handoff_views,base)
	touch $@

$(STAMPS)/handoff_eco.$(HANDOFF_HASH_eco): $(HANDOFF_BUILT_eco)
	$(call handoff_views,eco)
	touch $@

$(STAMPS)/handoff.$(HANDOFF_HASH): $(STAMPS)/handoff_base.$(HANDOFF_HASH_base) $(STAMPS)/handoff_eco.$(HANDOFF_HASH_eco)
	rm -f $(STAMPS)/handoff.*
	$(call handoff_pins,$(HANDOFF_DIR)/base/$(TOP).pins,$(HANDOFF_DIR)/eco/$(TOP).pins)
	touch $@

# ----------------------------------------------------------------------------
# Checks of the views
# ----------------------------------------------------------------------------

# Each view is read back by a tool other than the one that wrote it. Every
# check stops at the first fault and prints its figures, each line beginning
# with the view's name.

# Clock pins of the models, and one clock-to-output arc of each clock in
# each mode
HANDOFF_CLOCKS     = core_clk fabric_clk
HANDOFF_ARCS_func  = core_clk:pix_valid fabric_clk:m_axi_arvalid
HANDOFF_ARCS_shift = core_clk:scan_out[0] fabric_clk:scan_out[6]

# The block routes on Metal1 to Metal5 and has its supply pins on TopMetal1.
HANDOFF_BLOCKED_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
HANDOFF_OPEN_LAYERS    = TopMetal2
HANDOFF_SUPPLY_LAYER   = TopMetal1
HANDOFF_SUPPLIES       = VDD VSS
HANDOFF_SUPPLY_PINS    = POWER VDD GROUND VSS

# The merged layout holds every SRAM instance of the database.
HANDOFF_MACRO_COUNT = 9

# A view that reads back with a warning fails too: $(2) log
handoff_quiet = ! grep -i -m 5 '^\[*warning' $(HANDOFF_WORK)/$(1)/$(2).log

# Liberty of one mode at one corner: $(2) mode, $(3) corner
check_liberty = CHECK_LIBERTY=$(call handoff_liberty,$(1),$(2),$(3)) CHECK_TOP=$(TOP) CHECK_WORK=$(HANDOFF_WORK)/$(1) \
                CHECK_CLOCKS="$(HANDOFF_CLOCKS)" CHECK_ARCS="$(HANDOFF_ARCS_$(2))" \
                $(HANDOFF_STA) scripts/check_handoff_liberty.tcl > $(HANDOFF_WORK)/$(1)/liberty_check_$(2)_$(3).log 2>&1 \
                && $(call handoff_quiet,$(1),liberty_check_$(2)_$(3)) \
                || { tail -n 20 $(HANDOFF_WORK)/$(1)/liberty_check_$(2)_$(3).log; false; }

# Parasitics of one corner with the netlist, and constraints read back:
# $(2) corner, $(3) mode
check_spef = CHECK_SPEF=$(HANDOFF_DIR)/$(1)/$(TOP)_$(2).spef CHECK_LIBS="$(HANDOFF_LIBS_$(2))" CHECK_TOP=$(TOP) \
             CHECK_NETLIST=$(HANDOFF_DIR)/$(1)/$(TOP).v CHECK_SDC=$(HANDOFF_DIR)/$(1)/$(TOP)_$(3).sdc \
             $(HANDOFF_STA) scripts/check_handoff_spef.tcl > $(HANDOFF_WORK)/$(1)/spef_check_$(2)_$(3).log 2>&1 \
             && $(call handoff_quiet,$(1),spef_check_$(2)_$(3)) \
             || { tail -n 20 $(HANDOFF_WORK)/$(1)/spef_check_$(2)_$(3).log; false; }

# Abstract against the netlist without supplies
check_lef = CHECK_LEF=$(HANDOFF_DIR)/$(1)/$(TOP).lef CHECK_KIT_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEFS)" \
            CHECK_LIBS="$(HANDOFF_LIBS_slow)" \
            CHECK_NETLIST=$(HANDOFF_DIR)/$(1)/$(TOP).v CHECK_TOP=$(TOP) CHECK_SUPPLIES="$(HANDOFF_SUPPLIES)" \
            CHECK_SUPPLY_LAYER=$(HANDOFF_SUPPLY_LAYER) CHECK_BLOCKED_LAYERS="$(HANDOFF_BLOCKED_LAYERS)" \
            CHECK_OPEN_LAYERS="$(HANDOFF_OPEN_LAYERS)" \
            openroad -no_splash -threads $(HANDOFF_THREADS) -exit scripts/check_handoff_lef.tcl \
                > $(HANDOFF_WORK)/$(1)/lef_check.log 2>&1 && $(call handoff_quiet,$(1),lef_check) \
            || { tail -n 20 $(HANDOFF_WORK)/$(1)/lef_check.log; false; }

# Each netlist linked on the kit's LEF, with its supply pins on the nets
# given: $(2) netlist, $(3) kinds of supply pin and their nets, $(4) log.
# The two netlists' signal connections are then compared.
check_netlist = CHECK_NETLIST=$(HANDOFF_DIR)/$(1)/$(2) CHECK_SUPPLIES="$(3)" CHECK_LISTING=$(HANDOFF_WORK)/$(1)/$(4).list \
                CHECK_KIT_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEFS)" CHECK_TOP=$(TOP) \
                openroad -no_splash -threads $(HANDOFF_THREADS) -exit scripts/check_handoff_netlist.tcl \
                    > $(HANDOFF_WORK)/$(1)/$(4).log 2>&1 && $(call handoff_quiet,$(1),$(4)) \
                || { tail -n 20 $(HANDOFF_WORK)/$(1)/$(4).log; false; }
compare_netlists = cmp -s $(HANDOFF_WORK)/$(1)/netlist_check.list $(HANDOFF_WORK)/$(1)/power_netlist_check.list \
                   && echo "$(TOP).pwr.v: signal connections equal to $(TOP).v's" >> $(HANDOFF_WORK)/$(1)/power_netlist_check.log \
                   || { diff $(HANDOFF_WORK)/$(1)/netlist_check.list $(HANDOFF_WORK)/$(1)/power_netlist_check.list | head -n 20; \
                        echo "$(TOP).pwr.v: signal connections differ from $(TOP).v's"; false; }

# Merged layout against the routed layout
check_gds = python3 scripts/check_handoff_gds.py --gds $(HANDOFF_DIR)/$(1)/$(TOP).gds \
                --def $(HANDOFF_DIR)/$(1)/$(TOP).def --top $(TOP) --macros $(HANDOFF_MACRO_COUNT) \
                > $(HANDOFF_WORK)/$(1)/gds_check.log 2>&1 \
            || { tail -n 20 $(HANDOFF_WORK)/$(1)/gds_check.log; false; }

# Copies of the sign-off configuration against their sources, which must
# read as a configuration
check_config = ( signoff validate $(HANDOFF_CONFIG_$(1)) && \
                 files=$$(python3 scripts/config_files.py $(HANDOFF_CONFIG_$(1))) && \
                 for file in $$files; do \
                     cmp $$file $(HANDOFF_DIR)/$(1)/$$file || exit 1; \
                     echo "$(TOP) $(1) configuration: $$file as committed"; \
                 done ) > $(HANDOFF_WORK)/$(1)/config_check.log 2>&1 \
               || { tail -n 20 $(HANDOFF_WORK)/$(1)/config_check.log; false; }

# Each mode's constraints are read back in a session of their own, shift
# mode at the slow corner only.
define handoff_checks
	rm -f $(HANDOFF_WORK)/$(1)/*_check*
	mkdir -p $(HANDOFF_WORK)/$(1)
	$(call check_liberty,$(1),func,slow)
	$(call check_liberty,$(1),func,fast)
	$(call check_liberty,$(1),shift,slow)
	$(call check_liberty,$(1),shift,fast)
	$(call check_lef,$(1))
	$(call check_netlist,$(1),$(TOP).v,,netlist_check)
	$(call check_netlist,$(1),$(TOP).pwr.v,$(HANDOFF_SUPPLY_PINS),power_netlist_check)
	$(call compare_netlists,$(1))
	$(call check_gds,$(1))
	$(call check_spef,$(1),slow,func)
	$(call check_spef,$(1),slow,shift)
	$(call check_spef,$(1),fast,func)
	$(call check_config,$(1))
	grep -h "^$(TOP)" $(HANDOFF_WORK)/$(1)/*_check*.log
endef

# The checks alone, on the views of both revisions in HANDOFF_DIR
handoff_check:
	$(call handoff_checks,base)
	$(call handoff_checks,eco)
	$(call handoff_pins,$(HANDOFF_DIR)/base/$(TOP).pins,$(HANDOFF_DIR)/eco/$(TOP).pins)

# The pin comparison must refuse a layout with one pin a track off.
handoff_cases: $(STAMPS)/handoff_base.$(HANDOFF_HASH_base)
	mkdir -p $(CHECK_DIR) $(HANDOFF_WORK)/cases
	python3 scripts/def_edit.py --edits tests/cases/pin_moved.edit $(HANDOFF_DIR)/base/$(TOP).def \
	        $(HANDOFF_WORK)/cases/pin_moved.def
	python3 scripts/pin_order.py --def $(HANDOFF_WORK)/cases/pin_moved.def --list $(HANDOFF_WORK)/cases/pin_moved.pins
	$(call refused,( $(call handoff_pins,$(HANDOFF_DIR)/base/$(TOP).pins,$(HANDOFF_WORK)/cases/pin_moved.pins) ),^> east [0-9.]* pix_valid )
