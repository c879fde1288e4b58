# Revision B0: the design of release 1.2.1 (ECO 1's function) built in full from synthesis to GDS at 830 MHz, in
# its own build folder, with the released outline, pins, memories, PLL, grid and layers and no ECO stage. Its
# sources are the released RTL, reference model, testbench and PLL model with ECO 1's patches and those of the
# PLL control path, applied to a copy; its constraints are the released ones with scan_en timed in shift mode
# and a bound on the PLL's lock wire.
B0 := $(BUILD)/b0
REVISION :=
B0_DIR := b0
B0_SOURCES := $(shell find rtl model tb models -type f | sort)
PLL_CONTROL_PATCHES := $(wildcard eco/pll_control/rtl.patch eco/pll_control/models.patch eco/pll_control/tb.patch)
B0_PATCHES := $(ECO_PATCHES) $(PLL_CONTROL_PATCHES)

$(B0)/src/stamp: $(B0)/stamps/src.sha
	rm -rf $(B0)/src
	mkdir -p $(B0)/src
	cp -r rtl model tb models $(B0)/src/
	for patch in $(B0_PATCHES); do patch -d $(B0)/src -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	touch $@

$(B0)/stamps/src.sha: FORCE
	@tclsh flow/common/stamp.tcl $@ $(B0_SOURCES) $(B0_PATCHES)

# both levels run through the released stages in B0's folder, with its constraints and sources and the
# settings that the partition and top makefiles give the revision
B0_PARTITION_RTL := $(addprefix $(B0)/src/,$(PARTITION_RTL))
B0_TOP_RTL := $(addprefix $(B0)/src/,$(TOP_RTL))
B0_PARTITION_SDC := constraints/input_scheduler_b0.sdc
B0_TOP_SDC := constraints/pigfish_arb_b0.sdc
B0_MAKE = $(MAKE) BUILD=$(B0) REVISION=b0 PARTITION_SDC=$(B0_PARTITION_SDC) TOP_SDC=$(B0_TOP_SDC) \
  PARTITION_RTL="$(B0_PARTITION_RTL)" TOP_RTL="$(B0_TOP_RTL)" TOP_SIGNOFF_CONFIG=signoff/pigfish_arb_b0.toml

.PHONY: b0-src b0-partition-place b0-partition b0-top-synth b0-top-place b0-top b0-partition-modes b0-modes \
  b0-picture b0-views
b0-src: $(B0)/src/stamp
b0-partition-place: b0-src
	$(B0_MAKE) input_scheduler-place
b0-top-synth: b0-src
	$(B0_MAKE) pigfish_arb-synth
b0-partition: b0-src
	$(B0_MAKE) input_scheduler-finish input_scheduler-views
b0-top-place: b0-partition
	$(B0_MAKE) top-place
b0-top: b0-partition
	$(B0_MAKE) top-finish top-chains
b0-partition-modes: b0-partition
	$(B0_MAKE) -j3 input_scheduler-modes
b0-modes: b0-top
	$(B0_MAKE) -j3 input_scheduler-modes top-modes
b0-picture: b0-top
	$(B0_MAKE) layout-picture LAYOUT_IMAGE=doc/layout_b0.png
b0-views: b0-top
	$(B0_MAKE) $(foreach m,func shift capture,$(B0)/input_scheduler/views/input_scheduler_$(m).sdc)

# both levels of B0 from synthesis to GDS and its hand-off views, the sign-off command on both B0 configurations
# and the project's own checks on B0's files, scan_en timed in shift; like make a-signoff, a failed check is
# counted and the rest run
B0_LOG := $(B0)/signoff-all
# make b0-signoff B0_SIGNOFF_ARGS=--record writes B0's figures to runs/signoff.csv
B0_SIGNOFF_ARGS :=
B0_CHECK_FOLDERS := --partition $(B0)/input_scheduler --top $(B0)/pigfish_arb
B0_CHECK_SDC := --partition-sdc $(B0_PARTITION_SDC) --top-sdc $(B0_TOP_SDC)
.PHONY: b0-signoff
b0-signoff:
	$(MAKE) b0-views
	$(MAKE) handoff HANDOFF_REVISION=b0
	mkdir -p $(B0_LOG)
	failed=""; \
	check() { name=$$1; shift; echo "== $$name"; if "$$@" > $(B0_LOG)/$$name.log 2>&1; then echo "ok $$name"; \
	  else failed="$$failed $$name"; echo "FAILED $$name"; tail -5 $(B0_LOG)/$$name.log; fi; }; \
	check power-sources $(B0_MAKE) top-power-check; \
	check signoff-input_scheduler_b0 signoff run signoff/input_scheduler_b0.toml $(B0_SIGNOFF_ARGS) $(SIGNOFF_J); \
	check signoff-pigfish_arb_b0 signoff run signoff/pigfish_arb_b0.toml $(B0_SIGNOFF_ARGS) $(SIGNOFF_J); \
	check four-state bash tests/four_state/run.sh --design $(B0_DIR)/pigfish_arb.json --models $(B0)/src/models --out $(B0)/four_state; \
	check random-starts bash tests/random_starts/run.sh --partition-design $(B0_DIR)/input_scheduler.json \
	  --top-design $(B0_DIR)/pigfish_arb.json --out $(B0)/random_starts $(B0)/pigfish_arb; \
	check scan-shift-input_scheduler bash tests/scan_shift/run.sh --out $(B0) $(B0)/input_scheduler/final.def input_scheduler; \
	check scan-shift-pigfish_arb bash tests/scan_shift/run.sh --out $(B0) $(B0)/pigfish_arb $(B0)/input_scheduler; \
	check scan-capture bash tests/scan_shift/run.sh --out $(B0) --capture $(B0)/pigfish_arb $(B0)/input_scheduler; \
	check scan-capture-damaged bash tests/scan_shift/run.sh --out $(B0) --capture --self-test $(B0)/pigfish_arb \
	  $(B0)/input_scheduler; \
	check flat-timing bash tests/flat_timing/run.sh --scan-en-timed $(B0_CHECK_FOLDERS) $(B0_CHECK_SDC) \
	  --out $(B0)/flat_timing; \
	check view-check bash tests/view_check/run.sh $(B0_CHECK_FOLDERS) $(B0_CHECK_SDC) --out $(B0)/view_check; \
	check view-check-tt bash tests/view_check/run.sh --corner tt $(B0_CHECK_FOLDERS) $(B0_CHECK_SDC) \
	  --out $(B0)/view_check; \
	check view-check-ff bash tests/view_check/run.sh --corner ff $(B0_CHECK_FOLDERS) $(B0_CHECK_SDC) \
	  --out $(B0)/view_check; \
	check view-check-damaged bash tests/view_check/run.sh --self-test $(B0_CHECK_FOLDERS) $(B0_CHECK_SDC) \
	  --out $(B0)/view_check; \
	check pll-keep-out $(B0_MAKE) top-check-routed; \
	check pll-keep-out-damaged $(B0_MAKE) top-check-routed-bad; \
	check targets python3 tests/targets/check.py --partition-def $(B0)/input_scheduler/final.def \
	  --top-def $(B0)/pigfish_arb/final.def --flat $(B0)/flat_timing --chains $(B0)/pigfish_arb/reports/scan_chains_all.txt \
	  --partition-config input_scheduler_b0 --top-config pigfish_arb_b0 --build $(B0) --out $(B0)/targets; \
	echo "failed:$${failed:- none}"; [ -z "$$failed" ]
