# =============================================================================
# handoff.mk : hand-off views of the 1.5 GHz grade
# =============================================================================

G1500_HANDOFF_DIR := build/handoff_1500
G1500_BUS_PLAN    := doc/bus_plan_1500.rst
G1500_BUDGETS     := doc/budgets_1500.rst

G1500_TOP_SPEF    := $(foreach corner,$(TOP_CORNERS),$(G1500_TOP_DIR)/8_final_$(corner).spef)
G1500_TOP_LIBS    := $(foreach corner,$(TOP_CORNERS),$(G1500_TOP_DIR)/cfe_top_$(corner).lib)
G1500_PART_LIBS   := $(foreach corner,ss tt ff,$(G1500_PART_DIR)/cfe_part_$(corner).lib)
G1500_PART_SPEF   := $(G1500_PART_DIR)/8_final.spef

G1500_HANDOFF_READ = $(G1500_TOP_DIR)/8_final.gds $(G1500_TOP_DIR)/cfe_top.lef $(G1500_TOP_DIR)/8_final.v \
                     $(G1500_TOP_SPEF) $(G1500_TOP_LIBS) $(G1500_TOP_SDC_FUNC) $(G1500_TOP_SDC_SHIFT) \
                     $(G1500_PART_DIR)/cfe_part.lef $(G1500_PART_LIBS) $(G1500_PART_DIR)/8_final.v $(G1500_PART_SPEF) \
                     $(G1500_PART_SDC_FUNC) $(G1500_PART_SDC_SHIFT) \
                     $(G1500_BUS_PLAN) $(G1500_BUDGETS) doc/integration.rst

.PHONY: top-1500-views handoff-1500

# top-1500 does not make the top's timing views, so the release's rules for
# cfe_top_CORNER.lib build them here in the grade's folder.
top-1500-views: top-1500
	$(call g1500,$(G1500_TOP_LIBS))

# The views are those of the ECO 1 hand-off, taken from the grade's folders.
# The bus plan must come from flat timing of the grade's layout
# (make g1500-flat-timing). A plan whose run table names another layout is
# refused.
handoff-1500: top-1500-views
	@$(call eco1_require,$(G1500_HANDOFF_READ))
	@grep -q "^layout  *$(subst .,\.,$(G1500_LAYOUT)) *$$" $(G1500_BUS_PLAN) \
	  || { echo "handoff-1500: $(G1500_BUS_PLAN) is not from flat timing of the $(G1500_LAYOUT)" >&2; exit 1; }
	rm -rf $(G1500_HANDOFF_DIR)
	mkdir -p $(G1500_HANDOFF_DIR)/cfe_top $(G1500_HANDOFF_DIR)/cfe_part
	cp $(G1500_TOP_DIR)/8_final.gds $(G1500_HANDOFF_DIR)/cfe_top/cfe_top.gds
	cp $(G1500_TOP_DIR)/cfe_top.lef $(G1500_HANDOFF_DIR)/cfe_top/cfe_top.lef
	cp $(G1500_TOP_DIR)/8_final.v $(G1500_HANDOFF_DIR)/cfe_top/cfe_top.v
	$(foreach corner,$(TOP_CORNERS),cp $(G1500_TOP_DIR)/8_final_$(corner).spef $(G1500_HANDOFF_DIR)/cfe_top/cfe_top_$(corner).spef;)
	cp $(G1500_TOP_SDC_FUNC) $(G1500_TOP_SDC_SHIFT) $(G1500_TOP_LIBS) $(G1500_HANDOFF_DIR)/cfe_top/
	cp $(G1500_BUS_PLAN) $(G1500_HANDOFF_DIR)/bus_plan.rst
	cp $(G1500_BUDGETS) $(G1500_HANDOFF_DIR)/budgets.rst
	cp doc/integration.rst $(G1500_HANDOFF_DIR)/
	cp $(G1500_PART_DIR)/cfe_part.lef $(G1500_PART_LIBS) $(G1500_HANDOFF_DIR)/cfe_part/
	cp $(G1500_PART_DIR)/8_final.v $(G1500_HANDOFF_DIR)/cfe_part/cfe_part.v
	cp $(G1500_PART_SPEF) $(G1500_HANDOFF_DIR)/cfe_part/cfe_part.spef
	cp $(G1500_PART_SDC_FUNC) $(G1500_PART_SDC_SHIFT) $(G1500_HANDOFF_DIR)/cfe_part/
	cd $(G1500_HANDOFF_DIR) && find . -type f ! -name manifest.md5 | sort | xargs md5sum > manifest.md5
