# =============================================================================
# rules.mk : ECO 4 (metal-only fix) on the routed Release 1.4 layouts
# =============================================================================
# ECO 4's patches are applied after ECO 1's, ECO 2's and ECO 3's to a copy
# of the released sources under build/eco4. Each grade's routed Release 1.4
# partition is changed by a scripted stage that joins spare gates of its
# islands and moves no cell. The tops keep their layout and take the new
# partition views (design specification, section 16).

ECO4_DIR     := build/eco4
ECO4_PATCHES := eco/eco4/rtl.patch eco/eco4/model.patch eco/eco4/tb.patch
ECO4_PART_RTL := $(patsubst $(ECO2_DIR)/%,$(ECO4_DIR)/%,$(ECO2_PART_RTL))
ECO4_TOP_RTL  := $(patsubst $(ECO2_DIR)/%,$(ECO4_DIR)/%,$(ECO2_TOP_RTL))

.PHONY: eco4-sources
eco4-sources: $(ECO4_DIR)/applied

$(ECO4_DIR)/stamps/sources.md5: $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/sram/*) $(wildcard model/*.py) \
                                $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES) scripts/eco_sources.sh FORCE
	$(content_stamp)

$(ECO4_DIR)/applied $(ECO4_PART_RTL) $(ECO4_DIR)/tb/cfe_tb.sv &: $(ECO4_DIR)/stamps/sources.md5
	scripts/eco_sources.sh $(ECO4_DIR) $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES)

ECO4_TCL := flow/eco4/rewire.tcl flow/eco3/time.tcl flow/eco1/eco.tcl

# -----------------------------------------------------------------------------
# One grade's partition
# -----------------------------------------------------------------------------
# $(call eco4_part_rules,FOLDER,START,SETTINGS,SDC_FUNC,GOAL,CONFIG,EQ_STAGES,CHECK_SETTINGS,ECO2_FOLDER)
define eco4_part_rules

# Synthesis of the patched RTL at the grade's clock, for the sign-off's
# equivalence check
$(1)/stamps/resynth.md5: $(ECO4_PART_RTL) $(4) $(SYNTH_SCRIPT) FORCE
	$$(content_stamp)

$(1)/resynth/cfe_part.v: $(1)/stamps/resynth.md5
	@mkdir -p $(1)/resynth $(1)/logs
	$$(call synthesize,cfe_part,$(ECO4_PART_RTL),$(4),$$@,$(1)/resynth,) \
	  > $(1)/logs/resynth.log 2>&1 || { tail -30 $(1)/logs/resynth.log; exit 1; }

# Loads of each error_pending flop that the fix moves
$(1)/stamps/plan.md5: $(2).v flow/eco4/plan.py FORCE
	$$(content_stamp)

$(1)/plan.tcl $(1)/reports/plan.rpt &: $(1)/stamps/plan.md5
	@mkdir -p $(1)/reports
	python3 flow/eco4/plan.py $(2).v $(LIB_DIR) $(1)/plan.tcl $(1)/reports/plan.rpt

# Stage on the routed database
$(1)/stamps/9_eco.md5: $(2).odb $(2).spef $(1)/plan.tcl flow/eco4/9_eco.tcl $(ECO4_TCL) $(3) $(PART_SETTINGS) $(COMMON_TCL) $(4) FORCE
	$$(content_stamp)

$(1)/9_eco.odb $(1)/9_eco.def $(1)/9_eco.v $(1)/9_eco.spef $(1)/used_spares.txt &: $(1)/stamps/9_eco.md5
	@mkdir -p $(1)/logs $(1)/reports
	ECO4_STAGE_START=$(2) ECO4_STAGE_OUT=$(1) ECO4_STAGE_PLAN=$(1)/plan.tcl PART_SETTINGS=$(3) PART_SDC_FUNC=$(4) \
	  $$(call pnr,flow/eco4/9_eco.tcl,$(1)/logs/9_eco.log) > /dev/null \
	  || { tail -30 $(1)/logs/9_eco.log; exit 1; }
	python3 flow/eco4/rerouted.py $(2).def $(1)/9_eco.def > $(1)/reports/9_eco_rerouted.rpt
	@cat $(1)/reports/9_eco_changes.rpt; head -3 $(1)/reports/9_eco_rerouted.rpt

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

.PHONY: $(5) check-floorplan-$(5) check-floorplan-$(5)-fault equivalence-$(5) equivalence-$(5)-fault early-$(5)
$(5): $(1)/cfe_part.lef $(1)/cfe_part_ss.lib $(1)/cfe_part_tt.lib $(1)/cfe_part_ff.lib $(1)/9_eco.gds $(1)/resynth/cfe_part.v

# Floorplan and scan check, and the same check on a copy of the database
# with ECO 2's first new register left a plain flop, which must fail.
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

# Equivalence of the final netlist with the patched RTL (ECO 2 and ECO 4),
# and the same proof of the start netlist, which must fail.
equivalence-$(5): $(EQ_DIR)/$(notdir $(1))/pass

$(EQ_DIR)/$(notdir $(1))/pass: $(1)/9_eco.v $(ECO4_PART_RTL) tools/eqcheck/cfe_part_eco2.yaml tools/eqcheck/remove_ports.py
	$$(call equivalence,cfe_part,$(ECO4_PART_RTL),$(1)/9_eco.v,$(7),,$(notdir $(1)),cfe_part_eco2)

equivalence-$(5)-fault: $(2).v $(ECO4_PART_RTL)
	@if $(MAKE) --no-print-directory -f Makefile eco4-equivalence-run EQ_RUN_RTL="$(ECO4_PART_RTL)" \
	    EQ_RUN_NETLIST=$(2).v EQ_RUN_STAGES=$(7) EQ_RUN_NAME=$(notdir $(1))_start; then \
	  echo "equivalence-$(5)-fault: the start netlist proved equal to the patched RTL" >&2; exit 1; \
	else \
	  echo "equivalence-$(5)-fault: the start netlist differs from the patched RTL, as it must"; \
	fi

# Early sign-off of the ECO database, in a folder of its own
early-$(5): $(1)/9_eco.def
	signoff run $(6) --early $(1)/9_eco.def --out build/signoff/early_$(notdir $(1))
endef

.PHONY: eco4-equivalence-run
eco4-equivalence-run:
	$(call equivalence,cfe_part,$(EQ_RUN_RTL),$(EQ_RUN_NETLIST),$(EQ_RUN_STAGES),,$(EQ_RUN_NAME),cfe_part_eco2)

ECO4_PART_DIR      := build/cfe_part_eco4
ECO4_PART_1500_DIR := build/cfe_part_1500_eco4

$(eval $(call eco4_part_rules,$(ECO4_PART_DIR),$(ECO3_PART_DIR)/9_eco,flow/cfe_part/settings.tcl,constraints/cfe_part_func.sdc,eco4-part,signoff/cfe_part_eco4.toml,$(PART_DIR)/synth/stages,flow/eco3/check_settings.tcl,$(ECO2_PART_DIR)))
$(eval $(call eco4_part_rules,$(ECO4_PART_1500_DIR),$(ECO3_PART_1500_DIR)/9_eco,flow/cfe_part/settings_1500.tcl,constraints/cfe_part_1500_func.sdc,eco4-part-1500,signoff/cfe_part_1500_eco4.toml,build/cfe_part_1500/synth/stages,flow/eco3/check_settings_1500.tcl,$(ECO2_PART_1500_DIR)))

# -----------------------------------------------------------------------------
# Tops
# -----------------------------------------------------------------------------
# The top's stage writes the grade's routed Release 1.4 top as it is and
# times it with the grade's ECO 4 partition views. The top rules of ECO 1
# run it with the names below.
ECO4_TOP_DIR      := build/cfe_top_eco4
ECO4_TOP_1500_DIR := build/cfe_top_1500_eco4

ECO4_TOP_VARS = ECO1_TOP_DIR=$(ECO4_TOP_DIR) ECO1_PART_DIR=$(ECO4_PART_DIR) \
                ECO1_TOP_BASE=$(ECO3_TOP_DIR)/9_eco.odb \
                ECO1_RELEASE_LEF=$(ECO3_PART_DIR)/cfe_part.lef ECO1_RELEASE_TOP_LEF=$(ECO3_TOP_DIR)/cfe_top.lef \
                ECO1_TOP_SCRIPT=flow/eco4/top_eco.tcl 'ECO1_TOP_EXTRA=flow/eco3/time.tcl' \
                ECO1_CHECKS_DIR=build/checks_eco4 ECO1_HANDOFF_DIR=build/handoff_eco4 \
                'ECO1_LAYOUT=ECO 4 layout, Release 1.5' ECO1_BUS_PLAN=doc/bus_plan_eco4.rst ECO1_BUDGETS=doc/budgets_eco4.rst \
                ECO1_PART_CONFIG=signoff/cfe_part_eco4.toml ECO1_CHECK_SUFFIX=_eco4 \
                'ECO1_CHECK_TOP_RTL=$(ECO4_TOP_RTL)' ECO1_CHECK_SOURCES=$(ECO4_DIR)

ECO4_TOP_1500_VARS = $(G1500_VARS) \
                ECO1_TOP_DIR=$(ECO4_TOP_1500_DIR) ECO1_PART_DIR=$(ECO4_PART_1500_DIR) \
                ECO1_TOP_BASE=$(ECO3_TOP_1500_DIR)/9_eco.odb \
                ECO1_RELEASE_LEF=$(ECO3_PART_1500_DIR)/cfe_part.lef ECO1_RELEASE_TOP_LEF=$(ECO3_TOP_1500_DIR)/cfe_top.lef \
                ECO1_TOP_SCRIPT=flow/eco4/top_eco.tcl 'ECO1_TOP_EXTRA=flow/eco3/time.tcl' \
                ECO1_CHECKS_DIR=build/checks_1500_eco4 ECO1_HANDOFF_DIR=build/handoff_1500_eco4 \
                'ECO1_LAYOUT=1.5 GHz grade, ECO 4 layout, Release 1.5' \
                ECO1_BUS_PLAN=doc/bus_plan_1500_eco4.rst ECO1_BUDGETS=doc/budgets_1500_eco4.rst \
                ECO1_PART_CONFIG=signoff/cfe_part_1500_eco4.toml ECO1_CHECK_SUFFIX=_1500_eco4 \
                'ECO1_CHECK_TOP_RTL=$(ECO4_TOP_RTL)' ECO1_CHECK_SOURCES=$(ECO4_DIR) \
                CHECK_PART_FLOORPLAN=build/cfe_part_1500/2_floorplan.odb \
                CHECK_PART_SDC=$(G1500_PART_SDC_FUNC) CHECK_TOP_SDC=$(G1500_TOP_SDC_FUNC) \
                FLAT_SDC=$(G1500_TOP_SDC_FUNC) FLAT_SHIFT_SDC=$(G1500_TOP_SDC_SHIFT)

.PHONY: eco4-top eco4-top-1500 eco4-handoff eco4-handoff-1500
eco4-top: eco4-part
	$(MAKE) --no-print-directory eco1-top-final eco1-top-gds $(ECO4_TOP_VARS)

eco4-top-1500: eco4-part-1500
	$(MAKE) --no-print-directory eco1-top-final eco1-top-gds $(ECO4_TOP_1500_VARS)

# Hand-off views of ECO 1's rules, with each level's spare inventory, the
# used spares marked, and the list of changed masks.
eco4-handoff:
	$(MAKE) --no-print-directory eco1-handoff $(ECO4_TOP_VARS)
	$(MAKE) --no-print-directory spare-inventory-eco4 masks-eco4
	cd build/handoff_eco4 && find . -type f ! -name manifest.md5 | sort | xargs md5sum > manifest.md5

eco4-handoff-1500:
	$(MAKE) --no-print-directory eco1-handoff $(ECO4_TOP_1500_VARS)
	$(MAKE) --no-print-directory spare-inventory-eco4-1500 masks-eco4-1500
	cd build/handoff_1500_eco4 && find . -type f ! -name manifest.md5 | sort | xargs md5sum > manifest.md5

ECO4_CHECKS := flat-timing scan-sim xprop-sim gate-latency targets gds-notch
.PHONY: $(addprefix eco4-,$(ECO4_CHECKS)) $(addprefix eco4-1500-,$(ECO4_CHECKS))
$(addprefix eco4-,$(ECO4_CHECKS)): eco4-%: eco4-sources
	$(MAKE) --no-print-directory eco1-$* $(ECO4_TOP_VARS)

$(addprefix eco4-1500-,$(ECO4_CHECKS)): eco4-1500-%: eco4-sources
	$(MAKE) --no-print-directory eco1-$* $(ECO4_TOP_1500_VARS)

# Early sign-off of the tops, each in a folder of its own
.PHONY: early-eco4-top early-eco4-top-1500
early-eco4-top:
	@test -f $(ECO4_TOP_DIR)/9_eco.def || { echo "missing $(ECO4_TOP_DIR)/9_eco.def" >&2; exit 1; }
	signoff run signoff/cfe_top_eco4.toml --early $(ECO4_TOP_DIR)/9_eco.def --out build/signoff/early_cfe_top_eco4

early-eco4-top-1500:
	@test -f $(ECO4_TOP_1500_DIR)/9_eco.def || { echo "missing $(ECO4_TOP_1500_DIR)/9_eco.def" >&2; exit 1; }
	signoff run signoff/cfe_top_1500_eco4.toml --early $(ECO4_TOP_1500_DIR)/9_eco.def --out build/signoff/early_cfe_top_1500_eco4

# -----------------------------------------------------------------------------
# Start databases of the tops' frozen checks
# -----------------------------------------------------------------------------
# Release 1.4's routed top DEF read into a database of the timer's schema,
# as for ECO 3.
.PHONY: eco4-top-start eco4-top-1500-start
eco4-top-start: $(ECO4_TOP_DIR)/start/9_eco.odb
eco4-top-1500-start: $(ECO4_TOP_1500_DIR)/start/9_eco.odb

$(ECO4_TOP_DIR)/start/9_eco.odb: $(ECO3_TOP_DIR)/9_eco.def $(ECO3_PART_DIR)/cfe_part.lef flow/eco1/start_db.tcl
	@mkdir -p $(@D) $(ECO4_TOP_DIR)/logs
	START_DEF=$(ECO3_TOP_DIR)/9_eco.def START_DB=$@ PART_LEF=$(ECO3_PART_DIR)/cfe_part.lef \
	  $(OPENROAD) -no_init -no_splash -threads $(TOP_THREADS) -exit -log $(ECO4_TOP_DIR)/logs/start_db.log \
	  flow/eco1/start_db.tcl > /dev/null || { tail -30 $(ECO4_TOP_DIR)/logs/start_db.log; exit 1; }

$(ECO4_TOP_1500_DIR)/start/9_eco.odb: $(ECO3_TOP_1500_DIR)/9_eco.def $(ECO3_PART_1500_DIR)/cfe_part.lef flow/eco1/start_db.tcl
	@mkdir -p $(@D) $(ECO4_TOP_1500_DIR)/logs
	START_DEF=$(ECO3_TOP_1500_DIR)/9_eco.def START_DB=$@ PART_LEF=$(ECO3_PART_1500_DIR)/cfe_part.lef \
	  $(OPENROAD) -no_init -no_splash -threads $(TOP_THREADS) -exit -log $(ECO4_TOP_1500_DIR)/logs/start_db.log \
	  flow/eco1/start_db.tcl > /dev/null || { tail -30 $(ECO4_TOP_1500_DIR)/logs/start_db.log; exit 1; }

# -----------------------------------------------------------------------------
# Drop-in checks
# -----------------------------------------------------------------------------
# Each grade's ECO 4 partition and top must keep the abstracts of the same
# grade's Release 1.4, and the banks and partitions their places.
.PHONY: check-same-eco4 check-same-eco4-1500
check-same-eco4:
	@mkdir -p $(G1500_SAME_DIR)/eco4
	$(call g1500_same,eco4/part_lef,$(ECO3_PART_DIR)/cfe_part.lef,$(ECO4_PART_DIR)/cfe_part.lef,$(g1500_lef_lines))
	$(call g1500_same,eco4/top_lef,$(ECO3_TOP_DIR)/cfe_top.lef,$(ECO4_TOP_DIR)/cfe_top.lef,$(g1500_lef_lines))
	$(call g1500_same,eco4/banks,$(ECO3_PART_DIR)/9_eco.def,$(ECO4_PART_DIR)/9_eco.def,$(g1500_macro_lines))
	$(call g1500_same,eco4/partitions,$(ECO3_TOP_DIR)/9_eco.def,$(ECO4_TOP_DIR)/9_eco.def,$(g1500_macro_lines))

check-same-eco4-1500:
	@mkdir -p $(G1500_SAME_DIR)/eco4_1500
	$(call g1500_same,eco4_1500/part_lef,$(ECO3_PART_1500_DIR)/cfe_part.lef,$(ECO4_PART_1500_DIR)/cfe_part.lef,$(g1500_lef_lines))
	$(call g1500_same,eco4_1500/top_lef,$(ECO3_TOP_1500_DIR)/cfe_top.lef,$(ECO4_TOP_1500_DIR)/cfe_top.lef,$(g1500_lef_lines))
	$(call g1500_same,eco4_1500/banks,$(ECO3_PART_1500_DIR)/9_eco.def,$(ECO4_PART_1500_DIR)/9_eco.def,$(g1500_macro_lines))
	$(call g1500_same,eco4_1500/partitions,$(ECO3_TOP_1500_DIR)/9_eco.def,$(ECO4_TOP_1500_DIR)/9_eco.def,$(g1500_macro_lines))
include flow/eco4/checks.mk

# -----------------------------------------------------------------------------
# Layout pictures
# -----------------------------------------------------------------------------
# The routed 1.35 GHz top of Release 1.5, and its partition with the spare
# islands and the spares that ECO 4 uses marked. The drawing tool reads DEF.
ECO4_TOP_PICTURE  := doc/images/cfe_top_eco4_routed.png
ECO4_PART_PICTURE := doc/images/cfe_part_eco4_spares.png

.PHONY: eco4-pictures
eco4-pictures: $(ECO4_TOP_PICTURE) $(ECO4_PART_PICTURE)

$(ECO4_TOP_PICTURE): $(ECO4_TOP_DIR)/9_eco.def $(ECO4_PART_DIR)/cfe_part.lef flow/eco4/picture.tcl flow/eco4/picture.py
	@mkdir -p $(@D) $(ECO4_TOP_DIR)/logs
	PICTURE_DEF=$(ECO4_TOP_DIR)/9_eco.def PICTURE_LEF=$(ECO4_PART_DIR)/cfe_part.lef PICTURE_FULL=$(ECO4_TOP_DIR)/9_eco_full.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(TOP_THREADS) -exit -log $(ECO4_TOP_DIR)/logs/picture.log \
	  flow/eco4/picture.tcl > /dev/null || { tail -30 $(ECO4_TOP_DIR)/logs/picture.log; exit 1; }
	PICTURE_FULL=$(ECO4_TOP_DIR)/9_eco_full.png PICTURE_PNG=$@ PICTURE_SHRINK=5 $(PICTURE_PYTHON) flow/eco4/picture.py

$(ECO4_PART_PICTURE): $(ECO4_PART_DIR)/9_eco.def $(ECO4_PART_DIR)/used_spares.txt flow/eco4/picture.tcl flow/eco4/picture.py
	@mkdir -p $(@D) $(ECO4_PART_DIR)/logs
	PICTURE_DEF=$(ECO4_PART_DIR)/9_eco.def PICTURE_RESOLUTION=0.025 PICTURE_MARKS=$(ECO4_PART_DIR)/picture_spares.txt \
	  PICTURE_FULL=$(ECO4_PART_DIR)/9_eco_full.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -threads $(TOP_THREADS) -exit -log $(ECO4_PART_DIR)/logs/picture.log \
	  flow/eco4/picture.tcl > /dev/null || { tail -30 $(ECO4_PART_DIR)/logs/picture.log; exit 1; }
	PICTURE_FULL=$(ECO4_PART_DIR)/9_eco_full.png PICTURE_PNG=$@ PICTURE_SHRINK=3 PICTURE_MARKS=$(ECO4_PART_DIR)/picture_spares.txt \
	  PICTURE_USED_SPARES=$(ECO4_PART_DIR)/used_spares.txt $(PICTURE_PYTHON) flow/eco4/picture.py
