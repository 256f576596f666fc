CHECK_NETLIST ?= $(BUILD)/final.v
CHECK_ODB ?= $(BUILD)/final.odb
CHECK_FLOORPLAN ?= $(BUILD)/floorplan.odb
CHECK_SCAN ?= $(BUILD)/scan.odb
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
CHECK_WORK := build/ownchecks
OPENROAD_PYTHON := openroad -python -exit -threads 1

.PHONY: own-checks own-check-faults check-xprop check-scan-shift check-slvt check-ir-margin check-clock-drop \
  check-utilization

own-checks: check-xprop check-scan-shift check-slvt check-ir-margin check-clock-drop check-utilization

check-xprop:
	python3 scripts/xprop_sim.py --netlist $(CHECK_NETLIST) --work $(CHECK_WORK)/xprop

check-scan-shift:
	python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --work $(CHECK_WORK)/scan

check-slvt:
	$(OPENROAD_PYTHON) scripts/slvt_share.py --odb $(CHECK_ODB)

# both read the ir check of the last whole signoff run, which must have judged this database
check-ir-margin:
	python3 scripts/ir_margin.py --report $(SIGNOFF_OUT)/report.json --odb $(CHECK_ODB)

check-clock-drop:
	$(OPENROAD_PYTHON) scripts/clock_tree_drop.py --odb $(CHECK_ODB) --ir $(SIGNOFF_OUT)/ir --report $(SIGNOFF_OUT)/report.json

check-utilization:
	$(OPENROAD_PYTHON) scripts/start_utilization.py --odb $(CHECK_FLOORPLAN)

# each check must fail on its planted fault, and for the reason planted
FAULTS := $(CHECK_WORK)/faults

own-check-faults:
	rm -rf $(FAULTS)
	mkdir -p $(FAULTS)
	! python3 scripts/slvt_share.py --masters tests/cases/slvt_over.txt > $(FAULTS)/slvt.txt
	grep -q "SLVT FAIL: 300 of 1000" $(FAULTS)/slvt.txt
	python3 scripts/ir_margin.py --report tests/cases/ir_margin/within.json > $(FAULTS)/ir_within.txt
	! python3 scripts/ir_margin.py --report tests/cases/ir_margin/over.json > $(FAULTS)/ir_over.txt
	grep -q "IR MARGIN FAIL: worst rail VSS 3.050% of the supply at 1.25 times" $(FAULTS)/ir_over.txt
	! python3 scripts/ir_margin.py --report tests/cases/ir_margin/no_ir.json > $(FAULTS)/ir_absent.txt
	grep -q "IR MARGIN FAIL: .* has no ir check" $(FAULTS)/ir_absent.txt
	! python3 scripts/clock_tree_drop.py --cells tests/cases/clock_drop/cells.txt --ir tests/cases/clock_drop \
	  > $(FAULTS)/clock_drop.txt
	grep -q "CLOCK DROP FAIL: worst clock-tree cell clkbuf_1_1 .* 13.75 mV at 1.25 times the power (VDD drop 7.50 mV, VSS rise 6.25 mV)" \
	  $(FAULTS)/clock_drop.txt
	! $(OPENROAD_PYTHON) scripts/start_utilization.py --odb $(CHECK_FLOORPLAN) \
	  --doc tests/cases/physical_stale_utilization.rst > $(FAULTS)/utilization.txt 2>&1
	grep -q "UTILIZATION FAIL: .* states 40.0%" $(FAULTS)/utilization.txt
	cp $(CHECK_SCAN) $(FAULTS)/scan.odb
	OUT=$(FAULTS) openroad -no_init -exit -threads 1 -log $(FAULTS)/outline_faults.log tests/cases/outline_faults.tcl > /dev/null
	! $(OPENROAD_PYTHON) scripts/start_utilization.py --odb $(FAULTS)/outline_wide.odb > $(FAULTS)/outline_wide.txt 2>&1
	grep -q "UTILIZATION FAIL: .*aspect 6.2% from 1.6" $(FAULTS)/outline_wide.txt
	! $(OPENROAD_PYTHON) scripts/start_utilization.py --odb $(FAULTS)/outline_loose.odb > $(FAULTS)/outline_loose.txt 2>&1
	grep -q "UTILIZATION FAIL: .*utilization [0-9.]* points from 52%" $(FAULTS)/outline_loose.txt
	python3 scripts/scan_shift.py --netlist tests/cases/scan_chains.v --chains 3 --work $(FAULTS)/chains
	python3 tests/cases/netlist_faults.py cut-chain --netlist tests/cases/scan_chains.v --out $(FAULTS)/cut_chain.v
	! python3 scripts/scan_shift.py --netlist $(FAULTS)/cut_chain.v --chains 3 --work $(FAULTS)/cut_chain \
	  > $(FAULTS)/cut_chain.txt
	grep -q "SCAN SHIFT FAIL: chain from scan_in\[0\] breaks" $(FAULTS)/cut_chain.txt
	python3 tests/cases/netlist_faults.py stuck-enable --netlist tests/cases/scan_chains.v --out $(FAULTS)/stuck_enable.v
	! python3 scripts/scan_shift.py --netlist $(FAULTS)/stuck_enable.v --chains 3 --work $(FAULTS)/stuck_enable \
	  > $(FAULTS)/stuck_enable.txt
	grep -q "SCAN SHIFT FAIL: .* 1 of 3 chains wrong" $(FAULTS)/stuck_enable.txt
	python3 tests/cases/netlist_faults.py closed-gate --netlist tests/cases/scan_chains.v --out $(FAULTS)/closed_gate.v
	! python3 scripts/scan_shift.py --netlist $(FAULTS)/closed_gate.v --chains 3 --work $(FAULTS)/closed_gate \
	  > $(FAULTS)/closed_gate.txt
	grep -q "SCAN SHIFT FAIL: chain from scan_in\[0\] ends at scan_out_gate_0 to scan_out\[0\], which scan_en does not open" \
	  $(FAULTS)/closed_gate.txt
	python3 tests/cases/netlist_faults.py cut-chain --netlist $(CHECK_NETLIST) --out $(FAULTS)/final_cut_chain.v
	! python3 scripts/scan_shift.py --netlist $(FAULTS)/final_cut_chain.v --work $(FAULTS)/final_cut_chain \
	  > $(FAULTS)/final_cut_chain.txt
	grep -q "SCAN SHIFT FAIL: chain from scan_in\[0\] breaks" $(FAULTS)/final_cut_chain.txt
	python3 tests/cases/netlist_faults.py closed-gate --netlist $(CHECK_NETLIST) --out $(FAULTS)/final_closed_gate.v
	! python3 scripts/scan_shift.py --netlist $(FAULTS)/final_closed_gate.v --work $(FAULTS)/final_closed_gate \
	  > $(FAULTS)/final_closed_gate.txt
	grep -q "SCAN SHIFT FAIL: chain from scan_in\[0\] ends at .* to scan_out\[0\], which scan_en does not open" \
	  $(FAULTS)/final_closed_gate.txt
	python3 tests/cases/netlist_faults.py hold-flop --port m_det_tvalid --netlist $(CHECK_NETLIST) \
	  --out $(FAULTS)/final_no_reset.v
	! python3 scripts/xprop_sim.py --netlist $(FAULTS)/final_no_reset.v --work $(FAULTS)/no_reset \
	  > $(FAULTS)/no_reset.txt
	grep -q "m_det_tvalid unknown" $(FAULTS)/no_reset.txt
# a missing input fails every check
	! python3 scripts/xprop_sim.py --netlist $(FAULTS)/absent.v --work $(FAULTS)/absent > $(FAULTS)/xprop_absent.txt
	grep -q "XPROP FAIL: .* not found" $(FAULTS)/xprop_absent.txt
	! python3 scripts/scan_shift.py --netlist $(FAULTS)/absent.v --work $(FAULTS)/absent > $(FAULTS)/scan_absent.txt
	grep -q "SCAN SHIFT FAIL: .* not found" $(FAULTS)/scan_absent.txt
	! $(OPENROAD_PYTHON) scripts/slvt_share.py --odb $(FAULTS)/absent.odb > $(FAULTS)/slvt_absent.txt 2>&1
	grep -q "SLVT FAIL: .* not found" $(FAULTS)/slvt_absent.txt
	! python3 scripts/ir_margin.py --report $(FAULTS)/absent.json > $(FAULTS)/ir_margin_absent.txt
	grep -q "IR MARGIN FAIL: .* not found" $(FAULTS)/ir_margin_absent.txt
	! python3 scripts/clock_tree_drop.py --cells tests/cases/clock_drop/cells.txt --ir $(FAULTS) \
	  > $(FAULTS)/clock_drop_absent.txt
	grep -q "CLOCK DROP FAIL: .*VDD.voltage.csv not found" $(FAULTS)/clock_drop_absent.txt
	! $(OPENROAD_PYTHON) scripts/start_utilization.py --odb $(FAULTS)/absent.odb > $(FAULTS)/utilization_absent.txt 2>&1
	grep -q "UTILIZATION FAIL: .* not found" $(FAULTS)/utilization_absent.txt
