export THREADS ?= 8

# synthesis and the router
SYNTH := gatesyn
PNR := laypnr -no_splash -threads $(THREADS) -exit

# pictures come from the open router, which the one above cannot draw
VIEWER := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# the router repairs routed timing with a command of its own
export ROUTED_REPAIR_HOOK := tools/hooks/routed_repair.tcl

# the router's tree builder spends skew on paths unless it is bounded
export CTS_ARGS = -max_skew $(CTS_MAX_SKEW)

# the router's repair leaves a port under case analysis with all its loads, as test_mode is at the top
export CASE_PORT_REPAIR := -case_ports

# the router's hold repair pads every end near the margin too, which at the top took 556 buffers for seven
# ends that missed it
export TOP_HOLD_REPAIR_ARGS := -hold_missed_only

# the router's repair also buffers wires against crosstalk from their neighbours, which no limit of the top
# asks for; over the partitions that took about 6,800 buffers
export TOP_SESSION_HOOK := tools/hooks/top_session.tcl

# Tcl procedures of the sign-off command, sourced by the constraints
export SIGNOFF_TCL := /opt/signoff

export SYNTH_EFFORT ?= medium

# $(call synthesize,TOP,OUT,RTL,BLACKBOXES,SDC): one level to a netlist in OUT
define synthesize
mkdir -p $(2)
SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_RTL="$(3)" SYNTH_BLACKBOXES="$(4)" SDC_FILE=$(5) \
  /usr/bin/time -f "synthesis %e s" -o $(2)/time.txt \
  $(SYNTH) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }
grep -h "FLOW-040" $(2)/synth.log
endef

# $(call stage,SCRIPT,LOG): one layout stage, its log and wall time kept beside the results
define stage
mkdir -p $(dir $(2)) && /usr/bin/time -f "$(notdir $(2)) %e s" -a -o $(dir $(2))times.txt \
  $(PNR) -log $(2) $(1) > /dev/null 2>&1 || { tail -40 $(2); exit 1; }
endef

# $(call picture,SCRIPT,LOG)
define picture
$(VIEWER) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# $(call merge_gds,TOP,DEF,FOLDER,GDS,EMPTY,BLOCKS,NAMES): cells' and macros' GDS merged under the DEF by KLayout;
# the technology file names its LEFs from the DEF's folder. EMPTY matches the cells without GDS of their own (the
# memories, and black boxes), and the GDS files in BLOCKS give the hardened blocks NAMES their layout.
define merge_gds
python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --output $(3)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --reference-dir $(3) > /dev/null
mkdir -p $(3)/logs
GDS_ALLOW_EMPTY='$(or $(5),fake.*)' klayout -zz -rd design_name=$(1) -rd in_def=$(2) -rd in_files="$(SC_GDS)" \
  -rd seal_file="" -rd out_file=$(4) -rd tech_file=$(3)/klayout.lyt -rd layer_map="" \
  -r $(FLOW_HOME)/util/def2stream.py > $(3)/logs/gds.log 2>&1 || { tail -20 $(3)/logs/gds.log; exit 1; }
$(if $(6),klayout -zz -rd gds=$(4) -rd blocks="$(6)" -rd names="$(7)" \
  -r flow/common/merge_blocks.py >> $(3)/logs/gds.log 2>&1 || { tail -20 $(3)/logs/gds.log; exit 1; })
endef
