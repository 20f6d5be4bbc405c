# =============================================================================
# top.mk : ECO 1 at the top, its checks and hand-off
# =============================================================================
# The top's ECO stage starts from the routed release database and reads the
# ECO partition's views. Release results and the partition's ECO results are
# read as they stand and never rebuilt from here, so a missing one fails the
# stage instead of starting another level's flow.

ECO1_TOP_BASE     ?= build/cfe_top/8_final.odb
ECO1_TOP_REPAIR   ?= auto
ECO1_TOP_REASON   ?=
ECO1_TOP_MARGIN   ?=
ECO1_RELEASE_LEF  ?= build/cfe_part/cfe_part.lef
ECO1_RELEASE_TOP_LEF ?= build/cfe_top/cfe_top.lef
# ECO 3 runs its own stage script, with the files that it reads as well.
ECO1_TOP_SCRIPT   ?= flow/eco1/top_eco.tcl
ECO1_TOP_EXTRA    ?=

# ECO1_PART_FROM=release stands the release partition in for the ECO's, so
# that the top's stage and checks can run before the partition's ECO exists.
ifeq ($(ECO1_PART_FROM),release)
ECO1_PART_SOURCE  := build/cfe_part
ECO1_PART_FINAL   := 8_final
else
ECO1_PART_SOURCE  := $(ECO1_PART_DIR)
ECO1_PART_FINAL   := 9_eco
endif
ECO1_PART_LEF     ?= $(ECO1_PART_SOURCE)/cfe_part.lef
ECO1_PART_LIB_SS  ?= $(ECO1_PART_SOURCE)/cfe_part_ss.lib
ECO1_PART_LIB_TT  ?= $(ECO1_PART_SOURCE)/cfe_part_tt.lib
ECO1_PART_LIB_FF  ?= $(ECO1_PART_SOURCE)/cfe_part_ff.lib
ECO1_PART_GDS     ?= $(ECO1_PART_SOURCE)/$(ECO1_PART_FINAL).gds

ECO1_TOP_FINAL    := $(ECO1_TOP_DIR)/9_eco.odb $(ECO1_TOP_DIR)/9_eco.def $(ECO1_TOP_DIR)/9_eco.v
ECO1_TOP_SPEF     := $(foreach corner,$(TOP_CORNERS),$(ECO1_TOP_DIR)/9_eco_$(corner).spef)
ECO1_TOP_LIBS     := $(foreach corner,$(TOP_CORNERS),$(ECO1_TOP_DIR)/cfe_top_$(corner).lib)

# The release's timing, view and abstract scripts read 8_final.* in TOP_DIR,
# so they run in a folder whose links give the ECO's files those names.
ECO1_TOP_NAMES    := $(ECO1_TOP_DIR)/release_names

ECO1_PART_ENV = PART_LEF=$(ECO1_PART_LEF) PART_LIB_SS=$(ECO1_PART_LIB_SS) PART_LIB_FF=$(ECO1_PART_LIB_FF)

.PHONY: eco1-top eco1-top-final eco1-top-gds eco1-handoff

eco1-top: eco1-top-final eco1-top-gds eco1-top-start
eco1-top-final: $(ECO1_TOP_FINAL) $(ECO1_TOP_SPEF) $(ECO1_TOP_DIR)/cfe_top.lef
eco1-top-gds: $(ECO1_TOP_DIR)/9_eco.gds

# $(call eco1_require,FILES) stops the recipe when any of FILES is missing
eco1_require = for file in $(1); do test -f $$file || { echo "missing $$file" >&2; exit 1; }; done

# $(call eco1_stamp,READ,VARIABLE) is content_stamp over the prerequisites,
# the files READ, which have rules of their own that must not run from here,
# and the value of a settings VARIABLE.
define eco1_stamp
	@$(call eco1_require,$(1))
	@mkdir -p $(@D)
	@{ md5sum $(1) $(filter-out FORCE,$^); echo "settings: $($(2))"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# $(call eco1_same_lef,ECO,RELEASE,WHAT) fails where the two abstracts
# differ in more than their comment lines.
eco1_same_lef = diff <(grep -v '^\#' $(1)) <(grep -v '^\#' $(2)) > $(ECO1_TOP_DIR)/logs/$(3)_lef.diff \
                || { echo "$(3): $(1) differs from $(2)" >&2; head -20 $(ECO1_TOP_DIR)/logs/$(3)_lef.diff >&2; exit 1; }

# -----------------------------------------------------------------------------
# 9 ECO stage
# -----------------------------------------------------------------------------
ECO1_TOP_READ     := $(ECO1_TOP_BASE) $(ECO1_PART_LEF) $(ECO1_PART_LIB_SS) $(ECO1_PART_LIB_FF) $(ECO1_RELEASE_LEF)
ECO1_TOP_SETTINGS  = repair $(ECO1_TOP_REPAIR) margin $(ECO1_TOP_MARGIN) $(ECO1_TOP_REASON)

$(ECO1_TOP_DIR)/stamps/9_eco.md5: $(ECO1_TOP_SCRIPT) $(ECO1_TOP_EXTRA) $(TOP_SETTINGS) $(TOP_COMMON_TCL) $(TOP_SDC_FUNC) FORCE
	$(call eco1_stamp,$(ECO1_TOP_READ),ECO1_TOP_SETTINGS)

$(ECO1_TOP_FINAL): THREADS = $(TOP_THREADS)
$(ECO1_TOP_FINAL): export FLOW_THREADS = $(TOP_THREADS)
$(ECO1_TOP_FINAL) &: $(ECO1_TOP_DIR)/stamps/9_eco.md5
	@mkdir -p $(ECO1_TOP_DIR)/logs $(ECO1_TOP_DIR)/reports
	@$(call eco1_same_lef,$(ECO1_PART_LEF),$(ECO1_RELEASE_LEF),cfe_part)
	$(ECO1_PART_ENV) TOP_DIR=$(ECO1_TOP_DIR) ECO_BASE_DB=$(ECO1_TOP_BASE) ECO_REPAIR=$(ECO1_TOP_REPAIR) ECO_REASON="$(ECO1_TOP_REASON)" ECO_HOLD_MARGIN=$(ECO1_TOP_MARGIN) \
	  $(call pnr,$(ECO1_TOP_SCRIPT),$(ECO1_TOP_DIR)/logs/9_eco.log) > /dev/null \
	  || { tail -30 $(ECO1_TOP_DIR)/logs/9_eco.log; exit 1; }
	@sed -n 's/^decision *//p' $(ECO1_TOP_DIR)/reports/9_eco_repair.rpt

$(ECO1_TOP_NAMES)/8_final.odb: | $(ECO1_TOP_DIR)/9_eco.odb
	@mkdir -p $(@D)
	ln -sfn ../9_eco.odb $@
	ln -sfn ../reports $(@D)/reports

# -----------------------------------------------------------------------------
# Final timing and parasitics, one corner a session
# -----------------------------------------------------------------------------
# A new database is extracted again even where its content is unchanged, so
# that no SPEF is older than the netlist that it belongs to.
define eco1_top_corner
$(ECO1_TOP_DIR)/stamps/9_timing_$(1).md5: $(ECO1_TOP_DIR)/9_eco.odb $(TOP_FLOW)/8_timing.tcl $(TOP_SETTINGS) $(TOP_COMMON_TCL) $(TOP_SDC_FUNC) FORCE
	$$(call eco1_stamp,$(ECO1_PART_LIB_$(subst ff,FF,$(subst ss,SS,$(1)))))

$(ECO1_TOP_DIR)/9_eco_$(1).spef: THREADS = $(TOP_THREADS)
$(ECO1_TOP_DIR)/9_eco_$(1).spef: export FLOW_THREADS = $(TOP_THREADS)
$(ECO1_TOP_DIR)/9_eco_$(1).spef: $(ECO1_TOP_DIR)/stamps/9_timing_$(1).md5 $(ECO1_TOP_DIR)/9_eco.odb $(ECO1_TOP_NAMES)/8_final.odb
	$(ECO1_PART_ENV) TOP_DIR=$(ECO1_TOP_NAMES) TIMING_CORNER=$(1) \
	  $$(call pnr,$(TOP_FLOW)/8_timing.tcl,$(ECO1_TOP_DIR)/logs/9_timing_$(1).log) > /dev/null \
	  || { tail -30 $(ECO1_TOP_DIR)/logs/9_timing_$(1).log; exit 1; }
	ln -f $(ECO1_TOP_NAMES)/8_final_$(1).spef $$@

$(ECO1_TOP_DIR)/cfe_top_$(1).lib: THREADS = $(TOP_THREADS)
$(ECO1_TOP_DIR)/cfe_top_$(1).lib: export FLOW_THREADS = $(TOP_THREADS)
$(ECO1_TOP_DIR)/cfe_top_$(1).lib: $(ECO1_TOP_DIR)/9_eco_$(1).spef $(TOP_FLOW)/views.tcl
	$(ECO1_PART_ENV) TOP_DIR=$(ECO1_TOP_NAMES) VIEW_CORNER=$(1) \
	  $$(call pnr,$(TOP_FLOW)/views.tcl,$(ECO1_TOP_DIR)/logs/views_$(1).log) > /dev/null \
	  || { tail -30 $(ECO1_TOP_DIR)/logs/views_$(1).log; exit 1; }
	mv -f $(ECO1_TOP_NAMES)/cfe_top_$(1).lib $$@
endef

$(foreach corner,$(TOP_CORNERS),$(eval $(call eco1_top_corner,$(corner))))

# -----------------------------------------------------------------------------
# Abstract of the L outline
# -----------------------------------------------------------------------------
# Pins and outline are kept, so the abstract must come out as the release's.
$(ECO1_TOP_DIR)/cfe_top.lef: THREADS = $(TOP_THREADS)
$(ECO1_TOP_DIR)/cfe_top.lef: export FLOW_THREADS = $(TOP_THREADS)
$(ECO1_TOP_DIR)/cfe_top.lef: $(ECO1_TOP_NAMES)/8_final.odb $(ECO1_TOP_DIR)/9_eco.odb $(TOP_FLOW)/abstract.tcl
	$(ECO1_PART_ENV) TOP_DIR=$(ECO1_TOP_NAMES) \
	  $(call pnr,$(TOP_FLOW)/abstract.tcl,$(ECO1_TOP_DIR)/logs/abstract.log) > /dev/null \
	  || { tail -30 $(ECO1_TOP_DIR)/logs/abstract.log; exit 1; }
	@$(call eco1_same_lef,$(ECO1_TOP_NAMES)/cfe_top.lef,$(ECO1_RELEASE_TOP_LEF),cfe_top)
	mv -f $(ECO1_TOP_NAMES)/cfe_top.lef $@

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
$(ECO1_TOP_DIR)/stamps/gds.md5: $(ECO1_TOP_DIR)/9_eco.def $(ECO1_TOP_DIR)/cfe_top.lef $(GDS_MERGE) FORCE
	$(call eco1_stamp,$(ECO1_PART_LEF) $(ECO1_PART_GDS))

$(ECO1_TOP_DIR)/9_eco.gds: $(ECO1_TOP_DIR)/stamps/gds.md5
	$(GDS_PYTHON) $(GDS_MERGE) --def $(ECO1_TOP_DIR)/9_eco.def --tech $(TOP_LAYER_TECH) \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(ECO1_PART_LEF) \
	  --cells $(TOP_CELL_GDS) --macros $(ECO1_PART_GDS) --allow-empty 'fakeregfile_.*' \
	  --outline $(ECO1_TOP_DIR)/cfe_top.lef \
	  --out $@ > $(ECO1_TOP_DIR)/logs/gds.log 2>&1 || { tail -30 $(ECO1_TOP_DIR)/logs/gds.log; exit 1; }

# -----------------------------------------------------------------------------
# Project checks on the ECO layout
# -----------------------------------------------------------------------------
# Each runs the release's check with the ECO's folders, patched sources and
# sign-off runs. Flat timing writes the bus plan and budgets, so a run with
# the release partition standing in keeps them in its own folder.
ECO1_CHECKS_DIR ?= build/checks_eco1
ECO1_CHECKS     := flat-timing scan-sim xprop-sim gate-latency targets gds-notch

ifeq ($(ECO1_PART_FROM),release)
ECO1_LAYOUT     := ECO 1 top, release partition standing in
ECO1_BUS_PLAN   ?= $(ECO1_CHECKS_DIR)/bus_plan.rst
ECO1_BUDGETS    ?= $(ECO1_CHECKS_DIR)/budgets.rst
else
ECO1_LAYOUT     := ECO 1 layout, Release 1.1
ECO1_BUS_PLAN   ?= doc/bus_plan.rst
ECO1_BUDGETS    ?= doc/budgets.rst
endif

# ECO 2 runs these rules for its own layouts with the names below set.
ECO1_PART_CONFIG   ?= signoff/cfe_part_eco1.toml
ECO1_CHECK_SUFFIX  ?= _eco1
ECO1_CHECK_TOP_RTL ?= $(patsubst rtl/%,$(ECO1_DIR)/rtl/%,$(TOP_RTL))
ECO1_CHECK_SOURCES ?= $(ECO1_DIR)

ECO1_CHECK_VARS = CHECKS_DIR=$(ECO1_CHECKS_DIR) \
                  CHECK_TOP_DIR=$(ECO1_TOP_DIR) CHECK_TOP_FINAL=9_eco \
                  CHECK_PART_DIR=$(ECO1_PART_SOURCE) CHECK_PART_FINAL=$(ECO1_PART_FINAL) \
                  CHECK_PART_LIB_SS=$(ECO1_PART_LIB_SS) CHECK_PART_CONFIG=$(ECO1_PART_CONFIG) \
                  CHECK_TOP_RTL="$(ECO1_CHECK_TOP_RTL)" \
                  CHECK_PKG=$(ECO1_CHECK_SOURCES)/rtl/cfe_pkg.sv CHECK_BENCH=$(ECO1_CHECK_SOURCES)/tb/cfe_tb.sv \
                  CHECK_SIGNOFF_SUFFIX=$(ECO1_CHECK_SUFFIX) CHECK_LAYOUT="$(ECO1_LAYOUT)" \
                  BUS_PLAN=$(ECO1_BUS_PLAN) BUDGETS=$(ECO1_BUDGETS)

.PHONY: eco1-checks $(addprefix eco1-,$(ECO1_CHECKS))

$(addprefix eco1-,$(ECO1_CHECKS)): eco1-%: eco1-sources
	$(MAKE) --no-print-directory $* $(ECO1_CHECK_VARS)

# Every check runs, and the target fails if any one failed.
eco1-checks:
	@failed=""; for check in $(ECO1_CHECKS); do \
	  $(MAKE) --no-print-directory eco1-$$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "eco1-checks: failed:$$failed" >&2; exit 1; fi

# -----------------------------------------------------------------------------
# Hand-off views of the ECO layout
# -----------------------------------------------------------------------------
# The bus plan and budgets must come from flat timing of this layout, which
# names it in the plan's run table.
ECO1_HANDOFF_DIR := build/handoff_eco1
ECO1_PART_NETLIST = $(ECO1_PART_SOURCE)/$(ECO1_PART_FINAL).v
ECO1_PART_SPEFS   = $(wildcard $(foreach name,$(ECO1_PART_FINAL) $(addprefix $(ECO1_PART_FINAL)_,ss tt ff), \
                                $(ECO1_PART_SOURCE)/$(name).spef))
ECO1_HANDOFF_READ = $(ECO1_PART_LEF) $(ECO1_PART_LIB_SS) $(ECO1_PART_LIB_TT) $(ECO1_PART_LIB_FF) \
                    $(ECO1_PART_NETLIST) $(ECO1_BUS_PLAN) $(ECO1_BUDGETS)

eco1-handoff: $(ECO1_TOP_DIR)/9_eco.gds $(ECO1_TOP_DIR)/cfe_top.lef $(ECO1_TOP_DIR)/9_eco.v $(ECO1_TOP_SPEF) $(ECO1_TOP_LIBS)
	@$(call eco1_require,$(ECO1_HANDOFF_READ))
	@test -n "$(ECO1_PART_SPEFS)" || { echo "eco1-handoff: no SPEF of the ECO partition" >&2; exit 1; }
	@grep -q "^layout  *$(ECO1_LAYOUT) *$$" $(ECO1_BUS_PLAN) \
	  || { echo "eco1-handoff: $(ECO1_BUS_PLAN) is not from flat timing of the $(ECO1_LAYOUT)" >&2; exit 1; }
	rm -rf $(ECO1_HANDOFF_DIR)
	mkdir -p $(ECO1_HANDOFF_DIR)/cfe_top $(ECO1_HANDOFF_DIR)/cfe_part
	cp $(ECO1_TOP_DIR)/9_eco.gds $(ECO1_HANDOFF_DIR)/cfe_top/cfe_top.gds
	cp $(ECO1_TOP_DIR)/cfe_top.lef $(ECO1_HANDOFF_DIR)/cfe_top/cfe_top.lef
	cp $(ECO1_TOP_DIR)/9_eco.v $(ECO1_HANDOFF_DIR)/cfe_top/cfe_top.v
	$(foreach corner,$(TOP_CORNERS),cp $(ECO1_TOP_DIR)/9_eco_$(corner).spef $(ECO1_HANDOFF_DIR)/cfe_top/cfe_top_$(corner).spef;)
	cp $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) $(ECO1_TOP_LIBS) $(ECO1_HANDOFF_DIR)/cfe_top/
	cp $(ECO1_BUS_PLAN) $(ECO1_HANDOFF_DIR)/bus_plan.rst
	cp $(ECO1_BUDGETS) $(ECO1_HANDOFF_DIR)/budgets.rst
	cp doc/integration.rst $(ECO1_HANDOFF_DIR)/
	cp $(ECO1_PART_LEF) $(ECO1_PART_LIB_SS) $(ECO1_PART_LIB_TT) $(ECO1_PART_LIB_FF) $(ECO1_HANDOFF_DIR)/cfe_part/
	cp $(ECO1_PART_NETLIST) $(ECO1_HANDOFF_DIR)/cfe_part/cfe_part.v
	$(foreach spef,$(ECO1_PART_SPEFS),cp $(spef) $(ECO1_HANDOFF_DIR)/cfe_part/$(subst $(ECO1_PART_FINAL),cfe_part,$(notdir $(spef)));)
	cp $(PART_SDC_FUNC) $(PART_SDC_SHIFT) $(ECO1_HANDOFF_DIR)/cfe_part/
	cd $(ECO1_HANDOFF_DIR) && find . -type f ! -name manifest.md5 | sort | xargs md5sum > manifest.md5

# -----------------------------------------------------------------------------
# Early sign-off of the ECO databases
# -----------------------------------------------------------------------------
.PHONY: eco1-early-part eco1-early-top
eco1-early-part:
	@$(call eco1_require,$(ECO1_PART_DIR)/9_eco.def)
	signoff run signoff/cfe_part_eco1.toml --early $(ECO1_PART_DIR)/9_eco.def --out build/signoff/early_cfe_part_eco1

eco1-early-top:
	@$(call eco1_require,$(ECO1_TOP_DIR)/9_eco.def)
	signoff run signoff/cfe_top_eco1.toml --early $(ECO1_TOP_DIR)/9_eco.def --out build/signoff/early_cfe_top_eco1

# -----------------------------------------------------------------------------
# Start database of the top's frozen check
# -----------------------------------------------------------------------------
ECO1_TOP_START := $(ECO1_TOP_DIR)/start/8_final.odb

.PHONY: eco1-top-start
eco1-top-start: $(ECO1_TOP_START)

$(ECO1_TOP_START): $(TOP_DIR)/8_final.def $(PART_DIR)/cfe_part.lef flow/eco1/start_db.tcl
	@mkdir -p $(@D) $(ECO1_TOP_DIR)/logs
	START_DEF=$(TOP_DIR)/8_final.def START_DB=$@ PART_LEF=$(PART_DIR)/cfe_part.lef \
	  $(OPENROAD) -no_init -no_splash -threads $(TOP_THREADS) -exit -log $(ECO1_TOP_DIR)/logs/start_db.log \
	  flow/eco1/start_db.tcl > /dev/null || { tail -30 $(ECO1_TOP_DIR)/logs/start_db.log; exit 1; }
