T := $(BUILD)/pigfish_arb
TOP_RTL ?= $(sort $(wildcard rtl/common/*.sv rtl/spine/*.sv)) rtl/pigfish_arb.sv
TOP_SDC := constraints/pigfish_arb.sdc

# partition abstract: its own once the partition has one, else an estimate at 110 x 84 um; the own
# views are read as they stand and followed by content, never remade from here
PARTITION_VIEWS ?= $(BUILD)/input_scheduler/views
ifneq ($(wildcard $(PARTITION_VIEWS)/input_scheduler.lef),)
PARTITION_LEF := $(PARTITION_VIEWS)/input_scheduler.lef
PARTITION_LIB := $(PARTITION_VIEWS)/input_scheduler_ss.lib
PARTITION_ESTIMATE :=
else
PARTITION_LEF := $(T)/estimate/input_scheduler.lef
PARTITION_LIB := $(T)/estimate/input_scheduler_ss.lib
PARTITION_ESTIMATE := $(PARTITION_LEF) $(PARTITION_LIB)
endif
PLL_VIEWS := views/quadrant_pll.lef views/quadrant_pll_ss.lib views/quadrant_pll_tt.lib views/quadrant_pll_ff.lib

$(T)/%: export DESIGN := pigfish_arb
$(T)/%: export SDC_FILE := $(TOP_SDC)
$(T)/%: export REPORTS := $(T)/reports
$(T)/%: export MACRO_LEFS := views/quadrant_pll.lef $(PARTITION_LEF)
$(T)/%: export MACRO_LIBS := views/quadrant_pll_ss.lib $(PARTITION_LIB)

# floorplan
$(T)/%: export EDGE_STRIP := 5
$(T)/%: export CHANNEL := 6
$(T)/%: export SPINE_WIDTH := 60
$(T)/%: export PARTITION_HALO := 1
$(T)/%: export PLL_HALO := 4
$(T)/%: export TAP_CELL := TAPCELL_ASAP7_75t_R
$(T)/%: export TAP_DISTANCE := 25

# power grid and bumps
$(T)/%: export BUMP_PITCH := 50
$(T)/%: export BUMP_PAD := 16
$(T)/%: export MESH_WIDTH := 1.6
$(T)/%: export M8_PITCH := 12
$(T)/%: export M9_PITCH := 10

# pins
$(T)/%: export BUS_PIN_PITCH := 0.256
$(T)/%: export SOUTH_PIN_PITCH := 0.48

# placement
$(T)/%: export PLACE_DENSITY := 0.55
$(T)/%: export MATCHER_HEIGHT := 50
$(T)/%: export STATION_DEPTH := 40

# clock tree
$(T)/%: export CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_L
$(T)/%: export CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
$(T)/%: export CTS_CLUSTER_SIZE := 24
$(T)/%: export CTS_MAX_SKEW := 30
$(T)/%: export SETUP_MARGIN := 10
$(T)/%: export HOLD_MARGIN := 6

# routing
$(T)/%: export SIGNAL_LAYERS := M2-M7
$(T)/%: export CLOCK_LAYERS := M4-M7
$(T)/%: export ROUTING_ADJUSTMENT := 0.3
$(T)/%: export FILL_CELLS := DECAP*_ASAP7_75t_* FILLER*_ASAP7_75t_*

TOP_SETTINGS := EDGE_STRIP CHANNEL SPINE_WIDTH PARTITION_HALO PLL_HALO TAP_CELL TAP_DISTANCE BUMP_PITCH \
  BUMP_PAD MESH_WIDTH M8_PITCH M9_PITCH BUS_PIN_PITCH SOUTH_PIN_PITCH PLACE_DENSITY MATCHER_HEIGHT STATION_DEPTH \
  CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_MAX_SKEW SETUP_MARGIN HOLD_MARGIN SIGNAL_LAYERS \
  CLOCK_LAYERS ROUTING_ADJUSTMENT FILL_CELLS DONT_USE_CELLS THREADS
TOP_COMMON := flow/common/open.tcl flow/common/stamp.tcl flow/top/common.tcl $(TOP_SDC) $(PLL_VIEWS) \
  $(PARTITION_LEF) $(PARTITION_LIB)

$(T)/estimate/input_scheduler.lef $(T)/estimate/input_scheduler_ss.lib: flow/top/estimate_partition.tcl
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

# $(call top_stage,NAME,INPUT,SCRIPTS,TREE): the first script makes NAME.odb and NAME.def from INPUT;
# TREE is 1 once the clock tree stands
define top_stage
$(T)/$(1).odb: private export IN_DB := $(2)
$(T)/$(1).odb: private export OUT := $(T)/$(1)
$(T)/$(1).odb: private export CLOCK_TREE_BUILT := $(4)
$(T)/$(1).odb: $(T)/stamps/$(1).sha
	$$(call stage,$(firstword $(3)),$(T)/logs/$(1).log)

$(T)/stamps/$(1).sha: $(2) FORCE
	@tclsh flow/common/stamp.tcl $$@ $(2) $(3) $$(TOP_COMMON) -- $(4) $$(foreach v,$$(TOP_SETTINGS),$$(v)=$$($$(v)))
endef

$(eval $(call top_stage,2_floorplan,$(T)/1_synth.v,flow/top/floorplan.tcl,0))
$(eval $(call top_stage,3_macros,$(T)/2_floorplan.odb,flow/top/macros.tcl,0))
$(eval $(call top_stage,4_grid,$(T)/3_macros.odb,flow/top/grid.tcl,0))
$(eval $(call top_stage,5_pins,$(T)/4_grid.odb,flow/top/pins.tcl,0))
$(eval $(call top_stage,6_gplace,$(T)/5_pins.odb,flow/top/place.tcl,0))
$(eval $(call top_stage,7_placed,$(T)/6_gplace.odb,flow/top/legalize.tcl,0))
$(eval $(call top_stage,8_cts,$(T)/7_placed.odb,flow/common/cts.tcl,0))
$(eval $(call top_stage,9_groute,$(T)/8_cts.odb,flow/common/global_route.tcl,1))
$(eval $(call top_stage,10_droute,$(T)/9_groute.odb,flow/common/detail_route.tcl,1))

.PHONY: top-synth top-floorplan top-macros top-grid top-pins top-gplace top-place top-cts top-groute \
  top-droute top-picture top-check top-check-bad top-clean
top-synth: $(T)/1_synth.v
top-floorplan: $(T)/2_floorplan.odb
top-macros: $(T)/3_macros.odb
top-grid: $(T)/4_grid.odb
top-pins: $(T)/5_pins.odb
top-gplace: $(T)/6_gplace.odb
top-place: $(T)/7_placed.odb
top-cts: $(T)/8_cts.odb
top-groute: $(T)/9_groute.odb
top-droute: $(T)/10_droute.odb

top-picture: $(T)/7_placed.odb
	IMAGE=$(T)/reports/7_placed.png $(call picture,flow/top/picture.tcl,$(T)/logs/picture.log)

top-check top-check-bad top-picture: export DEF := $(T)/7_placed.def
top-check top-check-bad top-picture: export MACRO_LEFS := views/quadrant_pll.lef $(PARTITION_LEF)
top-check top-check-bad: export BUMPS := $(T)/reports/bumps.tsv

top-check: $(T)/7_placed.odb
	$(call stage,tests/check_top_floorplan.tcl,$(T)/logs/check_top_floorplan.log)

# the spoiled layout must fail
top-check-bad: export CHECK_CASE := tests/cases/top_moved_pll.tcl
top-check-bad: $(T)/7_placed.odb
	! $(PNR) -log $(T)/logs/check_top_bad.log tests/check_top_floorplan.tcl > /dev/null 2>&1
	grep -c FAIL $(T)/logs/check_top_bad.log

top-clean:
	rm -rf $(T)/synth $(T)/stamps $(T)/logs $(T)/reports $(T)/*.odb $(T)/*.def $(T)/*.v
