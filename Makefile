DESIGN := itzehoe_mmse
BUILD := build/$(DESIGN)
THREADS := 8
PYTHON_EXE ?= python3

# stages are judged by the content of their committed inputs, not by the checkout's dates
KEEP_DATES := $(shell python3 scripts/keep_dates.py $(BUILD)/file_dates.json)
RTL ?= $(sort $(wildcard rtl/*.sv))
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc

export DESIGN
export OUT := $(BUILD)
export RTL_FILES := $(RTL)
export SDC := $(SDC_FUNC)
export SDC_SHIFT

OPENROAD := openroad -no_init -exit -threads $(THREADS)
TIME = /usr/bin/time -f '%e s, %M KB peak' -o $(BUILD)/logs/$(1).time
KIT := flow/kit.tcl flow/read_kit.tcl

.PHONY: synth scan floorplan pdn io global place report ir picture ci-place floorplan-faults clean-flow

synth: $(BUILD)/synth.v
scan: $(BUILD)/scan.odb
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
io: $(BUILD)/io.odb
global: $(BUILD)/global.odb
place: $(BUILD)/placed.odb
report: $(BUILD)/reports/timing.rpt
ir: $(BUILD)/reports/ir.rpt
picture: $(BUILD)/reports/units.png

$(BUILD)/logs:
	mkdir -p $@ $(BUILD)/reports

$(BUILD)/synth.v: $(RTL) flow/synth.tcl flow/kit.tcl | $(BUILD)/logs
	$(call TIME,synth) yosys -c flow/synth.tcl > $(BUILD)/logs/synth.log 2>&1 || (tail -20 $(BUILD)/logs/synth.log; exit 1)

$(BUILD)/scan.odb: $(BUILD)/synth.v flow/scan.tcl $(KIT)
	$(call TIME,scan) $(OPENROAD) -log $(BUILD)/logs/scan.log flow/scan.tcl > /dev/null

$(BUILD)/floorplan.odb: $(BUILD)/scan.odb flow/floorplan.tcl $(KIT)
	$(call TIME,floorplan) $(OPENROAD) -log $(BUILD)/logs/floorplan.log flow/floorplan.tcl > /dev/null

$(BUILD)/pdn.odb: $(BUILD)/floorplan.odb flow/pdn.tcl $(KIT)
	$(call TIME,pdn) $(OPENROAD) -log $(BUILD)/logs/pdn.log flow/pdn.tcl > /dev/null

$(BUILD)/io.odb: $(BUILD)/pdn.odb flow/io.tcl $(KIT)
	$(call TIME,io) $(OPENROAD) -log $(BUILD)/logs/io.log flow/io.tcl > /dev/null

GLOBAL_PLACE_TCL ?= flow/global_place.tcl
$(BUILD)/global.odb: $(BUILD)/io.odb $(GLOBAL_PLACE_TCL) flow/global_place.tcl flow/channels.tcl flow/constraints.tcl $(SDC_FUNC) $(KIT)
	$(call TIME,global) $(OPENROAD) -log $(BUILD)/logs/global.log $(GLOBAL_PLACE_TCL) > /dev/null

$(BUILD)/placed.odb: $(BUILD)/global.odb flow/detail_place.tcl flow/constraints.tcl $(SDC_FUNC) $(KIT)
	$(call TIME,place) $(OPENROAD) -log $(BUILD)/logs/place.log flow/detail_place.tcl > /dev/null

$(BUILD)/reports/timing.rpt: $(BUILD)/placed.odb flow/report.tcl flow/constraints.tcl $(SDC_FUNC) $(KIT)
	QT_QPA_PLATFORM=offscreen $(call TIME,report) $(OPENROAD) -log $(BUILD)/logs/report.log flow/report.tcl > /dev/null

# unit map of the placed design, drawn by KLayout from the cells' boxes
$(BUILD)/reports/units.png: $(BUILD)/placed.odb flow/picture.tcl scripts/layout_picture.py
	$(OPENROAD) -log $(BUILD)/logs/picture.log flow/picture.tcl > /dev/null
	$(PYTHON_EXE) scripts/layout_picture.py --boxes $(BUILD)/reports/boxes.csv --out $@

$(BUILD)/reports/ir.rpt: $(BUILD)/placed.odb flow/ir.tcl flow/constraints.tcl $(SDC_FUNC) $(KIT)
	$(call TIME,ir) $(OPENROAD) -log $(BUILD)/logs/ir.log flow/ir.tcl > /dev/null

ci-place: $(BUILD)/global.odb floorplan-faults
	$(OPENROAD) -log $(BUILD)/logs/shift_check.log flow/shift_check.tcl > /dev/null
	openroad -python -exit scripts/check_floorplan.py --odb $(BUILD)/global.odb --flow flow
	openroad -python -exit -threads 1 scripts/start_utilization.py --odb $(BUILD)/floorplan.odb

# the check must name every planted fault
floorplan-faults: $(BUILD)/global.odb
	$(OPENROAD) -log $(BUILD)/logs/floorplan_faults.log tests/cases/floorplan_faults.tcl > /dev/null
	! openroad -python -exit scripts/check_floorplan.py --odb $(BUILD)/floorplan_faults.odb --flow flow \
	  > $(BUILD)/logs/floorplan_faults.txt 2>&1
	grep -q "orientation R180" $(BUILD)/logs/floorplan_faults.txt
	grep -q "u_sbuf2/u_macro and u_sbuf3/u_macro overlap" $(BUILD)/logs/floorplan_faults.txt
	grep -q "u_fstore0/u_macro: outside the core" $(BUILD)/logs/floorplan_faults.txt
	grep -q "fh_in\[7\]: .* inside the QR band" $(BUILD)/logs/floorplan_faults.txt
	grep -q "m_det_tvalid: on the west edge" $(BUILD)/logs/floorplan_faults.txt
	! openroad -python -exit scripts/check_floorplan.py --odb $(BUILD)/global.odb --flow flow --stitched \
	  > $(BUILD)/logs/floorplan_unstitched.txt 2>&1
	grep -q "scan: no chain stitched" $(BUILD)/logs/floorplan_unstitched.txt
	OUT=$(BUILD) openroad -no_init -exit -threads 1 -log $(BUILD)/logs/outline_faults.log tests/cases/outline_faults.tcl > /dev/null
	! openroad -python -exit -threads 1 scripts/start_utilization.py --odb $(BUILD)/outline_loose.odb \
	  > $(BUILD)/logs/outline_loose.txt 2>&1
	grep -q "UTILIZATION FAIL: .*utilization [0-9.]* points from 52%" $(BUILD)/logs/outline_loose.txt

clean-flow:
	rm -rf $(BUILD)

# model, unit benches and sign-off's function checks
.PHONY: model-test unit-test function virus-faults early ci ci-flow

model-test:
	python3 -m pytest -q tests/model

unit-test:
	python3 tests/unit/qr/run.py
	python3 tests/unit/backsub/run.py
	python3 tests/unit/sample/run.py
	$(MAKE) -C tests/unit/control

function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants,faults -j 6 --out build/signoff/function

# the workload must be a power virus in signoff's power window, and the bench must catch each planted miss
VIRUS := $(BUILD)/virus
VIRUS_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module itzehoe_mmse_tb -Irtl -Itb -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
VIRUS_CASES := chain_idle:"power virus: a chain stood" factor_unread:"power virus: macro u_fstore0.u_macro is not both read" \
  half_scale:"power virus: [0-9]* sample beats are not full scale" same_sign:"power virus: [0-9]* sample beats keep the sign"

virus-faults:
	rm -rf $(VIRUS)
	mkdir -p $(VIRUS)/clean/tests $(VIRUS)/fh_random/tb
	cp -r model $(VIRUS)/clean
	cp tests/gen_cases.py $(VIRUS)/clean/tests
	python3 $(VIRUS)/clean/tests/gen_cases.py > $(VIRUS)/clean/gen.log
	for kind in est smp det par; do cmp tests/cases/workload_$$kind.hex $(VIRUS)/clean/tests/cases/workload_$$kind.hex || exit 1; done
	$(VIRUS_VERILATOR) -Mdir $(VIRUS)/bench -o bench sim/*.sv $(RTL) tb/itzehoe_mmse_tb.sv > $(VIRUS)/bench.log 2>&1
	cp tb/itzehoe_mmse_tb.sv $(VIRUS)/fh_random/tb
	patch -s -p1 --no-backup-if-mismatch -d $(VIRUS)/fh_random < tests/faults/virus_fh_random.patch
	$(VIRUS_VERILATOR) -Mdir $(VIRUS)/fh_random/bench -o bench sim/*.sv $(RTL) $(VIRUS)/fh_random/tb/itzehoe_mmse_tb.sv \
	  > $(VIRUS)/fh_random/bench.log 2>&1
	$(VIRUS)/bench/bench +test=workload > $(VIRUS)/clean.log 2>&1
	grep -q "^BENCH PASS" $(VIRUS)/clean.log && ! grep -q "BENCH FAIL" $(VIRUS)/clean.log
	$(VIRUS)/fh_random/bench/bench +test=workload > $(VIRUS)/fh_random.log 2>&1 || true
	grep -q "^BENCH FAIL .* power-virus checks fail" $(VIRUS)/fh_random.log
	grep -q "power virus: a crossing-bus bit did not toggle in every cycle" $(VIRUS)/fh_random.log
	for entry in $(VIRUS_CASES); do \
	  name=$${entry%%:*}; pattern=$${entry#*:}; folder=$(VIRUS)/$$name; \
	  mkdir -p $$folder/tests && cp -r model $$folder && cp tests/gen_cases.py $$folder/tests && \
	  patch -s -p1 --no-backup-if-mismatch -d $$folder < tests/faults/virus_$$name.patch && \
	  python3 $$folder/tests/gen_cases.py > $$folder/gen.log && \
	  (cd $$folder && $(abspath $(VIRUS))/bench/bench +test=workload > run.log 2>&1; true) && \
	  grep -q "^BENCH FAIL .* power-virus checks fail" $$folder/run.log && grep -q "$$pattern" $$folder/run.log \
	  || { echo "VIRUS FAULTS FAIL: $$name is not reported, see $$folder/run.log"; exit 1; }; \
	  echo "virus: $$name reported"; \
	done

early: $(BUILD)/global.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/global.odb --out build/signoff/early

ci-flow: ci-place early

# the flow runs beside the function checks, since global placement uses few cores
# CI builds in a folder of its own, since its global placement is not timing-driven
ci: model-test unit-test
	$(MAKE) -j 2 function ci-flow BUILD=build/ci/$(DESIGN) GLOBAL_PLACE_TCL=flow/ci_global_place.tcl

# sign-off
.PHONY: signoff signoff-run

# the own checks run after signoff, and even when it fails, since two of them read its ir results
# and ask whether that run read this database: signoff records only the files inside the checkout
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
ifneq ($(filter /%,$(BUILD)),)
$(error make signoff: BUILD must be a path inside the checkout, such as build/$(DESIGN), not $(BUILD))
endif
endif
signoff: gds views views-check clock-tree $(BUILD)/bumps.toml
	$(MAKE) -j1 -k signoff-run own-checks own-check-faults bist-netlist SIGNOFF_OUT=build/signoff/$(DESIGN)

# signoff's rebuilt check holds the committed signoff/bumps.toml to this one
$(BUILD)/bumps.toml: $(BUILD)/final.odb scripts/bump_sources.py
	openroad -python -exit -threads 1 scripts/bump_sources.py --odb $< --out $@ > $(BUILD)/logs/bumps.log 2>&1 \
	  || (tail -3 $(BUILD)/logs/bumps.log; exit 1)

signoff-run:
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) -j $(THREADS) --out $(SIGNOFF_OUT) $(if $(filter 1,$(RECORD)),--record)

include flow/checks.mk
include flow/backend.mk
include flow/bist.mk
