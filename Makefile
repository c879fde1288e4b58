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
# the memories have one typical view, which serves every corner
export MACRO_LIBS_SLOW := $(MACRO_LIBS)
export MACRO_LIBS_TYPICAL := $(MACRO_LIBS)
export MACRO_LIBS_FAST := $(MACRO_LIBS)
export SC_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt:%VT=%)_220121a.gds)

# the small x1p and xp cells crowd pins; the Q flop has no scan twin; clock gates only where the rtl puts them
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

.PHONY: all FORCE
.DELETE_ON_ERROR:
all: input_scheduler-place

include flow/partition/partition.mk
-include flow/top/top.mk
include flow/eco/buffer_limit.mk
include flow/grade/112g.mk
include flow/b0/b0.mk
include flow/compact/compact.mk

# constraints of each mode as the timer holds them on the final partition
$(BUILD)/input_scheduler/views/input_scheduler_%.sdc: $(BUILD)/input_scheduler/10_final.odb flow/common/write_sdc.tcl
	export IN_DB=$< SPEF=$(BUILD)/input_scheduler/final.spef OUT=$(BUILD)/input_scheduler/sdc SDC_MODE=$* SDC_OUT=$@; \
	  $(call stage,flow/common/write_sdc.tcl,$(BUILD)/input_scheduler/logs/sdc_$*.log)

# hand-off views of both levels, with the PLL's: GDS, abstract, timing views, netlist, parasitics and constraints.
# The kit has one set of extraction rules, so each level has one extraction, which serves every corner.
# make handoff hands over revision B0, the design of record, and the compact derivative (release 1.5), each in a
# folder of its own under build/handoff; HANDOFF_REVISION=a revision A as released (1.1), HANDOFF_ECO=eco1
# revision A after ECO 1, and HANDOFF_GRADE=112g the 112G grade, each with the PLL model of its sources
HANDOFF := $(BUILD)/handoff
HANDOFF_PARTITION := $(foreach f,final.gds final.v final.spef views/input_scheduler.lef \
  $(foreach c,ss tt ff,views/input_scheduler_$(c).lib) $(foreach m,func shift capture,views/input_scheduler_$(m).sdc),$(BUILD)/input_scheduler/$(f))
PLL_MODEL := models/quadrant_pll_pkg.sv models/quadrant_pll_model.sv
HANDOFF_REVISION := b0 compact
HANDOFF_ECO :=
HANDOFF_GRADE :=
HANDOFF_SOURCES := $(or $(HANDOFF_ECO),$(HANDOFF_GRADE),$(HANDOFF_REVISION))
.PHONY: handoff handoff-one
handoff:
	for source in $(HANDOFF_SOURCES); do $(MAKE) handoff-one HANDOFF_ONE=$$source || exit 1; done

# one design's views: a for revision A (built in the main folder), else the name of its build folder
HANDOFF_ONE :=
HANDOFF_OUT := $(HANDOFF)/$(HANDOFF_ONE)
HANDOFF_PLL_MODEL := $(if $(filter 112g b0 compact,$(HANDOFF_ONE)),$(addprefix $(BUILD)/$(HANDOFF_ONE)/src/,$(PLL_MODEL)),$(PLL_MODEL))
HANDOFF_FOLDER := $(BUILD)/$(if $(filter-out a,$(HANDOFF_ONE)),$(HANDOFF_ONE)/)
handoff-one:
	$(if $(filter a,$(HANDOFF_ONE)),$(MAKE) a-build,$(MAKE) $(HANDOFF_ONE)-views)
	rm -rf $(HANDOFF_OUT)
	for level in input_scheduler pigfish_arb; do \
	  folder=$(HANDOFF_FOLDER)$$level; mkdir -p $(HANDOFF_OUT)/$$level; \
	  cp $$folder/final.gds $(HANDOFF_OUT)/$$level/$$level.gds; \
	  cp $$folder/final.v $(HANDOFF_OUT)/$$level/$$level.v; \
	  cp $$folder/final.spef $(HANDOFF_OUT)/$$level/$$level.spef; \
	  cp $$folder/views/$$level.lef $$folder/views/$$level*.lib $$folder/views/$$level*.sdc $(HANDOFF_OUT)/$$level/; \
	done
	mkdir -p $(HANDOFF_OUT)/quadrant_pll
	cp views/quadrant_pll.lef views/quadrant_pll_*.lib $(HANDOFF_PLL_MODEL) $(HANDOFF_OUT)/quadrant_pll/
	python3 flow/top/pll_budgets.py $(HANDOFF_FOLDER)pigfish_arb/reports/bumps.tsv $(PLL_HALO_UM) $(HANDOFF_OUT)/quadrant_pll/budgets.txt
	commit="$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ', with local changes')"; \
	  cd $(HANDOFF_OUT) && { echo "# hand-off views of $(if $(filter a,$(HANDOFF_ONE)),revision A,$(HANDOFF_ONE)) at commit $$commit"; \
	  find . -type f ! -name manifest.txt | sort | xargs sha256sum; } > manifest.txt
	cat $(HANDOFF_OUT)/manifest.txt

# sign-off jobs of each run of the sign-off command; empty leaves the command its own default
SIGNOFF_JOBS :=
SIGNOFF_J := $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

# revision A (releases 1.0 and 1.1): both levels to GDS, the partition first and the top in a make of its own,
# which reads the partition's views (a make started before they exist takes the estimated ones)
.PHONY: a-build a-signoff a-checks
a-build:
	$(MAKE) input_scheduler-finish input_scheduler-views $(HANDOFF_PARTITION)
	$(MAKE) top-finish top-chains

# revision A rebuilt from nothing, then the sign-off command at both levels and the project's own checks; a build
# that fails stops it, a check that fails is counted and the rest still run
SIGNOFF_LOG := $(BUILD)/signoff-all
a-signoff:
	$(MAKE) input_scheduler-clean top-clean
	$(MAKE) a-build
	$(MAKE) a-checks
a-checks:
	mkdir -p $(SIGNOFF_LOG)
	failed=""; \
	check() { name=$$1; shift; echo "== $$name"; if "$$@" > $(SIGNOFF_LOG)/$$name.log 2>&1; then echo "ok $$name"; \
	  else failed="$$failed $$name"; echo "FAILED $$name"; tail -5 $(SIGNOFF_LOG)/$$name.log; fi; }; \
	check power-sources $(MAKE) top-power-check; \
	check signoff-input_scheduler signoff run signoff/input_scheduler.toml $(SIGNOFF_J); \
	check signoff-pigfish_arb signoff run signoff/pigfish_arb.toml $(SIGNOFF_J); \
	check four-state bash tests/four_state/run.sh; \
	check random-starts bash tests/random_starts/run.sh; \
	check scan-shift-input_scheduler bash tests/scan_shift/run.sh $(BUILD)/input_scheduler/final.def input_scheduler; \
	check scan-shift-pigfish_arb bash tests/scan_shift/run.sh $(BUILD)/pigfish_arb $(BUILD)/input_scheduler; \
	check scan-capture bash tests/scan_shift/run.sh --capture $(BUILD)/pigfish_arb $(BUILD)/input_scheduler; \
	check scan-capture-damaged bash tests/scan_shift/run.sh --capture --self-test $(BUILD)/pigfish_arb $(BUILD)/input_scheduler; \
	check flat-timing bash tests/flat_timing/run.sh; \
	check view-check bash tests/view_check/run.sh; \
	check view-check-tt bash tests/view_check/run.sh --corner tt; \
	check view-check-ff bash tests/view_check/run.sh --corner ff; \
	check view-check-damaged bash tests/view_check/run.sh --self-test; \
	check view-check-damaged-tt bash tests/view_check/run.sh --self-test --corner tt; \
	check pll-keep-out $(MAKE) top-check-routed; \
	check pll-keep-out-damaged $(MAKE) top-check-routed-bad; \
	check targets python3 tests/targets/check.py; \
	echo "failed:$${failed:- none}"; [ -z "$$failed" ]

# every released design rebuilt from an empty folder and signed off, each in its own build folder: revision A
# with ECO 1 on its database (releases 1.0 to 1.2.1), the 112G grade (1.3), revision B0 (1.4) and the compact
# derivative (1.5). Revision A is built first; then its checks, ECO 1 (which patches its database), the grade, B0
# and the derivative run side by side. Each ends
# with its own checks' summary, and the last lines give one verdict per configuration and each design's own
# checks
DESIGNS_LOG := $(BUILD)/signoff-designs
# cores for each sign-off run while five designs run side by side (15 on this machine)
DESIGN_JOBS := 3
SIGNOFF_CONFIGS := input_scheduler:signoff-all pigfish_arb:signoff-all input_scheduler_eco1:eco1/signoff-all \
  pigfish_arb_eco1:eco1/signoff-all input_scheduler_112g:112g/signoff-all pigfish_arb_112g:112g/signoff-all \
  input_scheduler_b0:b0/signoff-all pigfish_arb_b0:b0/signoff-all \
  input_scheduler_compact:compact/signoff-all pigfish_arb_compact:compact/signoff-all
.PHONY: signoff
signoff:
	rm -rf $(E) $(G) $(B0) $(COMPACT) $(DESIGNS_LOG) $(BUILD)/signoff $(HANDOFF)
	mkdir -p $(DESIGNS_LOG)
	$(MAKE) $(PLL_VIEWS)
	{ if $(MAKE) input_scheduler-clean top-clean a-build > $(DESIGNS_LOG)/revision_a_build.log 2>&1; then \
	    { $(MAKE) a-checks SIGNOFF_JOBS=$(DESIGN_JOBS) > $(DESIGNS_LOG)/revision_a.log 2>&1; \
	      echo $$? > $(DESIGNS_LOG)/revision_a.status; } & \
	    { $(MAKE) eco1-signoff SIGNOFF_JOBS=$(DESIGN_JOBS) > $(DESIGNS_LOG)/eco1.log 2>&1; \
	      echo $$? > $(DESIGNS_LOG)/eco1.status; } & \
	    wait; \
	  else echo 2 > $(DESIGNS_LOG)/revision_a.status; echo 2 > $(DESIGNS_LOG)/eco1.status; fi; } & \
	{ $(MAKE) 112g-signoff SIGNOFF_JOBS=$(DESIGN_JOBS) > $(DESIGNS_LOG)/112g.log 2>&1; echo $$? > $(DESIGNS_LOG)/112g.status; } & \
	{ $(MAKE) b0-signoff SIGNOFF_JOBS=$(DESIGN_JOBS) > $(DESIGNS_LOG)/b0.log 2>&1; echo $$? > $(DESIGNS_LOG)/b0.status; } & \
	{ $(MAKE) compact-signoff SIGNOFF_JOBS=$(DESIGN_JOBS) > $(DESIGNS_LOG)/compact.log 2>&1; \
	  echo $$? > $(DESIGNS_LOG)/compact.status; } & \
	wait
	python3 flow/common/signoff_summary.py $(BUILD) $(DESIGNS_LOG) $(SIGNOFF_CONFIGS)

# the release bars on each configuration that make signoff built, where an open item fails; up to four at once
RELEASE_LOG := $(BUILD)/release
RELEASE_CONFIGS := input_scheduler pigfish_arb input_scheduler_eco1 pigfish_arb_eco1 input_scheduler_112g \
  pigfish_arb_112g input_scheduler_b0 pigfish_arb_b0 input_scheduler_compact pigfish_arb_compact
.PHONY: release
release:
	rm -rf $(RELEASE_LOG)
	mkdir -p $(RELEASE_LOG)
	printf '%s\n' $(RELEASE_CONFIGS) | xargs -P 4 -I NAME sh -c \
	  'signoff run signoff/NAME.toml --release -j 4 --out $(RELEASE_LOG)/NAME > $(RELEASE_LOG)/NAME.log 2>&1; true'
	python3 flow/common/signoff_summary.py --release $(BUILD) $(RELEASE_LOG) $(RELEASE_CONFIGS)

# pictures of a stage's DEF: make picture DEF=... PNG=...
picture:
	PICTURE_DEF=$(DEF) PICTURE=$(PNG) $(call picture,flow/common/picture.tcl,$(PNG).log)
