# =============================================================================
# rules.mk : cfe_top stages from floorplan to placement
# =============================================================================

TOP_DIR        ?= build/cfe_top
TOP_FLOW       := flow/cfe_top
TOP_SETTINGS   := $(TOP_FLOW)/settings.tcl
TOP_THREADS    ?= 4
TOP_NETLIST    ?= build/cfe_top/1_synth.v
TOP_SDC_FUNC   ?= constraints/cfe_top_func.sdc
TOP_SDC_SHIFT  ?= constraints/cfe_top_shift.sdc
PART_LEF       ?= build/cfe_part/cfe_part.lef
PART_LIB_SS    ?= build/cfe_part/cfe_part_ss.lib
PART_LIB_FF    ?= build/cfe_part/cfe_part_ff.lib
TOP_PICTURE    ?= doc/images/cfe_top_placed.png
OPENROAD       ?= openroad
PICTURE_PYTHON ?= python3

export TOP_DIR TOP_THREADS TOP_NETLIST TOP_SDC_FUNC TOP_SDC_SHIFT
export PART_LEF PART_LIB_SS PART_LIB_FF

TOP_COMMON_TCL := $(wildcard flow/common/*.tcl)
TOP_VIEWS      := $(TOP_NETLIST) $(PART_LEF) $(PART_LIB_SS) $(PART_LIB_FF)

.PHONY: top-floorplan top-pdn top-scan top-place check-floorplan-top top-picture

top: top-place
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/3_pdn.odb
top-scan: $(TOP_DIR)/4_scan.odb
top-place: $(TOP_DIR)/5_place.odb

# -----------------------------------------------------------------------------
# 2 to 5 Layout stages
# -----------------------------------------------------------------------------
# $(call top_stage,STAGE,INPUTS,OUTPUTS), run by the layout tool of
# tools/tools.mk on the stage's own script.
define top_stage
$(TOP_DIR)/stamps/$(1).md5: $(2) $(TOP_FLOW)/$(1).tcl $(TOP_SETTINGS) $(TOP_COMMON_TCL) $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) FORCE
	$$(content_stamp)

$(3): THREADS = $(TOP_THREADS)
$(3): export FLOW_THREADS = $(TOP_THREADS)
$(3) &: $(TOP_DIR)/stamps/$(1).md5
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	$$(call pnr,$(TOP_FLOW)/$(1).tcl,$(TOP_DIR)/logs/$(1).log) > /dev/null \
	  || { tail -30 $(TOP_DIR)/logs/$(1).log; exit 1; }
endef

$(eval $(call top_stage,2_floorplan,$(TOP_VIEWS),$(TOP_DIR)/2_floorplan.odb))
$(eval $(call top_stage,3_pdn,$(TOP_DIR)/2_floorplan.odb,$(TOP_DIR)/3_pdn.odb))
$(eval $(call top_stage,4_scan,$(TOP_DIR)/3_pdn.odb,$(TOP_DIR)/4_scan.odb))
$(eval $(call top_stage,5_place,$(TOP_DIR)/4_scan.odb,$(TOP_DIR)/5_place.odb $(TOP_DIR)/5_place.def $(TOP_DIR)/5_place.v))

# -----------------------------------------------------------------------------
# Floorplan check
# -----------------------------------------------------------------------------
TOP_CHECK_SETTINGS ?= $(TOP_SETTINGS)
TOP_CHECK_DB       ?= $(TOP_DIR)/5_place.odb
check-floorplan-top: THREADS = $(TOP_THREADS)
check-floorplan-top: export FLOW_THREADS = $(TOP_THREADS)
check-floorplan-top: $(TOP_CHECK_DB)
	@mkdir -p $(TOP_DIR)/logs
	CHECK_SETTINGS=$(TOP_CHECK_SETTINGS) CHECK_DB=$(TOP_CHECK_DB) \
	  $(call pnr,$(TOP_FLOW)/check_floorplan.tcl,$(TOP_DIR)/logs/check_floorplan.log)

# -----------------------------------------------------------------------------
# Layout picture
# -----------------------------------------------------------------------------
top-picture: $(TOP_PICTURE)
$(TOP_PICTURE): $(TOP_DIR)/5_place.def $(TOP_FLOW)/picture.tcl $(TOP_FLOW)/picture.py
	@mkdir -p $(@D) $(TOP_DIR)/logs
	PICTURE_DEF=$< PICTURE_FULL=$(TOP_DIR)/5_place_full.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -threads $(TOP_THREADS) -exit -log $(TOP_DIR)/logs/picture.log \
	  $(TOP_FLOW)/picture.tcl > /dev/null || { tail -30 $(TOP_DIR)/logs/picture.log; exit 1; }
	$(PICTURE_PYTHON) $(TOP_FLOW)/picture.py $(TOP_DIR)/5_place_full.png $@ 4
