# =============================================================================
# common.mk : kit files and content stamps for both levels
# =============================================================================

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# -----------------------------------------------------------------------------
# Liberty by corner
# -----------------------------------------------------------------------------
# LVT comes first so that flops, ties and clock buffers take it.
VT_LIST := LVT SLVT
std_libs = $(foreach vt,$(VT_LIST), \
             $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
             $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

# The SRAM has a typical view only, used at every corner under its own derate.
# RVT is read for the ports' driving cell and the RTL's own clock gate only.
MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib
rvt_libs    = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib
MACRO_LEFS := $(LEF_DIR)/fakeregfile_128x64.lef

export LIBS_SS := $(strip $(call std_libs,SS) $(call rvt_libs,SS) $(MACRO_LIBS))
export LIBS_FF := $(strip $(call std_libs,FF) $(call rvt_libs,FF) $(MACRO_LIBS))
export LIBS_TT := $(strip $(call std_libs,TT) $(call rvt_libs,TT) $(MACRO_LIBS))
LIBS_SS_SYNTH  := $(LIBS_SS)

export TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEFS  := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
                   $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef
export MACRO_LEFS

# The SRAM has no GDS of its own.
export SC_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                 $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
                 $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

# -----------------------------------------------------------------------------
# Cells barred from synthesis and repair
# -----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, and the platform bars *x1p*, *xp* and ICG from
# inference. Instantiated ICGs stay because they are kept cells, and RVT
# stays out because only the port driver comes from it.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R
SYNTH_DONT_USE := $(DONT_USE_CELLS)

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# A stamp is rewritten only when the md5 of its inputs changes, so a stage
# waits on new content and never on a new date alone. Each make writes its
# own temporary file and renames it over the stamp, because two makes can
# evaluate the same stamp at once.
define content_stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; \
	  md5sum $(filter-out FORCE,$^) > $$new || { rm -f $$new; exit 1; }; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

.PHONY: FORCE
FORCE:
