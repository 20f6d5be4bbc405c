# =============================================================================
# checks.mk : ECO 3 spare checks, planted faults and inventories
# =============================================================================
# The checks read the databases as they stand and never build them, so a
# missing database fails the check instead of starting a layout stage.

ECO3_HANDOFF_DIR      ?= build/handoff_eco3
ECO3_HANDOFF_1500_DIR ?= build/handoff_1500_eco3

SPARE_CHECK  := flow/eco3/check_spares.tcl
SPARE_FAULTS := tie chain

# -----------------------------------------------------------------------------
# Spare check
# -----------------------------------------------------------------------------
# $(call spare_check,LEVEL,DATABASE,SDC,SPEF_SS,SPEF_FF,PART_FOLDER,LOG)
# runs the check and shows its verdict lines, with the check's exit status.
define spare_check
	@test -f $(2) || { echo "missing $(2)" >&2; exit 1; }
	@mkdir -p $(dir $(7))
	@rm -f $(7)
	@CHECK_LEVEL=$(1) CHECK_DB=$(2) CHECK_SDC=$(3) CHECK_SPEF_SS=$(4) CHECK_SPEF_FF=$(5) \
	  PART_LIB_SS=$(6)/cfe_part_ss.lib PART_LIB_FF=$(6)/cfe_part_ff.lib \
	  $(call pnr,$(SPARE_CHECK),$(7)) > /dev/null; status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(7); \
	  if [ $$status -ne 0 ]; then echo "$@: failed, see $(7)" >&2; fi; exit $$status
endef

.PHONY: check-spares-eco3-part check-spares-eco3-part-1500 check-spares-eco3-top check-spares-eco3-top-1500

check-spares-eco3-part:
	$(call spare_check,part,$(ECO3_PART_DIR)/9_eco.odb,constraints/cfe_part_func.sdc,$(ECO3_PART_DIR)/9_eco.spef,$(ECO3_PART_DIR)/9_eco.spef,$(ECO3_PART_DIR),$(ECO3_PART_DIR)/logs/check_spares.log)

check-spares-eco3-part-1500:
	$(call spare_check,part,$(ECO3_PART_1500_DIR)/9_eco.odb,constraints/cfe_part_1500_func.sdc,$(ECO3_PART_1500_DIR)/9_eco.spef,$(ECO3_PART_1500_DIR)/9_eco.spef,$(ECO3_PART_1500_DIR),$(ECO3_PART_1500_DIR)/logs/check_spares.log)

check-spares-eco3-top:
	$(call spare_check,top,$(ECO3_TOP_DIR)/9_eco.odb,constraints/cfe_top_func.sdc,$(ECO3_TOP_DIR)/9_eco_ss.spef,$(ECO3_TOP_DIR)/9_eco_ff.spef,$(ECO3_PART_DIR),$(ECO3_TOP_DIR)/logs/check_spares.log)

check-spares-eco3-top-1500:
	$(call spare_check,top,$(ECO3_TOP_1500_DIR)/9_eco.odb,constraints/cfe_top_1500_func.sdc,$(ECO3_TOP_1500_DIR)/9_eco_ss.spef,$(ECO3_TOP_1500_DIR)/9_eco_ff.spef,$(ECO3_PART_1500_DIR),$(ECO3_TOP_1500_DIR)/logs/check_spares.log)

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------
# Each fault goes into its own copy of the 1.35 GHz partition. The check
# must fail on every copy, and on a rule that passes on the database itself,
# so that a rule that already fails there cannot stand in for the fault's.
# The copies keep the database's SPEF, which lacks only the moved pins.
SPARE_FAULT_DIR := $(ECO3_PART_DIR)/fault

# $(call spare_part_check,DATABASE,LOG)
spare_part_check = CHECK_LEVEL=part CHECK_DB=$(1) CHECK_SDC=constraints/cfe_part_func.sdc \
                   CHECK_SPEF_SS=$(ECO3_PART_DIR)/9_eco.spef CHECK_SPEF_FF=$(ECO3_PART_DIR)/9_eco.spef \
                   $(call pnr,$(SPARE_CHECK),$(2))

.PHONY: check-spares-fault
check-spares-fault:
	@test -f $(ECO3_PART_DIR)/9_eco.odb || { echo "missing $(ECO3_PART_DIR)/9_eco.odb" >&2; exit 1; }
	@mkdir -p $(SPARE_FAULT_DIR) $(ECO3_PART_DIR)/logs
	@clean=$(ECO3_PART_DIR)/logs/check_spares_clean.log; rm -f $$clean; \
	$(call spare_part_check,$(ECO3_PART_DIR)/9_eco.odb,$$clean) > /dev/null; \
	grep -q '^PASS inputs' $$clean || { echo "check-spares-fault: the check did not run on $(ECO3_PART_DIR)/9_eco.odb" >&2; exit 1; }; \
	sed -n 's/^FAIL \([^:]*\):.*/\1/p' $$clean > $(SPARE_FAULT_DIR)/clean_failures.txt; \
	for fault in $(SPARE_FAULTS); do \
	  log=$(ECO3_PART_DIR)/logs/check_spares_$$fault.log; rm -f $$log; \
	  FAULT_DB=$(ECO3_PART_DIR)/9_eco.odb FAULT_OUT=$(SPARE_FAULT_DIR)/spare_$$fault.odb FAULT_KIND=$$fault \
	    $(call pnr,flow/eco3/spare_fault.tcl,$(ECO3_PART_DIR)/logs/spare_fault_$$fault.log) > /dev/null \
	    || { tail -5 $(ECO3_PART_DIR)/logs/spare_fault_$$fault.log; exit 1; }; \
	  if $(call spare_part_check,$(SPARE_FAULT_DIR)/spare_$$fault.odb,$$log) > /dev/null; then \
	    echo "check-spares-fault: the check passed the $$fault fault" >&2; exit 1; \
	  fi; \
	  found=$$(grep '^FAIL ' $$log | grep -v -F -f $(SPARE_FAULT_DIR)/clean_failures.txt); \
	  [ -n "$$found" ] || { echo "check-spares-fault: the $$fault fault fails no rule that passes without it" >&2; exit 1; }; \
	  echo "$$fault fault:"; echo "$$found"; \
	done; \
	echo "check-spares-fault: every fault failed; $$(wc -l < $(SPARE_FAULT_DIR)/clean_failures.txt) rule(s) fail on the database itself"

# -----------------------------------------------------------------------------
# Inventories
# -----------------------------------------------------------------------------
# $(call spare_inventory,LEVEL,DATABASE,OUT,LOG)
define spare_inventory
	@test -f $(2) || { echo "missing $(2)" >&2; exit 1; }
	@mkdir -p $(dir $(3)) $(dir $(4))
	INVENTORY_LEVEL=$(1) INVENTORY_DB=$(2) INVENTORY_OUT=$(3) \
	  $(call pnr,flow/eco3/inventory.tcl,$(4)) > /dev/null || { tail -20 $(4); exit 1; }
endef

.PHONY: spare-inventory-eco3 spare-inventory-eco3-1500 \
        spare-inventory-eco3-part spare-inventory-eco3-top spare-inventory-eco3-part-1500 spare-inventory-eco3-top-1500

spare-inventory-eco3: spare-inventory-eco3-part spare-inventory-eco3-top
spare-inventory-eco3-1500: spare-inventory-eco3-part-1500 spare-inventory-eco3-top-1500

spare-inventory-eco3-part:
	$(call spare_inventory,part,$(ECO3_PART_DIR)/9_eco.odb,$(ECO3_HANDOFF_DIR)/spares_part.txt,$(ECO3_PART_DIR)/logs/inventory.log)

spare-inventory-eco3-top:
	$(call spare_inventory,top,$(ECO3_TOP_DIR)/9_eco.odb,$(ECO3_HANDOFF_DIR)/spares_top.txt,$(ECO3_TOP_DIR)/logs/inventory.log)

spare-inventory-eco3-part-1500:
	$(call spare_inventory,part,$(ECO3_PART_1500_DIR)/9_eco.odb,$(ECO3_HANDOFF_1500_DIR)/spares_part.txt,$(ECO3_PART_1500_DIR)/logs/inventory.log)

spare-inventory-eco3-top-1500:
	$(call spare_inventory,top,$(ECO3_TOP_1500_DIR)/9_eco.odb,$(ECO3_HANDOFF_1500_DIR)/spares_top.txt,$(ECO3_TOP_1500_DIR)/logs/inventory.log)
