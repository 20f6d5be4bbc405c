# =============================================================================
# rules.mk : ECO 3 (spare islands) on the routed Release 1.3 layouts
# =============================================================================
# ECO 3 changes no RTL and no model. Its one patch, eco/eco3/tb.patch, adds
# bench runs and is applied after ECO 1's and ECO 2's to a copy of the
# released sources under build/eco3. Each grade's routed Release 1.3
# partition and top get spare islands by a scripted stage on their databases
# (design specification, section 15).

ECO3_DIR     := build/eco3
ECO3_PATCHES := eco/eco3/tb.patch

.PHONY: eco3-sources
eco3-sources: $(ECO3_DIR)/applied

$(ECO3_DIR)/stamps/sources.md5: $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/sram/*) $(wildcard model/*.py) \
                                $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) scripts/eco_sources.sh FORCE
	$(content_stamp)

$(ECO3_DIR)/applied $(ECO3_DIR)/tb/cfe_tb.sv &: $(ECO3_DIR)/stamps/sources.md5
	scripts/eco_sources.sh $(ECO3_DIR) $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES)

ECO3_TCL := flow/eco3/spares.tcl flow/eco3/time.tcl flow/eco3/settings.tcl flow/eco2/eco.tcl flow/eco1/eco.tcl

# -----------------------------------------------------------------------------
# One grade's partition
# -----------------------------------------------------------------------------
# $(call eco3_part_rules,FOLDER,START,SETTINGS,SDC_FUNC,GOAL,CONFIG,EQ_STAGES,CHECK_SETTINGS,ECO2_FOLDER)
define eco3_part_rules

$(1)/stamps/9_eco.md5: $(2).odb $(2).spef flow/eco3/9_eco.tcl $(ECO3_TCL) $(3) $(PART_SETTINGS) $(COMMON_TCL) $(4) FORCE
	$$(content_stamp)

$(1)/9_eco.odb $(1)/9_eco.def $(1)/9_eco.v $(1)/9_eco.spef &: $(1)/stamps/9_eco.md5
	@mkdir -p $(1)/logs $(1)/reports
	ECO3_START=$(2) ECO3_PART_DIR=$(1) PART_SETTINGS=$(3) PART_SDC_FUNC=$(4) \
	  $$(call pnr,flow/eco3/9_eco.tcl,$(1)/logs/9_eco.log) > /dev/null \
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
# with ECO 2's first new register left a plain flop, which must fail. The
# spare flops are dont_touch, so none of them can stand in.
check-floorplan-$(5): $(1)/9_eco.odb
	CHECK_DB=$(1)/9_eco.odb CHECK_SETTINGS=$(8) \
	  $$(call pnr,$(PART_FLOW)/check_floorplan.tcl,$(1)/logs/check_floorplan.log)

check-floorplan-$(5)-fault: $(1)/9_eco.odb
	@mkdir -p $(1)/fault
	PLAIN_FLOP_DB=$(1)/9_eco.odb PLAIN_FLOP_OUT=$(1)/fault/plain_flop.odb \
	  PLAIN_FLOP_NAME="$$$$(sed -n 's/^first new register *//p' $(9)/patch/cones.rpt)" \
	  $$(call pnr,flow/eco2/plain_flop.tcl,$(1)/logs/plain_flop.log) > /dev/null \
	  || { tail -20 $(1)/logs/plain_flop.log; exit 1; }
	@if CHECK_DB=$(1)/fault/plain_flop.odb CHECK_SETTINGS=$(8) \
	    $$(call pnr,$(PART_FLOW)/check_floorplan.tcl,$(1)/logs/check_plain_flop.log) > /dev/null; then \
	  echo "check-floorplan-$(5)-fault: the check passed a database with a plain flop" >&2; exit 1; \
	else \
	  grep FAIL $(1)/logs/check_plain_flop.log; \
	fi

# Equivalence of the final netlist with Release 1.3's patched RTL
equivalence-$(5): $(EQ_DIR)/$(notdir $(1))/pass

$(EQ_DIR)/$(notdir $(1))/pass: $(1)/9_eco.v $(ECO2_PART_RTL) tools/eqcheck/cfe_part_eco2.yaml tools/eqcheck/remove_ports.py
	$$(call equivalence,cfe_part,$(ECO2_PART_RTL),$(1)/9_eco.v,$(7),,$(notdir $(1)),cfe_part_eco2)

# Early sign-off of the ECO database, in a folder of its own
early-$(5): $(1)/9_eco.def
	signoff run $(6) --early $(1)/9_eco.def --out build/signoff/early_$(notdir $(1))
endef

ECO3_PART_DIR      := build/cfe_part_eco3
ECO3_PART_1500_DIR := build/cfe_part_1500_eco3

$(eval $(call eco3_part_rules,$(ECO3_PART_DIR),$(ECO2_PART_DIR)/9_eco,flow/cfe_part/settings.tcl,constraints/cfe_part_func.sdc,eco3-part,signoff/cfe_part_eco3.toml,$(PART_DIR)/synth/stages,flow/eco3/check_settings.tcl,$(ECO2_PART_DIR)))
$(eval $(call eco3_part_rules,$(ECO3_PART_1500_DIR),$(ECO2_PART_1500_DIR)/9_eco,flow/cfe_part/settings_1500.tcl,constraints/cfe_part_1500_func.sdc,eco3-part-1500,signoff/cfe_part_1500_eco3.toml,build/cfe_part_1500/synth/stages,flow/eco3/check_settings_1500.tcl,$(ECO2_PART_1500_DIR)))

# -----------------------------------------------------------------------------
# Tops
# -----------------------------------------------------------------------------
# The top's stage starts from the grade's routed Release 1.3 top, reads the
# grade's ECO 3 partition views, adds its own islands and repairs only what
# its timing of both modes shows. The top rules of ECO 1 run it with the
# names below.
ECO3_TOP_DIR      := build/cfe_top_eco3
ECO3_TOP_1500_DIR := build/cfe_top_1500_eco3

ECO3_TOP_VARS = ECO1_TOP_DIR=$(ECO3_TOP_DIR) ECO1_PART_DIR=$(ECO3_PART_DIR) \
                ECO1_TOP_BASE=$(ECO2_TOP_DIR)/9_eco.odb \
                ECO1_RELEASE_LEF=$(ECO2_PART_DIR)/cfe_part.lef ECO1_RELEASE_TOP_LEF=$(ECO2_TOP_DIR)/cfe_top.lef \
                ECO1_TOP_SCRIPT=flow/eco3/top_eco.tcl 'ECO1_TOP_EXTRA=$(ECO3_TCL)' \
                ECO1_CHECKS_DIR=build/checks_eco3 ECO1_HANDOFF_DIR=build/handoff_eco3 \
                'ECO1_LAYOUT=ECO 3 layout, Release 1.4' ECO1_BUS_PLAN=doc/bus_plan_eco3.rst ECO1_BUDGETS=doc/budgets_eco3.rst \
                ECO1_PART_CONFIG=signoff/cfe_part_eco3.toml ECO1_CHECK_SUFFIX=_eco3 \
                'ECO1_CHECK_TOP_RTL=$(ECO2_TOP_RTL)' ECO1_CHECK_SOURCES=$(ECO3_DIR)

ECO3_TOP_1500_VARS = $(G1500_VARS) \
                ECO1_TOP_DIR=$(ECO3_TOP_1500_DIR) ECO1_PART_DIR=$(ECO3_PART_1500_DIR) \
                ECO1_TOP_BASE=$(ECO2_TOP_1500_DIR)/9_eco.odb \
                ECO1_RELEASE_LEF=$(ECO2_PART_1500_DIR)/cfe_part.lef ECO1_RELEASE_TOP_LEF=$(ECO2_TOP_1500_DIR)/cfe_top.lef \
                ECO1_TOP_SCRIPT=flow/eco3/top_eco.tcl 'ECO1_TOP_EXTRA=$(ECO3_TCL)' \
                ECO1_CHECKS_DIR=build/checks_1500_eco3 ECO1_HANDOFF_DIR=build/handoff_1500_eco3 \
                'ECO1_LAYOUT=1.5 GHz grade, ECO 3 layout, Release 1.4' \
                ECO1_BUS_PLAN=doc/bus_plan_1500_eco3.rst ECO1_BUDGETS=doc/budgets_1500_eco3.rst \
                ECO1_PART_CONFIG=signoff/cfe_part_1500_eco3.toml ECO1_CHECK_SUFFIX=_1500_eco3 \
                'ECO1_CHECK_TOP_RTL=$(ECO2_TOP_RTL)' ECO1_CHECK_SOURCES=$(ECO3_DIR) \
                CHECK_PART_FLOORPLAN=build/cfe_part_1500/2_floorplan.odb \
                CHECK_PART_SDC=$(G1500_PART_SDC_FUNC) CHECK_TOP_SDC=$(G1500_TOP_SDC_FUNC) \
                FLAT_SDC=$(G1500_TOP_SDC_FUNC) FLAT_SHIFT_SDC=$(G1500_TOP_SDC_SHIFT)

.PHONY: eco3-top eco3-top-1500 eco3-handoff eco3-handoff-1500
eco3-top: eco3-part
	$(MAKE) --no-print-directory eco1-top-final eco1-top-gds $(ECO3_TOP_VARS)

eco3-top-1500: eco3-part-1500
	$(MAKE) --no-print-directory eco1-top-final eco1-top-gds $(ECO3_TOP_1500_VARS)

# The hand-off views of ECO 1's rules, with each level's spare inventory
# added before the manifest is written again.
eco3-handoff:
	$(MAKE) --no-print-directory eco1-handoff $(ECO3_TOP_VARS)
	$(MAKE) --no-print-directory spare-inventory-eco3
	cd build/handoff_eco3 && find . -type f ! -name manifest.md5 | sort | xargs md5sum > manifest.md5

eco3-handoff-1500:
	$(MAKE) --no-print-directory eco1-handoff $(ECO3_TOP_1500_VARS)
	$(MAKE) --no-print-directory spare-inventory-eco3-1500
	cd build/handoff_1500_eco3 && find . -type f ! -name manifest.md5 | sort | xargs md5sum > manifest.md5

ECO3_CHECKS := flat-timing scan-sim xprop-sim gate-latency targets gds-notch
.PHONY: $(addprefix eco3-,$(ECO3_CHECKS)) $(addprefix eco3-1500-,$(ECO3_CHECKS))
$(addprefix eco3-,$(ECO3_CHECKS)): eco3-%: eco3-sources
	$(MAKE) --no-print-directory eco1-$* $(ECO3_TOP_VARS)

$(addprefix eco3-1500-,$(ECO3_CHECKS)): eco3-1500-%: eco3-sources
	$(MAKE) --no-print-directory eco1-$* $(ECO3_TOP_1500_VARS)

# Early sign-off of the tops, each in a folder of its own
.PHONY: early-eco3-top early-eco3-top-1500
early-eco3-top:
	@test -f $(ECO3_TOP_DIR)/9_eco.def || { echo "missing $(ECO3_TOP_DIR)/9_eco.def" >&2; exit 1; }
	signoff run signoff/cfe_top_eco3.toml --early $(ECO3_TOP_DIR)/9_eco.def --out build/signoff/early_cfe_top_eco3

early-eco3-top-1500:
	@test -f $(ECO3_TOP_1500_DIR)/9_eco.def || { echo "missing $(ECO3_TOP_1500_DIR)/9_eco.def" >&2; exit 1; }
	signoff run signoff/cfe_top_1500_eco3.toml --early $(ECO3_TOP_1500_DIR)/9_eco.def --out build/signoff/early_cfe_top_1500_eco3

# -----------------------------------------------------------------------------
# Start databases of the tops' frozen checks
# -----------------------------------------------------------------------------
# Release 1.3's routed top DEF read into a database of the timer's schema,
# as for ECO 2.
.PHONY: eco3-top-start eco3-top-1500-start
eco3-top-start: $(ECO3_TOP_DIR)/start/9_eco.odb
eco3-top-1500-start: $(ECO3_TOP_1500_DIR)/start/9_eco.odb

$(ECO3_TOP_DIR)/start/9_eco.odb: $(ECO2_TOP_DIR)/9_eco.def $(ECO2_PART_DIR)/cfe_part.lef flow/eco1/start_db.tcl
	@mkdir -p $(@D) $(ECO3_TOP_DIR)/logs
	START_DEF=$(ECO2_TOP_DIR)/9_eco.def START_DB=$@ PART_LEF=$(ECO2_PART_DIR)/cfe_part.lef \
	  $(OPENROAD) -no_init -no_splash -threads $(TOP_THREADS) -exit -log $(ECO3_TOP_DIR)/logs/start_db.log \
	  flow/eco1/start_db.tcl > /dev/null || { tail -30 $(ECO3_TOP_DIR)/logs/start_db.log; exit 1; }

$(ECO3_TOP_1500_DIR)/start/9_eco.odb: $(ECO2_TOP_1500_DIR)/9_eco.def $(ECO2_PART_1500_DIR)/cfe_part.lef flow/eco1/start_db.tcl
	@mkdir -p $(@D) $(ECO3_TOP_1500_DIR)/logs
	START_DEF=$(ECO2_TOP_1500_DIR)/9_eco.def START_DB=$@ PART_LEF=$(ECO2_PART_1500_DIR)/cfe_part.lef \
	  $(OPENROAD) -no_init -no_splash -threads $(TOP_THREADS) -exit -log $(ECO3_TOP_1500_DIR)/logs/start_db.log \
	  flow/eco1/start_db.tcl > /dev/null || { tail -30 $(ECO3_TOP_1500_DIR)/logs/start_db.log; exit 1; }

# -----------------------------------------------------------------------------
# Drop-in checks
# -----------------------------------------------------------------------------
# Each grade's ECO 3 partition and top must keep the abstracts of the same
# grade's Release 1.3, and the banks and partitions their places.
.PHONY: check-same-eco3 check-same-eco3-1500
check-same-eco3:
	@mkdir -p $(G1500_SAME_DIR)/eco3
	$(call g1500_same,eco3/part_lef,$(ECO2_PART_DIR)/cfe_part.lef,$(ECO3_PART_DIR)/cfe_part.lef,$(g1500_lef_lines))
	$(call g1500_same,eco3/top_lef,$(ECO2_TOP_DIR)/cfe_top.lef,$(ECO3_TOP_DIR)/cfe_top.lef,$(g1500_lef_lines))
	$(call g1500_same,eco3/banks,$(ECO2_PART_DIR)/9_eco.def,$(ECO3_PART_DIR)/9_eco.def,$(g1500_macro_lines))
	$(call g1500_same,eco3/partitions,$(ECO2_TOP_DIR)/9_eco.def,$(ECO3_TOP_DIR)/9_eco.def,$(g1500_macro_lines))

check-same-eco3-1500:
	@mkdir -p $(G1500_SAME_DIR)/eco3_1500
	$(call g1500_same,eco3_1500/part_lef,$(ECO2_PART_1500_DIR)/cfe_part.lef,$(ECO3_PART_1500_DIR)/cfe_part.lef,$(g1500_lef_lines))
	$(call g1500_same,eco3_1500/top_lef,$(ECO2_TOP_1500_DIR)/cfe_top.lef,$(ECO3_TOP_1500_DIR)/cfe_top.lef,$(g1500_lef_lines))
	$(call g1500_same,eco3_1500/banks,$(ECO2_PART_1500_DIR)/9_eco.def,$(ECO3_PART_1500_DIR)/9_eco.def,$(g1500_macro_lines))
	$(call g1500_same,eco3_1500/partitions,$(ECO2_TOP_1500_DIR)/9_eco.def,$(ECO3_TOP_1500_DIR)/9_eco.def,$(g1500_macro_lines))
include flow/eco3/checks.mk
