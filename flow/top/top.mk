T := $(BUILD)/pigfish_arb
TOP_RTL ?= $(sort $(wildcard rtl/common/*.sv rtl/spine/*.sv)) rtl/pigfish_arb.sv
TOP_SDC := constraints/pigfish_arb.sdc

# partition abstract: its own once the partition has one, else an estimate at 110 x 84 um; the own
# views are read as they stand and followed by content, never remade from here
PARTITION_VIEWS ?= $(BUILD)/input_scheduler/views
ifneq ($(wildcard $(PARTITION_VIEWS)/input_scheduler.lef),)
PARTITION_LEF := $(PARTITION_VIEWS)/input_scheduler.lef
PARTITION_LIB_DIR := $(PARTITION_VIEWS)
else
PARTITION_LEF := $(T)/estimate/input_scheduler.lef
PARTITION_LIB_DIR := $(T)/estimate
endif
PARTITION_LIB := $(PARTITION_LIB_DIR)/input_scheduler_ss.lib
PARTITION_LIBS := $(foreach corner,ss tt ff,$(PARTITION_LIB_DIR)/input_scheduler_$(corner).lib)
PARTITION_ESTIMATE := $(if $(filter $(T)/estimate,$(PARTITION_LIB_DIR)),$(PARTITION_LEF) $(PARTITION_LIBS))
PLL_VIEWS := views/quadrant_pll.lef views/quadrant_pll_ss.lib views/quadrant_pll_tt.lib views/quadrant_pll_ff.lib

$(T)/%: export DESIGN := pigfish_arb
$(T)/%: export SDC_FILE := $(TOP_SDC)
$(T)/%: export REPORTS := $(T)/reports
$(T)/%: export MACRO_LEFS := views/quadrant_pll.lef $(PARTITION_LEF)
$(T)/%: export MACRO_LIBS := views/quadrant_pll_ss.lib $(PARTITION_LIB)
$(T)/%: export MACRO_LIBS_SLOW := views/quadrant_pll_ss.lib $(PARTITION_LIB)
$(T)/%: export MACRO_LIBS_TYPICAL := views/quadrant_pll_tt.lib $(PARTITION_LIB_DIR)/input_scheduler_tt.lib
$(T)/%: export MACRO_LIBS_FAST := views/quadrant_pll_ff.lib $(PARTITION_LIB_DIR)/input_scheduler_ff.lib
$(T)/%: export SESSION_HOOK := $(TOP_SESSION_HOOK)

# floorplan
$(T)/%: export EDGE_STRIP := 5
$(T)/%: export CHANNEL := 6
$(T)/%: export SPINE_WIDTH := 60
$(T)/%: export PARTITION_HALO := 1
PLL_HALO_UM := 4
$(T)/%: export PLL_HALO := $(PLL_HALO_UM)
$(T)/%: export TAP_CELL := TAPCELL_ASAP7_75t_R
$(T)/%: export TAP_DISTANCE := 25

# power grid and bumps
$(T)/%: export BUMP_PITCH := 50
$(T)/%: export BUMP_PAD := 16
$(T)/%: export M5_WIDTH := 0.12
$(T)/%: export M5_PITCH := 2.7
$(T)/%: export M8_WIDTH := 2.0
$(T)/%: export M8_PITCH := 6
$(T)/%: export M9_WIDTH := 1.5
$(T)/%: export M9_PITCH := 5
$(T)/%: export M8_EDGE_PERIODS := 0
ifeq ($(REVISION),compact)
$(T)/%: export M8_EDGE_PERIODS := -1
endif

# pins
$(T)/%: export BUS_PIN_PITCH := 0.256
$(T)/%: export SOUTH_PIN_PITCH := 0.48

# scan: the spine's core-clock flops on four chains, the ports after the partitions' 32
$(T)/%: export SCAN_CLOCK := core_clk
$(T)/%: export SCAN_CHAINS := 4
$(T)/%: export SCAN_FIRST_PORT := 32

# placement
$(T)/%: export PLACE_DENSITY := 0.55
$(T)/%: export MATCHER_HEIGHT := 50
$(T)/%: export STATION_DEPTH := 40
$(T)/%: export MAX_FANOUT := 24

# placement checks: rst_n is bounded by a maximum delay alone; scan_clk is no clock in the functional mode, and
# core_clk_out carries the forwarded clock. The released constraints bound the PLL's lock from a pin that the
# timer takes as no start point, so there its synchroniser input is no timed endpoint; B0's constraints give the
# pin a start point.
ifeq ($(filter b0 compact,$(REVISION)),)
$(T)/%: export CHECK_EXPECTED := {STA-(3441|1554).*u_pll/lock} {^rst_n} {^scan_clk} {^core_clk_out} {u_lock_sync[.]meta}
else
$(T)/%: export CHECK_EXPECTED := {^rst_n} {^scan_clk} {^core_clk_out}
endif

# clock tree
$(T)/%: export CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_L
$(T)/%: export CTS_BUFFERS := BUFx12_ASAP7_75t_L
$(T)/%: export CTS_CLUSTER_SIZE := 24
# the builder keeps back about 40 ps of its bound for what routing adds, so half the 30 ps target is asked
$(T)/%: export CTS_MAX_SKEW := 15
$(T)/%: export POST_TREE_SCRIPT := flow/top/block_clocks.tcl
$(T)/%: export BLOCK_INSERTION := 200
$(T)/%: export BLOCK_DELAY_BUFFER := BUFx4_ASAP7_75t_L
$(T)/%: export SETUP_MARGIN := 10
$(T)/%: export HOLD_MARGIN := 6
$(T)/%: export HOLD_REPAIR_ARGS := $(TOP_HOLD_REPAIR_ARGS)

# eco rounds on the routed layout, one for each mode, where extracted slack misses these; sign-off reads the
# bus stations' input hold about 6 ps below the flow's own extraction, so hold keeps 12 ps here
$(T)/%: export ECO_SETUP_MARGIN := 0
$(T)/%: export ECO_HOLD_MARGIN := 12
ifeq ($(GRADE),112g)
# flat timing counts the bus ports' budgets from the mean arrival of the whole block, and in the grade the
# partitions' arrivals lay up to 15 ps off the spine's at FF (run G2), which the top's own flow does not see
$(T)/%: export ECO_HOLD_MARGIN := 24
# the grade's partition has a mean clock insertion of 207 ps at SS against the released 201 (run G3), and its
# pins are delayed to that depth below the spine's mean, not the released 200 ps
$(T)/%: export BLOCK_INSERTION := 207
endif

# the tree's delay buffers stop within 10 ps below the target or past it; nearest keeps whichever of the last two
# counts lies nearer (the compact derivative)
$(T)/%: export BLOCK_BALANCE := first
ifeq ($(REVISION),compact)
# the compact partition's mean clock insertion is 185.4 ps at SS (its sign-off figure), and at 200 ps with the
# first count its registers lay 26 ps before the spine's to 16 ps after at SS in flat timing; u_sched_1's
# weight_output then used 558.5 of its 540 ps, and the whole block's mean arrival, from which the bus ports
# count, put bus_in hold at -3.9 ps at FF (run C2)
$(T)/%: export BLOCK_INSERTION := 185
$(T)/%: export BLOCK_BALANCE := nearest
$(T)/%: export ECO_HOLD_MARGIN := 24
endif

ifeq ($(REVISION),b0)
# revision B0's top tree came out deeper than revision A's (spine mean 535.5 ps at SS against 437.7), and at FF
# its partitions' registers lie 10 to 23 ps before the spine's; flat timing counts the bus ports' budgets from
# the mean arrival of the whole block, about 11 ps before the spine's own, and found bus_in hold at -2.2 ps
# after a last repair to 12 ps (run B2), so B0 repairs to 24 ps as the grade does
$(T)/%: export ECO_HOLD_MARGIN := 24
endif

# the leaf buffers of the earliest registers at FF go to the regular threshold, at most this many
$(T)/%: export CLOCK_VT_MAX_SWAPS := 8

# routing
$(T)/%: export SIGNAL_LAYERS := M2-M7
$(T)/%: export CLOCK_LAYERS := M4-M7
$(T)/%: export ROUTING_ADJUSTMENT := 0.3
$(T)/%: export FILL_CELLS := DECAP*_ASAP7_75t_* FILLER*_ASAP7_75t_*

TOP_SETTINGS := SIGNAL_LAYERS CLOCK_LAYERS DONT_USE_CELLS HOLD_REPAIR_ARGS THREADS
TOP_COMMON := flow/common/open.tcl flow/common/stamp.tcl flow/top/common.tcl $(TOP_SDC) $(PLL_VIEWS) \
  $(PARTITION_LEF) $(PARTITION_LIBS) $(TOP_SESSION_HOOK)

$(T)/estimate/input_scheduler.lef $(foreach corner,ss tt ff,$(T)/estimate/input_scheduler_$(corner).lib) &: \
  flow/top/estimate_partition.tcl
	tclsh flow/top/estimate_partition.tcl $(T)/estimate 110 84

views/quadrant_pll.lef views/quadrant_pll_ss.lib views/quadrant_pll_tt.lib views/quadrant_pll_ff.lib &: \
  views/make_pll_views.py
	python3 views/make_pll_views.py

$(T)/1_synth.v: $(T)/stamps/1_synth.sha
	$(call synthesize,pigfish_arb,$(T)/synth,$(TOP_RTL),input_scheduler quadrant_pll,$(TOP_SDC))
	cp $(T)/synth/synth.v $@

$(T)/stamps/1_synth.sha: $(PLL_VIEWS) $(PARTITION_ESTIMATE) FORCE
	@tclsh flow/common/stamp.tcl $@ $(TOP_RTL) tools/synth.tcl $(TOP_SDC) $(PLL_VIEWS) $(PARTITION_LEF) \
	  $(PARTITION_LIB) -- $(TOP_RTL) $(SYNTH_EFFORT) $(DONT_USE_CELLS) $(LIB_SLOW)

# $(call top_stage,NAME,INPUT,SCRIPTS,TREE,SETTINGS): the first script makes NAME.odb and NAME.def from INPUT;
# TREE is 1 once the clock tree stands
define top_stage
$(T)/$(1).odb: private export IN_DB := $(2)
$(T)/$(1).odb: private export OUT := $(T)/$(1)
$(T)/$(1).odb: private export CLOCK_TREE_BUILT := $(4)
$(T)/$(1).odb: $(T)/stamps/$(1).sha
	$$(call stage,$(firstword $(3)),$(T)/logs/$(1).log)

$(T)/stamps/$(1).sha: $(2) FORCE
	@tclsh flow/common/stamp.tcl $$@ $(2) $(3) $$(TOP_COMMON) -- $(4) $$(foreach v,$$(TOP_SETTINGS) $(5),'$$(v)=$$($$(v))')
endef

$(eval $(call top_stage,2_floorplan,$(T)/1_synth.v,flow/top/floorplan.tcl,0,EDGE_STRIP CHANNEL SPINE_WIDTH))
$(eval $(call top_stage,3_scan,$(T)/2_floorplan.odb,flow/common/scan_swap.tcl,0,SCAN_CLOCK))
$(eval $(call top_stage,4_macros,$(T)/3_scan.odb,flow/top/macros.tcl,0,EDGE_STRIP CHANNEL PARTITION_HALO PLL_HALO TAP_CELL TAP_DISTANCE))
$(eval $(call top_stage,5_grid,$(T)/4_macros.odb,flow/top/grid.tcl,0,BUMP_PITCH BUMP_PAD M5_WIDTH M5_PITCH M8_WIDTH M8_PITCH M8_EDGE_PERIODS M9_WIDTH M9_PITCH PLL_HALO))
$(eval $(call top_stage,6_pins,$(T)/5_grid.odb,flow/top/pins.tcl,0,BUS_PIN_PITCH SOUTH_PIN_PITCH))
$(eval $(call top_stage,7_gplace,$(T)/6_pins.odb,flow/top/place.tcl,0,PLACE_DENSITY MATCHER_HEIGHT STATION_DEPTH PARTITION_HALO PLL_HALO))
$(eval $(call top_stage,8_stitch,$(T)/7_gplace.odb,flow/common/scan_stitch.tcl,0,SCAN_CHAINS SCAN_FIRST_PORT))
$(eval $(call top_stage,9_placed,$(T)/8_stitch.odb,flow/top/legalize.tcl flow/common/checks.tcl,0,MAX_FANOUT CASE_PORT_REPAIR CHECK_EXPECTED))
$(eval $(call top_stage,10_cts,$(T)/9_placed.odb,flow/common/cts.tcl flow/top/block_clocks.tcl,0,CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_ARGS BLOCK_INSERTION BLOCK_DELAY_BUFFER BLOCK_BALANCE SETUP_MARGIN HOLD_MARGIN))
$(eval $(call top_stage,11_groute,$(T)/10_cts.odb,flow/common/global_route.tcl,1,ROUTING_ADJUSTMENT SETUP_MARGIN HOLD_MARGIN))
$(eval $(call top_stage,12_droute,$(T)/11_groute.odb,flow/common/detail_route.tcl $(ROUTED_REPAIR_HOOK),1,FILL_CELLS SETUP_MARGIN HOLD_MARGIN))
$(eval $(call top_stage,13_eco,$(T)/12_droute.odb,flow/top/eco.tcl,1,ECO_MODE ECO_SETUP_MARGIN ECO_HOLD_MARGIN FILL_CELLS))
$(eval $(call top_stage,14_eco_shift,$(T)/13_eco.odb,flow/top/eco.tcl,1,ECO_MODE ECO_SETUP_MARGIN ECO_HOLD_MARGIN FILL_CELLS))
$(eval $(call top_stage,15_clock_vt,$(T)/14_eco_shift.odb,flow/top/clock_vt.tcl,1,CLOCK_VT_MAX_SWAPS))
$(eval $(call top_stage,16_final,$(T)/15_clock_vt.odb,flow/common/finish.tcl,1,))
$(T)/13_eco.odb: export ECO_MODE := func
$(T)/14_eco_shift.odb: export ECO_MODE := shift

# final files: the finishing stage writes the DEF, netlist, SPEF and abstract; the GDS takes the partitions'
# own, followed by content like the partition's views, and the PLL is a black box without one
PARTITION_GDS := $(BUILD)/input_scheduler/final.gds
$(T)/final.def $(T)/final.v $(T)/final.spef $(T)/views/pigfish_arb.lef: $(T)/16_final.odb

$(T)/stamps/partition_gds.sha: FORCE
	@tclsh flow/common/stamp.tcl $@ $(PARTITION_GDS) flow/common/merge_blocks.py

$(T)/final.gds: $(T)/16_final.odb $(T)/stamps/partition_gds.sha
	$(call merge_gds,pigfish_arb,$(T)/final.def,$(T),$@,fake.*|quadrant_pll|input_scheduler,$(PARTITION_GDS),input_scheduler)

# timing views, one corner a session, and the constraints of each mode as written by the timer
# the core clock starts at the PLL, so the views hang its arcs on an internal pin core_clk; rst_n is bounded
# inside the block without clock latency and gets no arc
TOP_ASYNC_INPUTS := rst_n
$(T)/views/pigfish_arb_%.lib: $(T)/16_final.odb flow/common/views.tcl
	export IN_DB=$(T)/16_final.odb SPEF=$(T)/final.spef OUT=$(T)/view VIEW=$@ VIEW_CORNER=$* \
	  VIEW_INTERNAL_CLOCK="u_pll clk_out core_clk" VIEW_ASYNC_INPUTS="$(TOP_ASYNC_INPUTS)"; \
	  $(call stage,flow/common/views.tcl,$(T)/logs/view_$*.log)

$(T)/views/pigfish_arb_%.sdc: $(T)/16_final.odb flow/common/write_sdc.tcl
	export IN_DB=$(T)/16_final.odb SPEF=$(T)/final.spef OUT=$(T)/sdc SDC_MODE=$* SDC_OUT=$@; \
	  $(call stage,flow/common/write_sdc.tcl,$(T)/logs/sdc_$*.log)

TOP_VIEWS := $(foreach corner,ss tt ff,$(T)/views/pigfish_arb_$(corner).lib) \
  $(foreach mode,func shift capture,$(T)/views/pigfish_arb_$(mode).sdc)

# lengths of all 36 chains at the top's ports
$(T)/reports/scan_chains_all.txt: $(T)/8_stitch.odb flow/top/chain_report.tcl
	tclsh flow/top/chain_report.tcl $(BUILD)/input_scheduler/reports/scan_chains.txt $(T)/reports/scan_chains.txt 8 > $@
	tail -1 $@

# static drop of VDD, VSS and VDD_PLL on the grid stage, before placement, with each partition's routed power
# and the bump map's site count (own check; the top's share of the rail budget is 1.6% on every net, and the PLL
# draws the specification's 3 mW)
GRID_IR_SHARE_PCT := 1.6
# bump sites of every outline so far: six columns by seven rows (B0 and the compact derivative)
BUMP_SITES := 42
top-grid-ir: $(T)/5_grid.odb $(BUILD)/input_scheduler/reports/10_final.power.txt flow/top/grid_ir.tcl
	mkdir -p $(T)/grid_ir
	export IN_DB=$(T)/5_grid.odb PARTITION_POWER=$(BUILD)/input_scheduler/reports/10_final.power.txt \
	  SOURCES=$(T)/reports/power_sources.toml PLL_POWER_MW=3.0 SUPPLY_VOLTS=0.7 IR_SHARE_PCT=$(GRID_IR_SHARE_PCT) \
	  IR_SHARE_PLL_PCT=$(GRID_IR_SHARE_PCT) IR_REPORT=$(T)/grid_ir/report.txt BUMP_MAP=$(T)/reports/bumps.tsv \
	  BUMP_SITES=$(BUMP_SITES); \
	  $(call stage,flow/top/grid_ir.tcl,$(T)/logs/grid_ir.log)
	cat $(T)/grid_ir/report.txt

# the same check with each partition drawing ten times its routed power must fail
top-grid-ir-bad: $(T)/5_grid.odb $(BUILD)/input_scheduler/reports/10_final.power.txt flow/top/grid_ir.tcl
	mkdir -p $(T)/grid_ir_bad
	awk '/^Total/ { $$5 = sprintf("%.3e", $$5 * 10) } { print }' $(BUILD)/input_scheduler/reports/10_final.power.txt \
	  > $(T)/grid_ir_bad/power.txt
	grep '^Total' $(T)/grid_ir_bad/power.txt
	export IN_DB=$(T)/5_grid.odb PARTITION_POWER=$(T)/grid_ir_bad/power.txt \
	  SOURCES=$(T)/reports/power_sources.toml PLL_POWER_MW=3.0 SUPPLY_VOLTS=0.7 IR_SHARE_PCT=$(GRID_IR_SHARE_PCT) \
	  IR_SHARE_PLL_PCT=$(GRID_IR_SHARE_PCT) IR_REPORT=$(T)/grid_ir_bad/report.txt BUMP_MAP=$(T)/reports/bumps.tsv \
	  BUMP_SITES=$(BUMP_SITES); \
	  ! $(PNR) -log $(T)/logs/grid_ir_bad.log flow/top/grid_ir.tcl > /dev/null 2>&1
	grep FAIL $(T)/grid_ir_bad/report.txt

# the [power] sources of the sign-off configuration come from the grid stage's bump map; the committed copy
# must equal what the floorplan gives
TOP_SIGNOFF_CONFIG ?= signoff/pigfish_arb.toml
top-power-sources: $(T)/5_grid.odb
	tclsh flow/top/power_sources.tcl $(T)/reports/power_sources.toml $(TOP_SIGNOFF_CONFIG) write
top-power-check: $(T)/5_grid.odb
	tclsh flow/top/power_sources.tcl $(T)/reports/power_sources.toml $(TOP_SIGNOFF_CONFIG) check

.PHONY: top-synth top-floorplan top-scan top-macros top-grid top-pins top-gplace top-stitch top-place top-cts \
  top-groute top-droute top-eco top-finish top-views top-picture top-check top-check-bad top-check-routed \
  top-check-routed-bad top-clean \
  top-power-sources top-power-check top-grid-ir top-grid-ir-bad top-chains pigfish_arb-synth
top-synth pigfish_arb-synth: $(T)/1_synth.v
top-floorplan: $(T)/2_floorplan.odb
top-scan: $(T)/3_scan.odb
top-macros: $(T)/4_macros.odb
top-grid: $(T)/5_grid.odb
top-pins: $(T)/6_pins.odb
top-gplace: $(T)/7_gplace.odb
top-stitch: $(T)/8_stitch.odb
top-place: $(T)/9_placed.odb
top-cts: $(T)/10_cts.odb
top-groute: $(T)/11_groute.odb
top-droute: $(T)/12_droute.odb
top-eco: $(T)/14_eco_shift.odb
top-finish: $(T)/16_final.odb $(T)/final.gds top-views
top-views: $(TOP_VIEWS)
top-chains: $(T)/reports/scan_chains_all.txt

top-picture: $(T)/9_placed.odb
	IMAGE=$(T)/reports/9_placed.png $(call picture,flow/top/picture.tcl,$(T)/logs/picture.log)

top-check top-check-bad top-picture: export DEF := $(T)/9_placed.def
top-check top-check-bad top-picture: export MACRO_LEFS := views/quadrant_pll.lef $(PARTITION_LEF)
top-check top-check-bad: export BUMPS := $(T)/reports/bumps.tsv

top-check: $(T)/9_placed.odb
	$(call stage,tests/check_top_floorplan.tcl,$(T)/logs/check_top_floorplan.log)

# the spoiled layout must fail
top-check-bad: export CHECK_CASE := tests/cases/top_moved_pll.tcl
top-check-bad: $(T)/9_placed.odb
	! $(PNR) -log $(T)/logs/check_top_bad.log tests/check_top_floorplan.tcl > /dev/null 2>&1
	grep -c FAIL $(T)/logs/check_top_bad.log

# the same check on the routed layout, where the PLL must also be free of signal wiring; the wire drawn
# across it in the damaged copy must fail
top-check-routed top-check-routed-bad: export DEF := $(T)/final.def
top-check-routed top-check-routed-bad: export MACRO_LEFS := views/quadrant_pll.lef $(PARTITION_LEF)
top-check-routed top-check-routed-bad: export BUMPS := $(T)/reports/bumps.tsv
top-check-routed top-check-routed-bad: export ROUTED := 1

# the routed check's log; ECO 1's sign-off, which checks the same top beside revision A's, names its own
CHECK_ROUTED_LOG := $(T)/logs/check_top_routed.log
top-check-routed: $(T)/final.def
	$(call stage,tests/check_top_floorplan.tcl,$(CHECK_ROUTED_LOG))
	grep -h "^check" $(CHECK_ROUTED_LOG)

top-check-routed-bad: export CHECK_CASE := tests/cases/top_wire_over_pll.tcl
top-check-routed-bad: $(T)/final.def
	! $(PNR) -log $(T)/logs/check_top_routed_bad.log tests/check_top_floorplan.tcl > /dev/null 2>&1
	grep "signal shapes over the PLL" $(T)/logs/check_top_routed_bad.log

top-clean:
	rm -rf $(T)/synth $(T)/stamps $(T)/logs $(T)/reports $(T)/views $(T)/*.odb $(T)/*.def $(T)/*.v $(T)/*.spef \
	  $(T)/*.gds $(T)/*.lyt $(T)/*.sdc

# the README's picture of the routed top, committed with this rule as its generator (the 112G grade's through
# make 112g-picture)
LAYOUT_IMAGE ?= doc/layout.png
layout-picture: $(T)/final.def
	DEF=$(T)/final.def IMAGE=$(LAYOUT_IMAGE) RESOLUTION=0.6 MACRO_LEFS="views/quadrant_pll.lef $(PARTITION_LEF)" \
	  $(call picture,flow/top/picture.tcl,$(T)/logs/layout_picture.log)

# worst slack of each sign-off mode by interface on the routed top
$(T)/reports/final_%.modes.txt: $(T)/16_final.odb flow/common/mode_timing.tcl
	export IN_DB=$(T)/16_final.odb SPEF=$(T)/final.spef CLOCK_TREE_BUILT=1 TIMING_MODE=$* TIMING_REPORT=$@; \
	  $(call stage,flow/common/mode_timing.tcl,$(T)/logs/modes_$*.log)
	cat $@
.PHONY: top-modes
top-modes: $(foreach m,func shift capture,$(T)/reports/final_$(m).modes.txt)
