# =============================================================================
# Makefile : idabel-cfe build entry
# =============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:
.SUFFIXES:

TOP_SYNTH_DIR     := build/synth_top
TOP_SYNTH_NETLIST := build/cfe_top/1_synth.v
TOP_SYNTH_SDC     := constraints/cfe_top_func.sdc
TOP_RTL           := rtl/cfe_pkg.sv $(filter-out rtl/cfe_pkg.sv,$(sort $(wildcard rtl/*.sv)))

include tools/tools.mk
include flow/common/common.mk
include flow/cfe_part/rules.mk
-include flow/cfe_top/rules.mk
-include checks/checks.mk
include flow/eco1/rules.mk
include flow/eco1/top.mk
include flow/grade1500/rules.mk
include tools/equivalence.mk
include flow/eco2/rules.mk
include flow/eco3/rules.mk
include flow/eco4/rules.mk
include flow/eco5/rules.mk

# -----------------------------------------------------------------------------
# cfe_top synthesis, with cfe_part as a black box
# -----------------------------------------------------------------------------

$(TOP_SYNTH_DIR)/inputs.md5: $(TOP_RTL) $(wildcard $(TOP_SYNTH_SDC)) $(SYNTH_SCRIPT) FORCE
	$(content_stamp)

$(TOP_SYNTH_NETLIST): $(TOP_SYNTH_DIR)/inputs.md5
	@mkdir -p $(@D) $(TOP_SYNTH_DIR)
	$(call synthesize,cfe_top,$(TOP_RTL),$(wildcard $(TOP_SYNTH_SDC)),$@,$(TOP_SYNTH_DIR),cfe_part) \
	  > $(TOP_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(TOP_SYNTH_DIR)/synth.log; exit 1; }

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------
.PHONY: help check signoff synth synth-part synth-top part top check-floorplan-part early-part early-top

help:
	@echo "make check                 landing checks of the bench, flow, equivalence and early sign-off"
	@echo "make signoff               sign-off of the current release, Release 1.6: Releases 1.1 to 1.5 rebuilt and"
	@echo "                           compared, ECO 4 partitions and ECO 5 tops signed off at both grades"
	@echo "                           (SIGNOFF_RELEASE=1.5, 1.4, 1.3, 1.2, 1.1 or 1.0 signs off an earlier release)"
	@echo "make eco2-part, eco2-part-1500, eco2-top, eco2-top-1500   ECO 2 stages of each grade"
	@echo "make eco3-part, eco3-part-1500, eco3-top, eco3-top-1500   ECO 3 stages (spare islands) of each grade"
	@echo "make eco4-part, eco4-part-1500, eco4-top, eco4-top-1500   ECO 4 stages (metal-only fix) of each grade"
	@echo "make eco5-top, eco5-top-1500   ECO 5 stages (APB crossing, metal-only) of each grade's top"
	@echo "make synth                 synthesis of cfe_part and cfe_top"
	@echo "make part                  cfe_part from synthesis to routing, GDS, abstract and timing views"
	@echo "make top                   cfe_top flow (flow/cfe_top/rules.mk)"
	@echo "make check-floorplan-part  placed cfe_part against the floorplan and scan targets"
	@echo "make equivalence           equivalence of each level's last netlist with the RTL"
	@echo "make early-part            early sign-off of the placed cfe_part"
	@echo "make early-top             early sign-off of the placed cfe_top"
	@echo "make eco1-top              ECO 1 at the top, from the routed release database to GDS"
	@echo "make eco1-checks           project checks on the ECO 1 layout"
	@echo "make eco1-handoff          hand-off views of the ECO 1 layout"
	@echo "make equivalence-eco1      equivalence of the ECO partition's netlist with the patched RTL"
	@echo "make top-1500              the 1.5 GHz grade at both levels to GDS and views"
	@echo "make check-floorplan-part-1500  floorplan and scan check of the grade's partition"
	@echo "make check-floorplan-top-1500   floorplan and scan check of the grade's top"
	@echo "make check-same-1500       the grade's abstracts and macro places against Release 1.1"
	@echo "make checks-1500           the project's own checks on the grade's layout"
	@echo "make early-part-1500       early sign-off of the grade's placed partition"
	@echo "make early-top-1500        early sign-off of the grade's placed top"
	@echo "make equivalence-1500      equivalence of the 1.5 GHz grade's netlists with the patched RTL"
	@echo "make handoff-1500          hand-off views of the 1.5 GHz grade"

synth: synth-part synth-top
synth-part: $(PART_DIR)/1_synth.v
synth-top: $(TOP_SYNTH_NETLIST)

# flow/cfe_top/rules.mk adds its last stage as a prerequisite of top.
top: synth-top
	@test -f flow/cfe_top/rules.mk || { echo "top: flow/cfe_top/rules.mk is missing" >&2; exit 1; }

# -----------------------------------------------------------------------------
# Early sign-off of the placed partition
# -----------------------------------------------------------------------------
early-part: $(PART_DIR)/5_place.def
	@test -f signoff/cfe_part.toml || { echo "early-part: signoff/cfe_part.toml is missing" >&2; exit 1; }
	signoff run signoff/cfe_part.toml --early $(PART_DIR)/5_place.def --out build/signoff/early_cfe_part

# -----------------------------------------------------------------------------
# Early sign-off of the placed top
# -----------------------------------------------------------------------------
early-top: build/cfe_top/5_place.def
	signoff run signoff/cfe_top.toml --early build/cfe_top/5_place.def --out build/signoff/early_cfe_top

# -----------------------------------------------------------------------------
# Landing checks
# -----------------------------------------------------------------------------
check:
	scripts/check.sh

# -----------------------------------------------------------------------------
# Sign-off of both levels and the project checks
# -----------------------------------------------------------------------------
# By default the current release is signed off, as scripts/signoff.sh
# names it: Release 1.6, for which Releases 1.1 to 1.5 are built and
# compared with their checksums, and the ECO 4 partitions and ECO 5 tops
# are signed off at both grades. The goal fails if any step failed.
# SIGNOFF_RELEASE=1.5 to 1.1 give the earlier sequences, and
# SIGNOFF_RELEASE=1.0 signs off the release layout. SIGNOFF_RECORD=--record
# adds the runs to runs/signoff.csv. A bench compile of the ECO 4 and ECO 5
# sources takes 11 to 15 GB, so SIGNOFF_JOBS stays at 4 on a 47 GB machine.
signoff:
	SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_RECORD=$(SIGNOFF_RECORD) $(if $(SIGNOFF_RELEASE),SIGNOFF_RELEASE=$(SIGNOFF_RELEASE)) scripts/signoff.sh

SIGNOFF_JOBS    ?= 4
SIGNOFF_RECORD  ?=
SIGNOFF_RELEASE ?=
