# =============================================================================
# rules.mk : cfe_top stages from floorplan to hand-off
# =============================================================================

TOP_DIR        ?= build/cfe_top
TOP_FLOW       := flow/cfe_top
TOP_SETTINGS   := $(TOP_FLOW)/settings.tcl
TOP_THREADS    ?= 6
TOP_NETLIST    ?= build/cfe_top/1_synth.v
TOP_SDC_FUNC   ?= constraints/cfe_top_func.sdc
TOP_SDC_SHIFT  ?= constraints/cfe_top_shift.sdc
PART_LEF       ?= build/cfe_part/cfe_part.lef
PART_LIB_SS    ?= build/cfe_part/cfe_part_ss.lib
PART_LIB_FF    ?= build/cfe_part/cfe_part_ff.lib
PART_GDS       ?= build/cfe_part/8_final.gds
TOP_PICTURE    ?= doc/images/cfe_top_routed.png
OPENROAD       ?= openroad
PICTURE_PYTHON ?= python3

export TOP_DIR TOP_THREADS TOP_NETLIST TOP_SDC_FUNC TOP_SDC_SHIFT
export PART_LEF PART_LIB_SS PART_LIB_FF

TOP_COMMON_TCL := $(wildcard flow/common/*.tcl)
TOP_PART_VIEWS := $(PART_LEF) $(PART_LIB_SS) $(PART_LIB_FF)
TOP_VIEWS      := $(TOP_NETLIST) $(TOP_PART_VIEWS)
TOP_CORNERS    := ss ff
TOP_FINAL      := $(TOP_DIR)/8_final.odb $(TOP_DIR)/8_final.def $(TOP_DIR)/8_final.v
TOP_SPEF       := $(foreach corner,$(TOP_CORNERS),$(TOP_DIR)/8_final_$(corner).spef)

.PHONY: top-floorplan top-pdn top-scan top-place top-cts top-route top-final top-gds \
        check-floorplan-top top-picture handoff

top: top-final
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/3_pdn.odb
top-scan: $(TOP_DIR)/4_scan.odb
top-place: $(TOP_DIR)/5_place.odb
top-cts: $(TOP_DIR)/6_cts.odb
top-route: $(TOP_DIR)/7_hold.odb
top-final: $(TOP_FINAL) $(TOP_SPEF) $(TOP_DIR)/cfe_top.lef
top-gds: $(TOP_DIR)/8_final.gds

# -----------------------------------------------------------------------------
# 2 to 8 Layout stages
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
$(eval $(call top_stage,5_place,$(TOP_DIR)/4_scan.odb $(TOP_PART_VIEWS),$(TOP_DIR)/5_place.odb $(TOP_DIR)/5_place.def $(TOP_DIR)/5_place.v))
$(eval $(call top_stage,6_cts,$(TOP_DIR)/5_place.odb $(TOP_FLOW)/clock_trunk.tcl $(TOP_FLOW)/scan_order.tcl $(TOP_PART_VIEWS),$(TOP_DIR)/6_cts.odb))
$(eval $(call top_stage,7_route,$(TOP_DIR)/6_cts.odb $(TOP_PART_VIEWS),$(TOP_DIR)/7_route.odb))
$(eval $(call top_stage,7_hold,$(TOP_DIR)/7_route.odb $(TOP_PART_VIEWS),$(TOP_DIR)/7_hold.odb))
$(eval $(call top_stage,8_final,$(TOP_DIR)/7_hold.odb $(TOP_PART_VIEWS),$(TOP_FINAL)))

# -----------------------------------------------------------------------------
# Final timing and parasitics, one corner a session
# -----------------------------------------------------------------------------
define top_corner
$(TOP_DIR)/stamps/8_timing_$(1).md5: $(TOP_DIR)/8_final.odb $(TOP_PART_VIEWS) $(TOP_FLOW)/8_timing.tcl $(TOP_SETTINGS) $(TOP_COMMON_TCL) $(TOP_SDC_FUNC) FORCE
	$$(content_stamp)

$(TOP_DIR)/8_final_$(1).spef: THREADS = $(TOP_THREADS)
$(TOP_DIR)/8_final_$(1).spef: export FLOW_THREADS = $(TOP_THREADS)
$(TOP_DIR)/8_final_$(1).spef: $(TOP_DIR)/stamps/8_timing_$(1).md5
	TIMING_CORNER=$(1) $$(call pnr,$(TOP_FLOW)/8_timing.tcl,$(TOP_DIR)/logs/8_timing_$(1).log) > /dev/null \
	  || { tail -30 $(TOP_DIR)/logs/8_timing_$(1).log; exit 1; }
endef

$(foreach corner,$(TOP_CORNERS),$(eval $(call top_corner,$(corner))))

# -----------------------------------------------------------------------------
# Timing views of the top, one corner a session
# -----------------------------------------------------------------------------
define top_view
$(TOP_DIR)/cfe_top_$(1).lib: THREADS = $(TOP_THREADS)
$(TOP_DIR)/cfe_top_$(1).lib: export FLOW_THREADS = $(TOP_THREADS)
$(TOP_DIR)/cfe_top_$(1).lib: $(TOP_DIR)/8_final_$(1).spef $(TOP_FLOW)/views.tcl
	VIEW_CORNER=$(1) $$(call pnr,$(TOP_FLOW)/views.tcl,$(TOP_DIR)/logs/views_$(1).log) > /dev/null \
	  || { tail -30 $(TOP_DIR)/logs/views_$(1).log; exit 1; }
endef

$(foreach corner,$(TOP_CORNERS),$(eval $(call top_view,$(corner))))
TOP_LIBS := $(foreach corner,$(TOP_CORNERS),$(TOP_DIR)/cfe_top_$(corner).lib)

# -----------------------------------------------------------------------------
# Abstract of the L outline
# -----------------------------------------------------------------------------
$(eval $(call top_stage,abstract,$(TOP_DIR)/8_final.odb,$(TOP_DIR)/cfe_top.lef))

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
# The fakeregfile macros have no layout, so the merge leaves them empty.
GDS_MERGE      := flow/common/gds_merge.py
GDS_PYTHON     ?= python3
TOP_CELL_GDS   := $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)
TOP_LAYER_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

$(TOP_DIR)/stamps/gds.md5: $(TOP_DIR)/8_final.def $(TOP_DIR)/cfe_top.lef $(PART_LEF) $(PART_GDS) $(GDS_MERGE) FORCE
	$(content_stamp)

$(TOP_DIR)/8_final.gds: $(TOP_DIR)/stamps/gds.md5
	$(GDS_PYTHON) $(GDS_MERGE) --def $(TOP_DIR)/8_final.def --tech $(TOP_LAYER_TECH) \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(PART_LEF) \
	  --cells $(TOP_CELL_GDS) --macros $(PART_GDS) --allow-empty 'fakeregfile_.*' \
	  --outline $(TOP_DIR)/cfe_top.lef \
	  --out $@ > $(TOP_DIR)/logs/gds.log 2>&1 || { tail -30 $(TOP_DIR)/logs/gds.log; exit 1; }

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
HANDOFF_DIR := build/handoff
PART_DIR    ?= build/cfe_part
HANDOFF_FILES := \
    $(TOP_DIR)/8_final.gds $(TOP_DIR)/cfe_top.lef $(TOP_DIR)/8_final.v $(TOP_SPEF) $(TOP_LIBS) \
    $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) \
    $(PART_LEF) $(PART_LIB_SS) $(PART_LIB_FF) $(PART_DIR)/cfe_part_tt.lib \
    $(PART_DIR)/8_final.v $(wildcard $(PART_DIR)/8_final*.spef) \
    $(PART_SDC_FUNC) $(PART_SDC_SHIFT) doc/bus_plan.rst doc/budgets.rst doc/integration.rst

handoff: $(HANDOFF_FILES)
	@test -n "$(wildcard $(PART_DIR)/8_final*.spef)" || { echo "handoff: no SPEF of cfe_part" >&2; exit 1; }
	@mkdir -p $(HANDOFF_DIR)/cfe_top $(HANDOFF_DIR)/cfe_part
	cp $(TOP_DIR)/8_final.gds $(HANDOFF_DIR)/cfe_top/cfe_top.gds
	cp $(TOP_DIR)/cfe_top.lef $(HANDOFF_DIR)/cfe_top/cfe_top.lef
	cp $(TOP_DIR)/8_final.v $(HANDOFF_DIR)/cfe_top/cfe_top.v
	$(foreach corner,$(TOP_CORNERS),cp $(TOP_DIR)/8_final_$(corner).spef $(HANDOFF_DIR)/cfe_top/cfe_top_$(corner).spef;)
	cp $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) $(TOP_LIBS) $(HANDOFF_DIR)/cfe_top/
	cp doc/bus_plan.rst doc/budgets.rst doc/integration.rst $(HANDOFF_DIR)/
	cp $(PART_LEF) $(PART_LIB_SS) $(PART_LIB_FF) $(PART_DIR)/cfe_part_tt.lib $(HANDOFF_DIR)/cfe_part/
	cp $(PART_DIR)/8_final.v $(HANDOFF_DIR)/cfe_part/cfe_part.v
	$(foreach spef,$(wildcard $(PART_DIR)/8_final*.spef),cp $(spef) $(HANDOFF_DIR)/cfe_part/$(subst 8_final,cfe_part,$(notdir $(spef)));)
	cp $(PART_SDC_FUNC) $(PART_SDC_SHIFT) $(HANDOFF_DIR)/cfe_part/
	cd $(HANDOFF_DIR) && find . -type f ! -name manifest.md5 | sort | xargs md5sum > manifest.md5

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
$(TOP_PICTURE): $(TOP_DIR)/8_final.def $(TOP_FLOW)/picture.tcl $(TOP_FLOW)/picture.py
	@mkdir -p $(@D) $(TOP_DIR)/logs
	PICTURE_DEF=$< PICTURE_FULL=$(TOP_DIR)/8_final_full.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -threads $(TOP_THREADS) -exit -log $(TOP_DIR)/logs/picture.log \
	  $(TOP_FLOW)/picture.tcl > /dev/null || { tail -30 $(TOP_DIR)/logs/picture.log; exit 1; }
	$(PICTURE_PYTHON) $(TOP_FLOW)/picture.py $(TOP_DIR)/8_final_full.png $@ 5
