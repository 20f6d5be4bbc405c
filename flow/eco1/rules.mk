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
ECO1_PATCHES  := $(sort $(wildcard eco/*.patch))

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
