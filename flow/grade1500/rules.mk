# =============================================================================
# rules.mk : flow and checks of the 1.5 GHz grade
# =============================================================================

G1500_PART_DIR := build/cfe_part_1500
G1500_TOP_DIR  := build/cfe_top_1500

G1500_PART_SDC_FUNC  := constraints/cfe_part_1500_func.sdc
G1500_PART_SDC_SHIFT := constraints/cfe_part_shift.sdc
G1500_TOP_SDC_FUNC   := constraints/cfe_top_1500_func.sdc
G1500_TOP_SDC_SHIFT  := constraints/cfe_top_1500_shift.sdc

# The grade's settings are read after the release's, and both are stamp
# inputs of every stage.
G1500_PART_SETTINGS := flow/cfe_part/settings_1500.tcl
G1500_TOP_SETTINGS  := flow/cfe_top/settings_1500.tcl

# The partition's stages also wait on the release's settings, the pin script
# and the release's routed DEF, whose pins the grade keeps.
G1500_PIN_SOURCE   := build/cfe_part/8_final.def
G1500_PART_INPUTS  := flow/cfe_part/settings.tcl flow/cfe_part/pin_places.tcl $(G1500_PIN_SOURCE)

# The grade reruns the release's stage rules on the patched sources from
# build/eco1, with its own names in place of the release's. Each grade stage
# therefore has its own content stamp and never touches the release's folders.
G1500_VARS := \
    PART_DIR=$(G1500_PART_DIR) \
    PART_SETTINGS=$(G1500_PART_SETTINGS) \
    PART_SDC_FUNC=$(G1500_PART_SDC_FUNC) \
    PART_SDC_SHIFT=$(G1500_PART_SDC_SHIFT) \
    'PART_SDC=$(G1500_PART_SDC_FUNC) $(G1500_PART_SDC_SHIFT)' \
    'PART_RTL=$(ECO1_PART_RTL)' \
    'COMMON_TCL=$(wildcard flow/common/*.tcl) $(G1500_PART_INPUTS)' \
    TOP_DIR=$(G1500_TOP_DIR) \
    TOP_NETLIST=$(G1500_TOP_DIR)/1_synth.v \
    TOP_SYNTH_NETLIST=$(G1500_TOP_DIR)/1_synth.v \
    TOP_SYNTH_DIR=$(G1500_TOP_DIR)/synth \
    TOP_SYNTH_SDC=$(G1500_TOP_SDC_FUNC) \
    'TOP_RTL=$(ECO1_DIR)/rtl/cfe_pkg.sv $(filter-out $(ECO1_DIR)/rtl/cfe_pkg.sv,$(patsubst rtl/%,$(ECO1_DIR)/rtl/%,$(sort $(wildcard rtl/*.sv))))' \
    TOP_SDC_FUNC=$(G1500_TOP_SDC_FUNC) \
    TOP_SDC_SHIFT=$(G1500_TOP_SDC_SHIFT) \
    TOP_GRADE_SETTINGS=$(G1500_TOP_SETTINGS) \
    'TOP_COMMON_TCL=$(wildcard flow/common/*.tcl) $(G1500_TOP_SETTINGS)' \
    PART_LEF=$(G1500_PART_DIR)/cfe_part.lef \
    PART_LIB_SS=$(G1500_PART_DIR)/cfe_part_ss.lib \
    PART_LIB_FF=$(G1500_PART_DIR)/cfe_part_ff.lib \
    PART_GDS=$(G1500_PART_DIR)/8_final.gds \
    TOP_PICTURE=doc/images/cfe_top_1500_routed.png \
    HANDOFF_DIR=build/handoff_1500

export TOP_GRADE_SETTINGS

# $(call g1500,GOALS) runs the release's rules for GOALS with the grade's names.
g1500 = $(MAKE) --no-print-directory $(1) $(G1500_VARS)

.PHONY: part-1500 part-1500-place top-1500 top-1500-place check-floorplan-part-1500 \
        check-floorplan-top-1500 early-part-1500 early-top-1500 top-1500-picture

part-1500: eco1-sources $(G1500_PIN_SOURCE)
	$(call g1500,part)

part-1500-place: eco1-sources $(G1500_PIN_SOURCE)
	$(call g1500,$(G1500_PART_DIR)/5_place.odb $(G1500_PART_DIR)/5_place.def)

top-1500: part-1500
	$(call g1500,top top-gds)

top-1500-place: part-1500
	$(call g1500,synth-top $(G1500_TOP_DIR)/5_place.odb)

check-floorplan-part-1500: part-1500
	$(call g1500,check-floorplan-part)

check-floorplan-top-1500: top-1500
	$(call g1500,check-floorplan-top)

early-part-1500: part-1500-place
	signoff run signoff/cfe_part_1500.toml --early $(G1500_PART_DIR)/5_place.def --out build/signoff/early_part_1500

early-top-1500: top-1500-place
	signoff run signoff/cfe_top_1500.toml --early $(G1500_TOP_DIR)/5_place.def --out build/signoff/early_top_1500

top-1500-picture: top-1500
	$(call g1500,top-picture)

# -----------------------------------------------------------------------------
# Project checks on the grade's layout
# -----------------------------------------------------------------------------
# Each runs the release's check with the grade's folders, constraints,
# patched sources and sign-off runs. Flat timing writes the grade's bus plan
# and budgets, which the hand-off reads.
G1500_CHECKS_DIR := build/checks_1500
G1500_CHECKS     := flat-timing scan-sim xprop-sim gate-latency targets gds-notch
G1500_LAYOUT     := 1.5 GHz grade, Release 1.2
G1500_CHECK_VARS  = CHECKS_DIR=$(G1500_CHECKS_DIR) \
                    CHECK_TOP_DIR=$(G1500_TOP_DIR) CHECK_TOP_FINAL=8_final \
                    CHECK_PART_DIR=$(G1500_PART_DIR) CHECK_PART_FINAL=8_final \
                    CHECK_PART_LIB_SS=$(G1500_PART_DIR)/cfe_part_ss.lib \
                    CHECK_PART_FLOORPLAN=$(G1500_PART_DIR)/2_floorplan.odb \
                    CHECK_PART_CONFIG=signoff/cfe_part_1500.toml \
                    CHECK_TOP_RTL="$(patsubst rtl/%,$(ECO1_DIR)/rtl/%,$(TOP_RTL))" \
                    CHECK_PKG=$(ECO1_DIR)/rtl/cfe_pkg.sv CHECK_BENCH=$(ECO1_DIR)/tb/cfe_tb.sv \
                    CHECK_PART_SDC=$(G1500_PART_SDC_FUNC) CHECK_TOP_SDC=$(G1500_TOP_SDC_FUNC) \
                    FLAT_SDC=$(G1500_TOP_SDC_FUNC) FLAT_SHIFT_SDC=$(G1500_TOP_SDC_SHIFT) \
                    CHECK_SIGNOFF_SUFFIX=_1500 CHECK_LAYOUT="$(G1500_LAYOUT)" \
                    BUS_PLAN=doc/bus_plan_1500.rst BUDGETS=doc/budgets_1500.rst

.PHONY: checks-1500 $(addprefix g1500-,$(G1500_CHECKS))
$(addprefix g1500-,$(G1500_CHECKS)): g1500-%: eco1-sources
	$(MAKE) --no-print-directory $* $(G1500_CHECK_VARS)

# Every check runs, and the target fails if any one failed.
checks-1500:
	@failed=""; for check in $(G1500_CHECKS); do \
	  $(MAKE) --no-print-directory g1500-$$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "checks-1500: failed:$$failed" >&2; exit 1; fi

-include flow/grade1500/handoff.mk

# -----------------------------------------------------------------------------
# Drop-in check against Release 1.1
# -----------------------------------------------------------------------------
# Both abstracts, the partitions' places and orientations at the top and the
# banks' places in the partition must equal Release 1.1's. Each comparison
# fails on any difference and on a file or a placement line that is missing.
G1500_RELEASE_PART_LEF ?= build/cfe_part_eco1/cfe_part.lef
G1500_RELEASE_TOP_LEF  ?= build/cfe_top_eco1/cfe_top.lef
G1500_RELEASE_PART_DEF ?= build/cfe_part_eco1/9_eco.def
G1500_RELEASE_TOP_DEF  ?= build/cfe_top_eco1/9_eco.def
G1500_SAME_DIR         := $(G1500_CHECKS_DIR)/same

# $(call g1500_same,WHAT,RELEASE,GRADE,FILTER) compares the FILTER output of two files
define g1500_same
	@test -s $(2) && test -s $(3) || { echo "$(1): $(2) or $(3) is missing" >&2; exit 1; }
	@$(4) $(2) > $(G1500_SAME_DIR)/$(1).release
	@$(4) $(3) > $(G1500_SAME_DIR)/$(1).grade
	@test -s $(G1500_SAME_DIR)/$(1).release || { echo "$(1): nothing to compare in $(2)" >&2; exit 1; }
	@diff $(G1500_SAME_DIR)/$(1).release $(G1500_SAME_DIR)/$(1).grade > $(G1500_SAME_DIR)/$(1).diff \
	  || { echo "FAIL $(1): $(3) differs from $(2)" >&2; head -10 $(G1500_SAME_DIR)/$(1).diff >&2; exit 1; }
	@echo "PASS $(1): $$(wc -l < $(G1500_SAME_DIR)/$(1).grade) lines equal to $(2)"
endef

g1500_lef_lines   = grep -v '^\#'
g1500_macro_lines = grep -E '^ +- \S+ (cfe_part|fakeregfile_128x64) '

.PHONY: check-same-1500
check-same-1500:
	@mkdir -p $(G1500_SAME_DIR)
	$(call g1500_same,part_lef,$(G1500_RELEASE_PART_LEF),$(G1500_PART_DIR)/cfe_part.lef,$(g1500_lef_lines))
	$(call g1500_same,top_lef,$(G1500_RELEASE_TOP_LEF),$(G1500_TOP_DIR)/cfe_top.lef,$(g1500_lef_lines))
	$(call g1500_same,banks,$(G1500_RELEASE_PART_DEF),$(G1500_PART_DIR)/8_final.def,$(g1500_macro_lines))
	$(call g1500_same,partitions,$(G1500_RELEASE_TOP_DEF),$(G1500_TOP_DIR)/8_final.def,$(g1500_macro_lines))
