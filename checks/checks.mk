# =============================================================================
# checks.mk : project checks beyond sign-off
# =============================================================================

CHECKS_DIR     ?= build/checks
CHECKS_THREADS ?= 4
CHECKS_PYTHON  ?= python3

# Layout under check: each level's folder and the name of its final files.
# The partition's floorplan is the one of RTL freeze, which an ECO keeps.
CHECK_TOP_DIR        ?= build/cfe_top
CHECK_PART_DIR       ?= build/cfe_part
CHECK_TOP_FINAL      ?= 8_final
CHECK_PART_FINAL     ?= 8_final
CHECK_PART_LIB_SS    ?= $(CHECK_PART_DIR)/cfe_part_ss.lib
CHECK_PART_FLOORPLAN ?= build/cfe_part/2_floorplan.odb
CHECK_PART_CONFIG    ?= signoff/cfe_part.toml
CHECK_LAYOUT         ?=
CHECK_SIGNOFF_SUFFIX ?=
CHECK_TOP_RTL        ?= $(TOP_RTL)
CHECK_PKG            ?= rtl/cfe_pkg.sv
CHECK_BENCH          ?= tb/cfe_tb.sv
CHECK_PART_SDC       ?= constraints/cfe_part_func.sdc
CHECK_TOP_SDC        ?= constraints/cfe_top_func.sdc

.PHONY: flat-timing scan-sim xprop-sim gate-latency targets gate-netlists

# =============================================================================
# Flat timing of both levels
# =============================================================================
# FLAT_STAGE=final times the routed netlists with their extracted SPEFs.
# FLAT_STAGE=place times the placed netlists with SPEFs estimated from the
# placement and ideal clocks, and labels every result as such.
FLAT_STAGE     ?= final
FLAT_DIR       := $(CHECKS_DIR)/flat/$(FLAT_STAGE)
FLAT_SDC       ?= constraints/cfe_top_func.sdc
FLAT_SHIFT_SDC ?= constraints/cfe_top_shift.sdc
FLAT_MIN_SLACK ?= 0
BUS_PLAN       ?= doc/bus_plan.rst
BUDGETS        ?= doc/budgets.rst

# A level's extraction of one corner (8_final_ss.spef) is taken where it
# exists, else its single 8_final.spef.
# $(call final_spef,FOLDER,FINAL,CORNER)
final_spef = $(firstword $(wildcard $(1)/$(2)_$(3).spef) $(1)/$(2).spef)
top_spef   = $(call final_spef,$(CHECK_TOP_DIR),$(CHECK_TOP_FINAL),$(1))
part_spef  = $(call final_spef,$(CHECK_PART_DIR),$(CHECK_PART_FINAL),$(1))

ifeq ($(FLAT_STAGE),final)
FLAT_TOP_V     := $(CHECK_TOP_DIR)/$(CHECK_TOP_FINAL).v
FLAT_PART_V    := $(CHECK_PART_DIR)/$(CHECK_PART_FINAL).v
FLAT_TOP_DEF   := $(CHECK_TOP_DIR)/$(CHECK_TOP_FINAL).def
flat_top_spef   = $(call top_spef,$(1))
flat_part_spef  = $(call part_spef,$(1))
else
FLAT_TOP_V     := $(CHECK_TOP_DIR)/5_place.v
FLAT_PART_V    := $(CHECK_PART_DIR)/5_place.v
FLAT_TOP_DEF   := $(CHECK_TOP_DIR)/5_place.def
flat_top_spef   = $(FLAT_DIR)/cfe_top_estimate.spef
flat_part_spef  = $(FLAT_DIR)/cfe_part_estimate.spef
endif

# Layout results are read as they stand and never rebuilt from here, so a
# missing one fails the check instead of starting another level's flow.
FLAT_INPUTS := $(FLAT_TOP_V) $(FLAT_PART_V) $(FLAT_TOP_DEF)
ifeq ($(FLAT_STAGE),final)
FLAT_INPUTS += $(foreach corner,ss ff,$(call flat_top_spef,$(corner)) $(call flat_part_spef,$(corner)))
endif

# $(call flat_corner,CORNER) times one corner in a session of its own
define flat_corner
	FLAT_CORNER=$(1) FLAT_STAGE=$(FLAT_STAGE) FLAT_OUT=$(FLAT_DIR) FLAT_THREADS=$(CHECKS_THREADS) \
	  FLAT_TOP_V=$(FLAT_TOP_V) FLAT_PART_V=$(FLAT_PART_V) FLAT_SDC=$(FLAT_SDC) \
	  FLAT_TOP_SPEF=$(call flat_top_spef,$(1)) FLAT_PART_SPEF=$(call flat_part_spef,$(1)) \
	  $(call pnr,checks/flat_timing.tcl,$(FLAT_DIR)/$(1).log) > /dev/null \
	  || { tail -20 $(FLAT_DIR)/$(1).log; exit 1; }
endef

# $(call boundary_corner,CORNER,MODE,SDC) times the partitions' port groups
# in a session of its own. The scan_out check of flat timing holds in func
# only, so the shift mode is timed here and never there.
define boundary_corner
	FLAT_CORNER=$(1) FLAT_STAGE=$(FLAT_STAGE) FLAT_OUT=$(FLAT_DIR) FLAT_THREADS=$(CHECKS_THREADS) \
	  FLAT_TOP_V=$(FLAT_TOP_V) FLAT_PART_V=$(FLAT_PART_V) BOUNDARY_MODE=$(2) BOUNDARY_SDC=$(3) \
	  FLAT_TOP_SPEF=$(call flat_top_spef,$(1)) FLAT_PART_SPEF=$(call flat_part_spef,$(1)) \
	  $(call pnr,checks/boundary_timing.tcl,$(FLAT_DIR)/$(1)_$(2)_boundary.log) > /dev/null \
	  || { tail -20 $(FLAT_DIR)/$(1)_$(2)_boundary.log; exit 1; }
endef

# $(call require,FILES) stops the recipe when any of FILES is missing
require = for file in $(1); do test -f $$file || { echo "missing $$file" >&2; exit 1; }; done

# $(call not_older,FILE,THAN) stops the recipe when FILE is older than THAN,
# so a netlist rewritten after its extraction is never timed with it.
not_older = test ! $(1) -ot $(2) || { echo "$(1) is older than $(2)" >&2; exit 1; }

flat-timing: THREADS = $(CHECKS_THREADS)
flat-timing: checks/flat_timing.tcl checks/estimate_parasitics.tcl checks/bus_plan.py \
	     checks/boundary_timing.tcl checks/budget_table.py
	@$(call require,$(FLAT_INPUTS))
ifeq ($(FLAT_STAGE),final)
	@$(foreach corner,ss ff,$(call not_older,$(call flat_top_spef,$(corner)),$(FLAT_TOP_V)); \
	  $(call not_older,$(call flat_part_spef,$(corner)),$(FLAT_PART_V));)
endif
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*.tsv $(FLAT_DIR)/*.txt
ifneq ($(FLAT_STAGE),final)
	CHECK_DB=$(CHECK_PART_DIR)/5_place.odb CHECK_SPEF=$(call flat_part_spef,ss) \
	  $(call pnr,checks/estimate_parasitics.tcl,$(FLAT_DIR)/estimate_part.log) > /dev/null
	CHECK_DB=$(CHECK_TOP_DIR)/5_place.odb CHECK_SPEF=$(call flat_top_spef,ss) CHECK_EXTRA_LIBS=$(CHECK_PART_LIB_SS) \
	  $(call pnr,checks/estimate_parasitics.tcl,$(FLAT_DIR)/estimate_top.log) > /dev/null
endif
	$(call flat_corner,ss)
	$(call flat_corner,ff)
	$(call boundary_corner,ss,func,$(FLAT_SDC))
	$(call boundary_corner,ff,func,$(FLAT_SDC))
	$(call boundary_corner,ss,shift,$(FLAT_SHIFT_SDC))
	$(call boundary_corner,ff,shift,$(FLAT_SHIFT_SDC))
	$(CHECKS_PYTHON) checks/bus_plan.py --results $(FLAT_DIR) --def $(FLAT_TOP_DEF) \
	  --stage $(FLAT_STAGE) --min-slack $(FLAT_MIN_SLACK) --rst $(BUS_PLAN) $(if $(CHECK_LAYOUT),--layout "$(CHECK_LAYOUT)")
	$(CHECKS_PYTHON) checks/budget_table.py --results $(FLAT_DIR) --config $(CHECK_PART_CONFIG) \
	  --stage $(FLAT_STAGE) --rst $(BUDGETS) $(if $(CHECK_LAYOUT),--layout "$(CHECK_LAYOUT)")

# =============================================================================
# Gate-level netlists for simulation
# =============================================================================
# Each level's routed netlist is taken where it exists, else its placed one,
# which already holds the stitched chains.
PART_GATE_NETLIST ?= $(firstword $(wildcard $(CHECK_PART_DIR)/$(CHECK_PART_FINAL).v) $(CHECK_PART_DIR)/5_place.v)
TOP_GATE_NETLIST  ?= $(firstword $(wildcard $(CHECK_TOP_DIR)/$(CHECK_TOP_FINAL).v) $(CHECK_TOP_DIR)/5_place.v)
CELL_MODEL_DIR    := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS       := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v) $(CELL_MODEL_DIR)/empty.v
SRAM_MODEL        := tb/sram/fakeregfile_128x64.sv
GATE_DIR          := $(CHECKS_DIR)/gates

# The platform's cell models exist for RVT only. Every threshold flavour of a
# cell has the same function, so the simulation copies name the RVT masters.
rvt_copy = sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(1) > $(2)

gate-netlists:
	@$(call require,$(PART_GATE_NETLIST) $(TOP_GATE_NETLIST) $(CELL_MODELS) $(SRAM_MODEL))
	@mkdir -p $(GATE_DIR)
	@printf 'partition %s\ntop %s\n' $(PART_GATE_NETLIST) $(TOP_GATE_NETLIST) | tee $(GATE_DIR)/sources.txt
	$(call rvt_copy,$(PART_GATE_NETLIST),$(GATE_DIR)/cfe_part.v)
	$(call rvt_copy,$(TOP_GATE_NETLIST),$(GATE_DIR)/cfe_top.v)

# =============================================================================
# Scan shift through every chain
# =============================================================================
SCAN_DIR := $(CHECKS_DIR)/scan

scan-sim: THREADS = $(CHECKS_THREADS)
scan-sim: gate-netlists
	@mkdir -p $(SCAN_DIR)
	$(CHECKS_PYTHON) checks/scan_chains.py --top cfe_part --chains 2 \
	  --plusargs $(SCAN_DIR)/part.args $(PART_GATE_NETLIST)
	$(CHECKS_PYTHON) checks/scan_chains.py --top cfe_top --chains 20 \
	  --plusargs $(SCAN_DIR)/top.args $(PART_GATE_NETLIST) $(TOP_GATE_NETLIST)
	$(call simulate,$(call sim_libraries,$(CELL_MODELS)) $(SRAM_MODEL) $(GATE_DIR)/cfe_part.v checks/scan_tb.sv,scan_tb, \
	  $(SIM_NETLIST_OPTIONS) $(call sim_option_file,$(SCAN_DIR)/part.args)) > $(SCAN_DIR)/part.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/part.log; exit 1; }
	@grep -E '^chain|SCAN' $(SCAN_DIR)/part.log
	$(call simulate,$(call sim_libraries,$(CELL_MODELS)) $(SRAM_MODEL) $(GATE_DIR)/cfe_part.v $(GATE_DIR)/cfe_top.v checks/scan_tb.sv,scan_tb, \
	  $(SIM_NETLIST_OPTIONS) $(call sim_define,SCAN_TOP) $(call sim_option_file,$(SCAN_DIR)/top.args)) > $(SCAN_DIR)/top.log 2>&1 \
	  || { tail -30 $(SCAN_DIR)/top.log; exit 1; }
	@grep -E '^chain|SCAN' $(SCAN_DIR)/top.log
	@grep -q '^SCAN PASS' $(SCAN_DIR)/part.log && grep -q '^SCAN PASS' $(SCAN_DIR)/top.log

# =============================================================================
# Four-state run of the top
# =============================================================================
XPROP_DIR := $(CHECKS_DIR)/xprop

xprop-sim: THREADS = $(CHECKS_THREADS)
xprop-sim: gate-netlists
	@mkdir -p $(XPROP_DIR)
	$(call simulate,$(CHECK_TOP_RTL) $(SRAM_MODEL) checks/clock_gate_model.v checks/reset_cell_models.v checks/xprop_tb.sv,xprop_tb,) \
	  > $(XPROP_DIR)/rtl.log 2>&1 \
	  || { tail -30 $(XPROP_DIR)/rtl.log; exit 1; }
	@tail -2 $(XPROP_DIR)/rtl.log
	$(call simulate,$(call sim_libraries,$(CELL_MODELS)) $(SRAM_MODEL) $(GATE_DIR)/cfe_part.v $(GATE_DIR)/cfe_top.v checks/xprop_tb.sv,xprop_tb, \
	  $(SIM_NETLIST_OPTIONS)) > $(XPROP_DIR)/gates.log 2>&1 \
	  || { tail -30 $(XPROP_DIR)/gates.log; exit 1; }
	@tail -2 $(XPROP_DIR)/gates.log
	@grep -q '^XPROP PASS' $(XPROP_DIR)/rtl.log && grep -q '^XPROP PASS' $(XPROP_DIR)/gates.log

# =============================================================================
# Read latency of the routed design
# =============================================================================
LATENCY_DIR      := $(CHECKS_DIR)/latency
READ_LATENCY     ?= 8
LATENCY_NETLISTS ?= $(CHECK_TOP_DIR)/$(CHECK_TOP_FINAL).v $(CHECK_PART_DIR)/$(CHECK_PART_FINAL).v

gate-latency: THREADS = $(CHECKS_THREADS)
gate-latency: gate-netlists
	@$(call require,$(LATENCY_NETLISTS))
	@mkdir -p $(LATENCY_DIR)
	$(call simulate,$(call sim_libraries,$(CELL_MODELS)) $(CHECK_PKG) $(SRAM_MODEL) \
	  $(GATE_DIR)/cfe_part.v $(GATE_DIR)/cfe_top.v $(CHECK_BENCH),cfe_tb, \
	  $(SIM_NETLIST_OPTIONS) +test=workload) > $(LATENCY_DIR)/workload.log 2>&1 \
	  || { tail -30 $(LATENCY_DIR)/workload.log; exit 1; }
	$(CHECKS_PYTHON) checks/latency_check.py --expect $(READ_LATENCY) \
	  --summary $(LATENCY_DIR)/summary.txt $(LATENCY_DIR)/workload.log; \
	  status=$$?; cat $(GATE_DIR)/sources.txt >> $(LATENCY_DIR)/summary.txt; exit $$status

# =============================================================================
# Targets that sign-off does not measure
# =============================================================================
TARGETS_DIR   := $(CHECKS_DIR)/targets
TOP_FINAL_DB  := $(wildcard $(CHECK_TOP_DIR)/$(CHECK_TOP_FINAL).odb)
TOP_TARGET_DB := $(firstword $(TOP_FINAL_DB) $(CHECK_TOP_DIR)/5_place.odb)
PART_FINAL_DB := $(CHECK_PART_DIR)/$(CHECK_PART_FINAL).odb

targets: THREADS = $(CHECKS_THREADS)
targets:
	@$(call require,$(CHECK_PART_FLOORPLAN) $(PART_FINAL_DB) $(call part_spef,ss) $(TOP_TARGET_DB))
	@$(call not_older,$(call part_spef,ss),$(PART_FINAL_DB))
	@$(if $(TOP_FINAL_DB),$(call not_older,$(call top_spef,ss),$(TOP_FINAL_DB)))
	@mkdir -p $(TARGETS_DIR)
	@rm -f $(TARGETS_DIR)/*.txt
	TARGET_LEVEL=part TARGET_DB=$(CHECK_PART_FLOORPLAN) TARGET_EXTRA_LIBS= \
	  TARGET_OUT=$(TARGETS_DIR)/floorplan.txt \
	  $(call pnr,checks/targets.tcl,$(TARGETS_DIR)/floorplan.log) > /dev/null
	TARGET_LEVEL=part TARGET_DB=$(PART_FINAL_DB) TARGET_EXTRA_LIBS= \
	  TARGET_SPEF=$(call part_spef,ss) TARGET_SDC=$(CHECK_PART_SDC) \
	  TARGET_INPUTS="client_* rd_req_* cfg_* core_rst_n" TARGET_OUTPUTS="rd_blk_* fill* proto* sts_*" \
	  TARGET_OUT=$(TARGETS_DIR)/part.txt \
	  $(call pnr,checks/targets.tcl,$(TARGETS_DIR)/part.log) > /dev/null
	TARGET_LEVEL=top TARGET_DB=$(TOP_TARGET_DB) TARGET_EXTRA_LIBS=$(CHECK_PART_LIB_SS) \
	  $(if $(TOP_FINAL_DB),TARGET_SPEF=$(call top_spef,ss) TARGET_SDC=$(CHECK_TOP_SDC)) \
	  TARGET_INPUTS="client_* map_req_*" TARGET_OUTPUTS="map_*" \
	  TARGET_OUT=$(TARGETS_DIR)/top.txt \
	  $(call pnr,checks/targets.tcl,$(TARGETS_DIR)/top.log) > /dev/null
	$(CHECKS_PYTHON) checks/targets.py --part-floorplan $(TARGETS_DIR)/floorplan.txt \
	  --part $(TARGETS_DIR)/part.txt --top $(TARGETS_DIR)/top.txt \
	  --latency $(LATENCY_DIR)/summary.txt --signoff build/signoff --table $(TARGETS_DIR)/targets.rst \
	  $(if $(CHECK_SIGNOFF_SUFFIX),--signoff-suffix $(CHECK_SIGNOFF_SUFFIX)) \
	  --part-run $(basename $(notdir $(CHECK_PART_CONFIG)))

# =============================================================================
# Nothing of the top in the notch
# =============================================================================
# The routed DEF gives the die only as its box, so the L is read from the
# OVERLAP shape of the top's LEF abstract.
NOTCH_DIR := $(CHECKS_DIR)/notch
NOTCH_GDS ?= $(CHECK_TOP_DIR)/$(CHECK_TOP_FINAL).gds
NOTCH_DEF ?= $(CHECK_TOP_DIR)/$(CHECK_TOP_FINAL).def
NOTCH_LEF ?= $(CHECK_TOP_DIR)/cfe_top.lef

.PHONY: gds-notch
gds-notch: checks/gds_notch.py
	@$(call require,$(NOTCH_GDS) $(NOTCH_DEF) $(NOTCH_LEF))
	@mkdir -p $(NOTCH_DIR)
	$(CHECKS_PYTHON) checks/gds_notch.py --gds $(NOTCH_GDS) --def $(NOTCH_DEF) --lef $(NOTCH_LEF) \
	  > $(NOTCH_DIR)/notch.txt; status=$$?; cat $(NOTCH_DIR)/notch.txt; exit $$status
