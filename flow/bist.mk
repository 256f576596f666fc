BIST_NETLIST ?= $(BUILD)/final.v
BIST_WORK := $(BUILD)/bist
BIST_BENCH := tb/itzehoe_mmse_tb.sv
BIST_MODELS := $(sort $(wildcard sim/*.sv))
BIST_FAULT := tests/faults/bist_stuck_bit.patch
BIST_LIBS := $(foreach group,AO OA SIMPLE INVBUF SEQ,$(foreach vt,LVT SLVT RVT, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
BIST_OWN_CELLS := sim/asap7_cells.v
BIST_PERIOD := $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

# Verilator, which also runs the bench for sign-off. Icarus does not take the bench's case on a string, and it
# ran the synthesized netlist at about 16 cycles a second. The netlist is translated first and compiled after
# Verilator has exited, in small files, to keep the memory of the compile low. Nothing is optimized, because the
# runs take seconds and the compile would take longer.
BIST_VERILATOR := verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Werror-MODDUP \
  --output-split 10000 --output-split-cfuncs 1000 --top-module itzehoe_mmse_tb
BIST_COMPILE := -f Vitzehoe_mmse_tb.mk -j $(THREADS) OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0

.PHONY: bist-netlist bist-netlist-source bist-fault-source bist-clean-bist bist-clean-bist_traffic bist-stuck

# a copy that changes only with the netlist, so that the benches are not rebuilt for nothing
bist-netlist-source:
	@test -f $(BIST_NETLIST) || { echo "BIST FAIL: $(BIST_NETLIST) not found"; exit 1; }

$(BIST_WORK)/netlist.v: bist-netlist-source
	mkdir -p $(BIST_WORK)
	cmp -s $(BIST_NETLIST) $@ || cp $(BIST_NETLIST) $@

# cell models are the functions of the SS Liberty of the three flavors, without delay. Flops assign their
# state with <=, so a flop behind a deeper clock branch or a clock gate still takes its neighbour's old value.
# read_liberty skips the clock gates, whose latch is a statetable, and the flop with asynchronous set and reset
# is dropped because it has to see a reset that is low from the start. Both come from their own models.
$(BIST_WORK)/cells.v: $(BIST_LIBS) flow/bist.mk
	test $(words $(BIST_LIBS)) -eq 15 || { echo "BIST FAIL: $(words $(BIST_LIBS)) of the 15 SS Liberty files found"; exit 1; }
	mkdir -p $(BIST_WORK)
	yosys -q -l $(BIST_WORK)/cells.log -p "$(foreach lib,$(BIST_LIBS),read_liberty -ignore_miss_func $(lib);) \
	  delete DFFASRHQNx1_*; write_verilog -noattr $@.tmp" > /dev/null \
	  || { echo "BIST FAIL: the cell models were not written, see $(BIST_WORK)/cells.log"; exit 1; }
	mv $@.tmp $@

# the planted fault goes into a copy of the macro models, and the patch is copied too, so that another
# BIST_FAULT rebuilds the stuck bench
bist-fault-source:
	@test -f $(BIST_FAULT) || { echo "BIST FAIL: $(BIST_FAULT) not found"; exit 1; }

$(BIST_WORK)/stuck/fault.patch: bist-fault-source
	mkdir -p $(@D)
	cmp -s $(BIST_FAULT) $@ || cp $(BIST_FAULT) $@

$(BIST_WORK)/stuck/sim/fakeram_256x64.sv: $(BIST_MODELS) $(BIST_WORK)/stuck/fault.patch
	rm -rf $(BIST_WORK)/stuck/sim
	mkdir -p $(BIST_WORK)/stuck/sim
	cp $(BIST_MODELS) $(BIST_WORK)/stuck/sim
	patch -s -p1 --no-backup-if-mismatch -d $(BIST_WORK)/stuck < $(BIST_WORK)/stuck/fault.patch

$(BIST_WORK)/clean/bench: $(BIST_WORK)/netlist.v $(BIST_WORK)/cells.v $(BIST_OWN_CELLS) $(BIST_BENCH) $(BIST_MODELS)
	mkdir -p $(@D)
	{ $(BIST_VERILATOR) -Mdir $(@D) -o bench $(BIST_MODELS) $(BIST_BENCH) $(BIST_OWN_CELLS) $(BIST_WORK)/cells.v $(BIST_WORK)/netlist.v \
	  && $(MAKE) -C $(@D) $(BIST_COMPILE); } > $(@D)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(@D)/build.log; echo "BIST FAIL: the clean bench did not build"; exit 1; }

# the stuck bench starts from the clean bench's files, and every file that Verilator emits unchanged gets its
# old date back, so that only the code of the patched model is compiled again
$(BIST_WORK)/stuck/obj/bench: $(BIST_WORK)/clean/bench $(BIST_WORK)/stuck/sim/fakeram_256x64.sv
	rm -rf $(@D)
	cp -a $(BIST_WORK)/clean $(@D)
	rm -f $@
	{ $(BIST_VERILATOR) -Mdir $(@D) -o bench $(BIST_WORK)/stuck/sim/*.sv $(BIST_BENCH) $(BIST_OWN_CELLS) \
	  $(BIST_WORK)/cells.v $(BIST_WORK)/netlist.v \
	  && for file in $(@D)/*.cpp $(@D)/*.h; do \
	       cmp -s $$file $(BIST_WORK)/clean/$${file##*/} && touch -r $(BIST_WORK)/clean/$${file##*/} $$file; \
	     done; \
	  $(MAKE) -C $(@D) $(BIST_COMPILE); } > $(BIST_WORK)/stuck/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(BIST_WORK)/stuck/build.log; echo "BIST FAIL: the bench with the stuck bit did not build"; exit 1; }

# March C- through the TAP passes on the clean array, alone and beside traffic, and reports the stuck bit.
# Verilator's own report lines start with a dash and follow the bench's verdict. A run takes seconds, and one
# that is stopped after ten minutes has no verdict, so it fails.
bist-clean-bist bist-clean-bist_traffic: bist-clean-%: $(BIST_WORK)/clean/bench
	timeout 600 $(BIST_WORK)/clean/bench +test=$* +period_ns=$(BIST_PERIOD) > $(BIST_WORK)/clean/$*.log 2>&1 || true
	test "$$(grep -v '^- ' $(BIST_WORK)/clean/$*.log | tail -n 1)" = "BENCH PASS" && ! grep -q "BENCH FAIL" $(BIST_WORK)/clean/$*.log \
	  || { grep -m 3 -e "^error" -e "BENCH FAIL" $(BIST_WORK)/clean/$*.log; \
	       echo "BIST FAIL: +test=$* does not pass on the clean array, see $(BIST_WORK)/clean/$*.log"; exit 1; }
	@echo "bist: +test=$* passes on the clean array"

bist-stuck: $(BIST_WORK)/stuck/obj/bench
	timeout 600 $(BIST_WORK)/stuck/obj/bench +test=bist +period_ns=$(BIST_PERIOD) > $(BIST_WORK)/stuck/bist.log 2>&1 || true
	grep -q "^BENCH FAIL BIST finished with BIST_STATUS 0010, expected 0110" $(BIST_WORK)/stuck/bist.log \
	  || { grep -v '^- ' $(BIST_WORK)/stuck/bist.log | tail -n 2; \
	       echo "BIST FAIL: the stuck bit was not reported, see $(BIST_WORK)/stuck/bist.log"; exit 1; }
	@echo "bist: the stuck bit is reported as BIST_STATUS 0010 (done, not passed)"

bist-netlist: bist-clean-bist bist-clean-bist_traffic bist-stuck
	@echo "BIST PASS: $(BIST_NETLIST)"
