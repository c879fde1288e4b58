include tools/flow.mk

BUILD := build

# kit
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VTS := LVT RVT SLVT
export SC_LEFS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef)
cell_libs = $(foreach vt,$(VTS),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export LIB_SLOW := $(call cell_libs,SS)
export LIB_FAST := $(call cell_libs,FF)
export LIB_TYPICAL := $(call cell_libs,TT)
MACROS := fakeram_256x64 fakeram7_256x32 fakeregfile_32x46
export MACRO_LEFS := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export MACRO_LIBS := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SC_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt:%VT=%)_220121a.gds)

# the small x1p and xp cells crowd pins; the Q flop has no scan twin; clock gates only where the rtl puts them
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

.PHONY: all FORCE
.DELETE_ON_ERROR:
all: input_scheduler-place

include flow/partition/partition.mk
-include flow/top/top.mk

# pictures of a stage's DEF: make picture DEF=... PNG=...
picture:
	PICTURE_DEF=$(DEF) PICTURE=$(PNG) $(call picture,flow/common/picture.tcl,$(PNG).log)
