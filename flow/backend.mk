CORNER_KIT := flow/kit.tcl flow/read_corners.tcl flow/constraints.tcl $(SDC_FUNC)
VIEW_KIT := flow/kit.tcl flow/constraints.tcl $(SDC_FUNC)
ROUTE_SETUP_FLOOR ?= -60
# repair passes of the detailed route after its two passes over the whole die (flow/route.tcl)
ROUTE_REPAIR_PASSES ?= 5
# repair passes of the ECO's route after its first pass (flow/eco.tcl)
ECO_REPAIR_PASSES ?= 42
export ROUTE_SETUP_FLOOR ROUTE_REPAIR_PASSES ECO_REPAIR_PASSES

# openroad prints a script's error on stdout alone
STAGE = $(call TIME,$(1)) $(OPENROAD) -log $(BUILD)/logs/$(1).log $(2) > $(BUILD)/logs/$(1).out 2>&1 \
  || (grep -E '^Error|ERROR' $(BUILD)/logs/$(1).out; exit 1)

.PHONY: stitch cts cts-repair groute route eco eco2 finish gds views views-check views-check-faults clock-tree

stitch: $(BUILD)/stitched.odb
cts: $(BUILD)/cts.odb
cts-repair: $(BUILD)/cts_repaired.odb
groute: $(BUILD)/groute.odb
route: $(BUILD)/routed.odb
eco: $(BUILD)/eco.odb
eco2: $(BUILD)/eco2.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
VIEWS := $(BUILD)/views
views: $(foreach view,.gds .lef _slow.lib _fast.lib .v .spef _func.sdc _shift.sdc,$(VIEWS)/$(DESIGN)$(view))

$(BUILD)/stitched.odb: $(BUILD)/placed.odb flow/stitch.tcl flow/constraints.tcl $(SDC_FUNC) $(KIT) | $(BUILD)/logs
	$(call STAGE,stitch,flow/stitch.tcl)
	openroad -python -exit scripts/check_floorplan.py --odb $@ --flow flow --stitched > $(BUILD)/logs/stitch_check.txt 2>&1 \
	  || (cat $(BUILD)/logs/stitch_check.txt; rm $@; exit 1)

$(BUILD)/cts.odb: $(BUILD)/stitched.odb flow/cts.tcl flow/balance_tree.tcl flow/split_clock_nets.tcl flow/channels.tcl $(CORNER_KIT)
	$(call STAGE,cts,flow/cts.tcl)

$(BUILD)/cts_repaired.odb: $(BUILD)/cts.odb flow/cts_repair.tcl flow/mend_hold.tcl $(CORNER_KIT)
	$(call STAGE,cts_repair,flow/cts_repair.tcl)

# setup and hold are repaired on the global route, whose guides the detailed route then follows
$(BUILD)/groute.odb: $(BUILD)/cts_repaired.odb flow/route.tcl flow/mend_hold.tcl flow/routing_layers.tcl $(CORNER_KIT)
	env ROUTE_STEP=global $(call STAGE,groute,flow/route.tcl)

# detailed routing has the machine to itself, and its result depends on the thread count, so that is pinned
$(BUILD)/routed.odb: private OPENROAD := openroad -no_init -exit -threads 14
$(BUILD)/routed.odb: $(BUILD)/groute.odb flow/route.tcl flow/route_steps.tcl flow/mend_hold.tcl flow/routing_layers.tcl $(CORNER_KIT)
	env ROUTE_STEP=detail $(call STAGE,route,flow/route.tcl)

# the last setup and hold misses are repaired on the extracted routed design: the repairs are found on
# a copy without wires and made on the routed database, where only the nets that they change are routed
# again. A second round starts from the first one's extracted result and repairs with margins for the
# difference between the placement estimates of its edits and their routes. It can also split the clock
# nets that reach round a macro (flow/split_clock_nets.tcl, ECO_CLOCK_SLEW in ps, 0 for none), but on
# run 23 that moved the crossings to the parent nets, and the route stalled at 160 violations on M5 and
# M6 (run 24). The finish stage takes the first round's result unless FINISH_FROM=eco2
ECO_ROUND1 := ECO_FROM=routed ECO_TO=eco ECO_EDITS=$(BUILD)/eco_edits.tcl ECO_CLOCK_SLEW=0 ECO_SLEW_MARGIN=0 ECO_SETUP_MARGIN=0
ECO_ROUND2 := ECO_FROM=eco ECO_TO=eco2 ECO_EDITS=$(BUILD)/eco2_edits.tcl ECO_CLOCK_SLEW=0 ECO_SLEW_MARGIN=10 ECO_SETUP_MARGIN=15
FINISH_FROM ?= eco
export FINISH_FROM

$(BUILD)/eco_edits.tcl: $(BUILD)/routed.odb flow/eco_plan.tcl flow/mend_hold.tcl flow/routing_layers.tcl $(CORNER_KIT)
	rm -f $(BUILD)/eco_reroute.txt
	env $(ECO_ROUND1) $(call STAGE,eco_plan,flow/eco_plan.tcl)

$(BUILD)/eco2_edits.tcl: $(BUILD)/eco.odb flow/eco_plan.tcl flow/split_clock_nets.tcl flow/mend_hold.tcl flow/routing_layers.tcl $(CORNER_KIT)
	rm -f $(BUILD)/eco2_reroute.txt
	env $(ECO_ROUND2) $(call STAGE,eco2_plan,flow/eco_plan.tcl)

# When the router stops with DRT-1231 on a pin, the pin is listed in ROUND_reroute.txt, its net is routed
# again in the next attempt (flow/eco.tcl), and each attempt's log is kept; at most ECO_ATTEMPTS attempts.
# The list belongs to one plan, so a new plan starts it empty
ECO_ATTEMPTS ?= 6
define ECO_ROUTE
for attempt in $$(seq $(ECO_ATTEMPTS)); do \
  if env $(2) $(call TIME,$(1)) $(OPENROAD) -log $(BUILD)/logs/$(1).log flow/eco.tcl > $(BUILD)/logs/$(1).out 2>&1; then exit 0; fi; \
  cp $(BUILD)/logs/$(1).log $(BUILD)/logs/$(1)_attempt$$attempt.log; \
  pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(BUILD)/logs/$(1).out | head -1); \
  if [ -z "$$pin" ]; then grep -E '^Error|ERROR' $(BUILD)/logs/$(1).out; exit 1; fi; \
  if grep -qxF "$$pin" $(BUILD)/$(1)_reroute.txt 2>/dev/null; then echo "$(1): DRT-1231 again at $$pin"; exit 1; fi; \
  echo "$(1): attempt $$attempt stopped with DRT-1231 at $$pin"; echo "$$pin" >> $(BUILD)/$(1)_reroute.txt; \
done; echo "$(1): no attempt of $(ECO_ATTEMPTS) ended"; exit 1
endef

$(BUILD)/eco.odb: private OPENROAD := openroad -no_init -exit -threads 14
$(BUILD)/eco.odb: $(BUILD)/eco_edits.tcl flow/eco.tcl flow/route_steps.tcl flow/routing_layers.tcl $(CORNER_KIT)
	$(call ECO_ROUTE,eco,$(ECO_ROUND1))

$(BUILD)/eco2.odb: private OPENROAD := openroad -no_init -exit -threads 14
$(BUILD)/eco2.odb: $(BUILD)/eco2_edits.tcl flow/eco.tcl flow/route_steps.tcl flow/routing_layers.tcl $(CORNER_KIT)
	$(call ECO_ROUTE,eco2,$(ECO_ROUND2))

# the layout picture needs the viewer, which draws offscreen
$(BUILD)/final.odb: $(BUILD)/$(FINISH_FROM).odb flow/finish.tcl $(CORNER_KIT)
	QT_QPA_PLATFORM=offscreen $(call STAGE,finish,-gui flow/finish.tcl)

# the technology file's LEF paths count from the DEF's folder, so the GDS is streamed from there
ASAP7 := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL R,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7)/lef/fakeram_256x64.lef $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeram7_64x256.lef
CELL_GDS := $(foreach vt,L SL R,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/klayout.lyt: $(ASAP7)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(STREAM_LEFS) --reference-dir $(BUILD)

# the kit ships no layout of the fakeram macros, so they stay empty cells
$(BUILD)/final.gds: $(BUILD)/final.odb $(BUILD)/klayout.lyt
	cd $(BUILD) && GDS_ALLOW_EMPTY='fakeram.*' /usr/bin/time -f '%e s, %M KB peak' -o logs/stream.time \
	  klayout -zz -rd design_name=$(DESIGN) -rd in_def=final.def -rd in_files="$(CELL_GDS)" -rd seal_file= \
	  -rd out_file=final.gds -rd tech_file=klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > logs/stream.log 2>&1 || (grep -E 'ERROR|Error' logs/stream.log; exit 1)

# the tree's figures at SS on the extracted final design (doc/physical.rst, Clock tree)
clock-tree: $(BUILD)/reports/clock_tree.txt
$(BUILD)/reports/clock_tree.txt: $(BUILD)/final.odb flow/clock_tree_report.tcl $(VIEW_KIT)
	$(call STAGE,clock_tree,flow/clock_tree_report.tcl)

$(VIEWS):
	mkdir -p $@

# the slow session writes the abstract too
$(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN).lef &: $(BUILD)/final.odb flow/views.tcl $(VIEW_KIT) | $(VIEWS)
	env VIEW_CORNER=slow $(call STAGE,views_slow,flow/views.tcl)

$(VIEWS)/$(DESIGN)_fast.lib: $(BUILD)/final.odb flow/views.tcl $(VIEW_KIT) | $(VIEWS)
	env VIEW_CORNER=fast $(call STAGE,views_fast,flow/views.tcl)

$(VIEWS)/$(DESIGN)_%.sdc: $(BUILD)/final.odb flow/view_constraints.tcl constraints/%.sdc $(CORNER_KIT) | $(VIEWS)
	env SDC=constraints/$*.sdc VIEW_MODE=$* $(call STAGE,views_$*,flow/view_constraints.tcl)

# netlist and SPEF are written by the finish stage with the database
$(VIEWS)/$(DESIGN).v: $(BUILD)/final.odb | $(VIEWS)
	cp $(BUILD)/final.v $@

$(VIEWS)/$(DESIGN).spef: $(BUILD)/final.odb | $(VIEWS)
	cp $(BUILD)/final.spef $@

$(VIEWS)/$(DESIGN).gds: $(BUILD)/final.gds | $(VIEWS)
	cp $< $@

VIEWS_OPENROAD := openroad -no_init -exit -threads 1

# each view read back once by the tools of the integrating level, $(1) the folder of views and $(2) the logs' name;
# OpenSTA holds one set of constraints a session, so each mode's SDC is read in a session of its own
READ_VIEWS = rm -f $(BUILD)/logs/$(2).summary; \
  env VIEWS=$(1) VIEWS_SUMMARY=$(BUILD)/logs/$(2).summary $(VIEWS_OPENROAD) -log $(BUILD)/logs/$(2).log flow/check_views.tcl \
    > $(BUILD)/logs/$(2).out 2>&1; status=$$?; grep -E '^(views:|VIEWS|Error|\[ERROR)' $(BUILD)/logs/$(2).out; [ $$status -eq 0 ] \
  && $(PYTHON_EXE) scripts/check_gds.py --gds $(1)/$(DESIGN).gds --top $(DESIGN) --summary $(BUILD)/logs/$(2).summary \
  && for mode in func shift; do \
    env VIEWS=$(1) VIEW_MODE=$$mode $(VIEWS_OPENROAD) -log $(BUILD)/logs/$(2)_$$mode.log flow/check_view_sdc.tcl \
      > $(BUILD)/logs/$(2)_$$mode.out 2>&1; status=$$?; grep -E '^(views:|VIEWS|Error|\[ERROR)' $(BUILD)/logs/$(2)_$$mode.out; \
    [ $$status -eq 0 ] || exit 1; \
  done && echo "VIEWS PASS: $(1)"

views-check: views | $(BUILD)/logs
	$(call READ_VIEWS,$(VIEWS),views_check)

# the read check must fail on each planted fault, and for the reason planted
VIEW_FAULTS := $(BUILD)/view_faults

# $(1) a copy of the views, linked but for the view $(2), which is cut to half its length
CUT_VIEW = rm -rf $(VIEW_FAULTS)/$(1); mkdir -p $(VIEW_FAULTS)/$(1); \
  for view in $(VIEWS)/*; do ln -s $(abspath $(VIEWS))/$$(basename $$view) $(VIEW_FAULTS)/$(1)/; done; \
  rm $(VIEW_FAULTS)/$(1)/$(2); head -c $$(( $$(stat -c %s $(VIEWS)/$(2)) / 2 )) $(VIEWS)/$(2) > $(VIEW_FAULTS)/$(1)/$(2)

views-check-faults: views | $(BUILD)/logs
	$(call CUT_VIEW,short_netlist,$(DESIGN).v)
	! ( $(call READ_VIEWS,$(VIEW_FAULTS)/short_netlist,faults_short_netlist) ) > $(VIEW_FAULTS)/short_netlist.txt
	grep -q "VIEWS FAIL: netlist: " $(VIEW_FAULTS)/short_netlist.txt
	$(call CUT_VIEW,short_spef,$(DESIGN).spef)
	! ( $(call READ_VIEWS,$(VIEW_FAULTS)/short_spef,faults_short_spef) ) > $(VIEW_FAULTS)/short_spef.txt
	grep -q "VIEWS FAIL: spef: " $(VIEW_FAULTS)/short_spef.txt
	$(call CUT_VIEW,spef_net_left_out,$(DESIGN).spef)
	awk '/^\*D_NET/ && !done {skip = 1} !skip {print} skip && /^\*END/ {skip = 0; done = 1}' $(VIEWS)/$(DESIGN).spef \
	  > $(VIEW_FAULTS)/spef_net_left_out/$(DESIGN).spef
	! ( $(call READ_VIEWS,$(VIEW_FAULTS)/spef_net_left_out,faults_spef_net_left_out) ) > $(VIEW_FAULTS)/spef_net_left_out.txt
	grep -q "VIEWS FAIL: spef: net .* has loads and no parasitics" $(VIEW_FAULTS)/spef_net_left_out.txt
	$(call CUT_VIEW,short_gds,$(DESIGN).gds)
	! ( $(call READ_VIEWS,$(VIEW_FAULTS)/short_gds,faults_short_gds) ) > $(VIEW_FAULTS)/short_gds.txt
	grep -q "VIEWS FAIL: KLayout cannot read" $(VIEW_FAULTS)/short_gds.txt
	$(call CUT_VIEW,wide_lef,$(DESIGN).lef)
	sed -E 's/^(  SIZE )[0-9.]+/\1310.000/' $(VIEWS)/$(DESIGN).lef > $(VIEW_FAULTS)/wide_lef/$(DESIGN).lef
	! ( $(call READ_VIEWS,$(VIEW_FAULTS)/wide_lef,faults_wide_lef) ) > $(VIEW_FAULTS)/wide_lef.txt
	grep -q "VIEWS FAIL: .* the LEF abstract's die is (0,0;310,190.08) um" $(VIEW_FAULTS)/wide_lef.txt
	$(call CUT_VIEW,stale_sdc,$(DESIGN)_func.sdc)
	sed '0,/_reg\/CLK/s//_reg_gone\/CLK/' $(VIEWS)/$(DESIGN)_func.sdc > $(VIEW_FAULTS)/stale_sdc/$(DESIGN)_func.sdc
	! ( $(call READ_VIEWS,$(VIEW_FAULTS)/stale_sdc,faults_stale_sdc) ) > $(VIEW_FAULTS)/stale_sdc.txt
	grep -q "VIEWS FAIL: sdc func: " $(VIEW_FAULTS)/stale_sdc.txt
	@echo "views-check-faults: every planted fault failed the read check"
