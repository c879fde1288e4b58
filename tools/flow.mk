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

# $(call merge_gds,TOP,DEF,FOLDER,GDS): cells' and macros' GDS merged under the DEF by KLayout; the technology
# file names its LEFs from the DEF's folder, and the memories have no GDS of their own
define merge_gds
python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --output $(3)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --reference-dir $(3) > /dev/null
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=$(2) -rd in_files="$(SC_GDS)" \
  -rd seal_file="" -rd out_file=$(4) -rd tech_file=$(3)/klayout.lyt -rd layer_map="" \
  -r $(FLOW_HOME)/util/def2stream.py > $(3)/logs/gds.log 2>&1 || { tail -20 $(3)/logs/gds.log; exit 1; }
endef
