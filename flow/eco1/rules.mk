# =============================================================================
# rules.mk : ECO 1 (port enable and disable) on the Release 1.0 layout
# =============================================================================
# The released RTL and bench stay as they are. ECO 1's changes are patches in
# eco/, applied by make to copies under build/eco1. The patched partition is
# synthesized on its own, and its layout is made from the routed release
# database by the scripted ECO stage below, never by the flow from the start.

ECO1_DIR      := build/eco1
ECO1_PART_DIR := build/cfe_part_eco1
ECO1_TOP_DIR  := build/cfe_top_eco1
# ECO 1's patches, named one by one so that no later patch in eco/ joins them
ECO1_PATCHES  := eco/model.patch eco/rtl.patch eco/tb.patch

ECO1_PART_RTL := $(patsubst rtl/%,$(ECO1_DIR)/rtl/%,$(PART_RTL))

.PHONY: eco1-sources eco1-synth eco1-resynth

eco1-sources: $(ECO1_DIR)/applied
eco1-synth: $(ECO1_PART_DIR)/1_synth.v

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------
$(ECO1_DIR)/stamps/sources.md5: $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/sram/*) \
                                $(wildcard model/*.py) $(ECO1_PATCHES) scripts/eco_sources.sh FORCE
	$(content_stamp)

$(ECO1_DIR)/applied $(ECO1_PART_RTL) &: $(ECO1_DIR)/stamps/sources.md5
	scripts/eco_sources.sh $(ECO1_DIR) $(ECO1_PATCHES)

# -----------------------------------------------------------------------------
# Full synthesis of the patched partition
# -----------------------------------------------------------------------------
# Made as the release's, for its cell count only. The ECO does not use it.
$(ECO1_PART_DIR)/stamps/resynth.md5: $(ECO1_PART_RTL) $(PART_SDC_FUNC) $(SYNTH_SCRIPT) FORCE
	$(content_stamp)

$(ECO1_PART_DIR)/resynth/cfe_part.v: $(ECO1_PART_DIR)/stamps/resynth.md5
	@mkdir -p $(ECO1_PART_DIR)/resynth $(ECO1_PART_DIR)/logs
	$(call synthesize,cfe_part,$(ECO1_PART_RTL),$(PART_SDC_FUNC),$@,$(ECO1_PART_DIR)/resynth,) \
	  > $(ECO1_PART_DIR)/logs/resynth.log 2>&1 || { tail -30 $(ECO1_PART_DIR)/logs/resynth.log; exit 1; }

eco1-resynth: $(ECO1_PART_DIR)/resynth/cfe_part.v
	python3 flow/eco1/netlist_diff.py $(PART_DIR)/1_synth.v $<

# -----------------------------------------------------------------------------
# Patch logic, synthesized on its own
# -----------------------------------------------------------------------------
# A full synthesis of the patched RTL restructures the whole partition (see
# the design specification), so ECO 1 is applied as a written change: the
# patch module below is synthesized alone, and its cells are joined to named
# registers of the release netlist and database.
ECO1_PATCH_RTL := flow/eco1/cfe_part_patch.sv
ECO1_PATCH_NET := $(ECO1_PART_DIR)/patch/cfe_part_patch.v

$(ECO1_PART_DIR)/stamps/patch.md5: $(ECO1_PATCH_RTL) $(SYNTH_SCRIPT) FORCE
	$(content_stamp)

$(ECO1_PATCH_NET): $(ECO1_PART_DIR)/stamps/patch.md5
	@mkdir -p $(ECO1_PART_DIR)/patch $(ECO1_PART_DIR)/logs
	$(call synthesize,cfe_part_patch,$(ECO1_PATCH_RTL),,$@,$(ECO1_PART_DIR)/patch/work,) \
	  > $(ECO1_PART_DIR)/logs/patch_synth.log 2>&1 || { tail -30 $(ECO1_PART_DIR)/logs/patch_synth.log; exit 1; }

# -----------------------------------------------------------------------------
# Patched netlist and database edits
# -----------------------------------------------------------------------------
# The release's synthesized netlist with the patch is the patched RTL's
# netlist for equivalence and sign-off. The same change, as database edits,
# is what the ECO stage applies to the routed database.
ECO1_APPLY := flow/eco1/patch_apply.py flow/eco1/netlist_diff.py

$(ECO1_PART_DIR)/1_synth.v $(ECO1_PART_DIR)/patch/apply.tcl &: $(ECO1_PATCH_NET) $(PART_DIR)/1_synth.v $(ECO1_APPLY)
	python3 flow/eco1/patch_apply.py --patch $(ECO1_PATCH_NET) --release $(PART_DIR)/1_synth.v \
	  --tcl $(ECO1_PART_DIR)/patch/apply.tcl --verilog $(ECO1_PART_DIR)/1_synth.v

# -----------------------------------------------------------------------------
# ECO stage on the routed release database
# -----------------------------------------------------------------------------
ECO1_STAGE_INPUTS := $(PART_DIR)/8_final.odb $(PART_DIR)/8_final.spef $(ECO1_PART_DIR)/patch/apply.tcl \
                     flow/eco1/9_eco.tcl flow/eco1/eco.tcl $(PART_SETTINGS) $(COMMON_TCL) $(PART_SDC)

export ECO1_RELEASE_DIR := $(PART_DIR)
export ECO1_PART_DIR

.PHONY: eco1-part eco1-part-stage
eco1-part: eco1-part-stage

eco1-part-stage: $(ECO1_DIR)/applied $(ECO1_PART_DIR)/9_eco.odb

$(ECO1_PART_DIR)/stamps/9_eco.md5: $(ECO1_STAGE_INPUTS) FORCE
	$(content_stamp)

$(ECO1_PART_DIR)/9_eco.odb $(ECO1_PART_DIR)/9_eco.def $(ECO1_PART_DIR)/9_eco.v $(ECO1_PART_DIR)/9_eco.spef &: $(ECO1_PART_DIR)/stamps/9_eco.md5
	@mkdir -p $(ECO1_PART_DIR)/logs $(ECO1_PART_DIR)/reports
	$(call pnr,flow/eco1/9_eco.tcl,$(ECO1_PART_DIR)/logs/9_eco.log) > /dev/null \
	  || { tail -30 $(ECO1_PART_DIR)/logs/9_eco.log; exit 1; }

# -----------------------------------------------------------------------------
# Views and GDS of the ECO partition
# -----------------------------------------------------------------------------
# The same scripts as the release's, on the ECO stage's database and
# extraction, one corner a session.
ECO1_VIEW_ENV := PART_DIR=$(ECO1_PART_DIR) VIEW_STAGE=9_eco

eco1-part: $(ECO1_PART_DIR)/cfe_part.lef $(ECO1_PART_DIR)/cfe_part_ss.lib $(ECO1_PART_DIR)/cfe_part_tt.lib \
           $(ECO1_PART_DIR)/cfe_part_ff.lib $(ECO1_PART_DIR)/9_eco.gds

$(ECO1_PART_DIR)/stamps/views.md5: $(ECO1_PART_DIR)/9_eco.odb $(ECO1_PART_DIR)/9_eco.spef $(PART_FLOW)/views.tcl \
                                   $(PART_SETTINGS) $(COMMON_TCL) $(PART_SDC_FUNC) FORCE
	$(content_stamp)

$(ECO1_PART_DIR)/cfe_part.lef $(ECO1_PART_DIR)/cfe_part_ss.lib &: $(ECO1_PART_DIR)/stamps/views.md5
	$(ECO1_VIEW_ENV) VIEW_CORNER=ss $(call pnr,$(PART_FLOW)/views.tcl,$(ECO1_PART_DIR)/logs/views_ss.log) > /dev/null \
	  || { tail -30 $(ECO1_PART_DIR)/logs/views_ss.log; exit 1; }

$(ECO1_PART_DIR)/cfe_part_ff.lib: $(ECO1_PART_DIR)/stamps/views.md5
	$(ECO1_VIEW_ENV) VIEW_CORNER=ff $(call pnr,$(PART_FLOW)/views.tcl,$(ECO1_PART_DIR)/logs/views_ff.log) > /dev/null \
	  || { tail -30 $(ECO1_PART_DIR)/logs/views_ff.log; exit 1; }

$(ECO1_PART_DIR)/cfe_part_tt.lib: $(ECO1_PART_DIR)/stamps/views.md5
	$(ECO1_VIEW_ENV) VIEW_CORNER=tt $(call pnr,$(PART_FLOW)/views.tcl,$(ECO1_PART_DIR)/logs/views_tt.log) > /dev/null \
	  || { tail -30 $(ECO1_PART_DIR)/logs/views_tt.log; exit 1; }

ECO1_GDS_INPUTS := $(ECO1_PART_DIR)/9_eco.def $(KLAYOUT_TECH) $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(SC_GDS)

$(ECO1_PART_DIR)/stamps/gds.md5: $(ECO1_GDS_INPUTS) $(GDS_MERGE) FORCE
	$(content_stamp)

$(ECO1_PART_DIR)/9_eco.gds: $(ECO1_PART_DIR)/stamps/gds.md5
	python3 $(GDS_MERGE) --def $(ECO1_PART_DIR)/9_eco.def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --cells $(SC_GDS) \
	  --allow-empty 'fakeregfile_.*' --out $@ > $(ECO1_PART_DIR)/logs/9_gds.log 2>&1 \
	  || { tail -30 $(ECO1_PART_DIR)/logs/9_gds.log; exit 1; }

# -----------------------------------------------------------------------------
# Floorplan and scan check of the ECO database
# -----------------------------------------------------------------------------
# Equivalence holds scan_en at 0 and the shift simulation counts scan flops
# only, so neither sees a new register left as a plain flop. This check
# does, on the database that the ECO stage wrote.
.PHONY: check-floorplan-eco1
check-floorplan-eco1: $(ECO1_PART_DIR)/9_eco.odb
	CHECK_DB=$(ECO1_PART_DIR)/9_eco.odb CHECK_SETTINGS=$(PART_SETTINGS) \
	  $(call pnr,$(PART_FLOW)/check_floorplan.tcl,$(ECO1_PART_DIR)/logs/check_floorplan.log)

# The same check on a copy with one new flop left plain must fail.
.PHONY: check-floorplan-eco1-fault
check-floorplan-eco1-fault: $(ECO1_PART_DIR)/9_eco.odb
	@mkdir -p $(ECO1_PART_DIR)/fault
	$(call pnr,flow/eco1/plain_flop.tcl,$(ECO1_PART_DIR)/logs/plain_flop.log) > /dev/null
	@if CHECK_DB=$(ECO1_PART_DIR)/fault/plain_flop.odb CHECK_SETTINGS=$(PART_SETTINGS) \
	    $(call pnr,$(PART_FLOW)/check_floorplan.tcl,$(ECO1_PART_DIR)/logs/check_plain_flop.log) > /dev/null; then \
	  echo "check-floorplan-eco1-fault: the check passed a database with a plain flop" >&2; exit 1; \
	else \
	  grep FAIL $(ECO1_PART_DIR)/logs/check_plain_flop.log; \
	fi
