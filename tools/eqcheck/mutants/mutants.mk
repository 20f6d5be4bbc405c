# =============================================================================
# mutants.mk : equivalence of surviving mutants with the partition RTL
# =============================================================================
# make -f tools/eqcheck/mutants/mutants.mk [MUTANTS="..."] [MUTANT_DIR=...]

include flow/common/common.mk

MUTANTS        ?= flags_gate_enable block_gate_enable bank1_read_enable descrambler_load
MUTANT_DIR     ?= build/equivalence/mutants
THREADS        ?= 4
EQUIV_BUDGET_S ?= 1800

# The bank model stands in for the macro in both designs. A box would be
# compared at its pins, where the write data of several mutants differs
# while no write is enabled.
PART_RTL := $(addprefix rtl/, cfe_pkg.sv cfe_clock_gate.sv cfe_sram_128x64.sv \
              cfe_gearbox.sv cfe_lock.sv cfe_descrambler.sv cfe_classifier.sv \
              cfe_rate_adapter.sv cfe_block_buffer.sv cfe_read_port.sv \
              cfe_port.sv cfe_scan_out.sv cfe_part.sv) tb/sram/fakeregfile_128x64.sv
CELL_LIBS := $(filter-out $(MACRO_LIBS),$(LIBS_SS))

space := $(subst ,, )
comma := ,

.PHONY: all $(MUTANTS)
all: $(MUTANTS)

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs in in/.
$(MUTANTS):
	rm -rf $(MUTANT_DIR)/$@
	mkdir -p $(MUTANT_DIR)/$@/in
	python3 tools/eqcheck/mutants/make_mutant.py $@ $(MUTANT_DIR)/$@/mutant.sv
	gatesyn ref --top cfe_part $(addprefix --lib ,$(CELL_LIBS)) -o $(MUTANT_DIR)/$@/in/ref.v \
	  $(PART_RTL) > $(MUTANT_DIR)/$@/ref.log 2>&1 || { tail -20 $(MUTANT_DIR)/$@/ref.log; exit 1; }
	gatesyn --top cfe_part_mutant $(addprefix --lib ,$(CELL_LIBS)) --mem-max-bits 8192 --threads $(THREADS) --same-polarity \
	  --stages $(MUTANT_DIR)/$@/in/stages -o $(MUTANT_DIR)/$@/in/mutant.v \
	  $(PART_RTL) $(MUTANT_DIR)/$@/mutant.sv > $(MUTANT_DIR)/$@/mutant.log 2>&1 \
	  || { tail -20 $(MUTANT_DIR)/$@/mutant.log; exit 1; }
	sed -e "s|@LIBS@|'$(subst $(space),'$(comma) ',$(CELL_LIBS))'|" -e 's|@THREADS@|$(THREADS)|' \
	    -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' tools/eqcheck/mutants/mutant.yaml > $(MUTANT_DIR)/$@/job.yaml
	cd $$(realpath $(MUTANT_DIR)/$@) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck $@: exit $$status, not a pass" >&2; exit 1; fi
