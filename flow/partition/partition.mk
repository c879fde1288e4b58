P := $(BUILD)/input_scheduler
PARTITION_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/input_scheduler.json"))["files"]))')
PARTITION_SDC := constraints/input_scheduler.sdc

$(P)/%: export DESIGN := input_scheduler
$(P)/%: export SDC_FILE := $(PARTITION_SDC)
$(P)/%: export REPORTS := $(P)/reports

# every stage
$(P)/%: export SIGNAL_LAYERS := M2-M5
$(P)/%: export CLOCK_LAYERS := M3-M5
COMMON_SETTINGS := SIGNAL_LAYERS CLOCK_LAYERS DONT_USE_CELLS

# floorplan
$(P)/%: export CORE_UTILIZATION := 53
$(P)/%: export CELL_GROWTH := 1.133
$(P)/%: export ASPECT_WIDTH := 110
$(P)/%: export ASPECT_HEIGHT := 84
$(P)/%: export MACRO_HALO := 2
$(P)/%: export ROW_MIN_WIDTH := 14
$(P)/%: export TAP_DISTANCE := 48
$(P)/%: export CHANNEL_NETS_PER_UM := 29
$(P)/%: export PIN_LAYER := M4
$(P)/%: export STRAP_WIDTH := 0.216
$(P)/%: export STRAP_PITCH := 2.88
$(P)/%: export MACRO_STRAP_PITCH := 0.96
$(P)/%: export MACRO_STRAP_CELLS := fakeregfile_32x46
FLOORPLAN_SETTINGS := CORE_UTILIZATION CELL_GROWTH ASPECT_WIDTH ASPECT_HEIGHT MACRO_HALO ROW_MIN_WIDTH TAP_DISTANCE \
  CHANNEL_NETS_PER_UM PIN_LAYER STRAP_WIDTH STRAP_PITCH MACRO_STRAP_PITCH MACRO_STRAP_CELLS
# the 112G grade and revision B0 keep the released outline, so that they drop into the same chip floorplan
ifneq ($(filter 112g,$(GRADE))$(filter b0,$(REVISION)),)
$(P)/%: export DIE_SIZE := 101.952 78.570
FLOORPLAN_SETTINGS += DIE_SIZE
endif
# the compact derivative: an outline sized from B0's routed area (about 60% utilization) to fit the top that the
# bump lattice sets, 223 site steps by 267 rows of core
ifeq ($(REVISION),compact)
$(P)/%: export DIE_SIZE := 98.064 74.25
FLOORPLAN_SETTINGS += DIE_SIZE
endif

# placement and scan
$(P)/%: export PLACE_DENSITY := 0.62
ifeq ($(REVISION),compact)
# the derivative's cells fill more of its rows (minimum feasible density 0.547 against B0's 0.450); B0's 0.62
# raised in the planned ratio, 0.78, left 301 tracks of overflow after repair against B0's 228, hold buffers
# crowding below the register-file column; 0.75 left 213 and 0.66 143, and 0.66 also met timing (run C1)
$(P)/%: export PLACE_DENSITY := 0.66
endif
$(P)/%: export SCAN_CHAINS := 4
$(P)/%: export MAX_FANOUT := 24

# clock tree and repair
$(P)/%: export CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_L
$(P)/%: export CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
$(P)/%: export CTS_CLUSTER_SIZE := 24
$(P)/%: export CTS_MAX_SKEW := 30
$(P)/%: export SETUP_MARGIN := 10
$(P)/%: export HOLD_MARGIN := 6
REPAIR_SETTINGS := SETUP_MARGIN HOLD_MARGIN

# routing
$(P)/%: export ROUTING_ADJUSTMENT := 0.3
$(P)/%: export FILL_CELLS := DECAP*_ASAP7_75t_* FILLER*_ASAP7_75t_*

$(P)/1_synth.v: $(P)/stamps/1_synth.sha
	$(call synthesize,input_scheduler,$(P)/synth,$(PARTITION_RTL),,$(PARTITION_SDC))
	cp $(P)/synth/synth.v $@

$(P)/stamps/1_synth.sha: FORCE
	@tclsh flow/common/stamp.tcl $@ $(PARTITION_RTL) tools/synth.tcl $(PARTITION_SDC) \
	  -- $(PARTITION_RTL) $(SYNTH_EFFORT) $(DONT_USE_CELLS) $(LIB_SLOW) $(MACRO_LIBS)

# $(call partition_stage,NAME,INPUT,SCRIPTS,TREE,SETTINGS): the first script makes NAME.odb and NAME.def from INPUT.
# TREE is 1 once the clock tree stands. Private, so that the stages before do not inherit them.
define partition_stage
$(P)/$(1).odb: private export IN_DB := $(2)
$(P)/$(1).odb: private export OUT := $(P)/$(1)
$(P)/$(1).odb: private export CLOCK_TREE_BUILT := $(4)
$(P)/$(1).odb: $(P)/stamps/$(1).sha
	$$(call stage,$(firstword $(3)),$(P)/logs/$(1).log)

$(P)/stamps/$(1).sha: $(2) FORCE
	@tclsh flow/common/stamp.tcl $$@ $(2) $(3) flow/common/open.tcl $(PARTITION_SDC) \
	  -- $(4) $$(foreach v,$(COMMON_SETTINGS) $(5),$$(v)=$$($$(v)))
endef

$(eval $(call partition_stage,2_floorplan,$(P)/1_synth.v,flow/partition/floorplan.tcl flow/partition/pins.tcl flow/partition/pdn.tcl,0,$(FLOORPLAN_SETTINGS)))
$(eval $(call partition_stage,3_scan,$(P)/2_floorplan.odb,flow/common/scan_swap.tcl,0,))
$(eval $(call partition_stage,4_gplace,$(P)/3_scan.odb,flow/partition/place.tcl,0,PLACE_DENSITY))
$(eval $(call partition_stage,5_stitch,$(P)/4_gplace.odb,flow/common/scan_stitch.tcl,0,SCAN_CHAINS))
$(eval $(call partition_stage,6_placed,$(P)/5_stitch.odb,flow/common/repair.tcl flow/common/checks.tcl,0,MAX_FANOUT))
$(eval $(call partition_stage,7_cts,$(P)/6_placed.odb,flow/common/cts.tcl,0,CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_ARGS $(REPAIR_SETTINGS)))
$(eval $(call partition_stage,8_groute,$(P)/7_cts.odb,flow/common/global_route.tcl,1,ROUTING_ADJUSTMENT $(REPAIR_SETTINGS)))
$(eval $(call partition_stage,9_droute,$(P)/8_groute.odb,flow/common/detail_route.tcl $(ROUTED_REPAIR_HOOK),1,FILL_CELLS $(REPAIR_SETTINGS)))
$(eval $(call partition_stage,10_final,$(P)/9_droute.odb,flow/common/finish.tcl,1,))

# hand-off views: one timing view per corner, each in a session of its own, and the merged GDS
$(P)/views/input_scheduler_%.lib: $(P)/10_final.odb flow/common/views.tcl
	export IN_DB=$(P)/10_final.odb SPEF=$(P)/final.spef OUT=$(P)/view VIEW=$@ VIEW_CORNER=$*; \
	  $(call stage,flow/common/views.tcl,$(P)/logs/view_$*.log)

$(P)/final.gds: $(P)/10_final.odb
	$(call merge_gds,input_scheduler,$(P)/final.def,$(P),$@)

.PHONY: input_scheduler-synth input_scheduler-floorplan input_scheduler-scan input_scheduler-gplace \
  input_scheduler-stitch input_scheduler-place input_scheduler-early-def input_scheduler-cts \
  input_scheduler-groute input_scheduler-droute input_scheduler-finish input_scheduler-views \
  input_scheduler-check input_scheduler-check-bad input_scheduler-clean
input_scheduler-synth: $(P)/1_synth.v
input_scheduler-floorplan: $(P)/2_floorplan.odb
input_scheduler-scan: $(P)/3_scan.odb
input_scheduler-gplace: $(P)/4_gplace.odb
input_scheduler-stitch: $(P)/5_stitch.odb
input_scheduler-place: $(P)/6_placed.odb
input_scheduler-cts: $(P)/7_cts.odb
input_scheduler-groute: $(P)/8_groute.odb
input_scheduler-droute: $(P)/9_droute.odb
input_scheduler-finish: $(P)/10_final.odb $(P)/final.gds input_scheduler-views
input_scheduler-views: $(P)/views/input_scheduler_ss.lib $(P)/views/input_scheduler_tt.lib $(P)/views/input_scheduler_ff.lib

# the placed layout as DEF, for the early sign-off run
input_scheduler-early-def: $(P)/6_placed.odb
	@echo $(P)/6_placed.def

# floorplan and scan targets on the placed layout; on the damaged copy the same check must fail, so that
# target exits non-zero as long as the check works
input_scheduler-check: $(P)/reports/check_floorplan.txt
input_scheduler-check-bad: $(P)/reports/check_damaged.txt

$(P)/reports/check_damaged.txt: $(P)/6_placed.odb tests/check_floorplan.tcl tests/cases/floorplan_damaged.tcl
	export IN_DB=$< OUT=$(P)/check CHECK_CASE=tests/cases/floorplan_damaged.tcl; \
	  $(PNR) -log $(P)/logs/check_damaged.log tests/check_floorplan.tcl > /dev/null 2>&1; status=$$?; \
	  grep -h "^check" $(P)/logs/check_damaged.log; exit $$status
	touch $@

$(P)/reports/check_floorplan.txt: $(P)/6_placed.odb tests/check_floorplan.tcl
	export IN_DB=$< OUT=$(P)/check; $(call stage,tests/check_floorplan.tcl,$(P)/logs/check_floorplan.log)
	grep -h "^check" $(P)/logs/check_floorplan.log | tee $@

input_scheduler-clean:
	rm -rf $(P)/synth $(P)/stamps $(P)/logs $(P)/reports $(P)/views $(P)/*.odb $(P)/*.def $(P)/*.v \
	  $(P)/*.spef $(P)/*.gds $(P)/*.lyt

# worst slack of each sign-off mode by interface on the routed partition
$(P)/reports/final_%.modes.txt: $(P)/10_final.odb flow/common/mode_timing.tcl
	export IN_DB=$(P)/10_final.odb SPEF=$(P)/final.spef CLOCK_TREE_BUILT=1 TIMING_MODE=$* TIMING_REPORT=$@; \
	  $(call stage,flow/common/mode_timing.tcl,$(P)/logs/modes_$*.log)
	cat $@
.PHONY: input_scheduler-modes
input_scheduler-modes: $(foreach m,func shift capture,$(P)/reports/final_$(m).modes.txt)
