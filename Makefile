# ============================================================================
# Makefile : synthesis, layout and checks of window_fetch
# ============================================================================

BUILD     ?= build
REF_SLOTS ?= 8
TOP        = window_fetch

include flow/kit.mk
include tools/tools.mk
include tools/equivalence.mk

RTL_FILES ?= rtl/wf_pkg.sv $(filter-out rtl/wf_pkg.sv,$(sort $(wildcard rtl/*.sv)))

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage's stamp is named by a hash of its inputs' contents, its settings and
# the stamp of the stage before, so a stage runs again exactly when one of
# these changed.
content_hash = $(shell { printf '%s\n' '$(2)'; cat $(sort $(1)) 2>/dev/null; } | sha256sum | cut -c1-16)

STAMPS = $(BUILD)/stamps

SYNTH_HASH     := $(call content_hash,$(RTL_FILES) tools/synth.tcl tools/tools.mk flow/kit.mk constraints/*.sdc scripts/unit_cells.py,$(REF_SLOTS) $(RTL_FILES))
FLOORPLAN_HASH := $(call content_hash,flow/config.mk flow/tracks.tcl flow/fastroute.tcl flow/scan_swap.tcl flow/macros.tcl flow/regions.tcl flow/pdn.tcl,$(SYNTH_HASH))
PLACE_HASH     := $(call content_hash,flow/place_skip_io.tcl flow/spares.tcl flow/scan_stitch.tcl flow/pins.tcl tools/export_layout.tcl,$(FLOORPLAN_HASH))
CTS_HASH       := $(call content_hash,flow/cts.mk flow/clock_tree.tcl flow/post_cts.tcl flow/clock_spare.tcl,$(PLACE_HASH))
ROUTE_HASH     := $(call content_hash,flow/global_route.tcl flow/post_global_route.tcl flow/fill.tcl,$(CTS_HASH))
ECO_HASH       := $(call content_hash,flow/eco.tcl,$(ROUTE_HASH))
FINISH_HASH    := $(call content_hash,,$(ECO_HASH))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR = $(BUILD)/synth

.PHONY: synth
synth: $(STAMPS)/synth.$(SYNTH_HASH)

# Netlist, equivalence reference and cells by unit of an RTL file list.
# Arguments: output folder, RTL files.
synthesize = SYNTH_OUT=$(1) REF_SLOTS=$(REF_SLOTS) RTL_FILES="$(2)" SYNTH_SDC=constraints/flow.sdc \
             KIT_CELL_SLOW_LIB="$(KIT_CELL_SLOW_LIB)" KIT_MACRO_SLOW_LIBS="$(KIT_MACRO_SLOW_LIBS)" \
             KIT_TECH_LEF="$(KIT_TECH_LEF)" KIT_CELL_LEF="$(KIT_CELL_LEF)" KIT_MACRO_LEFS="$(KIT_MACRO_LEFS)" \
             $(SYNTH_COMMAND) 2>&1 | tee $(1)/synth.log && \
             $(REFERENCE_COMMAND) -G REF_SLOTS=$(REF_SLOTS) --findings $(1)/reference.findings \
                     -o $(1)/reference.v $(2) > $(1)/reference.log 2>&1 && \
             python3 scripts/unit_cells.py $(1)/$(TOP).json $(TOP) --liberty $(KIT_CELL_SLOW_LIB) > $(1)/unit_cells.rpt && \
             cat $(1)/unit_cells.rpt

$(STAMPS)/synth.$(SYNTH_HASH):
	rm -rf $(SYNTH_DIR) $(STAMPS)/synth.*
	mkdir -p $(SYNTH_DIR) $(STAMPS)
	$(call synthesize,$(SYNTH_DIR),$(RTL_FILES))
	touch $@

# ----------------------------------------------------------------------------
# Layout flow
# ----------------------------------------------------------------------------

FLOW_WORK    = $(abspath $(BUILD))/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/base
FLOW_LOGS    = $(FLOW_WORK)/logs/ihp-sg13g2/$(TOP)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(FLOW_WORK) WINDOW_FETCH_BUILD=$(abspath $(BUILD))

PLACE_DIR = $(BUILD)/place

.PHONY: floorplan place cts route eco finish
floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
place:     $(STAMPS)/place.$(PLACE_HASH)
cts:       $(STAMPS)/cts.$(CTS_HASH)
route:     $(STAMPS)/route.$(ROUTE_HASH)
eco:       $(STAMPS)/eco.$(ECO_HASH)
finish:    $(STAMPS)/finish.$(FINISH_HASH)

# The netlist enters the flow as its synthesis result, with constraints that
# read the repository's own file.
$(STAMPS)/floorplan.$(FLOORPLAN_HASH): $(STAMPS)/synth.$(SYNTH_HASH)
	rm -rf $(FLOW_WORK) $(STAMPS)/floorplan.* $(STAMPS)/place.* $(STAMPS)/cts.* $(STAMPS)/route.* $(STAMPS)/finish.*
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_DIR)/$(TOP).v $(FLOW_RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/constraints/flow.sdc" > $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
	        do-2_floorplan do-2_floorplan.sdc
	touch $@

$(STAMPS)/place.$(PLACE_HASH): $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
	rm -rf $(PLACE_DIR) $(STAMPS)/place.* $(STAMPS)/cts.* $(STAMPS)/route.* $(STAMPS)/finish.*
	mkdir -p $(PLACE_DIR)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	EXPORT_DB=$(FLOW_RESULTS)/3_3_place_gp.odb EXPORT_DEF=$(PLACE_DIR)/$(TOP).def \
	EXPORT_NETLIST=$(PLACE_DIR)/$(TOP).v EXPORT_EQUIVALENCE_NETLIST=$(PLACE_DIR)/$(TOP)_no_scan_out.v \
	$(EXPORT_COMMAND) 2>&1 | tee $(PLACE_DIR)/export.log
	touch $@

$(STAMPS)/cts.$(CTS_HASH): $(STAMPS)/place.$(PLACE_HASH)
	rm -f $(STAMPS)/cts.* $(STAMPS)/route.* $(STAMPS)/finish.*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts
	touch $@

$(STAMPS)/route.$(ROUTE_HASH): $(STAMPS)/cts.$(CTS_HASH)
	rm -f $(STAMPS)/route.* $(STAMPS)/eco.* $(STAMPS)/finish.*
	$(ORFS) do-route
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_pre_eco.odb
	touch $@

# The last setup misses are repaired on the routed database with extracted
# wires, and only the nets touched are routed again.
$(STAMPS)/eco.$(ECO_HASH): $(STAMPS)/route.$(ROUTE_HASH)
	rm -f $(STAMPS)/eco.* $(STAMPS)/finish.*
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	touch $@

FINAL_DIR = $(BUILD)/final

$(STAMPS)/finish.$(FINISH_HASH): $(STAMPS)/eco.$(ECO_HASH)
	rm -rf $(FINAL_DIR) $(STAMPS)/finish.*
	$(ORFS) do-finish do-gds
	mkdir -p $(FINAL_DIR)
	cp $(FLOW_RESULTS)/6_final.def $(FINAL_DIR)/$(TOP).def
	cp $(FLOW_RESULTS)/6_final.gds $(FINAL_DIR)/$(TOP).gds
	cp $(FLOW_RESULTS)/6_final.v   $(FINAL_DIR)/$(TOP).v
	touch $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

CHECK_DIR = $(BUILD)/check

.PHONY: check check_floorplan check_constraints
check: check_floorplan check_constraints

check_floorplan: $(STAMPS)/place.$(PLACE_HASH)
	$(CHECK_FLOORPLAN) --def $(PLACE_DIR)/$(TOP).def --config flow/config.mk

CHECK_MODES = flow func shift

check_constraints: $(foreach mode,$(CHECK_MODES),$(CHECK_DIR)/$(mode).$(PLACE_HASH))

$(CHECK_DIR)/%.$(PLACE_HASH): $(STAMPS)/place.$(PLACE_HASH)
	rm -f $(CHECK_DIR)/$*.*
	mkdir -p $(CHECK_DIR)
	CHECK_DEF=$(PLACE_DIR)/$(TOP).def CHECK_SDC=constraints/$*.sdc CHECK_LOG=$(CHECK_DIR)/$*.log \
	CHECK_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEFS)" \
	CHECK_LIBS="$(KIT_CELL_SLOW_LIB) $(KIT_MACRO_SLOW_LIBS)" \
	openroad -no_splash -exit scripts/check_layout.tcl 2>&1 | tee $(CHECK_DIR)/$*.log
	touch $@

# Each bad input in tests/cases must be refused with the message given.
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --lef $(KIT_CELL_LEF) $(KIT_MACRO_LEFS)
CHECK_LAYOUT    = CHECK_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEFS)" \
                  CHECK_LIBS="$(KIT_CELL_SLOW_LIB) $(KIT_MACRO_SLOW_LIBS)" \
                  openroad -no_splash -exit scripts/check_layout.tcl
refused = ! $(1) > $(CHECK_DIR)/case.log 2>&1 && grep -q "$(2)" $(CHECK_DIR)/case.log \
          && echo "refused as it must be: $(2)" || { cat $(CHECK_DIR)/case.log; echo "not refused: $(2)"; false; }

.PHONY: check_cases
check_cases: $(STAMPS)/place.$(PLACE_HASH)
	mkdir -p $(CHECK_DIR)
	$(call refused,$(CHECK_FLOORPLAN) --def tests/cases/macro_turned.def --config flow/config.mk,u_bank_l0_odd is turned R90)
	$(call refused,$(CHECK_FLOORPLAN) --def tests/cases/pin_wrong_edge.def --config flow/config.mk,pin cmd_valid is on the east edge)
	python3 scripts/def_edit.py --edits tests/cases/pin_bits_swapped.edit $(PLACE_DIR)/$(TOP).def $(CHECK_DIR)/pin_bits_swapped.def
	$(call refused,$(CHECK_FLOORPLAN) --def $(CHECK_DIR)/pin_bits_swapped.def --config flow/config.mk,pix_data\[65\] at .* lies south of pix_data\[64\])
	$(call refused,$(CHECK_FLOORPLAN) --def $(PLACE_DIR)/$(TOP).def --config tests/cases/top_metal2.mk,MAX_ROUTING_LAYER is TopMetal2)
	sed -f tests/cases/spare_xnor_swapped.sed $(PLACE_DIR)/$(TOP).def > $(CHECK_DIR)/spare_xnor_swapped.def
	$(call refused,$(CHECK_FLOORPLAN) --def $(CHECK_DIR)/spare_xnor_swapped.def --config flow/config.mk,spare island a0_1 holds xnor2_1 0 for 3)
	sed -f tests/cases/spare_gate_missing.sed $(PLACE_DIR)/$(TOP).def > $(CHECK_DIR)/spare_gate_missing.def
	$(call refused,$(CHECK_FLOORPLAN) --def $(CHECK_DIR)/spare_gate_missing.def --config flow/config.mk,14 spare clock gates and 45 of their)
	sed -f tests/cases/core_cut.sed $(PLACE_DIR)/$(TOP).def > $(CHECK_DIR)/core_cut.def
	$(call refused,$(CHECK_FLOORPLAN) --def $(CHECK_DIR)/core_cut.def --config flow/config.mk,utilization 6[0-9].[0-9]% lies outside 51.2 to 54.2%)
	$(call refused,$(CHECK_FLOORPLAN) --def tests/cases/missing.def --config flow/config.mk,input tests/cases/missing.def is missing)
	$(call refused,CHECK_DEF=tests/cases/macro_turned.def CHECK_SDC=tests/cases/unconstrained_outputs.sdc \
	        CHECK_LOG=$(CHECK_DIR)/case.log $(CHECK_LAYOUT),is turned R90)
	$(call refused,CHECK_DEF=tests/cases/missing.def CHECK_SDC=constraints/func.sdc \
	        CHECK_LOG=$(CHECK_DIR)/case.log $(CHECK_LAYOUT),tests/cases/missing.def does not exist)
	$(call refused,CHECK_DEF=tests/cases/supply_open.def CHECK_SDC=tests/cases/unconstrained_outputs.sdc \
	        CHECK_LOG=$(CHECK_DIR)/case.log $(CHECK_LAYOUT),u_lone_buffer/VDD is not on a power net)
	$(call refused,CHECK_DEF=$(PLACE_DIR)/$(TOP).def CHECK_SDC=tests/cases/unmatched_port.sdc \
	        CHECK_LOG=$(CHECK_DIR)/case.log $(CHECK_LAYOUT),constraint query matches nothing: get_ports cmd_vaild)
	$(call refused,CHECK_DEF=$(PLACE_DIR)/$(TOP).def CHECK_SDC=tests/cases/unconstrained_outputs.sdc \
	        CHECK_LOG=$(CHECK_DIR)/case.log $(CHECK_LAYOUT),check_setup reports unconstrained)

# ----------------------------------------------------------------------------
# Reset domains of the RTL
# ----------------------------------------------------------------------------

# In functional mode every asynchronous reset must come from its own domain:
# a reset of the other domain may reach it only as data through synchronizer
# stages. A memory written in one domain and read in the other must be
# written from flip-flops, and loaded from flip-flops, that no reset changes
# between clock edges. Each bad case must be refused and each good one pass.
RESET_DOMAINS = python3 scripts/check_reset_domains.py --work $(BUILD)/reset_domains \
                $(addprefix --liberty ,$(KIT_CELL_SLOW_LIB) $(KIT_MACRO_SLOW_LIBS))

.PHONY: reset_domains
reset_domains:
	mkdir -p $(CHECK_DIR)
	$(RESET_DOMAINS) design.json $(TOP)
	$(call refused,$(RESET_DOMAINS) --single tests/cases/reset_domains_bad.sv reset_domains_bad,from fabric_rst_n through fabric_running)
	$(RESET_DOMAINS) --single tests/cases/reset_domains_good.sv reset_domains_good
	$(call refused,$(RESET_DOMAINS) --single tests/cases/write_port_bad.sv write_port_bad,FAULT write port: write_enable_q drives write port A of u_macro)
	$(RESET_DOMAINS) --single tests/cases/write_port_good.sv write_port_good

# ----------------------------------------------------------------------------
# Proofs behind the surviving mutants
# ----------------------------------------------------------------------------

# Properties of the RTL that the surviving mutants rest on, proved by
# SymbiYosys from tb/formal. Each must pass on the RTL and fail on a copy
# edited by its bad case in tests/cases.
PROOF_DIR = $(abspath $(BUILD))/proofs

proved = cd tb/formal && sby -f --prefix $(PROOF_DIR)/$(1) $(1).sby > $(PROOF_DIR)/$(1).log 2>&1 \
         && echo "proved: $(1)" || { grep "summary\|ERROR" $(PROOF_DIR)/$(1).log; echo "not proved: $(1)"; false; }

# Arguments: proof, sed script, RTL file it edits
disproved = rm -rf $(PROOF_DIR)/$(1)_bad && mkdir -p $(PROOF_DIR)/$(1)_bad/tb \
            && cp -r rtl $(PROOF_DIR)/$(1)_bad/ && cp -r tb/formal $(PROOF_DIR)/$(1)_bad/tb/ \
            && sed -i -f $(2) $(PROOF_DIR)/$(1)_bad/rtl/$(3) \
            && ! cmp -s rtl/$(3) $(PROOF_DIR)/$(1)_bad/rtl/$(3) \
            && { cd $(PROOF_DIR)/$(1)_bad/tb/formal && sby -f --prefix $(PROOF_DIR)/$(1)_bad/out $(1).sby prove \
                 > $(PROOF_DIR)/$(1)_bad.log 2>&1; test $$? -eq 2; } \
            && grep -q "failed assertion" $(PROOF_DIR)/$(1)_bad.log \
            && echo "refused as it must be: $(1) with $(2)" || { tail -5 $(PROOF_DIR)/$(1)_bad.log; \
                 echo "not refused: $(1) with $(2)"; false; }

.PHONY: mutant_proofs
mutant_proofs:
	rm -rf $(PROOF_DIR)
	mkdir -p $(PROOF_DIR)
	$(call proved,aligner_hold)
	$(call proved,aligner_early_byte)
	$(call proved,chroma_columns)
	$(call disproved,aligner_hold,tests/cases/aligner_unheld.sed,fallback_fetch.sv)
	$(call disproved,aligner_early_byte,tests/cases/aligner_unheld.sed,fallback_fetch.sv)
	$(call disproved,chroma_columns,tests/cases/chroma_column_halved.sed,partition_geometry.sv)

# ----------------------------------------------------------------------------
# Routed design, checks of the project's own
# ----------------------------------------------------------------------------

OWN_DIR = $(BUILD)/own
FINAL_NETLIST = $(FINAL_DIR)/$(TOP).v

# Insertion delay and skew over every register and SRAM clock pin, extracted,
# at the slow and the fast corner
CLOCK_CHECK = CLOCK_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEFS)" CLOCK_RULES=$(KIT_RC_RULES) \
              CLOCK_RC=$(KIT_RC_ESTIMATES) openroad -no_splash -exit scripts/clock_check.tcl
CLOCK_SLOW  = CLOCK_CORNER=slow CLOCK_LIBS="$(KIT_CELL_SLOW_LIB) $(KIT_MACRO_SLOW_LIBS)"
CLOCK_FAST  = CLOCK_CORNER=fast CLOCK_LIBS="$(KIT_CELL_FAST_LIB) $(KIT_MACRO_FAST_LIBS)"

# Scan shift through all eight chains, cells from Liberty
SCAN_SHIFT = SCAN_CELL_LIB=$(KIT_CELL_TYP_LIB) SCAN_SRAM_MODELS="$(KIT_SRAM_MODELS)" SCAN_THREADS=8 \
             scripts/scan_shift.sh

# Control outputs in four states through reset
reset_files = printf '%s\n' $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) $(1) scripts/reset_x_tb.sv > $(2)

.PHONY: own_checks clock_check scan_shift reset_x own_cases
own_checks: clock_check scan_shift reset_x

# Arguments of each check: routed DEF or netlist, output folder
define clock_checked
rm -rf $(2)
mkdir -p $(2)
$(CLOCK_SLOW) CLOCK_DEF=$(1) CLOCK_SDC=constraints/$(TOP).sdc CLOCK_OUT=$(2) \
$(CLOCK_CHECK) > $(2)/slow.log 2>&1 || { grep -v '^\[' $(2)/slow.log; false; }
$(CLOCK_FAST) CLOCK_DEF=$(1) CLOCK_SDC=constraints/$(TOP).sdc CLOCK_OUT=$(2) \
$(CLOCK_CHECK) > $(2)/fast.log 2>&1 || { grep -v '^\[' $(2)/fast.log; false; }
grep -h "insertion\|clock pins\|clock_check" $(2)/slow.log $(2)/fast.log
endef

define reset_checked
rm -rf $(2)
mkdir -p $(2)
$(call reset_files,$(1),$(2)/files.f)
$(FOUR_STATE_SIM) -f $(2)/files.f --top reset_x_tb 2>&1 | tee $(2)/reset_x.log
grep -q "reset_x_tb: PASS" $(2)/reset_x.log
endef

clock_check: $(STAMPS)/finish.$(FINISH_HASH)
	$(call clock_checked,$(FINAL_DIR)/$(TOP).def,$(OWN_DIR)/clock)

scan_shift: $(STAMPS)/finish.$(FINISH_HASH)
	$(SCAN_SHIFT) $(FINAL_NETLIST) $(OWN_DIR)/scan_shift

reset_x: $(STAMPS)/finish.$(FINISH_HASH)
	$(call reset_checked,$(FINAL_NETLIST),$(OWN_DIR)/reset_x)

# Each check must refuse its bad input in tests/cases with the message given.
own_cases: $(STAMPS)/finish.$(FINISH_HASH)
	rm -rf $(OWN_DIR)/cases
	mkdir -p $(OWN_DIR)/cases $(CHECK_DIR)
	$(call refused,$(CLOCK_SLOW) CLOCK_DEF=tests/cases/clock_skewed.def CLOCK_SDC=tests/cases/clock_skewed.sdc \
	        CLOCK_OUT=$(OWN_DIR)/cases $(CLOCK_CHECK),FAIL: core_clk skew)
	python3 scripts/netlist_edit.py --edits tests/cases/scan_chain_cut.edit $(FINAL_NETLIST) $(OWN_DIR)/cases/scan_chain_cut.v
	$(call refused,$(SCAN_SHIFT) $(OWN_DIR)/cases/scan_chain_cut.v $(OWN_DIR)/cases/scan_shift,never passed the marker)
	python3 scripts/netlist_edit.py --edits tests/cases/pix_valid_unreset.edit $(FINAL_NETLIST) \
	        $(OWN_DIR)/cases/pix_valid_unreset.v
	$(call reset_files,$(OWN_DIR)/cases/pix_valid_unreset.v,$(OWN_DIR)/cases/reset_x.f)
	$(call refused,$(FOUR_STATE_SIM) -f $(OWN_DIR)/cases/reset_x.f --top reset_x_tb,pix_valid is)

# ----------------------------------------------------------------------------
# Routed design, views for the integration
# ----------------------------------------------------------------------------

# The chip's TopMetal2 straps cross the TopMetal1 supply pins every 300 um,
# as the integration notes derive.
FEED_PITCH = 300

.PHONY: feed_points pin_order congestion final_picture spare_picture
feed_points: $(STAMPS)/finish.$(FINISH_HASH)
	python3 scripts/feed_points.py --def $(FINAL_DIR)/$(TOP).def --pitch $(FEED_PITCH) \
	        --toml $(FINAL_DIR)/feed_points.toml

pin_order: $(STAMPS)/finish.$(FINISH_HASH)
	python3 scripts/pin_order.py --def $(FINAL_DIR)/$(TOP).def --doc doc/integration.rst

congestion: $(STAMPS)/route.$(ROUTE_HASH)
	python3 scripts/congestion_map.py --def $(PLACE_DIR)/$(TOP).def --lef $(KIT_MACRO_LEFS) \
	        --segments $(FLOW_RESULTS)/5_1_grt.segments --png $(FINAL_DIR)/congestion.png

final_picture: $(STAMPS)/finish.$(FINISH_HASH)
	IMAGE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEFS)" IMAGE_DEF=$(FINAL_DIR)/$(TOP).def \
	IMAGE_PNG=$(FINAL_DIR)/$(TOP).png IMAGE_WIDTH=480 QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit scripts/layout_image.tcl

# Placement of the routed base with the spare islands marked: grant islands
# yellow, read-engine islands orange, the others red
spare_picture: $(STAMPS)/finish.$(FINISH_HASH)
	python3 scripts/spare_map.py --def $(FINAL_DIR)/$(TOP).def --width 640 --lef $(KIT_CELL_LEF) $(KIT_MACRO_LEFS) \
	        -- $(FINAL_DIR)/spares.png

# ----------------------------------------------------------------------------
# Functional ECO on the routed base
# ----------------------------------------------------------------------------

ECO_THREADS = 4

# Grant slack, clock leaves, scan segments and free sites at each advance
# controller of the routed base
ROOM_DIR = $(BUILD)/eco_room

.PHONY: eco_room
eco_room: $(STAMPS)/finish.$(FINISH_HASH)
	rm -rf $(ROOM_DIR)
	mkdir -p $(ROOM_DIR)
	ROOM_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEFS)" ROOM_LIBS="$(KIT_CELL_SLOW_LIB) $(KIT_MACRO_SLOW_LIBS)" \
	ROOM_DEF=$(FINAL_DIR)/$(TOP).def ROOM_SDC=constraints/$(TOP).sdc ROOM_RULES=$(KIT_RC_RULES) ROOM_OUT=$(ROOM_DIR) \
	openroad -no_splash -threads $(ECO_THREADS) -exit scripts/eco_room.tcl > $(ROOM_DIR)/room.log 2>&1 \
	    || { tail -n 20 $(ROOM_DIR)/room.log; false; }
	sed -n '/^Summary/,$$p' $(ROOM_DIR)/room.rpt

# Worst setup paths of a routed DEF at the slow corner, and the paths of
# runs/18_followed_paths.txt. PATHS_SPEF times it on a given extraction.
PATHS_DEF     ?= $(FINAL_DIR)/$(TOP).def
PATHS_DIR     ?= $(BUILD)/worst_paths
PATHS_SPEF    ?=
PATHS_THREADS ?= 4
PATHS_COUNT   ?= 5

.PHONY: worst_paths
worst_paths:
	rm -rf $(PATHS_DIR)
	mkdir -p $(PATHS_DIR)
	PATHS_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEFS)" PATHS_LIBS="$(KIT_CELL_SLOW_LIB) $(KIT_MACRO_SLOW_LIBS)" \
	PATHS_DEF=$(PATHS_DEF) PATHS_SDC=constraints/$(TOP).sdc PATHS_RULES=$(KIT_RC_RULES) PATHS_SPEF=$(PATHS_SPEF) \
	PATHS_OUT=$(PATHS_DIR) PATHS_COUNT=$(PATHS_COUNT) PATHS_FOLLOW="$$(cat runs/18_followed_paths.txt)" \
	openroad -no_splash -threads $(PATHS_THREADS) -exit scripts/worst_paths.tcl > $(PATHS_DIR)/paths.log 2>&1 \
	    || { tail -n 20 $(PATHS_DIR)/paths.log; false; }
	{ echo "Generated by make worst_paths (scripts/worst_paths.tcl)"; \
	  grep -v '^\[WARNING' $(PATHS_DIR)/paths.log | sed -n '/^parasitics/,$$p'; } > $(PATHS_DIR)/paths.txt
	cat $(PATHS_DIR)/paths.txt

# The change is a gate-level edit of the base's routed database, written by
# hand as kit cells and connections. The revision's flow results sit beside
# the base's under a flow variant of their own, and its finish is the base's.
ECO_VARIANT ?= eco_rev
ECO_CHANGE  ?= eco/grant_change.tcl
ECO_REV_DIR     ?= $(BUILD)/eco_rev
ECO_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/$(ECO_VARIANT)
ECO_ORFS     = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS)
ECO_REV_HASH := $(call content_hash,flow/eco_functional.tcl flow/eco_query.tcl $(ECO_CHANGE),$(FINISH_HASH) $(ECO_CHANGE))

.PHONY: eco_rev eco_cases
eco_rev: $(STAMPS)/$(ECO_VARIANT).$(ECO_REV_HASH)

$(STAMPS)/$(ECO_VARIANT).$(ECO_REV_HASH): $(STAMPS)/finish.$(FINISH_HASH) $(ECO_CHANGE)
	rm -rf $(ECO_RESULTS) $(ECO_REV_DIR) $(STAMPS)/$(ECO_VARIANT).*
	mkdir -p $(ECO_RESULTS) $(ECO_REV_DIR)/final
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_base.odb
	sed -e '' $(if $(ECO_SDC_EDIT),-f $(ECO_SDC_EDIT)) $(FLOW_RESULTS)/6_final.sdc > $(ECO_RESULTS)/6_0_base.sdc
	ECO_CHANGE=$(abspath $(ECO_CHANGE)) ECO_REPORT=$(abspath $(ECO_REV_DIR))/eco.rpt \
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_functional.tcl RUN_LOG_NAME_STEM=6_0_eco_functional
	cp $(ECO_RESULTS)/6_0_base.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-finish do-gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_REV_DIR)/final/$(TOP).def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_REV_DIR)/final/$(TOP).gds
	cp $(ECO_RESULTS)/6_final.v   $(ECO_REV_DIR)/final/$(TOP).v
	tail -n 1 $(ECO_REV_DIR)/eco.rpt
	touch $@

# The ECO stage must refuse a change that touches the clock tree, and the
# revision's equivalence a change that differs from the patched RTL and a
# register map that pairs a spare with the wrong register.
eco_cases: $(STAMPS)/finish.$(FINISH_HASH)
	mkdir -p $(CHECK_DIR)
	rm -f $(STAMPS)/eco_case.*
	$(call refused,$(MAKE) --no-print-directory eco_rev ECO_SDC_EDIT=tests/cases/eco_bound_kept.sed \
	        ECO_VARIANT=eco_case ECO_REV_DIR=$(BUILD)/eco_case,bound on the advance controllers' gate enables is still set)
	$(call refused,$(MAKE) --no-print-directory eco_rev ECO_CHANGE=tests/cases/eco_clock_resized.tcl \
	        ECO_VARIANT=eco_case ECO_REV_DIR=$(BUILD)/eco_case,FAULT: .* moved or changed)
	$(call refused,$(MAKE) --no-print-directory eco_equivalence ECO_CHANGE=tests/cases/eco_hold_phase_one.tcl \
	        ECO_VARIANT=eco_case ECO_REV_DIR=$(BUILD)/eco_case ECO_EXPORT_DIR=$(BUILD)/eco_case/export \
	        ECO_EQ_DIR=$(BUILD)/eco_case/equivalence,u_advance_l0.read_hold.*:data)
	sed -f tests/cases/registers_swapped.sed $(ECO_REV_DIR)/eco.registers > $(BUILD)/eco_case/swapped.registers
	$(call refused,$(MAKE) --no-print-directory eco_equivalence ECO_REGISTER_MAP=$(BUILD)/eco_case/swapped.registers \
	        ECO_EXPORT_DIR=$(BUILD)/eco_case/export_swapped ECO_EQ_DIR=$(BUILD)/eco_case/equivalence_swapped,u_advance_l0.lag_phase.*:data)

# ----------------------------------------------------------------------------
# Views of both revisions for the chip, each read back
# ----------------------------------------------------------------------------

# Included after the ECO stage, whose stamp the ECO revision's views wait for
include flow/handoff.mk

# ----------------------------------------------------------------------------
# Sign-off from a clean checkout
# ----------------------------------------------------------------------------

# Both revisions are built again, the base from the RTL and the ECO revision
# on the base's routed database, then each is judged by the sign-off command
# and by the checks of the project's own: clock check, scan shift, four-state
# reset check and their bad inputs, the trace comparisons, the reset-domain
# check, the timing of the clock-gate enables and reset pulses, the ECO's
# proof and bench, and the hand-off views of both with their read-back.
# Every step runs, and any failure fails the target.
.PHONY: signoff
signoff:
	$(MAKE) clean
	$(MAKE) finish
	$(MAKE) eco_rev eco_synth
	status=0; \
	signoff run signoff/$(TOP).toml -j 8 || status=1; \
	signoff run signoff/$(TOP)_eco.toml -j 8 || status=1; \
	$(MAKE) own_checks || status=1; \
	$(MAKE) own_cases || status=1; \
	$(MAKE) eco_own_checks || status=1; \
	$(MAKE) eco_equivalence || status=1; \
	$(MAKE) trace_compare || status=1; \
	$(MAKE) eco_bench || status=1; \
	$(MAKE) eco_trace || status=1; \
	$(MAKE) reset_domains || status=1; \
	$(MAKE) warning_timing || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) handoff_cases || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------

EQ_DIR     = $(BUILD)/equivalence
EQ_THREADS = 8

comma := ,
EQ_LIBERTY = [$(subst ' ','$(comma) ',$(patsubst %,'%',$(KIT_CELL_SLOW_LIB) $(KIT_MACRO_SLOW_LIBS)))]

# The reference is written from the same RTL as the netlist, during synthesis.
# Where its findings name unknown values, an x of the RTL may match anything.
# Arguments: job folder, synthesis folder, netlist, threads.
define prove_equal
rm -rf $(1)
mkdir -p $(1)/in
cp $(2)/reference.v $(2)/reference.v.boxes $(1)/in/
cp $(3) $(1)/in/netlist.v
cp -r $(2)/stages $(1)/in/stages
golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case)\b' $(2)/reference.findings \
            && echo dont_care || echo free); \
sed -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@THREADS@|$(4)|" \
    $(EQUIVALENCE_JOB) > $(1)/job.yaml
cd $$(realpath $(1)) && $(EQUIVALENCE_COMMAND) 2>&1 | tee equivalence.log
endef

.PHONY: equivalence
equivalence: $(STAMPS)/place.$(PLACE_HASH)
	$(call prove_equal,$(EQ_DIR),$(SYNTH_DIR),$(PLACE_DIR)/$(TOP)_no_scan_out.v,$(EQ_THREADS))

# ----------------------------------------------------------------------------
# Continuous integration and other folders
# ----------------------------------------------------------------------------

.PHONY: ci early timing power_estimate picture model clean
# Every step of a landing, counted, in scripts/ci.sh
ci:
	BUILD=$(BUILD) scripts/ci.sh

# Constraints and taps of the placed design, by the sign-off command
early: $(STAMPS)/place.$(PLACE_HASH)
	signoff run signoff/$(TOP).toml -j 8 --early $(PLACE_DIR)/$(TOP).def --out $(BUILD)/signoff/early

# Slow-corner paths of the placed design, wires estimated from placement
timing: $(STAMPS)/place.$(PLACE_HASH)
	TIMING_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEFS)" TIMING_DEF=$(PLACE_DIR)/$(TOP).def \
	TIMING_LIBS="$(KIT_CELL_SLOW_LIB) $(KIT_MACRO_SLOW_LIBS)" TIMING_SDC=constraints/func.sdc \
	TIMING_RC=$(KIT_PLATFORM_DIR)/setRC.tcl \
	openroad -no_splash -exit scripts/report_timing.tcl > $(PLACE_DIR)/timing.rpt 2>&1
	grep -A2 "^worst slack\|^tns" $(PLACE_DIR)/timing.rpt

# Workload power after the tree, estimated with the pin activity of a sign-off
# run, for comparing steps before routing
POWER_ACTIVITY ?= $(BUILD)/signoff/$(TOP)/activity/activity.tcl
POWER_ESTIMATE  = $(BUILD)/power_estimate

power_estimate: $(STAMPS)/cts.$(CTS_HASH)
	rm -rf $(POWER_ESTIMATE)
	mkdir -p $(POWER_ESTIMATE)
	ESTIMATE_DB=$(FLOW_RESULTS)/4_cts.odb ESTIMATE_SDC=$(FLOW_RESULTS)/4_cts.sdc ESTIMATE_STAGE=placement \
	ESTIMATE_ACTIVITY=$(POWER_ACTIVITY) ESTIMATE_RC=$(KIT_PLATFORM_DIR)/setRC.tcl ESTIMATE_OUT=$(POWER_ESTIMATE) \
	ESTIMATE_LIBS="$(KIT_CELL_TYP_LIB) $(KIT_MACRO_TYP_LIBS) $(KIT_CELL_SLOW_LIB)" \
	$(ESTIMATE_COMMAND) 2>&1 | grep -v '^\[' | tee $(POWER_ESTIMATE)/estimate.rpt

picture: $(STAMPS)/place.$(PLACE_HASH)
	IMAGE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEFS)" IMAGE_DEF=$(PLACE_DIR)/$(TOP).def \
	IMAGE_PNG=$(PLACE_DIR)/$(TOP).png IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit scripts/layout_image.tcl
	convert $(PLACE_DIR)/$(TOP).png -resize 640x -colors 64 PNG8:$(PLACE_DIR)/$(TOP)_small.png

model:
	$(MAKE) -C model

# ----------------------------------------------------------------------------
# Golden trace of the workload
# ----------------------------------------------------------------------------

# Every pixel-port transfer of the workload run, with its cycle, must equal
# the trace of the first RTL that passed the testbench (03526b6). That trace
# is a generated file: golden_trace makes it with scripts/golden_trace.sh
# from 03526b6's files in the repository's history, with
# tests/cases/golden_arbiter.patch applied to its return buffer, and runs
# 03526b6's own testbench. No other target rewrites it.
TRACE_DIR    = $(BUILD)/trace
GOLDEN_DIR   = $(BUILD)/golden_trace
GOLDEN_TRACE = tests/cases/workload_03526b6.trace.gz
DESIGN_FILES = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")

.PHONY: trace trace_compare
trace:
	rm -rf $(TRACE_DIR)
	mkdir -p $(TRACE_DIR)
	printf '%s\n' $(DESIGN_FILES) $(KIT_SIM_MODELS) > $(TRACE_DIR)/files.f
	$(SIM_COMMAND) $(TRACE_DIR)/files.f +test=workload +trace +period_ns=8.695 > $(TRACE_DIR)/workload.log 2>&1

trace_compare: trace
	python3 scripts/trace_compare.py $(TRACE_DIR)/workload.log $(GOLDEN_TRACE) --self-test
	python3 scripts/trace_compare.py $(TRACE_DIR)/workload.log $(GOLDEN_TRACE)

# Needs a clone with history, since 03526b6's files come from it.
.PHONY: golden_trace
golden_trace:
	GOLDEN_SIM="$(SIM_COMMAND)" GOLDEN_MODELS="$(KIT_SIM_MODELS)" \
	scripts/golden_trace.sh $(GOLDEN_DIR) $(GOLDEN_TRACE)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_WORK) $(PLACE_DIR) $(FINAL_DIR) $(CHECK_DIR) $(EQ_DIR) $(OWN_DIR) \
	       $(HANDOFF_DIR) $(HANDOFF_WORK) $(BUILD)/signoff/early $(STAMPS) $(BENCH_CASE_DIR) $(JITTER_DIR) $(BUILD)/eco $(ROOM_DIR) $(ECO_REV_DIR) $(BUILD)/eco_case \
	       $(WARNING_DIR) $(GATE_TIMING_DIR)

# ----------------------------------------------------------------------------
# Clock and reset rules of the testbench
# ----------------------------------------------------------------------------

# The testbench's rule checker must refuse a reset phase run whose resets are
# one period of the other clock short, and a core clock of more than twice
# the fabric clock's period.
BENCH_CASE_DIR = $(BUILD)/bench_cases
BENCH_CASE_LOG = $(BENCH_CASE_DIR)/case.log

# A copy of a file with a sed script applied, which must change it
edited_copy = sed -f $(1) $(2) > $(3) && ! cmp -s $(2) $(3) || { echo "$(1) changes nothing in $(2)"; false; }

# A bench run from a file list that must end in BENCH FAIL with the message given
bench_refused = { $(SIM_COMMAND) $(1) > $(BENCH_CASE_LOG) 2>&1 || true; } && grep -q "^BENCH FAIL" $(BENCH_CASE_LOG) \
                && grep -q "$(2)" $(BENCH_CASE_LOG) && echo "refused as it must be: $(2)" \
                || { tail -20 $(BENCH_CASE_LOG); echo "not refused: $(2)"; false; }

# File list of the bench with another copy of the testbench top
bench_list = printf '%s\n' $(patsubst tb/window_fetch_tb.sv,$(2),$(DESIGN_FILES)) $(KIT_SIM_MODELS) > $(1)

.PHONY: reset_rules_cases
reset_rules_cases:
	rm -rf $(BENCH_CASE_DIR)
	mkdir -p $(BENCH_CASE_DIR)
	$(call edited_copy,tests/cases/reset_phases_short_core.sed,tb/window_fetch_tb.sv,$(BENCH_CASE_DIR)/short_core_tb.sv)
	$(call bench_list,$(BENCH_CASE_DIR)/short_core.f,$(BENCH_CASE_DIR)/short_core_tb.sv)
	$(call bench_refused,$(BENCH_CASE_DIR)/short_core.f +test=reset_phases +period_ns=8.695,core_rst_n alone low for .* less than 4 fabric_clk periods)
	$(call edited_copy,tests/cases/reset_phases_short_fabric.sed,tb/window_fetch_tb.sv,$(BENCH_CASE_DIR)/short_fabric_tb.sv)
	$(call bench_list,$(BENCH_CASE_DIR)/short_fabric.f,$(BENCH_CASE_DIR)/short_fabric_tb.sv)
	$(call bench_refused,$(BENCH_CASE_DIR)/short_fabric.f +test=reset_phases +period_ns=8.695,fabric_rst_n alone low for .* less than 4 core_clk periods)
	$(call bench_list,$(BENCH_CASE_DIR)/bench.f,tb/window_fetch_tb.sv)
	$(call bench_refused,$(BENCH_CASE_DIR)/bench.f +test=latency +period_ns=15.1,differ by a factor of two or more)

# Runs that must fail on a copy of the RTL with a fault put back: the round
# robin as a 2-bit signed remainder reads it (arbiter_turns hangs), field
# chroma rows without the opposite-field offset (field_opposite), and the
# configuration registers' assertions judged in scan shift (scan_assertions).
MEND_CASE_DIR = $(BUILD)/mend_cases

# File list with one RTL file replaced by its edited copy. Arguments: list,
# RTL file, copy.
rtl_list = printf '%s\n' $(patsubst $(2),$(3),$(DESIGN_FILES)) $(KIT_SIM_MODELS) > $(1)

# A run that must report a failed assertion. Arguments: file list and
# plusargs, log.
assertion_refused = { $(SIM_COMMAND) $(1) > $(2) 2>&1 || true; } && grep -q "$(SIM_ASSERTION_FAILED)" $(2) \
                    && echo "refused as it must be: a failed assertion in $(2)" \
                    || { tail -20 $(2); echo "not refused: no failed assertion in $(2)"; false; }

.PHONY: mend_cases
mend_cases:
	rm -rf $(MEND_CASE_DIR)
	mkdir -p $(MEND_CASE_DIR) $(BENCH_CASE_DIR)
	$(call edited_copy,tests/cases/round_robin_remainder.sed,rtl/return_buffer.sv,$(MEND_CASE_DIR)/return_buffer.sv)
	$(call rtl_list,$(MEND_CASE_DIR)/remainder.f,rtl/return_buffer.sv,$(MEND_CASE_DIR)/return_buffer.sv)
	$(call bench_refused,$(MEND_CASE_DIR)/remainder.f +test=arbiter_turns +period_ns=8.695,time-out: no command or beat accepted)
	$(call edited_copy,tests/cases/chroma_bias_dropped.sed,rtl/lookahead.sv,$(MEND_CASE_DIR)/lookahead.sv)
	$(call rtl_list,$(MEND_CASE_DIR)/chroma.f,rtl/lookahead.sv,$(MEND_CASE_DIR)/lookahead.sv)
	$(call bench_refused,$(MEND_CASE_DIR)/chroma.f +test=field_opposite +period_ns=8.695,beat .* of partition .* mismatch)
	$(call edited_copy,tests/cases/assertions_in_shift.sed,rtl/config_regs.sv,$(MEND_CASE_DIR)/config_regs.sv)
	$(call rtl_list,$(MEND_CASE_DIR)/shift.f,rtl/config_regs.sv,$(MEND_CASE_DIR)/config_regs.sv)
	$(call assertion_refused,$(MEND_CASE_DIR)/shift.f +test=scan_assertions +period_ns=8.695,$(MEND_CASE_DIR)/shift.log)
	$(call edited_copy,tests/cases/assertions_in_capture.sed,rtl/config_regs.sv,$(MEND_CASE_DIR)/config_regs_capture.sv)
	$(call rtl_list,$(MEND_CASE_DIR)/capture.f,rtl/config_regs.sv,$(MEND_CASE_DIR)/config_regs_capture.sv)
	$(call assertion_refused,$(MEND_CASE_DIR)/capture.f +test=scan_capture +period_ns=8.695,$(MEND_CASE_DIR)/capture.log)

# ----------------------------------------------------------------------------
# Scan capture with the resets released, both revisions and table sizes
# ----------------------------------------------------------------------------

# The sign-off bench runs scan_capture on each revision with REF_SLOTS 8;
# this runs it on both with 8 and 16 slots, with every assertion on.
SCAN_CAPTURE_DIR = $(BUILD)/scan_capture

.PHONY: scan_capture
scan_capture: eco_tree
	rm -rf $(SCAN_CAPTURE_DIR)
	mkdir -p $(SCAN_CAPTURE_DIR)
	for slots in 8 16; do \
	  printf '%s\n' +define+BENCH_REF_SLOTS=$$slots $(DESIGN_FILES) $(KIT_SIM_MODELS) > $(SCAN_CAPTURE_DIR)/base_$$slots.f; \
	  printf '%s\n' +define+BENCH_REF_SLOTS=$$slots $(addprefix $(ECO_TREE)/,$(DESIGN_FILES)) $(KIT_SIM_MODELS) \
	         > $(SCAN_CAPTURE_DIR)/eco_$$slots.f; \
	  for tree in base eco; do \
	    echo "$${tree}_$$slots $(SCAN_CAPTURE_DIR)/$${tree}_$$slots.f +test=scan_capture +period_ns=8.695"; \
	  done; \
	done > $(SCAN_CAPTURE_DIR)/jobs.txt
	SIM_COMMAND="$(SIM_COMMAND)" SIM_JOBS=4 scripts/sim_jobs.sh $(SCAN_CAPTURE_DIR) $(SCAN_CAPTURE_DIR)/jobs.txt

# ----------------------------------------------------------------------------
# Crossing resets with synchronizer jitter
# ----------------------------------------------------------------------------

# Every first synchronizer stage of the return buffer keeps its old value at
# random where its input changed within the window before the edge. The
# three reset runs must pass on the RTL and fail at least once on a copy
# that clears the crossing pointers at the reset's assertion.
JITTER_DIR = $(BUILD)/crossing_jitter

# Arguments: work folder, tree that holds rtl/ and tb/ (empty for the base),
# defines, runs
define jittered
rm -rf $(1)
mkdir -p $(1)
$(call edited_copy,tests/cases/reset_hold_at_once.sed,$(2)rtl/reset_hold.sv,$(1)/reset_hold.sv)
printf '%s\n' $(3) $(addprefix $(2),$(DESIGN_FILES) tb/crossing_jitter.sv) $(KIT_SIM_MODELS) > $(1)/rtl.f
printf '%s\n' $(3) $(patsubst $(2)rtl/reset_hold.sv,$(1)/reset_hold.sv,$(addprefix $(2),$(DESIGN_FILES))) \
        $(2)tb/crossing_jitter.sv $(KIT_SIM_MODELS) > $(1)/bad.f
JITTER_SIM="$(SIM_COMMAND)" JITTER_RUNS="$(4)" JITTER_SEEDS="1 2 3 4" JITTER_JOBS=2 \
scripts/crossing_jitter.sh $(1) $(1)/rtl.f $(1)/bad.f | tee $(1)/summary.txt
endef

.PHONY: crossing_jitter eco_crossing_jitter
crossing_jitter:
	$(call jittered,$(JITTER_DIR),,,reset_phases core_reset fabric_reset)

# The same on the ECO revision, with its lag observer and its run of both
# resets with the phase counter mid-count
ECO_JITTER_DIR = $(BUILD)/eco/crossing_jitter

eco_crossing_jitter: eco_tree
	$(call jittered,$(ECO_JITTER_DIR),$(ECO_TREE)/,+define+OBSERVE_LAG,reset_phases core_reset fabric_reset eco_resets)

# ----------------------------------------------------------------------------
# ECO revision
# ----------------------------------------------------------------------------

# The ECO revision is the base's RTL and bench with the patches of eco/
# applied in name order to a copy, so that the base stays as it is. A patch
# that does not apply exactly stops the build. The copy's design.json names
# its files and the base's run list with the ECO's runs added to four entries.
ECO_DIR         = $(BUILD)/eco
ECO_TREE        = $(ECO_DIR)/tree
ECO_BENCH       = $(ECO_DIR)/bench
ECO_TRACE       = $(ECO_DIR)/trace
ECO_PATCHES     = $(sort $(wildcard eco/*.patch))
ECO_RUN_ENTRIES = latency:eco_latency_phases core_reset:eco_resets config_barrier:eco_barrier \
                  protocol_corners:eco_lag_threshold

.PHONY: eco_tree eco_bench eco_trace
eco_tree:
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r rtl tb $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(ECO_TREE) < $$patch; \
	done
	python3 scripts/eco_design.py design.json $(ECO_TREE) $(ECO_RUN_ENTRIES) > $(ECO_TREE)/design.json

# File lists: the base, the ECO revision with its lag registers observed, and
# the base RTL under the ECO's bench
eco_lists = printf '%s\n' $(DESIGN_FILES) $(KIT_SIM_MODELS) > $(1)/base.f && \
            printf '%s\n' +define+OBSERVE_LAG $(addprefix $(ECO_TREE)/,$(DESIGN_FILES)) $(KIT_SIM_MODELS) > $(1)/eco.f && \
            printf '%s\n' $(patsubst tb/%,$(ECO_TREE)/tb/%,$(DESIGN_FILES)) $(KIT_SIM_MODELS) > $(1)/base_eco_bench.f

# A copy of the patched tree with one RTL file edited by a case, which the
# lag observer must refuse. Arguments: the case, the file, the run and the
# message.
ECO_CASES   = $(ECO_DIR)/cases
eco_refused = mkdir -p $(ECO_CASES)/$(1) && \
              $(call edited_copy,tests/cases/$(1).sed,$(ECO_TREE)/rtl/$(2),$(ECO_CASES)/$(1)/$(2)) && \
              sed 's|^$(ECO_TREE)/rtl/$(2)$$|$(ECO_CASES)/$(1)/$(2)|' $(ECO_BENCH)/eco.f > $(ECO_CASES)/$(1)/files.f && \
              { $(SIM_COMMAND) $(ECO_CASES)/$(1)/files.f +test=$(3) +period_ns=8.695 > $(ECO_CASES)/$(1)/run.log 2>&1 || true; } \
              && grep -q "^BENCH FAIL" $(ECO_CASES)/$(1)/run.log && grep -q "$(4)" $(ECO_CASES)/$(1)/run.log \
              && echo "refused as it must be: $(1), $(4)" \
              || { tail -20 $(ECO_CASES)/$(1)/run.log; echo "not refused: $(1)"; false; }

# Every run of the revision's list on the patched tree, then the lag one
# column short of the threshold, whose pixel-port transfers must come in the
# same cycles as with the base RTL, and the observer's bad inputs
eco_bench: eco_tree
	rm -rf $(ECO_BENCH) $(ECO_CASES)
	mkdir -p $(ECO_BENCH)
	$(call eco_lists,$(ECO_BENCH))
	python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" \
	        $(ECO_TREE)/design.json \
	| while read -r run; do \
	    echo "$$(echo $${run#+} | tr '=, ' '___') $(ECO_BENCH)/eco.f $$run +period_ns=8.695"; \
	  done > $(ECO_BENCH)/jobs.txt
	echo "threshold_base $(ECO_BENCH)/base_eco_bench.f +test=eco_lag_threshold +trace +period_ns=8.695" >> $(ECO_BENCH)/jobs.txt
	echo "threshold_eco $(ECO_BENCH)/eco.f +test=eco_lag_threshold +trace +period_ns=8.695" >> $(ECO_BENCH)/jobs.txt
	SIM_COMMAND="$(SIM_COMMAND)" SIM_JOBS=4 scripts/sim_jobs.sh $(ECO_BENCH) $(ECO_BENCH)/jobs.txt
	same=$$(sed -n 's/^INFO eco_lag_threshold: the lag stays one column short until core cycle //p' \
	        $(ECO_BENCH)/threshold_base.log); \
	python3 scripts/trace_delta.py eco_lag_threshold $(ECO_BENCH)/threshold_base.log $(ECO_BENCH)/threshold_eco.log \
	        --same-before "$${same:?the base run printed no end of the short lag}"
	$(call eco_refused,eco_hold_any_bank,advance_ctrl.sv,eco_lag_threshold,read_hold 1. expected 0)
	$(call eco_refused,eco_phase_flush,advance_ctrl.sv,eco_barrier,lag_phase 0. expected [1-3])
	$(call eco_refused,eco_hold_no_wait,read_align.sv,eco_lag_threshold,read_en [01]* in the cycle after a hold)

# The entry of a revision's design.json whose run list holds a run.
# Arguments: design.json, run.
bench_entry = python3 -c "import json, sys; \
              entries = [entry for entry in json.load(open(sys.argv[1]))['bench']['plusargs'] \
                         if sys.argv[2] in entry.split()[0].removeprefix('+test=').split(',')]; \
              len(entries) == 1 or sys.exit(f'{sys.argv[2]} is in {len(entries)} entries of {sys.argv[1]}'); \
              print(entries[0])" $(1) $(2)

# Pixel-port traces of the workload and the high-motion stretch on both
# revisions: the same transfers in order, tag and data, the moves, and the
# throughput. The base's workload must still equal the golden trace. Each
# run is traced within the entry that the sign-off bench runs it in, after
# the same runs, because a run's pacing follows the phase of the two clocks
# at its start, which the runs before it set.
eco_trace: eco_tree
	rm -rf $(ECO_TRACE)
	mkdir -p $(ECO_TRACE)
	$(call eco_lists,$(ECO_TRACE))
	for run in workload high_motion; do \
	  base_entry=$$($(call bench_entry,design.json,$$run)); \
	  eco_entry=$$($(call bench_entry,$(ECO_TREE)/design.json,$$run)); \
	  echo "base_$$run $(ECO_TRACE)/base.f $$base_entry +trace +period_ns=8.695"; \
	  echo "eco_$$run $(ECO_TRACE)/eco.f $$eco_entry +trace +period_ns=8.695"; \
	done > $(ECO_TRACE)/jobs.txt
	SIM_COMMAND="$(SIM_COMMAND)" SIM_JOBS=4 scripts/sim_jobs.sh $(ECO_TRACE) $(ECO_TRACE)/jobs.txt
	python3 scripts/trace_compare.py $(ECO_TRACE)/base_workload.log $(GOLDEN_TRACE)
	python3 scripts/trace_delta.py workload $(ECO_TRACE)/base_workload.log --self-test
	python3 scripts/trace_delta.py workload $(ECO_TRACE)/base_workload.log $(ECO_TRACE)/eco_workload.log --run workload
	python3 scripts/trace_delta.py high_motion $(ECO_TRACE)/base_high_motion.log $(ECO_TRACE)/eco_high_motion.log \
	        --run high_motion --faster high_motion_cycles_per_macroblock
	grep -H '^INFO lag over the whole simulation' $(ECO_TRACE)/eco_*.log

# The workload run on the patched tree with a counter of the read holds bound
# into the testbench. It gives the holds, the reads they delay and the loader
# writes of the cycles they free.
ECO_HOLDS = $(ECO_DIR)/holds

.PHONY: eco_holds
eco_holds: eco_tree
	rm -rf $(ECO_HOLDS)
	mkdir -p $(ECO_HOLDS)
	printf '%s\n' $(addprefix $(ECO_TREE)/,$(DESIGN_FILES)) scripts/eco_hold_count.sv $(KIT_SIM_MODELS) \
	        > $(ECO_HOLDS)/files.f
	$(SIM_COMMAND) $(ECO_HOLDS)/files.f +test=workload +period_ns=8.695 > $(ECO_HOLDS)/workload.log 2>&1 \
	        || { tail -20 $(ECO_HOLDS)/workload.log; false; }
	grep -q '^BENCH PASS' $(ECO_HOLDS)/workload.log || { tail -20 $(ECO_HOLDS)/workload.log; false; }
	grep -h '^FIGURE' $(ECO_HOLDS)/workload.log
	[ "$$(grep -c '^HOLDS list' $(ECO_HOLDS)/workload.log)" -eq 2 ] || { echo "hold counts missing"; false; }
	grep -h '^HOLDS list' $(ECO_HOLDS)/workload.log

# ----------------------------------------------------------------------------
# ECO revision, synthesis and equivalence
# ----------------------------------------------------------------------------

# The patched tree is synthesized as the base is, for the sign-off command's
# equivalence and as the reference of the routed revision's proof.
ECO_SYNTH_DIR  = $(ECO_DIR)/synth
ECO_RTL_FILES  = $(addprefix $(ECO_TREE)/,$(RTL_FILES))
ECO_SYNTH_HASH := $(call content_hash,$(ECO_PATCHES) scripts/eco_design.py,$(SYNTH_HASH))

.PHONY: eco_synth eco_equivalence
eco_synth: $(STAMPS)/eco_synth.$(ECO_SYNTH_HASH)

$(STAMPS)/eco_synth.$(ECO_SYNTH_HASH):
	rm -rf $(ECO_SYNTH_DIR) $(STAMPS)/eco_synth.*
	$(MAKE) --no-print-directory eco_tree
	mkdir -p $(ECO_SYNTH_DIR) $(STAMPS)
	$(call synthesize,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES))
	touch $@

# The revision's routed netlist is proven against the patched RTL in two
# steps, through the patched tree's synthesized netlist: the RTL against
# that netlist, as the base's placed netlist is proven, and that netlist
# against the routed one register by register. The single proof of the routed netlist against the
# RTL ends undecided on the base's routed netlist too, where timing repair
# has rebuilt logic that the synthesis stages no longer describe. Both
# copies lose the scan outputs, which the reference lacks.
ECO_EXPORT_DIR ?= $(ECO_DIR)/export
ECO_EQ_DIR     ?= $(ECO_DIR)/equivalence

# The ECO's registers are spare flip-flops, which keep their names in the
# layout. The ECO stage writes which spare holds which RTL register, and a
# copy of the routed netlist takes the RTL's names for the second step. The
# copy also leaves out the unused spare flip-flops, whose outputs reach only
# scan links, since that step pairs every register one to one.
ECO_REGISTER_MAP ?= $(ECO_REV_DIR)/eco.registers

# Arguments: job folder, synthesis folder, first netlist, second netlist,
# threads.
define prove_same_registers
rm -rf $(1)
mkdir -p $(1)/in
cp $(3) $(1)/in/synthesized.v
cp $(4) $(1)/in/netlist.v
cp $(2)/reference.v.boxes $(1)/in/
sed -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@THREADS@|$(5)|" $(NETLIST_EQUIVALENCE_JOB) > $(1)/job.yaml
cd $$(realpath $(1)) && $(EQUIVALENCE_COMMAND) 2>&1 | tee equivalence.log
endef

eco_equivalence: $(STAMPS)/eco_synth.$(ECO_SYNTH_HASH) $(STAMPS)/$(ECO_VARIANT).$(ECO_REV_HASH)
	rm -rf $(ECO_EXPORT_DIR) $(ECO_EQ_DIR)
	mkdir -p $(ECO_EXPORT_DIR) $(ECO_EQ_DIR)
	EXPORT_DB=$(ECO_RESULTS)/6_final.odb EXPORT_DEF=$(ECO_EXPORT_DIR)/$(TOP).def \
	EXPORT_NETLIST=$(ECO_EXPORT_DIR)/$(TOP).v EXPORT_EQUIVALENCE_NETLIST=$(ECO_EXPORT_DIR)/$(TOP)_no_scan_out.v \
	$(EXPORT_COMMAND) > $(ECO_EXPORT_DIR)/export.log 2>&1 || { tail -20 $(ECO_EXPORT_DIR)/export.log; false; }
	DROP_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEFS)" DROP_LIBS="$(KIT_CELL_SLOW_LIB) $(KIT_MACRO_SLOW_LIBS)" \
	DROP_NETLIST=$(ECO_SYNTH_DIR)/$(TOP).v DROP_OUTPUT=$(ECO_EXPORT_DIR)/$(TOP)_synthesized_no_scan_out.v \
	$(SCAN_OUT_DROP_COMMAND) > $(ECO_EXPORT_DIR)/drop.log 2>&1 || { tail -20 $(ECO_EXPORT_DIR)/drop.log; false; }
	python3 scripts/spare_netlist.py --map $(ECO_REGISTER_MAP) \
	        --reference $(ECO_EXPORT_DIR)/$(TOP)_synthesized_no_scan_out.v \
	        $(ECO_EXPORT_DIR)/$(TOP)_no_scan_out.v $(ECO_EXPORT_DIR)/$(TOP)_spares_settled.v
	$(call prove_equal,$(ECO_EQ_DIR)/rtl,$(ECO_SYNTH_DIR),$(ECO_EXPORT_DIR)/$(TOP)_synthesized_no_scan_out.v,$(ECO_THREADS))
	$(call prove_same_registers,$(ECO_EQ_DIR)/layout,$(ECO_SYNTH_DIR),$(ECO_EXPORT_DIR)/$(TOP)_synthesized_no_scan_out.v,\
	        $(ECO_EXPORT_DIR)/$(TOP)_spares_settled.v,$(ECO_THREADS))

# Routed shapes of the ECO revision that differ from the base's, by layer
.PHONY: eco_layers
eco_layers: $(STAMPS)/$(ECO_VARIANT).$(ECO_REV_HASH)
	python3 scripts/layer_diff.py $(FINAL_DIR)/$(TOP).def $(ECO_REV_DIR)/final/$(TOP).def

# ----------------------------------------------------------------------------
# ECO revision, checks of the project's own
# ----------------------------------------------------------------------------

# The base's checks on the revision's routed files: the new flip-flops among
# the clock sinks, every chain with its added flip-flops, and the new
# registers through reset
ECO_OWN_DIR = $(ECO_DIR)/own
ECO_FINAL   = $(ECO_REV_DIR)/final

.PHONY: eco_own_checks eco_clock_check eco_scan_shift eco_reset_x
eco_own_checks: eco_clock_check eco_scan_shift eco_reset_x

eco_clock_check: $(STAMPS)/$(ECO_VARIANT).$(ECO_REV_HASH)
	$(call clock_checked,$(ECO_FINAL)/$(TOP).def,$(ECO_OWN_DIR)/clock)

eco_scan_shift: $(STAMPS)/$(ECO_VARIANT).$(ECO_REV_HASH)
	$(SCAN_SHIFT) $(ECO_FINAL)/$(TOP).v $(ECO_OWN_DIR)/scan_shift

eco_reset_x: $(STAMPS)/$(ECO_VARIANT).$(ECO_REV_HASH)
	$(call reset_checked,$(ECO_FINAL)/$(TOP).v,$(ECO_OWN_DIR)/reset_x)

# ----------------------------------------------------------------------------
# Hazards that synthesis warns of
# ----------------------------------------------------------------------------

# tools/synth_warnings.rst answers each kind of synthesis warning. The proofs,
# the bench check of the ring error flags and the netlist check of their
# paths below must pass on the design and fail on each bad case in
# tests/cases. make -j 4 warning_proofs runs them side by side.
WARNING_DIR = $(abspath $(BUILD))/warning_proofs

# A proof of tb/formal, in a folder of its own, since runs of one sby file
# that share a prefix share a status database. Arguments: sby file, task.
warning_proved = rm -rf $(WARNING_DIR)/$(1)_$(2) && mkdir -p $(WARNING_DIR) && cd tb/formal \
                 && { sby -f -d $(WARNING_DIR)/$(1)_$(2) $(1).sby $(2) > $(WARNING_DIR)/$(1)_$(2).log 2>&1 \
                      && echo "proved: $(1) $(2)" \
                      || { grep "summary\|ERROR" $(WARNING_DIR)/$(1)_$(2).log; echo "not proved: $(1) $(2)"; false; }; }

# The same assertions on a copy of the RTL edited by a case, which must end in
# a failed assertion. The two-clock cases run as bounded checks of 40 steps,
# which find their failures in a steady time where the proof engine took from
# half a minute to three. Arguments: sby file, task, case, RTL file.
warning_disproved = rm -rf $(WARNING_DIR)/$(3) && mkdir -p $(WARNING_DIR)/$(3)/tb \
                    && cp -r rtl $(WARNING_DIR)/$(3)/ && cp -r tb/formal $(WARNING_DIR)/$(3)/tb/ \
                    && $(call edited_copy,tests/cases/$(3).sed,rtl/$(4),$(WARNING_DIR)/$(3)/rtl/$(4)) \
                    && { cd $(WARNING_DIR)/$(3)/tb/formal \
                         && sby -f -d $(WARNING_DIR)/$(3)/out $(1).sby $(2) > $(WARNING_DIR)/$(3).log 2>&1; \
                         test $$? -eq 2; } \
                    && grep -q "Assert failed" $(WARNING_DIR)/$(3).log \
                    && echo "refused as it must be: $(1) $(2) with $(3)" \
                    || { tail -5 $(WARNING_DIR)/$(3).log; echo "not refused: $(1) $(2) with $(3)"; false; }

WARNING_FLAG_RUNS = axi_errors fabric_reset core_reset reset_phases

# Bench runs with the flag checker bound into the return buffer, one after
# the other. Each must pass and check reads. Arguments: folder, RTL files,
# runs.
define warning_flags_checked
rm -rf $(1)
mkdir -p $(1)
printf '%s\n' $(2) $(filter-out rtl/%,$(DESIGN_FILES)) tb/flag_stability.sv $(KIT_SIM_MODELS) > $(1)/files.f
for run in $(3); do \
  $(SIM_COMMAND) $(1)/files.f +test=$$run +period_ns=8.695 > $(1)/$$run.log 2>&1 || true; \
done
endef

WARNING_TASKS = warning_pointers warning_indexes warning_ring_indexes warning_flags warning_flag_paths \
                warning_requests_before_ready warning_ring_three \
                warning_record_head_past_end warning_head_next_entry warning_sync_one_stage

.PHONY: warning_proofs $(WARNING_TASKS)
warning_proofs: $(WARNING_TASKS)
	@echo "warning_proofs: every proof and check passed and refused each bad case"

warning_pointers:
	$(call warning_proved,crossing_rules,pointers)

warning_indexes:
	$(call warning_proved,crossing_rules,indexes)

warning_ring_indexes:
	$(call warning_proved,ring_indexes,prove)

warning_requests_before_ready:
	$(call warning_disproved,crossing_rules,pointers_bmc,requests_before_ready,return_buffer.sv)

warning_ring_three:
	$(call warning_disproved,crossing_rules,indexes_bmc,ring_three,return_buffer.sv)

warning_record_head_past_end:
	$(call warning_disproved,crossing_rules,indexes_bmc,record_head_past_end,burst_record.sv)

warning_head_next_entry:
	$(call warning_disproved,ring_indexes,prove,head_next_entry,axi_read_master.sv)

warning_flags:
	$(call warning_flags_checked,$(WARNING_DIR)/flags,$(filter rtl/%,$(DESIGN_FILES)),$(WARNING_FLAG_RUNS))
	for run in $(WARNING_FLAG_RUNS); do \
	  log=$(WARNING_DIR)/flags/$$run.log; \
	  grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log && grep -q '^INFO flag stability: [1-9]' $$log \
	  && grep -h '^INFO flag stability' $$log | sed "s/^/$$run: /" \
	  || { tail -5 $$log; echo "flag check failed in $$run"; exit 1; }; \
	done

# With synchronizers of one stage a flag is read one core edge too early,
# which the checker must refuse in the error run.
warning_sync_one_stage:
	mkdir -p $(WARNING_DIR)
	$(call edited_copy,tests/cases/sync_one_stage.sed,rtl/sync_bit.sv,$(WARNING_DIR)/sync_bit.sv)
	$(call warning_flags_checked,$(WARNING_DIR)/sync_one_stage,\
	        $(patsubst rtl/sync_bit.sv,$(WARNING_DIR)/sync_bit.sv,$(filter rtl/%,$(DESIGN_FILES))),axi_errors)
	grep -q '^BENCH FAIL' $(WARNING_DIR)/sync_one_stage/axi_errors.log \
	&& grep -q 'error flag .* read at' $(WARNING_DIR)/sync_one_stage/axi_errors.log \
	&& echo "refused as it must be: flag checker with sync_one_stage" \
	|| { tail -5 $(WARNING_DIR)/sync_one_stage/axi_errors.log; echo "not refused: flag checker with sync_one_stage"; false; }

# Cases that the proofs' environment reaches: traffic through the pointers of
# both sides, a release meeting the sampled reset of the other domain at one
# edge, and a reset pin falling as the last hold stage rises. It takes about
# 2.5 minutes, so it stands outside warning_proofs.
.PHONY: warning_covers
warning_covers:
	rm -rf $(WARNING_DIR)/crossing_rules_cover
	mkdir -p $(WARNING_DIR)
	cd tb/formal && sby -f -d $(WARNING_DIR)/crossing_rules_cover crossing_rules.sby cover \
	        > $(WARNING_DIR)/crossing_rules_cover.log 2>&1 \
	    || { grep "summary\|ERROR" $(WARNING_DIR)/crossing_rules_cover.log; false; }
	grep -c "reached cover statement" $(WARNING_DIR)/crossing_rules_cover/PASS

FLAG_PATHS = python3 scripts/single_paths.py --target 'u_return_buffer\.read_error_q\$$' \
             --sources 'u_return_buffer\.u_axi_master\.gen_status\[\d\]\.error_flag_q'

warning_flag_paths: $(STAMPS)/synth.$(SYNTH_HASH)
	mkdir -p $(CHECK_DIR)
	$(FLAG_PATHS) $(SYNTH_DIR)/$(TOP).v
	$(call refused,$(FLAG_PATHS) tests/cases/flag_paths_reconverge.v,by 2 paths)

# Clock gate enables and crossing reset pulses on the routed layout, slow
# corner then fast, on one nominal extraction. The bad cases make every
# enable a false path, and take 1.245 ns from the advance controllers' gate
# enables, which keep 1.0 ns for the ECO's taps, so that these land between
# 0 and 1.0 ns; both must be refused. They write into a folder of their own.
GATE_TIMING_DIR = $(BUILD)/gate_reset_timing
GATE_CASE_DIR   = $(CHECK_DIR)/gate_cases
GATE_TIMING     = GATE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEFS)" GATE_RULES=$(KIT_RC_RULES) \
                  GATE_DEF=$(FINAL_DIR)/$(TOP).def GATE_OUT=$(GATE_TIMING_DIR) \
                  openroad -no_splash -threads 4 -exit scripts/gate_reset_timing.tcl
GATE_CASE       = $(subst GATE_OUT=$(GATE_TIMING_DIR),GATE_OUT=$(GATE_CASE_DIR),$(GATE_TIMING))
GATE_SLOW       = GATE_CORNER=slow GATE_LIBS="$(KIT_CELL_SLOW_LIB) $(KIT_MACRO_SLOW_LIBS)"
GATE_FAST       = GATE_CORNER=fast GATE_LIBS="$(KIT_CELL_FAST_LIB) $(KIT_MACRO_FAST_LIBS)"

.PHONY: warning_timing
warning_timing: $(STAMPS)/finish.$(FINISH_HASH)
	rm -rf $(GATE_TIMING_DIR) $(GATE_CASE_DIR)
	mkdir -p $(GATE_TIMING_DIR) $(GATE_CASE_DIR)
	$(GATE_SLOW) GATE_SDC=constraints/$(TOP).sdc $(GATE_TIMING) > $(GATE_TIMING_DIR)/slow.log 2>&1 \
	    || { grep -v '^\[' $(GATE_TIMING_DIR)/slow.log; false; }
	$(GATE_FAST) GATE_SDC=constraints/$(TOP).sdc GATE_SPEF=$(GATE_TIMING_DIR)/nominal.spef $(GATE_TIMING) \
	    > $(GATE_TIMING_DIR)/fast.log 2>&1 || { grep -v '^\[' $(GATE_TIMING_DIR)/fast.log; false; }
	grep -hv '^\[' $(GATE_TIMING_DIR)/slow.log $(GATE_TIMING_DIR)/fast.log
	$(call refused,$(GATE_SLOW) GATE_SDC=tests/cases/gate_enables_false.sdc GATE_SPEF=$(GATE_TIMING_DIR)/nominal.spef \
	        $(GATE_CASE),enables have no setup or hold check)
	$(call refused,$(GATE_SLOW) GATE_SDC=tests/cases/grant_enables_late.sdc GATE_SPEF=$(GATE_TIMING_DIR)/nominal.spef \
	        $(GATE_CASE),gate enable keeps under 1.0 ns for the ECO)
