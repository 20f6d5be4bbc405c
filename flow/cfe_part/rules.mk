# =============================================================================
# rules.mk : cfe_part stages from synthesis to GDS and views
# =============================================================================

PART_DIR      := build/cfe_part
PART_FLOW     := flow/cfe_part
PART_SETTINGS := $(PART_FLOW)/settings.tcl
PART_SDC      := constraints/cfe_part_func.sdc constraints/cfe_part_shift.sdc
COMMON_TCL    := $(wildcard flow/common/*.tcl)

PART_RTL := $(addprefix rtl/, cfe_pkg.sv cfe_clock_gate.sv cfe_sram_128x64.sv \
              cfe_gearbox.sv cfe_lock.sv cfe_descrambler.sv cfe_classifier.sv \
              cfe_rate_adapter.sv cfe_block_buffer.sv cfe_read_port.sv \
              cfe_port.sv cfe_scan_out.sv cfe_part.sv)

export PART_DIR PART_SETTINGS
export PART_SDC_FUNC  := constraints/cfe_part_func.sdc
export PART_SDC_SHIFT := constraints/cfe_part_shift.sdc

.PHONY: part part-views part-cts part-route part-final part-gds

part: part-final part-views part-gds
part-views: $(PART_DIR)/cfe_part.lef $(PART_DIR)/cfe_part_ss.lib $(PART_DIR)/cfe_part_tt.lib $(PART_DIR)/cfe_part_ff.lib
part-cts: $(PART_DIR)/6_cts.odb
part-route: $(PART_DIR)/7_hold.odb
part-final: $(PART_DIR)/8_final.odb
part-gds: $(PART_DIR)/8_final.gds

# -----------------------------------------------------------------------------
# 1 Synthesis
# -----------------------------------------------------------------------------
$(PART_DIR)/stamps/1_synth.md5: $(PART_RTL) $(PART_SDC_FUNC) $(SYNTH_SCRIPT) FORCE
	$(content_stamp)

$(PART_DIR)/1_synth.v: $(PART_DIR)/stamps/1_synth.md5
	@mkdir -p $(PART_DIR)/synth $(PART_DIR)/logs
	$(call synthesize,cfe_part,$(PART_RTL),$(PART_SDC_FUNC),$@,$(PART_DIR)/synth,) \
	  > $(PART_DIR)/logs/1_synth.log 2>&1 || { tail -30 $(PART_DIR)/logs/1_synth.log; exit 1; }

# -----------------------------------------------------------------------------
# 2 to 8 Layout stages
# -----------------------------------------------------------------------------
# $(call part_stage,STAGE,INPUT,OUTPUTS)
define part_stage
$(PART_DIR)/stamps/$(1).md5: $(2) $(PART_FLOW)/$(1).tcl $(PART_SETTINGS) $(COMMON_TCL) $(PART_SDC) FORCE
	$$(content_stamp)

$(3) &: $(PART_DIR)/stamps/$(1).md5
	@mkdir -p $(PART_DIR)/logs $(PART_DIR)/reports
	$$(call pnr,$(PART_FLOW)/$(1).tcl,$(PART_DIR)/logs/$(1).log) > /dev/null \
	  || { tail -30 $(PART_DIR)/logs/$(1).log; exit 1; }
endef

$(eval $(call part_stage,2_floorplan,$(PART_DIR)/1_synth.v,$(PART_DIR)/2_floorplan.odb))
$(eval $(call part_stage,3_pdn,$(PART_DIR)/2_floorplan.odb,$(PART_DIR)/3_pdn.odb))
$(eval $(call part_stage,4_scan,$(PART_DIR)/3_pdn.odb,$(PART_DIR)/4_scan.odb))
$(eval $(call part_stage,5_place,$(PART_DIR)/4_scan.odb,$(PART_DIR)/5_place.odb $(PART_DIR)/5_place.def $(PART_DIR)/5_place.v))
$(eval $(call part_stage,6_cts,$(PART_DIR)/5_place.odb,$(PART_DIR)/6_cts.odb))
$(eval $(call part_stage,7_route,$(PART_DIR)/6_cts.odb,$(PART_DIR)/7_route.odb $(PART_DIR)/7_route.spef))
$(eval $(call part_stage,7_hold,$(PART_DIR)/7_route.odb $(PART_DIR)/7_route.spef,$(PART_DIR)/7_hold.odb))
$(eval $(call part_stage,8_final,$(PART_DIR)/7_hold.odb,$(PART_DIR)/8_final.odb $(PART_DIR)/8_final.def $(PART_DIR)/8_final.v $(PART_DIR)/8_final.spef))

# -----------------------------------------------------------------------------
# Abstract and timing views of the routed partition, one corner a session
# -----------------------------------------------------------------------------
VIEW_STAGE := 8_final
export VIEW_STAGE

$(PART_DIR)/stamps/views.md5: $(PART_DIR)/$(VIEW_STAGE).odb $(PART_DIR)/$(VIEW_STAGE).spef $(PART_FLOW)/views.tcl $(PART_SETTINGS) $(COMMON_TCL) $(PART_SDC_FUNC) FORCE
	$(content_stamp)

$(PART_DIR)/cfe_part.lef $(PART_DIR)/cfe_part_ss.lib &: $(PART_DIR)/stamps/views.md5
	VIEW_CORNER=ss $(call pnr,$(PART_FLOW)/views.tcl,$(PART_DIR)/logs/views_ss.log) > /dev/null \
	  || { tail -30 $(PART_DIR)/logs/views_ss.log; exit 1; }

$(PART_DIR)/cfe_part_ff.lib: $(PART_DIR)/stamps/views.md5
	VIEW_CORNER=ff $(call pnr,$(PART_FLOW)/views.tcl,$(PART_DIR)/logs/views_ff.log) > /dev/null \
	  || { tail -30 $(PART_DIR)/logs/views_ff.log; exit 1; }

$(PART_DIR)/cfe_part_tt.lib: $(PART_DIR)/stamps/views.md5
	VIEW_CORNER=tt $(call pnr,$(PART_FLOW)/views.tcl,$(PART_DIR)/logs/views_tt.log) > /dev/null \
	  || { tail -30 $(PART_DIR)/logs/views_tt.log; exit 1; }

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
# The standard cells' GDS comes from the platform. The SRAM has none, so the
# merge leaves its instances as empty cells.
GDS_MERGE       := flow/common/gds_merge.py
KLAYOUT_TECH    := $(PLATFORM_DIR)/KLayout/asap7.lyt
PART_GDS_INPUTS := $(PART_DIR)/8_final.def $(KLAYOUT_TECH) $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(SC_GDS)

$(PART_DIR)/stamps/gds.md5: $(PART_GDS_INPUTS) $(wildcard $(GDS_MERGE)) FORCE
	$(content_stamp)

$(PART_DIR)/8_final.gds: $(PART_DIR)/stamps/gds.md5
	@test -f $(GDS_MERGE) || { echo "part-gds: $(GDS_MERGE) is missing" >&2; exit 1; }
	python3 $(GDS_MERGE) --def $(PART_DIR)/8_final.def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --cells $(SC_GDS) \
	  --allow-empty 'fakeregfile_.*' --out $@ > $(PART_DIR)/logs/8_gds.log 2>&1 \
	  || { tail -30 $(PART_DIR)/logs/8_gds.log; exit 1; }

# -----------------------------------------------------------------------------
# Floorplan and scan check
# -----------------------------------------------------------------------------
.PHONY: check-floorplan-part
CHECK_SETTINGS ?= $(PART_SETTINGS)
check-floorplan-part: $(PART_DIR)/5_place.odb
	CHECK_SETTINGS=$(CHECK_SETTINGS) \
	  $(call pnr,$(PART_FLOW)/check_floorplan.tcl,$(PART_DIR)/logs/check_floorplan.log)
