# The compact derivative (release 1.5): revision B0's design, function, clocks, modes, ports, memories, PLL and
# timing targets, laid out again in a smaller outline sized from B0's routed area and the top's bump lattice
# (partition die 98.064 x 74.25 um, top about 266.1 x 325.0 um). Its sources are B0's, patched alike in a copy
# in its own build folder; its constraints are B0's files.
COMPACT := $(BUILD)/compact
COMPACT_DIR := compact
COMPACT_SOURCES := $(B0_SOURCES)

$(COMPACT)/src/stamp: $(COMPACT)/stamps/src.sha
	rm -rf $(COMPACT)/src
	mkdir -p $(COMPACT)/src
	cp -r rtl model tb models $(COMPACT)/src/
	for patch in $(B0_PATCHES); do patch -d $(COMPACT)/src -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	touch $@

$(COMPACT)/stamps/src.sha: FORCE
	@tclsh flow/common/stamp.tcl $@ $(COMPACT_SOURCES) $(B0_PATCHES)

# both levels run through the released stages in the derivative's folder, with B0's constraints and sources and
# the settings that the partition and top makefiles give the derivative (outline, placement density, repair)
COMPACT_PARTITION_RTL := $(addprefix $(COMPACT)/src/,$(PARTITION_RTL))
COMPACT_TOP_RTL := $(addprefix $(COMPACT)/src/,$(TOP_RTL))
COMPACT_PARTITION_SDC := $(B0_PARTITION_SDC)
COMPACT_TOP_SDC := $(B0_TOP_SDC)
COMPACT_MAKE = $(MAKE) BUILD=$(COMPACT) REVISION=compact PARTITION_SDC=$(COMPACT_PARTITION_SDC) TOP_SDC=$(COMPACT_TOP_SDC) \
  PARTITION_RTL="$(COMPACT_PARTITION_RTL)" TOP_RTL="$(COMPACT_TOP_RTL)" TOP_SIGNOFF_CONFIG=signoff/pigfish_arb_compact.toml

.PHONY: compact-src compact-partition-place compact-partition compact-top-synth compact-top-place compact-top compact-partition-modes compact-modes \
  compact-picture compact-views
compact-src: $(COMPACT)/src/stamp
compact-partition-place: compact-src
	$(COMPACT_MAKE) input_scheduler-place
compact-top-synth: compact-src
	$(COMPACT_MAKE) pigfish_arb-synth
compact-partition: compact-src
	$(COMPACT_MAKE) input_scheduler-finish input_scheduler-views
compact-top-place: compact-partition
	$(COMPACT_MAKE) top-place
compact-top: compact-partition
	$(COMPACT_MAKE) top-finish top-chains
compact-partition-modes: compact-partition
	$(COMPACT_MAKE) -j3 input_scheduler-modes
compact-modes: compact-top
	$(COMPACT_MAKE) -j3 input_scheduler-modes top-modes
compact-picture: compact-top
	$(COMPACT_MAKE) layout-picture LAYOUT_IMAGE=doc/layout_compact.png
compact-views: compact-top
	$(COMPACT_MAKE) $(foreach m,func shift capture,$(COMPACT)/input_scheduler/views/input_scheduler_$(m).sdc)

# both levels of the derivative from synthesis to GDS and its hand-off views, the sign-off command on both of its
# configurations and the project's own checks on its files, scan_en timed in shift, utilization against the
# derivative's own target, the grid stage's static drop, and the partition's routability against B0's (figures
# written from B0's layout of run B3 by make compact-b0-route-figures); like make a-signoff, a failed check is
# counted and the rest run
COMPACT_LOG := $(COMPACT)/signoff-all
# make compact-signoff COMPACT_SIGNOFF_ARGS=--record writes the derivative's figures to runs/signoff.csv
COMPACT_SIGNOFF_ARGS :=
COMPACT_CHECK_FOLDERS := --partition $(COMPACT)/input_scheduler --top $(COMPACT)/pigfish_arb
COMPACT_CHECK_SDC := --partition-sdc $(COMPACT_PARTITION_SDC) --top-sdc $(COMPACT_TOP_SDC)
.PHONY: compact-signoff
compact-signoff:
	$(MAKE) compact-views
	$(MAKE) handoff HANDOFF_REVISION=compact
	mkdir -p $(COMPACT_LOG)
	failed=""; \
	check() { name=$$1; shift; echo "== $$name"; if "$$@" > $(COMPACT_LOG)/$$name.log 2>&1; then echo "ok $$name"; \
	  else failed="$$failed $$name"; echo "FAILED $$name"; tail -5 $(COMPACT_LOG)/$$name.log; fi; }; \
	check power-sources $(COMPACT_MAKE) top-power-check; \
	check grid-ir $(COMPACT_MAKE) top-grid-ir; \
	check grid-ir-damaged $(COMPACT_MAKE) top-grid-ir-bad; \
	check routability python3 tools/route_figures.py --reference-file flow/compact/b0_route_figures.json \
	  $(COMPACT)/input_scheduler; \
	check signoff-input_scheduler_compact signoff run signoff/input_scheduler_compact.toml $(COMPACT_SIGNOFF_ARGS) $(SIGNOFF_J); \
	check signoff-pigfish_arb_compact signoff run signoff/pigfish_arb_compact.toml $(COMPACT_SIGNOFF_ARGS) $(SIGNOFF_J); \
	check four-state bash tests/four_state/run.sh --design $(COMPACT_DIR)/pigfish_arb.json --models $(COMPACT)/src/models --out $(COMPACT)/four_state; \
	check random-starts bash tests/random_starts/run.sh --partition-design $(COMPACT_DIR)/input_scheduler.json \
	  --top-design $(COMPACT_DIR)/pigfish_arb.json --out $(COMPACT)/random_starts $(COMPACT)/pigfish_arb; \
	check scan-shift-input_scheduler bash tests/scan_shift/run.sh --out $(COMPACT) $(COMPACT)/input_scheduler/final.def input_scheduler; \
	check scan-shift-pigfish_arb bash tests/scan_shift/run.sh --out $(COMPACT) $(COMPACT)/pigfish_arb $(COMPACT)/input_scheduler; \
	check scan-capture bash tests/scan_shift/run.sh --out $(COMPACT) --capture $(COMPACT)/pigfish_arb $(COMPACT)/input_scheduler; \
	check scan-capture-damaged bash tests/scan_shift/run.sh --out $(COMPACT) --capture --self-test $(COMPACT)/pigfish_arb \
	  $(COMPACT)/input_scheduler; \
	check flat-timing bash tests/flat_timing/run.sh --scan-en-timed $(COMPACT_CHECK_FOLDERS) $(COMPACT_CHECK_SDC) \
	  --out $(COMPACT)/flat_timing; \
	check view-check bash tests/view_check/run.sh $(COMPACT_CHECK_FOLDERS) $(COMPACT_CHECK_SDC) --out $(COMPACT)/view_check; \
	check view-check-tt bash tests/view_check/run.sh --corner tt $(COMPACT_CHECK_FOLDERS) $(COMPACT_CHECK_SDC) \
	  --out $(COMPACT)/view_check; \
	check view-check-ff bash tests/view_check/run.sh --corner ff $(COMPACT_CHECK_FOLDERS) $(COMPACT_CHECK_SDC) \
	  --out $(COMPACT)/view_check; \
	check view-check-damaged bash tests/view_check/run.sh --self-test $(COMPACT_CHECK_FOLDERS) $(COMPACT_CHECK_SDC) \
	  --out $(COMPACT)/view_check; \
	check pll-keep-out $(COMPACT_MAKE) top-check-routed; \
	check pll-keep-out-damaged $(COMPACT_MAKE) top-check-routed-bad; \
	check targets python3 tests/targets/check.py --partition-def $(COMPACT)/input_scheduler/final.def \
	  --top-def $(COMPACT)/pigfish_arb/final.def --flat $(COMPACT)/flat_timing --chains $(COMPACT)/pigfish_arb/reports/scan_chains_all.txt \
	  --partition-config input_scheduler_compact --top-config pigfish_arb_compact --build $(COMPACT) \
	  --utilization 59 61 --out $(COMPACT)/targets; \
	echo "failed:$${failed:- none}"; [ -z "$$failed" ]

# B0's routability figures, which the derivative's partition is judged against, from B0's own build
.PHONY: compact-b0-route-figures
compact-b0-route-figures: b0-partition
	python3 tools/route_figures.py --write flow/compact/b0_route_figures.json $(B0)/input_scheduler
