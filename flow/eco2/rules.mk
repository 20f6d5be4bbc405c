# =============================================================================
# rules.mk : ECO 2 on the routed partitions of both grades
# =============================================================================
# ECO 2's patches in eco/eco2 are applied after ECO 1's to a copy of the
# released sources under build/eco2. Each grade's partition is changed by a
# scripted stage on its routed database: Release 1.1's ECO 1 database at
# 1.35 GHz and Release 1.2's partition at 1.5 GHz. The change is found by
# comparing the start netlist with a synthesis of the patched RTL at the
# grade's clock, and only the logic cones that differ are joined to the
# database (design specification, section 14).

ECO2_DIR     := build/eco2
ECO2_PATCHES := eco/eco2/rtl.patch eco/eco2/tb.patch eco/eco2/model.patch
ECO2_PART_RTL := $(patsubst rtl/%,$(ECO2_DIR)/rtl/%,$(filter-out rtl/cfe_part.sv,$(PART_RTL))) \
                 $(ECO2_DIR)/rtl/cfe_realigner.sv $(ECO2_DIR)/rtl/cfe_part.sv
ECO2_TOP_RTL  := $(ECO2_DIR)/rtl/cfe_pkg.sv $(ECO2_DIR)/rtl/cfe_realigner.sv \
                 $(filter-out $(ECO2_DIR)/rtl/cfe_pkg.sv,$(patsubst rtl/%,$(ECO2_DIR)/rtl/%,$(sort $(wildcard rtl/*.sv))))

.PHONY: eco2-sources eco2-part eco2-top eco2-checks-all
eco2-sources: $(ECO2_DIR)/applied

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------
$(ECO2_DIR)/stamps/sources.md5: $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/sram/*) $(wildcard model/*.py) \
                                $(ECO1_PATCHES) $(ECO2_PATCHES) scripts/eco_sources.sh FORCE
	$(content_stamp)

$(ECO2_DIR)/applied $(ECO2_PART_RTL) $(ECO2_DIR)/tb/cfe_tb.sv &: $(ECO2_DIR)/stamps/sources.md5
	scripts/eco_sources.sh $(ECO2_DIR) $(ECO1_PATCHES) $(ECO2_PATCHES)

# -----------------------------------------------------------------------------
# One grade's partition
# -----------------------------------------------------------------------------
# $(call eco2_part_rules,FOLDER,START,SETTINGS,SDC_FUNC,GOAL,CONFIG,EQ_STAGES,CHECK_SETTINGS)
define eco2_part_rules

# Synthesis of the patched RTL at the grade's clock
$(1)/stamps/resynth.md5: $(ECO2_PART_RTL) $(4) $(SYNTH_SCRIPT) FORCE
	$$(content_stamp)

$(1)/resynth/cfe_part.v: $(1)/stamps/resynth.md5
	@mkdir -p $(1)/resynth $(1)/logs
	$$(call synthesize,cfe_part,$(ECO2_PART_RTL),$(4),$$@,$(1)/resynth,) \
	  > $(1)/logs/resynth.log 2>&1 || { tail -30 $(1)/logs/resynth.log; exit 1; }

# Changed cones against the start netlist
$(1)/stamps/patch.md5: $(1)/resynth/cfe_part.v $(2).v flow/eco2/cone_eco.py flow/eco1/netlist_diff.py FORCE
	$$(content_stamp)

$(1)/patch/apply.tcl $(1)/patch/eco.v $(1)/patch/cones.rpt &: $(1)/stamps/patch.md5
	@mkdir -p $(1)/patch
	python3 flow/eco2/cone_eco.py --routed $(2).v --patched $(1)/resynth/cfe_part.v --lib $(LIBS_SS) \
	  --sat "$(SAT_SOLVER)" --work $(1)/patch --tcl $(1)/patch/apply.tcl --verilog $(1)/patch/eco.v \
	  --report $(1)/patch/cones.rpt > $(1)/logs/cones.log 2>&1 || { tail -20 $(1)/logs/cones.log; exit 1; }

# ECO stage on the routed database
$(1)/stamps/9_eco.md5: $(2).odb $(2).spef $(1)/patch/apply.tcl flow/eco2/9_eco.tcl flow/eco2/eco.tcl \
                       flow/eco2/settings.tcl flow/eco1/eco.tcl $(3) $(PART_SETTINGS) $(COMMON_TCL) $(4) FORCE
	$$(content_stamp)

$(1)/9_eco.odb $(1)/9_eco.def $(1)/9_eco.v $(1)/9_eco.spef &: $(1)/stamps/9_eco.md5
	@mkdir -p $(1)/logs $(1)/reports
	ECO2_START=$(2) ECO2_PART_DIR=$(1) PART_SETTINGS=$(3) PART_SDC_FUNC=$(4) \
	  $$(call pnr,flow/eco2/9_eco.tcl,$(1)/logs/9_eco.log) > /dev/null \
	  || { tail -30 $(1)/logs/9_eco.log; exit 1; }

# Views, one corner a session, and GDS
$(1)/stamps/views.md5: $(1)/9_eco.odb $(1)/9_eco.spef $(PART_FLOW)/views.tcl $(3) $(COMMON_TCL) $(4) FORCE
	$$(content_stamp)

$(1)/cfe_part.lef $(1)/cfe_part_ss.lib &: $(1)/stamps/views.md5
	PART_DIR=$(1) VIEW_STAGE=9_eco PART_SETTINGS=$(3) PART_SDC_FUNC=$(4) VIEW_CORNER=ss \
	  $$(call pnr,$(PART_FLOW)/views.tcl,$(1)/logs/views_ss.log) > /dev/null \
	  || { tail -30 $(1)/logs/views_ss.log; exit 1; }

$(1)/cfe_part_ff.lib: $(1)/stamps/views.md5
	PART_DIR=$(1) VIEW_STAGE=9_eco PART_SETTINGS=$(3) PART_SDC_FUNC=$(4) VIEW_CORNER=ff \
	  $$(call pnr,$(PART_FLOW)/views.tcl,$(1)/logs/views_ff.log) > /dev/null \
	  || { tail -30 $(1)/logs/views_ff.log; exit 1; }

$(1)/cfe_part_tt.lib: $(1)/stamps/views.md5
	PART_DIR=$(1) VIEW_STAGE=9_eco PART_SETTINGS=$(3) PART_SDC_FUNC=$(4) VIEW_CORNER=tt \
	  $$(call pnr,$(PART_FLOW)/views.tcl,$(1)/logs/views_tt.log) > /dev/null \
	  || { tail -30 $(1)/logs/views_tt.log; exit 1; }

$(1)/stamps/gds.md5: $(1)/9_eco.def $(KLAYOUT_TECH) $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(SC_GDS) $(GDS_MERGE) FORCE
	$$(content_stamp)

$(1)/9_eco.gds: $(1)/stamps/gds.md5
	python3 $(GDS_MERGE) --def $(1)/9_eco.def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --cells $(SC_GDS) \
	  --allow-empty 'fakeregfile_.*' --out $$@ > $(1)/logs/9_gds.log 2>&1 \
	  || { tail -30 $(1)/logs/9_gds.log; exit 1; }

.PHONY: $(5) check-floorplan-$(5) check-floorplan-$(5)-fault equivalence-$(5) early-$(5)
$(5): $(1)/cfe_part.lef $(1)/cfe_part_ss.lib $(1)/cfe_part_tt.lib $(1)/cfe_part_ff.lib $(1)/9_eco.gds

# Floorplan and scan check, and the same check on a copy of the database
# with one new register left a plain flop, which must fail
check-floorplan-$(5): $(1)/9_eco.odb
	CHECK_DB=$(1)/9_eco.odb CHECK_SETTINGS=$(8) \
	  $$(call pnr,$(PART_FLOW)/check_floorplan.tcl,$(1)/logs/check_floorplan.log)

check-floorplan-$(5)-fault: $(1)/9_eco.odb
	@mkdir -p $(1)/fault
	PLAIN_FLOP_DB=$(1)/9_eco.odb PLAIN_FLOP_OUT=$(1)/fault/plain_flop.odb \
	  PLAIN_FLOP_NAME="$$$$(sed -n 's/^first new register *//p' $(1)/patch/cones.rpt)" \
	  $$(call pnr,flow/eco2/plain_flop.tcl,$(1)/logs/plain_flop.log) > /dev/null \
	  || { tail -20 $(1)/logs/plain_flop.log; exit 1; }
	@if CHECK_DB=$(1)/fault/plain_flop.odb CHECK_SETTINGS=$(8) \
	    $$(call pnr,$(PART_FLOW)/check_floorplan.tcl,$(1)/logs/check_plain_flop.log) > /dev/null; then \
	  echo "check-floorplan-$(5)-fault: the check passed a database with a plain flop" >&2; exit 1; \
	else \
	  grep FAIL $(1)/logs/check_plain_flop.log; \
	fi

# Equivalence of the ECO netlist with the patched RTL
equivalence-$(5): $(EQ_DIR)/$(notdir $(1))/pass

$(EQ_DIR)/$(notdir $(1))/pass: $(1)/9_eco.v $(ECO2_PART_RTL) tools/eqcheck/cfe_part_eco2.yaml tools/eqcheck/remove_ports.py
	$$(call equivalence,cfe_part,$(ECO2_PART_RTL),$(1)/9_eco.v,$(7),,$(notdir $(1)),cfe_part_eco2)

# Early sign-off of the ECO database, in a folder of its own
early-$(5): $(1)/9_eco.def
	signoff run $(6) --early $(1)/9_eco.def --out build/signoff/early_$(notdir $(1))
endef

ECO2_PART_DIR      := build/cfe_part_eco2
ECO2_PART_1500_DIR := build/cfe_part_1500_eco2

$(eval $(call eco2_part_rules,$(ECO2_PART_DIR),build/cfe_part_eco1/9_eco,flow/cfe_part/settings.tcl,constraints/cfe_part_func.sdc,eco2-part,signoff/cfe_part_eco2.toml,$(PART_DIR)/synth/stages,flow/eco2/check_settings.tcl))
$(eval $(call eco2_part_rules,$(ECO2_PART_1500_DIR),build/cfe_part_1500/8_final,flow/cfe_part/settings_1500.tcl,constraints/cfe_part_1500_func.sdc,eco2-part-1500,signoff/cfe_part_1500_eco2.toml,build/cfe_part_1500/synth/stages,flow/eco2/check_settings_1500.tcl))

# -----------------------------------------------------------------------------
# Tops
# -----------------------------------------------------------------------------
# The top has no logic change. Its ECO stage is ECO 1's top stage, run from
# the same grade's routed release top with the ECO 2 partition's views, so it
# repairs only what timing at the top shows missing.
ECO2_TOP_DIR      := build/cfe_top_eco2
ECO2_TOP_1500_DIR := build/cfe_top_1500_eco2

ECO2_TOP_VARS = ECO1_TOP_DIR=$(ECO2_TOP_DIR) ECO1_PART_DIR=$(ECO2_PART_DIR) \
                ECO1_TOP_BASE=build/cfe_top_eco1/9_eco.odb \
                ECO1_RELEASE_LEF=build/cfe_part_eco1/cfe_part.lef ECO1_RELEASE_TOP_LEF=build/cfe_top_eco1/cfe_top.lef \
                ECO1_CHECKS_DIR=build/checks_eco2 ECO1_HANDOFF_DIR=build/handoff_eco2 \
                'ECO1_LAYOUT=ECO 2 layout, Release 1.3' ECO1_BUS_PLAN=doc/bus_plan_eco2.rst ECO1_BUDGETS=doc/budgets_eco2.rst \
                ECO1_PART_CONFIG=signoff/cfe_part_eco2.toml ECO1_CHECK_SUFFIX=_eco2 \
                'ECO1_CHECK_TOP_RTL=$(ECO2_TOP_RTL)' ECO1_CHECK_SOURCES=$(ECO2_DIR)

ECO2_TOP_1500_VARS = $(G1500_VARS) \
                ECO1_TOP_DIR=$(ECO2_TOP_1500_DIR) ECO1_PART_DIR=$(ECO2_PART_1500_DIR) \
                ECO1_TOP_BASE=build/cfe_top_1500/8_final.odb \
                ECO1_RELEASE_LEF=build/cfe_part_1500/cfe_part.lef ECO1_RELEASE_TOP_LEF=build/cfe_top_1500/cfe_top.lef \
                ECO1_CHECKS_DIR=build/checks_1500_eco2 ECO1_HANDOFF_DIR=build/handoff_1500_eco2 \
                'ECO1_LAYOUT=1.5 GHz grade, ECO 2 layout, Release 1.3' \
                ECO1_BUS_PLAN=doc/bus_plan_1500_eco2.rst ECO1_BUDGETS=doc/budgets_1500_eco2.rst \
                ECO1_PART_CONFIG=signoff/cfe_part_1500_eco2.toml ECO1_CHECK_SUFFIX=_1500_eco2 \
                'ECO1_CHECK_TOP_RTL=$(ECO2_TOP_RTL)' ECO1_CHECK_SOURCES=$(ECO2_DIR) \
                CHECK_PART_FLOORPLAN=build/cfe_part_1500/2_floorplan.odb \
                CHECK_PART_SDC=$(G1500_PART_SDC_FUNC) CHECK_TOP_SDC=$(G1500_TOP_SDC_FUNC) \
                FLAT_SDC=$(G1500_TOP_SDC_FUNC) FLAT_SHIFT_SDC=$(G1500_TOP_SDC_SHIFT)

.PHONY: eco2-top eco2-top-1500 eco2-handoff eco2-handoff-1500 eco2-checks eco2-checks-1500
eco2-top: eco2-part
	$(MAKE) --no-print-directory eco1-top-final eco1-top-gds $(ECO2_TOP_VARS)

eco2-top-1500: eco2-part-1500
	$(MAKE) --no-print-directory eco1-top-final eco1-top-gds $(ECO2_TOP_1500_VARS)

eco2-handoff:
	$(MAKE) --no-print-directory eco1-handoff $(ECO2_TOP_VARS)

eco2-handoff-1500:
	$(MAKE) --no-print-directory eco1-handoff $(ECO2_TOP_1500_VARS)

ECO2_CHECKS := flat-timing scan-sim xprop-sim gate-latency targets gds-notch
.PHONY: $(addprefix eco2-,$(ECO2_CHECKS)) $(addprefix eco2-1500-,$(ECO2_CHECKS))
$(addprefix eco2-,$(ECO2_CHECKS)): eco2-%: eco2-sources
	$(MAKE) --no-print-directory eco1-$* $(ECO2_TOP_VARS)

$(addprefix eco2-1500-,$(ECO2_CHECKS)): eco2-1500-%: eco2-sources
	$(MAKE) --no-print-directory eco1-$* $(ECO2_TOP_1500_VARS)

# Early sign-off of the tops, each in a folder of its own
.PHONY: early-eco2-top early-eco2-top-1500
early-eco2-top:
	@test -f $(ECO2_TOP_DIR)/9_eco.def || { echo "missing $(ECO2_TOP_DIR)/9_eco.def" >&2; exit 1; }
	signoff run signoff/cfe_top_eco2.toml --early $(ECO2_TOP_DIR)/9_eco.def --out build/signoff/early_cfe_top_eco2

early-eco2-top-1500:
	@test -f $(ECO2_TOP_1500_DIR)/9_eco.def || { echo "missing $(ECO2_TOP_1500_DIR)/9_eco.def" >&2; exit 1; }
	signoff run signoff/cfe_top_1500_eco2.toml --early $(ECO2_TOP_1500_DIR)/9_eco.def --out build/signoff/early_cfe_top_1500_eco2

# -----------------------------------------------------------------------------
# Applied-list check
# -----------------------------------------------------------------------------
# Releases 1.1 and 1.2 must be built from ECO 1's three patches alone. The
# check runs on build/eco1/applied, and once on a copy of the checkout with
# a fourth patch in eco/, where it must fail.
.PHONY: check-eco1-applied check-eco1-applied-fault
check-eco1-applied: $(ECO1_DIR)/applied
	scripts/check_applied.sh $(ECO1_DIR)/applied $(ECO1_PATCHES)

check-eco1-applied-fault:
	scripts/check_applied_fault.sh

# -----------------------------------------------------------------------------
# Start databases of the tops' frozen checks
# -----------------------------------------------------------------------------
# As for ECO 1: the release top's routed DEF read into a database of the
# timer's schema, since the ECO's DEF can equal it byte for byte.
.PHONY: eco2-top-start eco2-top-1500-start
eco2-top-start: $(ECO2_TOP_DIR)/start/8_final.odb
eco2-top-1500-start: $(ECO2_TOP_1500_DIR)/start/8_final.odb

# $(call eco2_start,DEF,PART_LEF,FOLDER)
define eco2_start
	@mkdir -p $(3)/start $(3)/logs
	START_DEF=$(1) START_DB=$(3)/start/8_final.odb PART_LEF=$(2) \
	  $(OPENROAD) -no_init -no_splash -threads $(TOP_THREADS) -exit -log $(3)/logs/start_db.log \
	  flow/eco1/start_db.tcl > /dev/null || { tail -30 $(3)/logs/start_db.log; exit 1; }
endef

$(ECO2_TOP_DIR)/start/8_final.odb: build/cfe_top_eco1/9_eco.def build/cfe_part_eco1/cfe_part.lef flow/eco1/start_db.tcl
	$(call eco2_start,build/cfe_top_eco1/9_eco.def,build/cfe_part_eco1/cfe_part.lef,$(ECO2_TOP_DIR))

$(ECO2_TOP_1500_DIR)/start/8_final.odb: build/cfe_top_1500/8_final.def build/cfe_part_1500/cfe_part.lef flow/eco1/start_db.tcl
	$(call eco2_start,build/cfe_top_1500/8_final.def,build/cfe_part_1500/cfe_part.lef,$(ECO2_TOP_1500_DIR))

# -----------------------------------------------------------------------------
# Drop-in checks
# -----------------------------------------------------------------------------
# Each grade's ECO 2 partition and top must keep the abstracts of the same
# grade's release, and the banks and partitions their places. g1500_same
# compares the filtered lines of two files and fails on any difference.
.PHONY: check-same-eco2 check-same-eco2-1500
check-same-eco2:
	@mkdir -p $(G1500_SAME_DIR)/eco2
	$(call g1500_same,eco2/part_lef,build/cfe_part_eco1/cfe_part.lef,$(ECO2_PART_DIR)/cfe_part.lef,$(g1500_lef_lines))
	$(call g1500_same,eco2/top_lef,build/cfe_top_eco1/cfe_top.lef,$(ECO2_TOP_DIR)/cfe_top.lef,$(g1500_lef_lines))
	$(call g1500_same,eco2/banks,build/cfe_part_eco1/9_eco.def,$(ECO2_PART_DIR)/9_eco.def,$(g1500_macro_lines))
	$(call g1500_same,eco2/partitions,build/cfe_top_eco1/9_eco.def,$(ECO2_TOP_DIR)/9_eco.def,$(g1500_macro_lines))

check-same-eco2-1500:
	@mkdir -p $(G1500_SAME_DIR)/eco2_1500
	$(call g1500_same,eco2_1500/part_lef,build/cfe_part_1500/cfe_part.lef,$(ECO2_PART_1500_DIR)/cfe_part.lef,$(g1500_lef_lines))
	$(call g1500_same,eco2_1500/top_lef,build/cfe_top_1500/cfe_top.lef,$(ECO2_TOP_1500_DIR)/cfe_top.lef,$(g1500_lef_lines))
	$(call g1500_same,eco2_1500/banks,build/cfe_part_1500/8_final.def,$(ECO2_PART_1500_DIR)/9_eco.def,$(g1500_macro_lines))
	$(call g1500_same,eco2_1500/partitions,build/cfe_top_1500/8_final.def,$(ECO2_TOP_1500_DIR)/9_eco.def,$(g1500_macro_lines))
