# =============================================================================
# rules.mk : ECO 5 (APB crossing, metal-only) on the routed Release 1.5 tops
# =============================================================================
# ECO 5's patches are applied after ECO 1's to ECO 4's to a copy of the
# released sources under build/eco5. The fix lies in the top's hub, so each
# grade's routed Release 1.5 top is changed by a scripted stage that joins
# spare cells of its islands and moves no cell, and the partitions are ECO
# 4's as they stand (design specification, section 17).

ECO5_DIR     := build/eco5
ECO5_PATCHES := eco/eco5/rtl.patch $(wildcard eco/eco5/tb.patch)
ECO5_PART_RTL := $(patsubst $(ECO2_DIR)/%,$(ECO5_DIR)/%,$(ECO2_PART_RTL))
ECO5_TOP_RTL  := $(patsubst $(ECO2_DIR)/%,$(ECO5_DIR)/%,$(ECO2_TOP_RTL))

.PHONY: eco5-sources
eco5-sources: $(ECO5_DIR)/applied

$(ECO5_DIR)/stamps/sources.md5: $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/sram/*) $(wildcard model/*.py) \
                                $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES) $(ECO5_PATCHES) \
                                scripts/eco_sources.sh FORCE
	$(content_stamp)

$(ECO5_DIR)/applied $(ECO5_TOP_RTL) $(ECO5_DIR)/tb/cfe_tb.sv &: $(ECO5_DIR)/stamps/sources.md5
	scripts/eco_sources.sh $(ECO5_DIR) $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES) $(ECO5_PATCHES)

ECO5_TOP_DIR      := build/cfe_top_eco5
ECO5_TOP_1500_DIR := build/cfe_top_1500_eco5
ECO5_TOP_TCL      := flow/eco3/time.tcl flow/eco4/rewire.tcl flow/eco1/eco.tcl

# -----------------------------------------------------------------------------
# Tops
# -----------------------------------------------------------------------------
# The stage runs on the grade's routed Release 1.5 top with the grade's ECO
# 4 partition views, through the top rules of ECO 1.
ECO5_TOP_VARS = ECO1_TOP_DIR=$(ECO5_TOP_DIR) ECO1_PART_DIR=$(ECO4_PART_DIR) \
                ECO1_TOP_BASE=$(ECO4_TOP_DIR)/9_eco.odb \
                ECO1_RELEASE_LEF=$(ECO4_PART_DIR)/cfe_part.lef ECO1_RELEASE_TOP_LEF=$(ECO4_TOP_DIR)/cfe_top.lef \
                ECO1_TOP_SCRIPT=flow/eco5/top_eco.tcl 'ECO1_TOP_EXTRA=$(ECO5_TOP_TCL)' \
                ECO1_CHECKS_DIR=build/checks_eco5 ECO1_HANDOFF_DIR=build/handoff_eco5 \
                'ECO1_LAYOUT=ECO 5 layout, Release 1.6' ECO1_BUS_PLAN=doc/bus_plan_eco5.rst ECO1_BUDGETS=doc/budgets_eco5.rst \
                ECO1_PART_CONFIG=signoff/cfe_part_eco4.toml ECO1_CHECK_SUFFIX=_eco5 \
                'ECO1_CHECK_TOP_RTL=$(ECO5_TOP_RTL)' ECO1_CHECK_SOURCES=$(ECO5_DIR)

ECO5_TOP_1500_VARS = $(G1500_VARS) \
                ECO1_TOP_DIR=$(ECO5_TOP_1500_DIR) ECO1_PART_DIR=$(ECO4_PART_1500_DIR) \
                ECO1_TOP_BASE=$(ECO4_TOP_1500_DIR)/9_eco.odb \
                ECO1_RELEASE_LEF=$(ECO4_PART_1500_DIR)/cfe_part.lef ECO1_RELEASE_TOP_LEF=$(ECO4_TOP_1500_DIR)/cfe_top.lef \
                ECO1_TOP_SCRIPT=flow/eco5/top_eco.tcl 'ECO1_TOP_EXTRA=$(ECO5_TOP_TCL)' \
                ECO1_CHECKS_DIR=build/checks_1500_eco5 ECO1_HANDOFF_DIR=build/handoff_1500_eco5 \
                'ECO1_LAYOUT=1.5 GHz grade, ECO 5 layout, Release 1.6' \
                ECO1_BUS_PLAN=doc/bus_plan_1500_eco5.rst ECO1_BUDGETS=doc/budgets_1500_eco5.rst \
                ECO1_PART_CONFIG=signoff/cfe_part_1500_eco4.toml ECO1_CHECK_SUFFIX=_1500_eco5 \
                'ECO1_CHECK_TOP_RTL=$(ECO5_TOP_RTL)' ECO1_CHECK_SOURCES=$(ECO5_DIR) \
                CHECK_PART_FLOORPLAN=build/cfe_part_1500/2_floorplan.odb \
                CHECK_PART_SDC=$(G1500_PART_SDC_FUNC) CHECK_TOP_SDC=$(G1500_TOP_SDC_FUNC) \
                FLAT_SDC=$(G1500_TOP_SDC_FUNC) FLAT_SHIFT_SDC=$(G1500_TOP_SDC_SHIFT)

.PHONY: eco5-top eco5-top-1500 eco5-handoff eco5-handoff-1500
eco5-top: eco4-part eco4-top eco5-sources
	$(MAKE) --no-print-directory eco1-top-final eco1-top-gds $(ECO5_TOP_VARS)
	$(MAKE) --no-print-directory $(ECO5_TOP_DIR)/resynth/cfe_top.v

eco5-top-1500: eco4-part-1500 eco4-top-1500 eco5-sources
	$(MAKE) --no-print-directory eco1-top-final eco1-top-gds $(ECO5_TOP_1500_VARS)
	$(MAKE) --no-print-directory $(ECO5_TOP_1500_DIR)/resynth/cfe_top.v

# Synthesis of the patched top RTL at the grade's clock, for the sign-off's
# equivalence check
define eco5_resynth
$(1)/stamps/resynth.md5: $(ECO5_TOP_RTL) $(2) $(SYNTH_SCRIPT) FORCE
	$$(content_stamp)

$(1)/resynth/cfe_top.v: $(1)/stamps/resynth.md5
	@mkdir -p $(1)/resynth $(1)/logs
	$$(call synthesize,cfe_top,$(ECO5_TOP_RTL),$(2),$$@,$(1)/resynth,cfe_part) \
	  > $(1)/logs/resynth.log 2>&1 || { tail -30 $(1)/logs/resynth.log; exit 1; }
endef
$(eval $(call eco5_resynth,$(ECO5_TOP_DIR),$(TOP_SYNTH_SDC)))
$(eval $(call eco5_resynth,$(ECO5_TOP_1500_DIR),$(G1500_TOP_SDC_FUNC)))

# Hand-off views of ECO 1's rules, with the top's spare inventory, the used
# spares marked, and the list of changed masks. The partitions' inventories
# are ECO 4's.
eco5-handoff:
	$(MAKE) --no-print-directory eco1-handoff $(ECO5_TOP_VARS)
	$(MAKE) --no-print-directory spare-inventory-eco5 masks-eco5
	cd build/handoff_eco5 && find . -type f ! -name manifest.md5 | sort | xargs md5sum > manifest.md5

eco5-handoff-1500:
	$(MAKE) --no-print-directory eco1-handoff $(ECO5_TOP_1500_VARS)
	$(MAKE) --no-print-directory spare-inventory-eco5-1500 masks-eco5-1500
	cd build/handoff_1500_eco5 && find . -type f ! -name manifest.md5 | sort | xargs md5sum > manifest.md5

ECO5_CHECKS := flat-timing scan-sim xprop-sim gate-latency targets gds-notch
.PHONY: $(addprefix eco5-,$(ECO5_CHECKS)) $(addprefix eco5-1500-,$(ECO5_CHECKS))
$(addprefix eco5-,$(ECO5_CHECKS)): eco5-%: eco5-sources
	$(MAKE) --no-print-directory eco1-$* $(ECO5_TOP_VARS)

$(addprefix eco5-1500-,$(ECO5_CHECKS)): eco5-1500-%: eco5-sources
	$(MAKE) --no-print-directory eco1-$* $(ECO5_TOP_1500_VARS)

# Early sign-off of the tops, each in a folder of its own
.PHONY: early-eco5-top early-eco5-top-1500
early-eco5-top:
	@test -f $(ECO5_TOP_DIR)/9_eco.def || { echo "missing $(ECO5_TOP_DIR)/9_eco.def" >&2; exit 1; }
	signoff run signoff/cfe_top_eco5.toml --early $(ECO5_TOP_DIR)/9_eco.def --out build/signoff/early_cfe_top_eco5

early-eco5-top-1500:
	@test -f $(ECO5_TOP_1500_DIR)/9_eco.def || { echo "missing $(ECO5_TOP_1500_DIR)/9_eco.def" >&2; exit 1; }
	signoff run signoff/cfe_top_1500_eco5.toml --early $(ECO5_TOP_1500_DIR)/9_eco.def --out build/signoff/early_cfe_top_1500_eco5

# -----------------------------------------------------------------------------
# Start databases of the tops' frozen checks
# -----------------------------------------------------------------------------
# Release 1.5's routed top DEF read into a database of the timer's schema.
.PHONY: eco5-top-start eco5-top-1500-start
eco5-top-start: $(ECO5_TOP_DIR)/start/9_eco.odb
eco5-top-1500-start: $(ECO5_TOP_1500_DIR)/start/9_eco.odb

$(ECO5_TOP_DIR)/start/9_eco.odb: $(ECO4_TOP_DIR)/9_eco.def $(ECO4_PART_DIR)/cfe_part.lef flow/eco1/start_db.tcl
	@mkdir -p $(@D) $(ECO5_TOP_DIR)/logs
	START_DEF=$(ECO4_TOP_DIR)/9_eco.def START_DB=$@ PART_LEF=$(ECO4_PART_DIR)/cfe_part.lef \
	  $(OPENROAD) -no_init -no_splash -threads $(TOP_THREADS) -exit -log $(ECO5_TOP_DIR)/logs/start_db.log \
	  flow/eco1/start_db.tcl > /dev/null || { tail -30 $(ECO5_TOP_DIR)/logs/start_db.log; exit 1; }

$(ECO5_TOP_1500_DIR)/start/9_eco.odb: $(ECO4_TOP_1500_DIR)/9_eco.def $(ECO4_PART_1500_DIR)/cfe_part.lef flow/eco1/start_db.tcl
	@mkdir -p $(@D) $(ECO5_TOP_1500_DIR)/logs
	START_DEF=$(ECO4_TOP_1500_DIR)/9_eco.def START_DB=$@ PART_LEF=$(ECO4_PART_1500_DIR)/cfe_part.lef \
	  $(OPENROAD) -no_init -no_splash -threads $(TOP_THREADS) -exit -log $(ECO5_TOP_1500_DIR)/logs/start_db.log \
	  flow/eco1/start_db.tcl > /dev/null || { tail -30 $(ECO5_TOP_1500_DIR)/logs/start_db.log; exit 1; }

# -----------------------------------------------------------------------------
# Equivalence of the tops
# -----------------------------------------------------------------------------
# Each grade's final top netlist against the patched RTL, with the
# partition a black box, and the same proof of the start netlist, which must
# fail.
.PHONY: equivalence-eco5-top equivalence-eco5-top-1500 equivalence-eco5-top-fault
equivalence-eco5-top: $(EQ_DIR)/cfe_top_eco5/pass
equivalence-eco5-top-1500: $(EQ_DIR)/cfe_top_1500_eco5/pass

$(EQ_DIR)/cfe_top_eco5/pass: $(ECO5_TOP_DIR)/9_eco.v $(ECO5_TOP_RTL) tools/eqcheck/cfe_top_eco5.yaml tools/eqcheck/remove_ports.py
	$(call equivalence,cfe_top,$(ECO5_TOP_RTL),$(ECO5_TOP_DIR)/9_eco.v,$(EQ_TOP_STAGES),cfe_part,cfe_top_eco5,cfe_top_eco5)

$(EQ_DIR)/cfe_top_1500_eco5/pass: $(ECO5_TOP_1500_DIR)/9_eco.v $(ECO5_TOP_RTL) tools/eqcheck/cfe_top_eco5.yaml tools/eqcheck/remove_ports.py
	$(call equivalence,cfe_top,$(ECO5_TOP_RTL),$(ECO5_TOP_1500_DIR)/9_eco.v,$(EQ_1500_TOP_STAGES),cfe_part,cfe_top_1500_eco5,cfe_top_eco5)

equivalence-eco5-top-fault: $(ECO5_TOP_RTL)
	@test -f $(ECO4_TOP_DIR)/9_eco.v || { echo "missing $(ECO4_TOP_DIR)/9_eco.v" >&2; exit 1; }
	@if $(MAKE) --no-print-directory -f Makefile eco5-equivalence-run EQ_RUN_NETLIST=$(ECO4_TOP_DIR)/9_eco.v \
	    EQ_RUN_STAGES=$(EQ_TOP_STAGES) EQ_RUN_NAME=cfe_top_eco5_start; then \
	  echo "equivalence-eco5-top-fault: the start netlist proved equal to the patched RTL" >&2; exit 1; \
	else \
	  echo "equivalence-eco5-top-fault: the start netlist differs from the patched RTL, as it must"; \
	fi

.PHONY: eco5-equivalence-run
eco5-equivalence-run:
	$(call equivalence,cfe_top,$(ECO5_TOP_RTL),$(EQ_RUN_NETLIST),$(EQ_RUN_STAGES),cfe_part,$(EQ_RUN_NAME),cfe_top_eco5)

# -----------------------------------------------------------------------------
# Drop-in checks
# -----------------------------------------------------------------------------
# Each grade's ECO 5 top must keep the abstract of the same grade's Release
# 1.5, and the partitions their places.
.PHONY: check-same-eco5 check-same-eco5-1500
check-same-eco5:
	@mkdir -p $(G1500_SAME_DIR)/eco5
	$(call g1500_same,eco5/top_lef,$(ECO4_TOP_DIR)/cfe_top.lef,$(ECO5_TOP_DIR)/cfe_top.lef,$(g1500_lef_lines))
	$(call g1500_same,eco5/partitions,$(ECO4_TOP_DIR)/9_eco.def,$(ECO5_TOP_DIR)/9_eco.def,$(g1500_macro_lines))

check-same-eco5-1500:
	@mkdir -p $(G1500_SAME_DIR)/eco5_1500
	$(call g1500_same,eco5_1500/top_lef,$(ECO4_TOP_1500_DIR)/cfe_top.lef,$(ECO5_TOP_1500_DIR)/cfe_top.lef,$(g1500_lef_lines))
	$(call g1500_same,eco5_1500/partitions,$(ECO4_TOP_1500_DIR)/9_eco.def,$(ECO5_TOP_1500_DIR)/9_eco.def,$(g1500_macro_lines))
include flow/eco5/checks.mk

# -----------------------------------------------------------------------------
# Layout picture
# -----------------------------------------------------------------------------
# The routed 1.35 GHz top of Release 1.6 with its spare islands outlined and
# the four spares that ECO 5 uses marked. The drawing tool reads DEF.
ECO5_TOP_PICTURE := doc/images/cfe_top_eco5_spares.png

.PHONY: eco5-pictures
eco5-pictures: $(ECO5_TOP_PICTURE)

$(ECO5_TOP_PICTURE): $(ECO5_TOP_DIR)/9_eco.def $(ECO5_TOP_DIR)/used_spares.txt $(ECO4_PART_DIR)/cfe_part.lef flow/eco4/picture.tcl flow/eco4/picture.py
	@mkdir -p $(@D) $(ECO5_TOP_DIR)/logs
	PICTURE_DEF=$(ECO5_TOP_DIR)/9_eco.def PICTURE_LEF=$(ECO4_PART_DIR)/cfe_part.lef PICTURE_MARKS=$(ECO5_TOP_DIR)/picture_spares.txt \
	  PICTURE_FULL=$(ECO5_TOP_DIR)/9_eco_full.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -threads $(TOP_THREADS) -exit -log $(ECO5_TOP_DIR)/logs/picture.log \
	  flow/eco4/picture.tcl > /dev/null || { tail -30 $(ECO5_TOP_DIR)/logs/picture.log; exit 1; }
	PICTURE_FULL=$(ECO5_TOP_DIR)/9_eco_full.png PICTURE_PNG=$@ PICTURE_SHRINK=5 PICTURE_MARKS=$(ECO5_TOP_DIR)/picture_spares.txt \
	  PICTURE_USED_SPARES=$(ECO5_TOP_DIR)/used_spares.txt $(PICTURE_PYTHON) flow/eco4/picture.py
