# ECO 1, the buffer limit per port, made on the released partition database. The released sources stay as
# they are; the patches in eco/buffer_limit apply to a copy, which is synthesized with the released settings.
E := $(BUILD)/eco1
ECO_DIR := eco/buffer_limit
ECO_PATCHES := $(ECO_DIR)/rtl.patch $(wildcard $(ECO_DIR)/model.patch $(ECO_DIR)/tb.patch)
ECO_SOURCES := $(shell find rtl model tb -type f | sort)
ECO_PARTITION_RTL := $(addprefix $(E)/src/,$(PARTITION_RTL))

# patched copy of the RTL, the reference model and the testbench
$(E)/src/stamp: $(E)/stamps/src.sha
	rm -rf $(E)/src
	mkdir -p $(E)/src
	cp -r rtl model tb $(E)/src/
	for patch in $(ECO_PATCHES); do patch -d $(E)/src -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	touch $@

$(E)/stamps/src.sha: FORCE
	@tclsh flow/common/stamp.tcl $@ $(ECO_SOURCES) $(ECO_PATCHES)

$(ECO_PARTITION_RTL): $(E)/src/stamp

# the patched partition, synthesized with the released settings
$(E)/input_scheduler/1_synth.v: $(E)/stamps/1_synth.sha
	$(call synthesize,input_scheduler,$(E)/input_scheduler/synth,$(ECO_PARTITION_RTL),,$(PARTITION_SDC))
	cp $(E)/input_scheduler/synth/synth.v $@

$(E)/stamps/1_synth.sha: $(E)/src/stamp FORCE
	@tclsh flow/common/stamp.tcl $@ $(ECO_PARTITION_RTL) tools/synth.tcl $(PARTITION_SDC) \
	  -- $(PARTITION_RTL) $(SYNTH_EFFORT) $(DONT_USE_CELLS) $(LIB_SLOW) $(MACRO_LIBS)

.PHONY: eco1-src eco1-synth
eco1-src: $(E)/src/stamp
eco1-synth: $(E)/input_scheduler/1_synth.v

# the functional patch between the released and the patched netlist, checked against the routed netlist
EP := $(E)/input_scheduler
$(EP)/patch/patch.tcl: $(E)/stamps/patch.sha
	mkdir -p $(EP)/patch
	python3 flow/eco/netlist_patch.py --lef $(SC_LEFS) $(MACRO_LEFS) --liberty $(LIB_SLOW) \
	  --released $(P)/1_synth.v --layout $(P)/final.v --patched $(EP)/1_synth.v --top input_scheduler \
	  --prefix eco1 --tcl $@ --report $(EP)/patch/patch.txt

$(E)/stamps/patch.sha: $(EP)/1_synth.v $(P)/final.v FORCE
	@tclsh flow/common/stamp.tcl $@ $(P)/1_synth.v $(P)/final.v $(EP)/1_synth.v flow/eco/netlist_patch.py

# layout stages on the released partition database, with the released partition's settings
$(EP)/%: export DESIGN := input_scheduler
$(EP)/%: export SDC_FILE := $(PARTITION_SDC)
$(EP)/%: export REPORTS := $(EP)/reports
$(EP)/%: export SIGNAL_LAYERS := M2-M5
$(EP)/%: export CLOCK_LAYERS := M3-M5
$(EP)/%: export ROUTING_ADJUSTMENT := 0.3
$(EP)/%: export FILL_CELLS := DECAP*_ASAP7_75t_* FILLER*_ASAP7_75t_*
$(EP)/%: export CLOCK_TREE_BUILT := 1
$(EP)/%: export ECO_PATCH := $(EP)/patch/patch.tcl
$(EP)/%: export RELEASED_CHAINS := $(P)/reports/scan_chains.txt

# patch, place and route the new logic; then one repair round where a new path misses, in each mode
$(EP)/11_eco.odb: export IN_DB := $(P)/10_final.odb
$(EP)/11_eco.odb: export OUT := $(EP)/11_eco
$(EP)/11_eco.odb: $(E)/stamps/11_eco.sha
	$(call stage,flow/eco/partition_eco.tcl,$(EP)/logs/11_eco.log)
$(E)/stamps/11_eco.sha: $(P)/10_final.odb $(EP)/patch/patch.tcl FORCE
	@tclsh flow/common/stamp.tcl $@ $(P)/10_final.odb $(EP)/patch/patch.tcl flow/eco/partition_eco.tcl \
	  flow/common/open.tcl $(PARTITION_SDC) $(P)/reports/scan_chains.txt

# the ECO keeps the released hold margin of 10.3 ps at FF, which sign-off reads up to 0.5 ps below the
# flow's extraction; only the ends under it get buffers
ECO_SETUP_MARGIN := 0
ECO_HOLD_MARGIN := 10.8
# hold buffers go where they leave a request pin path this much setup slack, not onto the ready register's
# input, which the request pins share
ECO_HOLD_SETUP_MARGIN := 50
$(EP)/12_repair.odb: export IN_DB := $(EP)/11_eco.odb
$(EP)/12_repair.odb: export OUT := $(EP)/12_repair
$(EP)/12_repair.odb: export ECO_MODE := func
$(EP)/12_repair.odb: export ECO_SETUP_MARGIN := $(ECO_SETUP_MARGIN)
$(EP)/12_repair.odb: export ECO_HOLD_MARGIN := $(ECO_HOLD_MARGIN)
$(EP)/12_repair.odb: export HOLD_REPAIR_ARGS := -setup_margin $(ECO_HOLD_SETUP_MARGIN) $(TOP_HOLD_REPAIR_ARGS)
$(EP)/12_repair.odb: $(E)/stamps/12_repair.sha
	$(call stage,flow/top/eco.tcl,$(EP)/logs/12_repair.log)
$(E)/stamps/12_repair.sha: $(EP)/11_eco.odb FORCE
	@tclsh flow/common/stamp.tcl $@ $(EP)/11_eco.odb flow/top/eco.tcl flow/common/open.tcl $(PARTITION_SDC) \
	  -- $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_HOLD_SETUP_MARGIN) $(TOP_HOLD_REPAIR_ARGS)

$(EP)/12_repair_shift.odb: export IN_DB := $(EP)/12_repair.odb
$(EP)/12_repair_shift.odb: export OUT := $(EP)/12_repair_shift
$(EP)/12_repair_shift.odb: export ECO_MODE := shift
$(EP)/12_repair_shift.odb: export ECO_SETUP_MARGIN := $(ECO_SETUP_MARGIN)
$(EP)/12_repair_shift.odb: export ECO_HOLD_MARGIN := $(ECO_HOLD_MARGIN)
$(EP)/12_repair_shift.odb: export HOLD_REPAIR_ARGS := -setup_margin $(ECO_HOLD_SETUP_MARGIN) $(TOP_HOLD_REPAIR_ARGS)
$(EP)/12_repair_shift.odb: $(E)/stamps/12_repair_shift.sha
	$(call stage,flow/top/eco.tcl,$(EP)/logs/12_repair_shift.log)
$(E)/stamps/12_repair_shift.sha: $(EP)/12_repair.odb FORCE
	@tclsh flow/common/stamp.tcl $@ $(EP)/12_repair.odb flow/top/eco.tcl flow/common/open.tcl $(PARTITION_SDC) \
	  -- $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_HOLD_SETUP_MARGIN) $(TOP_HOLD_REPAIR_ARGS)

$(EP)/13_final.odb: export IN_DB := $(EP)/12_repair_shift.odb
$(EP)/13_final.odb: export OUT := $(EP)/13_final
$(EP)/13_final.odb: $(E)/stamps/13_final.sha
	$(call stage,flow/common/finish.tcl,$(EP)/logs/13_final.log)
$(E)/stamps/13_final.sha: $(EP)/12_repair_shift.odb FORCE
	@tclsh flow/common/stamp.tcl $@ $(EP)/12_repair_shift.odb flow/common/finish.tcl flow/common/open.tcl $(PARTITION_SDC)

$(EP)/views/input_scheduler_%.lib: $(EP)/13_final.odb flow/common/views.tcl
	export IN_DB=$(EP)/13_final.odb SPEF=$(EP)/final.spef OUT=$(EP)/view VIEW=$@ VIEW_CORNER=$*; \
	  $(call stage,flow/common/views.tcl,$(EP)/logs/view_$*.log)

$(EP)/final.gds: $(EP)/13_final.odb
	$(call merge_gds,input_scheduler,$(EP)/final.def,$(EP),$@)

.PHONY: eco1-patch eco1-partition
eco1-patch: $(EP)/patch/patch.tcl
eco1-partition: $(EP)/13_final.odb $(EP)/final.gds $(foreach c,ss tt ff,$(EP)/views/input_scheduler_$(c).lib)

# the top as released around the partition after the ECO: its layout is copied unchanged, the GDS takes the new
# partition, and its views are written again with the new partition's views
ET := $(E)/pigfish_arb
ECO_PARTITION_VIEWS := $(foreach c,ss tt ff,$(EP)/views/input_scheduler_$(c).lib) $(EP)/views/input_scheduler.lef
$(ET)/%: export DESIGN := pigfish_arb
$(ET)/%: export SDC_FILE := $(TOP_SDC)
$(ET)/%: export REPORTS := $(ET)/reports
$(ET)/%: export MACRO_LEFS := views/quadrant_pll.lef $(EP)/views/input_scheduler.lef
$(ET)/%: export MACRO_LIBS_SLOW := views/quadrant_pll_ss.lib $(EP)/views/input_scheduler_ss.lib
$(ET)/%: export MACRO_LIBS_TYPICAL := views/quadrant_pll_tt.lib $(EP)/views/input_scheduler_tt.lib
$(ET)/%: export MACRO_LIBS_FAST := views/quadrant_pll_ff.lib $(EP)/views/input_scheduler_ff.lib
$(ET)/%: export CLOCK_TREE_BUILT := 1

$(ET)/final.def $(ET)/final.v $(ET)/final.spef: $(T)/final.def $(T)/final.v $(T)/final.spef
	mkdir -p $(ET)
	cp $(T)/final.def $(T)/final.v $(T)/final.spef $(ET)/

$(ET)/final.gds: $(ET)/final.def $(EP)/final.gds
	$(call merge_gds,pigfish_arb,$(ET)/final.def,$(ET),$@,fake.*|quadrant_pll|input_scheduler,$(EP)/final.gds,input_scheduler)

$(ET)/views/pigfish_arb_%.lib: $(T)/16_final.odb $(ET)/final.spef $(ECO_PARTITION_VIEWS) flow/common/views.tcl
	mkdir -p $(ET)/reports $(ET)/views
	export IN_DB=$(T)/16_final.odb SPEF=$(ET)/final.spef OUT=$(ET)/view VIEW=$@ VIEW_CORNER=$* \
	  VIEW_INTERNAL_CLOCK="u_pll clk_out core_clk" VIEW_ASYNC_INPUTS="$(TOP_ASYNC_INPUTS)"; \
	  $(call stage,flow/common/views.tcl,$(ET)/logs/view_$*.log)

$(ET)/views/pigfish_arb.lef: $(T)/views/pigfish_arb.lef
	mkdir -p $(ET)/views
	cp $< $@

# constraints of each mode as the timer holds them: the top's are the released ones
$(ET)/views/pigfish_arb_%.sdc: $(T)/views/pigfish_arb_%.sdc
	mkdir -p $(ET)/views
	cp $< $@

$(EP)/views/input_scheduler_%.sdc: $(EP)/13_final.odb flow/common/write_sdc.tcl
	export IN_DB=$(EP)/13_final.odb SPEF=$(EP)/final.spef OUT=$(EP)/sdc SDC_MODE=$* SDC_OUT=$@; \
	  $(call stage,flow/common/write_sdc.tcl,$(EP)/logs/sdc_$*.log)

.PHONY: eco1-views
eco1-views: eco1-partition eco1-top $(foreach m,func shift capture,$(EP)/views/input_scheduler_$(m).sdc \
  $(ET)/views/pigfish_arb_$(m).sdc)

.PHONY: eco1-top
eco1-top: $(ET)/reports/scan_chains_all.txt $(ET)/final.gds $(ET)/final.v $(foreach c,ss tt ff,$(ET)/views/pigfish_arb_$(c).lib) $(ET)/views/pigfish_arb.lef

# lengths of all 36 chains with the partition after the ECO
$(ET)/reports/scan_chains_all.txt: $(EP)/13_final.odb $(T)/reports/scan_chains.txt flow/top/chain_report.tcl
	mkdir -p $(ET)/reports
	tclsh flow/top/chain_report.tcl $(EP)/reports/scan_chains.txt $(T)/reports/scan_chains.txt 8 > $@
	tail -1 $@

# the ECO on the released layouts, then the sign-off command on both ECO configurations and the project's own
# checks on the patched design; like make a-signoff, a failed check is counted and the rest still run
ECO_LOG := $(E)/signoff-all
# make eco1-signoff ECO_SIGNOFF_ARGS=--record writes the ECO's figures to runs/signoff.csv
ECO_SIGNOFF_ARGS :=
.PHONY: eco1-signoff
eco1-signoff:
	$(MAKE) input_scheduler-finish input_scheduler-views
	$(MAKE) top-finish
	$(MAKE) eco1-partition eco1-top
	mkdir -p $(ECO_LOG)
	failed=""; \
	check() { name=$$1; shift; echo "== $$name"; if "$$@" > $(ECO_LOG)/$$name.log 2>&1; then echo "ok $$name"; \
	  else failed="$$failed $$name"; echo "FAILED $$name"; tail -5 $(ECO_LOG)/$$name.log; fi; }; \
	check clock-arrivals bash tests/clock_arrivals/run.sh --reference $(P) --layout $(EP) --out $(E)/clock_arrivals; \
	check clock-arrivals-damaged bash tests/clock_arrivals/run.sh --self-test --reference $(P) --out $(E)/clock_arrivals; \
	check signoff-input_scheduler_eco1 signoff run signoff/input_scheduler_eco1.toml $(ECO_SIGNOFF_ARGS) $(SIGNOFF_J); \
	check signoff-pigfish_arb_eco1 signoff run signoff/pigfish_arb_eco1.toml $(ECO_SIGNOFF_ARGS) $(SIGNOFF_J); \
	check scan-shift-input_scheduler bash tests/scan_shift/run.sh --out $(E) $(EP)/final.def input_scheduler; \
	check scan-shift-pigfish_arb bash tests/scan_shift/run.sh --out $(E) $(ET) $(EP); \
	check scan-capture bash tests/scan_shift/run.sh --out $(E) --capture $(ET) $(EP); \
	check scan-capture-damaged bash tests/scan_shift/run.sh --out $(E) --capture --self-test $(ET) $(EP); \
	check flat-timing bash tests/flat_timing/run.sh --partition $(EP) --top $(ET) --out $(E)/flat_timing; \
	check view-check bash tests/view_check/run.sh --partition $(EP) --top $(ET) --out $(E)/view_check; \
	check view-check-tt bash tests/view_check/run.sh --corner tt --partition $(EP) --top $(ET) --out $(E)/view_check; \
	check view-check-ff bash tests/view_check/run.sh --corner ff --partition $(EP) --top $(ET) --out $(E)/view_check; \
	check pll-keep-out $(MAKE) top-check-routed CHECK_ROUTED_LOG=$(ECO_LOG)/check_top_routed.log; \
	check top-as-released sh -c 'for file in final.def final.v final.spef; do cmp $(T)/$$file $(ET)/$$file || exit 1; done'; \
	check targets python3 tests/targets/check.py --partition-def $(EP)/final.def --top-def $(ET)/final.def \
	  --flat $(E)/flat_timing --chains $(ET)/reports/scan_chains_all.txt --partition-config input_scheduler_eco1 \
	  --top-config pigfish_arb_eco1 --out $(E)/targets; \
	echo "failed:$${failed:- none}"; [ -z "$$failed" ]
