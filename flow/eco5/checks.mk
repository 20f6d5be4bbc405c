# =============================================================================
# checks.mk : ECO 5 spare checks, fault, inventories and masks
# =============================================================================
# The checks read the databases as they stand and never build them.

ECO5_HANDOFF_DIR      ?= build/handoff_eco5
ECO5_HANDOFF_1500_DIR ?= build/handoff_1500_eco5

# -----------------------------------------------------------------------------
# Spare check
# -----------------------------------------------------------------------------
# The tops' used spares are held to the stage's file of used spares, and
# every other spare to the rules of ECO 3.
.PHONY: check-spares-eco5-top check-spares-eco5-top-1500
check-spares-eco5-top: export CHECK_USED = $(ECO5_TOP_DIR)/used_spares.txt
check-spares-eco5-top-1500: export CHECK_USED = $(ECO5_TOP_1500_DIR)/used_spares.txt

check-spares-eco5-top:
	$(call spare_check,top,$(ECO5_TOP_DIR)/9_eco.odb,constraints/cfe_top_func.sdc,$(ECO5_TOP_DIR)/9_eco_ss.spef,$(ECO5_TOP_DIR)/9_eco_ff.spef,$(ECO4_PART_DIR),$(ECO5_TOP_DIR)/logs/check_spares.log)

check-spares-eco5-top-1500:
	$(call spare_check,top,$(ECO5_TOP_1500_DIR)/9_eco.odb,constraints/cfe_top_1500_func.sdc,$(ECO5_TOP_1500_DIR)/9_eco_ss.spef,$(ECO5_TOP_1500_DIR)/9_eco_ff.spef,$(ECO4_PART_1500_DIR),$(ECO5_TOP_1500_DIR)/logs/check_spares.log)

# The used spare flop left off the file must fail the check.
.PHONY: check-spares-eco5-fault
check-spares-eco5-fault:
	@test -f $(ECO5_TOP_DIR)/used_spares.txt || { echo "missing $(ECO5_TOP_DIR)/used_spares.txt" >&2; exit 1; }
	@mkdir -p $(ECO5_TOP_DIR)/fault
	@grep -v '^#' $(ECO5_TOP_DIR)/used_spares.txt | grep -v '_sdfh_' > $(ECO5_TOP_DIR)/fault/used_spares_short.txt
	@left=$$(grep -v '^#' $(ECO5_TOP_DIR)/used_spares.txt | grep '_sdfh_' | head -1 | cut -d' ' -f1); \
	test -n "$$left" || { echo "check-spares-eco5-fault: no used spare flop listed" >&2; exit 1; }; \
	log=$(ECO5_TOP_DIR)/logs/check_spares_unlisted.log; rm -f $$log; \
	if CHECK_USED=$(ECO5_TOP_DIR)/fault/used_spares_short.txt CHECK_LEVEL=top CHECK_DB=$(ECO5_TOP_DIR)/9_eco.odb \
	    CHECK_SDC=constraints/cfe_top_func.sdc CHECK_SPEF_SS=$(ECO5_TOP_DIR)/9_eco_ss.spef CHECK_SPEF_FF=$(ECO5_TOP_DIR)/9_eco_ff.spef \
	    PART_LIB_SS=$(ECO4_PART_DIR)/cfe_part_ss.lib PART_LIB_FF=$(ECO4_PART_DIR)/cfe_part_ff.lib \
	    $(call pnr,$(SPARE_CHECK),$$log) > /dev/null; then \
	  echo "check-spares-eco5-fault: the check passed with $$left left off the file" >&2; exit 1; \
	fi; \
	grep '^FAIL ' $$log | grep -F "$$left" || { echo "check-spares-eco5-fault: no failure names $$left" >&2; exit 1; }; \
	echo "check-spares-eco5-fault: the check failed with $$left left off the file"

# -----------------------------------------------------------------------------
# Inventories and masks
# -----------------------------------------------------------------------------
.PHONY: spare-inventory-eco5 spare-inventory-eco5-1500 masks-eco5 masks-eco5-1500 \
        spare-inventory-eco5-part spare-inventory-eco5-top spare-inventory-eco5-part-1500 spare-inventory-eco5-top-1500
spare-inventory-eco5: spare-inventory-eco5-part spare-inventory-eco5-top
spare-inventory-eco5-1500: spare-inventory-eco5-part-1500 spare-inventory-eco5-top-1500
spare-inventory-eco5-part: export INVENTORY_USED = $(ECO4_PART_DIR)/used_spares.txt
spare-inventory-eco5-part-1500: export INVENTORY_USED = $(ECO4_PART_1500_DIR)/used_spares.txt
spare-inventory-eco5-top: export INVENTORY_USED = $(ECO5_TOP_DIR)/used_spares.txt
spare-inventory-eco5-top-1500: export INVENTORY_USED = $(ECO5_TOP_1500_DIR)/used_spares.txt

spare-inventory-eco5-part:
	$(call spare_inventory,part,$(ECO4_PART_DIR)/9_eco.odb,$(ECO5_HANDOFF_DIR)/spares_part.txt,$(ECO4_PART_DIR)/logs/inventory_eco5.log)

spare-inventory-eco5-top:
	$(call spare_inventory,top,$(ECO5_TOP_DIR)/9_eco.odb,$(ECO5_HANDOFF_DIR)/spares_top.txt,$(ECO5_TOP_DIR)/logs/inventory.log)

spare-inventory-eco5-part-1500:
	$(call spare_inventory,part,$(ECO4_PART_1500_DIR)/9_eco.odb,$(ECO5_HANDOFF_1500_DIR)/spares_part.txt,$(ECO4_PART_1500_DIR)/logs/inventory_eco5.log)

spare-inventory-eco5-top-1500:
	$(call spare_inventory,top,$(ECO5_TOP_1500_DIR)/9_eco.odb,$(ECO5_HANDOFF_1500_DIR)/spares_top.txt,$(ECO5_TOP_1500_DIR)/logs/inventory.log)

# Layers whose shapes differ from Release 1.5. The partitions are Release
# 1.5's, so only the top is compared. A base layer in the list stops the
# rule.
masks-eco5:
	@mkdir -p $(ECO5_HANDOFF_DIR)
	python3 flow/eco4/masks.py $(ECO4_TOP_DIR)/9_eco.gds $(ECO5_TOP_DIR)/9_eco.gds $(MASK_PROPERTIES) $(ECO5_HANDOFF_DIR)/masks_top.txt

masks-eco5-1500:
	@mkdir -p $(ECO5_HANDOFF_1500_DIR)
	python3 flow/eco4/masks.py $(ECO4_TOP_1500_DIR)/9_eco.gds $(ECO5_TOP_1500_DIR)/9_eco.gds $(MASK_PROPERTIES) $(ECO5_HANDOFF_1500_DIR)/masks_top.txt
