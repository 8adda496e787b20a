# ============================================================================
# Makefile : Murphi model checks of the window protocol
# ============================================================================

BUILD         ?= ../build/model
RUMUR         ?= rumur
THREADS       ?= 2
LIMIT_SECONDS ?= 300

RUMUR_FLAGS = --deadlock-detection stuck --pack-state off --quiet
CFLAGS      = -std=c11 -O2 -mcx16

MODELS = messages advance_cycle advance_cycle_plan advance_cycle_eco

FAULTS = messages_shared_ring messages_no_reservation messages_list_major \
         messages_demand_newest messages_early_restart messages_stage_any_row \
         advance_no_stage advance_one_column advance_equal_compare advance_late_demand \
         advance_eco_same_cycle

.PHONY: all check-faults clean
.NOTPARALLEL:
.SECONDEXPANSION:
.SECONDARY:
.DELETE_ON_ERROR:

all: $(addprefix check-,$(MODELS))

check-faults: $(addprefix fault-,$(FAULTS))

# ----------------------------------------------------------------------------
# Variants: source, constants changed, and for a fault the expected failure
# ----------------------------------------------------------------------------

messages.source                      = messages.m
advance_cycle.source                 = advance_cycle.m
advance_cycle_plan.source            = advance_cycle.m
advance_cycle_plan.constants         = RELEASE_WITH_WRITE=false COLUMN_WAIT=false
advance_cycle_eco.source             = advance_cycle.m
advance_cycle_eco.constants          = LOADER_PRIORITY=true PARTS=2

messages_shared_ring.source          = messages.m
messages_shared_ring.constants       = FAULT=1
messages_shared_ring.expect          = deadlock
messages_no_reservation.source       = messages.m
messages_no_reservation.constants    = FAULT=2
messages_no_reservation.expect       = deadlock
messages_list_major.source           = messages.m
messages_list_major.constants        = FAULT=3
messages_list_major.expect           = deadlock
messages_demand_newest.source        = messages.m
messages_demand_newest.constants     = FAULT=4
messages_demand_newest.expect        = deadlock
messages_early_restart.source        = messages.m
messages_early_restart.constants     = FAULT=5
messages_early_restart.expect        = loader beat that was not requested|slot overwritten|read got the wrong pair
messages_stage_any_row.source        = messages.m
messages_stage_any_row.constants     = FAULT=6
messages_stage_any_row.expect        = deadlock

advance_no_stage.source              = advance_cycle.m
advance_no_stage.constants           = FAULT=1
advance_no_stage.expect              = slot overwritten
advance_one_column.source            = advance_cycle.m
advance_one_column.constants         = FAULT=2
advance_one_column.expect            = slot overwritten
advance_equal_compare.source         = advance_cycle.m
advance_equal_compare.constants      = FAULT=3
advance_equal_compare.expect         = direct and restructured release checks disagree
advance_late_demand.source           = advance_cycle.m
advance_late_demand.constants        = FAULT=4
advance_late_demand.expect           = liveness property .* violated
advance_eco_same_cycle.source        = advance_cycle.m
advance_eco_same_cycle.constants     = FAULT=5 LOADER_PRIORITY=true
advance_eco_same_cycle.expect        = a bank port carries a read and a write in one cycle

# Fault variants run on one thread, so that the first error found is always the same
$(addprefix $(BUILD)/,$(addsuffix .c,$(FAULTS))): override THREADS = 1

# ----------------------------------------------------------------------------
# Verifier build
# ----------------------------------------------------------------------------

$(BUILD):
	mkdir -p $@

# A changed constant keeps its column, and a name that matches nothing stops the build
$(BUILD)/%.m: $$($$*.source) | $(BUILD)
	cp $< $@
	for setting in $($*.constants); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  sed -i "s/^\( *$$name *:\).*;/\1 $$value;/" $@; \
	  grep -q "^ *$$name *: $$value;" $@ || exit 1; \
	done

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --threads $(THREADS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

check-%: $(BUILD)/%.verifier
	@status=0; timeout $(LIMIT_SECONDS) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E 'states, .* rules fired' $(BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /'; \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, no result within $(LIMIT_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  grep -E -A2 'error trace for|not hit|violated' $(BUILD)/$*.log; echo "$*: FAIL, see $(BUILD)/$*.log"; exit 1; fi; \
	echo "$*: PASS"

fault-%: $(BUILD)/%.verifier
	@status=0; timeout $(LIMIT_SECONDS) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, no result within $(LIMIT_SECONDS) s"; exit 1; fi; \
	if [ $$status -eq 0 ] || ! grep -q -E '$($*.expect)' $(BUILD)/$*.log; then \
	  echo "$*: FAIL, the fault was not found, see $(BUILD)/$*.log"; exit 1; fi; \
	echo "$*: counterexample found ($$(grep -o -E '$($*.expect)' $(BUILD)/$*.log | head -n 1)), $$(grep -c 'fired\.' $(BUILD)/$*.log) steps"

clean:
	rm -rf $(BUILD)
