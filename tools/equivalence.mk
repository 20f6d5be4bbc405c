# =============================================================================
# equivalence.mk : equivalence of each level's last netlist with its RTL
# =============================================================================

EQ_DIR := build/equivalence

# The last netlist that exists, or the placed one to be built.
EQ_PART_NETLIST ?= $(or $(lastword $(wildcard build/cfe_part/5_place.v build/cfe_part/8_final.v)),build/cfe_part/5_place.v)
EQ_TOP_NETLIST  ?= $(lastword $(TOP_SYNTH_NETLIST) $(wildcard build/cfe_top/5_place.v build/cfe_top/8_final.v))

EQ_PART_STAGES := $(PART_DIR)/synth/stages
EQ_TOP_STAGES  := $(TOP_SYNTH_DIR)/stages

.PHONY: equivalence equivalence-part equivalence-top equivalence-eco1
equivalence: equivalence-part equivalence-top
equivalence-part: $(EQ_DIR)/cfe_part/pass
equivalence-top: $(EQ_DIR)/cfe_top/pass
equivalence-eco1: $(EQ_DIR)/cfe_part_eco1/pass

# $(call equivalence,TOP,RTL,NETLIST,STAGES,BLACKBOXES,FOLDER[,JOB]) runs in
# $(EQ_DIR)/FOLDER, with tools/eqcheck/JOB.yaml (TOP.yaml by default).
# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs in in/.
define equivalence
	rm -rf $(EQ_DIR)/$(6)
	mkdir -p $(EQ_DIR)/$(6)/in
	gatesyn ref --top $(1) $(addprefix --lib ,$(LIBS_SS)) $(addprefix --blackbox ,$(5)) \
	  --remove-port scan_out --findings $(EQ_DIR)/$(6)/ref.findings \
	  -o $(EQ_DIR)/$(6)/in/ref.v $(2) > $(EQ_DIR)/$(6)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/$(6)/ref.log; exit 1; }
	python3 tools/eqcheck/remove_ports.py $(1) scan_out < $(3) > $(EQ_DIR)/$(6)/in/net.v
	cp -r $(4) $(EQ_DIR)/$(6)/in/stages
	sed -e "s|@LIBS@|'$(subst $(space),'$(comma) ',$(LIBS_SS))'|" -e 's|@THREADS@|$(THREADS)|' \
	    -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' tools/eqcheck/$(or $(7),$(1)).yaml > $(EQ_DIR)/$(6)/job.yaml
	cd $$(realpath $(EQ_DIR)/$(6)) && $(EQUIV) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck $(1): exit $$status, not a pass" >&2; exit 1; fi
	touch $(EQ_DIR)/$(6)/pass
endef

space := $(subst ,, )
comma := ,

$(EQ_DIR)/cfe_part/pass: $(EQ_PART_NETLIST) $(PART_RTL) tools/eqcheck/cfe_part.yaml tools/eqcheck/remove_ports.py
	$(call equivalence,cfe_part,$(PART_RTL),$(EQ_PART_NETLIST),$(EQ_PART_STAGES),,cfe_part)

$(EQ_DIR)/cfe_top/pass: $(EQ_TOP_NETLIST) $(TOP_RTL) tools/eqcheck/cfe_top.yaml tools/eqcheck/remove_ports.py
	$(call equivalence,cfe_top,$(TOP_RTL),$(EQ_TOP_NETLIST),$(EQ_TOP_STAGES),cfe_part,cfe_top)

# -----------------------------------------------------------------------------
# ECO 1: the partition's ECO netlist against the patched RTL
# -----------------------------------------------------------------------------
# The ECO netlist is the release's with a patch joined to it, so the
# release's synthesis stages serve as hints.
EQ_ECO1_NETLIST ?= $(ECO1_PART_DIR)/9_eco.v
EQ_ECO1_STAGES  ?= $(EQ_PART_STAGES)

$(EQ_DIR)/cfe_part_eco1/pass: $(EQ_ECO1_NETLIST) $(ECO1_PART_RTL) tools/eqcheck/cfe_part.yaml tools/eqcheck/remove_ports.py
	$(call equivalence,cfe_part,$(ECO1_PART_RTL),$(EQ_ECO1_NETLIST),$(EQ_ECO1_STAGES),,cfe_part_eco1)

# -----------------------------------------------------------------------------
# 1.5 GHz grade routed netlists against the patched RTL
# -----------------------------------------------------------------------------
# The grade is synthesized afresh from the patched RTL, so each level's own
# synthesis stages serve as hints. The netlists are read as make top-1500
# left them and are never rebuilt from here.
EQ_1500_PART_NETLIST ?= $(G1500_PART_DIR)/8_final.v
EQ_1500_TOP_NETLIST  ?= $(G1500_TOP_DIR)/8_final.v
EQ_1500_PART_STAGES  ?= $(G1500_PART_DIR)/synth/stages
EQ_1500_TOP_STAGES   ?= $(G1500_TOP_DIR)/synth/stages
EQ_1500_TOP_RTL      := $(ECO1_DIR)/rtl/cfe_pkg.sv $(filter-out $(ECO1_DIR)/rtl/cfe_pkg.sv,$(patsubst rtl/%,$(ECO1_DIR)/rtl/%,$(sort $(wildcard rtl/*.sv))))

.PHONY: equivalence-1500
equivalence-1500: $(EQ_DIR)/cfe_part_1500/pass $(EQ_DIR)/cfe_top_1500/pass

$(EQ_DIR)/cfe_part_1500/pass: $(EQ_1500_PART_NETLIST) $(ECO1_PART_RTL) tools/eqcheck/cfe_part.yaml tools/eqcheck/remove_ports.py
	$(call equivalence,cfe_part,$(ECO1_PART_RTL),$(EQ_1500_PART_NETLIST),$(EQ_1500_PART_STAGES),,cfe_part_1500)

# The top's patched sources other than the partition's have no rule, so the
# patches are applied first.
$(EQ_DIR)/cfe_top_1500/pass: $(EQ_1500_TOP_NETLIST) $(ECO1_DIR)/applied $(EQ_1500_TOP_RTL) tools/eqcheck/cfe_top.yaml tools/eqcheck/remove_ports.py
	$(call equivalence,cfe_top,$(EQ_1500_TOP_RTL),$(EQ_1500_TOP_NETLIST),$(EQ_1500_TOP_STAGES),cfe_part,cfe_top_1500)
