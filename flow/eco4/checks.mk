# =============================================================================
# checks.mk : ECO 4 spare checks, faults, inventories and masks
# =============================================================================
# The checks read the databases as they stand and never build them.

ECO4_HANDOFF_DIR      ?= build/handoff_eco4
ECO4_HANDOFF_1500_DIR ?= build/handoff_1500_eco4

# -----------------------------------------------------------------------------
# Spare check
# -----------------------------------------------------------------------------
# The partitions' used spares are held to the stage's file of used spares,
# and every other spare to the rules of ECO 3. The tops use no spare.
.PHONY: check-spares-eco4-part check-spares-eco4-part-1500 check-spares-eco4-top check-spares-eco4-top-1500
check-spares-eco4-part: export CHECK_USED = $(ECO4_PART_DIR)/used_spares.txt
check-spares-eco4-part-1500: export CHECK_USED = $(ECO4_PART_1500_DIR)/used_spares.txt

check-spares-eco4-part:
	$(call spare_check,part,$(ECO4_PART_DIR)/9_eco.odb,constraints/cfe_part_func.sdc,$(ECO4_PART_DIR)/9_eco.spef,$(ECO4_PART_DIR)/9_eco.spef,$(ECO4_PART_DIR),$(ECO4_PART_DIR)/logs/check_spares.log)

check-spares-eco4-part-1500:
	$(call spare_check,part,$(ECO4_PART_1500_DIR)/9_eco.odb,constraints/cfe_part_1500_func.sdc,$(ECO4_PART_1500_DIR)/9_eco.spef,$(ECO4_PART_1500_DIR)/9_eco.spef,$(ECO4_PART_1500_DIR),$(ECO4_PART_1500_DIR)/logs/check_spares.log)

check-spares-eco4-top:
	$(call spare_check,top,$(ECO4_TOP_DIR)/9_eco.odb,constraints/cfe_top_func.sdc,$(ECO4_TOP_DIR)/9_eco_ss.spef,$(ECO4_TOP_DIR)/9_eco_ff.spef,$(ECO4_PART_DIR),$(ECO4_TOP_DIR)/logs/check_spares.log)

check-spares-eco4-top-1500:
	$(call spare_check,top,$(ECO4_TOP_1500_DIR)/9_eco.odb,constraints/cfe_top_1500_func.sdc,$(ECO4_TOP_1500_DIR)/9_eco_ss.spef,$(ECO4_TOP_1500_DIR)/9_eco_ff.spef,$(ECO4_PART_1500_DIR),$(ECO4_TOP_1500_DIR)/logs/check_spares.log)

# A used spare left off the file must fail the check.
.PHONY: check-spares-eco4-fault
check-spares-eco4-fault:
	@test -f $(ECO4_PART_DIR)/used_spares.txt || { echo "missing $(ECO4_PART_DIR)/used_spares.txt" >&2; exit 1; }
	@mkdir -p $(ECO4_PART_DIR)/fault
	@grep -v '^#' $(ECO4_PART_DIR)/used_spares.txt | tail -n +2 > $(ECO4_PART_DIR)/fault/used_spares_short.txt
	@left=$$(grep -v '^#' $(ECO4_PART_DIR)/used_spares.txt | head -1 | cut -d' ' -f1); \
	log=$(ECO4_PART_DIR)/logs/check_spares_unlisted.log; rm -f $$log; \
	if CHECK_USED=$(ECO4_PART_DIR)/fault/used_spares_short.txt CHECK_LEVEL=part CHECK_DB=$(ECO4_PART_DIR)/9_eco.odb \
	    CHECK_SDC=constraints/cfe_part_func.sdc CHECK_SPEF_SS=$(ECO4_PART_DIR)/9_eco.spef CHECK_SPEF_FF=$(ECO4_PART_DIR)/9_eco.spef \
	    PART_LIB_SS=$(ECO4_PART_DIR)/cfe_part_ss.lib PART_LIB_FF=$(ECO4_PART_DIR)/cfe_part_ff.lib \
	    $(call pnr,$(SPARE_CHECK),$$log) > /dev/null; then \
	  echo "check-spares-eco4-fault: the check passed with $$left left off the file" >&2; exit 1; \
	fi; \
	grep '^FAIL ' $$log | grep -F "$$left" || { echo "check-spares-eco4-fault: no failure names $$left" >&2; exit 1; }; \
	echo "check-spares-eco4-fault: the check failed with $$left left off the file"

# -----------------------------------------------------------------------------
# Inventories and masks
# -----------------------------------------------------------------------------
.PHONY: spare-inventory-eco4 spare-inventory-eco4-1500 masks-eco4 masks-eco4-1500 \
        spare-inventory-eco4-part spare-inventory-eco4-top spare-inventory-eco4-part-1500 spare-inventory-eco4-top-1500
spare-inventory-eco4: spare-inventory-eco4-part spare-inventory-eco4-top
spare-inventory-eco4-1500: spare-inventory-eco4-part-1500 spare-inventory-eco4-top-1500
spare-inventory-eco4-part: export INVENTORY_USED = $(ECO4_PART_DIR)/used_spares.txt
spare-inventory-eco4-part-1500: export INVENTORY_USED = $(ECO4_PART_1500_DIR)/used_spares.txt

spare-inventory-eco4-part:
	$(call spare_inventory,part,$(ECO4_PART_DIR)/9_eco.odb,$(ECO4_HANDOFF_DIR)/spares_part.txt,$(ECO4_PART_DIR)/logs/inventory.log)

spare-inventory-eco4-top:
	$(call spare_inventory,top,$(ECO4_TOP_DIR)/9_eco.odb,$(ECO4_HANDOFF_DIR)/spares_top.txt,$(ECO4_TOP_DIR)/logs/inventory.log)

spare-inventory-eco4-part-1500:
	$(call spare_inventory,part,$(ECO4_PART_1500_DIR)/9_eco.odb,$(ECO4_HANDOFF_1500_DIR)/spares_part.txt,$(ECO4_PART_1500_DIR)/logs/inventory.log)

spare-inventory-eco4-top-1500:
	$(call spare_inventory,top,$(ECO4_TOP_1500_DIR)/9_eco.odb,$(ECO4_HANDOFF_1500_DIR)/spares_top.txt,$(ECO4_TOP_1500_DIR)/logs/inventory.log)

# Layers whose shapes differ from Release 1.4, per level. A base layer in
# the list stops the rule.
MASK_PROPERTIES := $(PLATFORM_DIR)/KLayout/asap7.lyp

masks-eco4:
	@mkdir -p $(ECO4_HANDOFF_DIR)
	python3 flow/eco4/masks.py $(ECO3_PART_DIR)/9_eco.gds $(ECO4_PART_DIR)/9_eco.gds $(MASK_PROPERTIES) $(ECO4_HANDOFF_DIR)/masks_part.txt
	python3 flow/eco4/masks.py $(ECO3_TOP_DIR)/9_eco.gds $(ECO4_TOP_DIR)/9_eco.gds $(MASK_PROPERTIES) $(ECO4_HANDOFF_DIR)/masks_top.txt

masks-eco4-1500:
	@mkdir -p $(ECO4_HANDOFF_1500_DIR)
	python3 flow/eco4/masks.py $(ECO3_PART_1500_DIR)/9_eco.gds $(ECO4_PART_1500_DIR)/9_eco.gds $(MASK_PROPERTIES) $(ECO4_HANDOFF_1500_DIR)/masks_part.txt
	python3 flow/eco4/masks.py $(ECO3_TOP_1500_DIR)/9_eco.gds $(ECO4_TOP_1500_DIR)/9_eco.gds $(MASK_PROPERTIES) $(ECO4_HANDOFF_1500_DIR)/masks_top.txt
