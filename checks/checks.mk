# =============================================================================
# checks.mk : project checks beyond sign-off
# =============================================================================

CHECKS_DIR     := build/checks
CHECKS_THREADS ?= 4
CHECKS_PYTHON  ?= python3

.PHONY: flat-timing scan-sim xprop-sim gate-latency targets

# =============================================================================
# Flat timing of both levels
# =============================================================================
# FLAT_STAGE=final times the routed netlists with their extracted SPEFs.
# FLAT_STAGE=place times the placed netlists with SPEFs estimated from the
# placement and ideal clocks, and labels every result as such.
FLAT_STAGE     ?= final
FLAT_DIR       := $(CHECKS_DIR)/flat/$(FLAT_STAGE)
FLAT_SDC       ?= constraints/cfe_top_func.sdc
FLAT_MIN_SLACK ?= 0
BUS_PLAN       ?= doc/bus_plan.rst

ifeq ($(FLAT_STAGE),final)
FLAT_TOP_V     := build/cfe_top/8_final.v
FLAT_PART_V    := build/cfe_part/8_final.v
FLAT_TOP_SPEF  := build/cfe_top/8_final.spef
FLAT_PART_SPEF := build/cfe_part/8_final.spef
FLAT_TOP_DEF   := build/cfe_top/8_final.def
else
FLAT_TOP_V     := build/cfe_top/5_place.v
FLAT_PART_V    := build/cfe_part/5_place.v
FLAT_TOP_SPEF  := $(FLAT_DIR)/cfe_top_estimate.spef
FLAT_PART_SPEF := $(FLAT_DIR)/cfe_part_estimate.spef
FLAT_TOP_DEF   := build/cfe_top/5_place.def
endif

# Layout results are read as they stand and never rebuilt from here, so a
# missing one fails the check instead of starting another level's flow.
FLAT_INPUTS := $(FLAT_TOP_V) $(FLAT_PART_V) $(FLAT_TOP_DEF)
ifeq ($(FLAT_STAGE),final)
FLAT_INPUTS += $(FLAT_TOP_SPEF) $(FLAT_PART_SPEF)
endif

# $(call require,FILES) stops the recipe when any of FILES is missing
require = for file in $(1); do test -f $$file || { echo "missing $$file" >&2; exit 1; }; done

flat-timing: THREADS = $(CHECKS_THREADS)
flat-timing: checks/flat_timing.tcl checks/estimate_parasitics.tcl checks/bus_plan.py
	@$(call require,$(FLAT_INPUTS))
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*_hops.tsv $(FLAT_DIR)/*_summary.txt
ifneq ($(FLAT_STAGE),final)
	CHECK_DB=build/cfe_part/5_place.odb CHECK_SPEF=$(FLAT_PART_SPEF) \
	  $(call pnr,checks/estimate_parasitics.tcl,$(FLAT_DIR)/estimate_part.log) > /dev/null
	CHECK_DB=build/cfe_top/5_place.odb CHECK_SPEF=$(FLAT_TOP_SPEF) CHECK_EXTRA_LIBS=build/cfe_part/cfe_part_ss.lib \
	  $(call pnr,checks/estimate_parasitics.tcl,$(FLAT_DIR)/estimate_top.log) > /dev/null
endif
	for corner in ss ff; do \
	  FLAT_CORNER=$$corner FLAT_STAGE=$(FLAT_STAGE) FLAT_OUT=$(FLAT_DIR) FLAT_THREADS=$(CHECKS_THREADS) \
	  FLAT_TOP_V=$(FLAT_TOP_V) FLAT_PART_V=$(FLAT_PART_V) FLAT_SDC=$(FLAT_SDC) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PART_SPEF=$(FLAT_PART_SPEF) \
	  $(call pnr,checks/flat_timing.tcl,$(FLAT_DIR)/$$corner.log) > /dev/null \
	  || { tail -20 $(FLAT_DIR)/$$corner.log; exit 1; }; \
	done
	$(CHECKS_PYTHON) checks/bus_plan.py --results $(FLAT_DIR) --def $(FLAT_TOP_DEF) \
	  --stage $(FLAT_STAGE) --min-slack $(FLAT_MIN_SLACK) --rst $(BUS_PLAN)
