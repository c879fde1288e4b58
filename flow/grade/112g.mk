# The 112G grade: the design of release 1.2 built again from synthesis to GDS at a 1.1377 ns core period, in its
# own build folder, with the released outline, pins, memories and grid. Its sources are the released RTL,
# reference model, testbench and PLL model with ECO 1's patches and the grade's own, applied to a copy.
G := $(BUILD)/112g
GRADE :=
GRADE_DIR := grade/112g
GRADE_PATCHES := $(sort $(wildcard $(GRADE_DIR)/*.patch))
GRADE_SOURCES := $(shell find rtl model tb models -type f | sort)

$(G)/src/stamp: $(G)/stamps/src.sha
	rm -rf $(G)/src
	mkdir -p $(G)/src
	cp -r rtl model tb models $(G)/src/
	for patch in $(ECO_PATCHES) $(GRADE_PATCHES); do patch -d $(G)/src -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	touch $@

$(G)/stamps/src.sha: FORCE
	@tclsh flow/common/stamp.tcl $@ $(GRADE_SOURCES) $(ECO_PATCHES) $(GRADE_PATCHES)

# both levels run through the released stages in the grade's folder, with its constraints and sources and the
# settings that the partition and top makefiles give the grade
GRADE_PARTITION_RTL := $(addprefix $(G)/src/,$(PARTITION_RTL))
GRADE_TOP_RTL := $(addprefix $(G)/src/,$(TOP_RTL))
GRADE_PARTITION_SDC := constraints/input_scheduler_112g.sdc
GRADE_TOP_SDC := constraints/pigfish_arb_112g.sdc
GRADE_MAKE = $(MAKE) BUILD=$(G) GRADE=112g PARTITION_SDC=$(GRADE_PARTITION_SDC) TOP_SDC=$(GRADE_TOP_SDC) \
  PARTITION_RTL="$(GRADE_PARTITION_RTL)" TOP_RTL="$(GRADE_TOP_RTL)" TOP_SIGNOFF_CONFIG=signoff/pigfish_arb_112g.toml

.PHONY: 112g-partition-modes 112g-modes 112g-picture 112g-src 112g-partition-place 112g-partition 112g-top-synth 112g-top-place \
  112g-top 112g-views
112g-src: $(G)/src/stamp
112g-partition-place: 112g-src
	$(GRADE_MAKE) input_scheduler-place
112g-top-synth: 112g-src
	$(GRADE_MAKE) pigfish_arb-synth
112g-partition: 112g-src
	$(GRADE_MAKE) input_scheduler-finish input_scheduler-views
112g-top-place: 112g-partition
	$(GRADE_MAKE) top-place
112g-top: 112g-partition
	$(GRADE_MAKE) top-finish top-chains
112g-partition-modes: 112g-partition
	$(GRADE_MAKE) -j3 input_scheduler-modes
112g-modes: 112g-top
	$(GRADE_MAKE) -j3 input_scheduler-modes top-modes
112g-picture: 112g-top
	$(GRADE_MAKE) layout-picture LAYOUT_IMAGE=doc/layout_112g.png
112g-views: 112g-top
	$(GRADE_MAKE) $(foreach m,func shift capture,$(G)/input_scheduler/views/input_scheduler_$(m).sdc)

# both levels of the grade from synthesis to GDS, the sign-off command on both grade configurations and the
# project's own checks with the grade's files; like make a-signoff, a failed check is counted and the rest run
GRADE_LOG := $(G)/signoff-all
# make 112g-signoff GRADE_SIGNOFF_ARGS=--record writes the grade's figures to runs/signoff.csv
GRADE_SIGNOFF_ARGS :=
GRADE_CHECK_FOLDERS := --partition $(G)/input_scheduler --top $(G)/pigfish_arb
GRADE_CHECK_SDC := --partition-sdc $(GRADE_PARTITION_SDC) --top-sdc $(GRADE_TOP_SDC)
.PHONY: 112g-signoff
112g-signoff:
	$(MAKE) 112g-views
	mkdir -p $(GRADE_LOG)
	failed=""; \
	check() { name=$$1; shift; echo "== $$name"; if "$$@" > $(GRADE_LOG)/$$name.log 2>&1; then echo "ok $$name"; \
	  else failed="$$failed $$name"; echo "FAILED $$name"; tail -5 $(GRADE_LOG)/$$name.log; fi; }; \
	check power-sources $(GRADE_MAKE) top-power-check; \
	check signoff-input_scheduler_112g signoff run signoff/input_scheduler_112g.toml $(GRADE_SIGNOFF_ARGS) $(SIGNOFF_J); \
	check signoff-pigfish_arb_112g signoff run signoff/pigfish_arb_112g.toml $(GRADE_SIGNOFF_ARGS) $(SIGNOFF_J); \
	check four-state bash tests/four_state/run.sh --design $(GRADE_DIR)/pigfish_arb.json --models $(G)/src/models \
	  --out $(G)/four_state; \
	check random-starts bash tests/random_starts/run.sh --partition-design $(GRADE_DIR)/input_scheduler.json \
	  --top-design $(GRADE_DIR)/pigfish_arb.json --out $(G)/random_starts $(G)/pigfish_arb; \
	check scan-shift-input_scheduler bash tests/scan_shift/run.sh --out $(G) $(G)/input_scheduler/final.def input_scheduler; \
	check scan-shift-pigfish_arb bash tests/scan_shift/run.sh --out $(G) $(G)/pigfish_arb $(G)/input_scheduler; \
	check scan-capture bash tests/scan_shift/run.sh --out $(G) --capture $(G)/pigfish_arb $(G)/input_scheduler; \
	check scan-capture-damaged bash tests/scan_shift/run.sh --out $(G) --capture --self-test $(G)/pigfish_arb $(G)/input_scheduler; \
	check flat-timing bash tests/flat_timing/run.sh $(GRADE_CHECK_FOLDERS) $(GRADE_CHECK_SDC) --out $(G)/flat_timing; \
	check view-check bash tests/view_check/run.sh $(GRADE_CHECK_FOLDERS) $(GRADE_CHECK_SDC) --out $(G)/view_check; \
	check view-check-tt bash tests/view_check/run.sh --corner tt $(GRADE_CHECK_FOLDERS) $(GRADE_CHECK_SDC) \
	  --out $(G)/view_check; \
	check view-check-ff bash tests/view_check/run.sh --corner ff $(GRADE_CHECK_FOLDERS) $(GRADE_CHECK_SDC) \
	  --out $(G)/view_check; \
	check view-check-damaged bash tests/view_check/run.sh --self-test $(GRADE_CHECK_FOLDERS) $(GRADE_CHECK_SDC) \
	  --out $(G)/view_check; \
	check pll-keep-out $(GRADE_MAKE) top-check-routed; \
	check pll-keep-out-damaged $(GRADE_MAKE) top-check-routed-bad; \
	check targets python3 tests/targets/check.py --partition-def $(G)/input_scheduler/final.def \
	  --top-def $(G)/pigfish_arb/final.def --flat $(G)/flat_timing --chains $(G)/pigfish_arb/reports/scan_chains_all.txt \
	  --partition-config input_scheduler_112g --top-config pigfish_arb_112g --build $(G) --out $(G)/targets; \
	echo "failed:$${failed:- none}"; [ -z "$$failed" ]
