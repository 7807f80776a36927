# ============================================================================
# gatesim.mk
# Scan shift and reset simulations of the routed netlist
# ============================================================================

GATESIM_DIR     := $(CHECK_DIR)/gatesim
GATESIM_NETLIST := $(GATESIM_DIR)/6_final.v
GATESIM_LOG     := $(GATESIM_DIR)/chains.log

GATESIM_KIT_MODELS   = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
GATESIM_MACRO_MODELS = tb/models/macro_fault_pkg.sv tb/models/fakeram_256x64.sv \
                       tb/models/fakeram7_256x32.sv tb/models/fakeram7_64x28.sv
GATESIM_CHAIN_CLOCKS = $(shell sed -n 's/^export SCAN_CHAIN_CLOCKS *= *//p' flow/config.mk)

# Faults of the self-tests: the middle flop of one chain takes its scan input
# from its D net, and one control output's flop loses its reset.
GATESIM_FAULT_CHAIN  := 3
GATESIM_FAULT_FLOP   := u_fuse.valid_hold
GATESIM_FAULT_OUTPUT := fuse_valid

.PHONY: scan-shift reset-x scan-shift-test reset-x-test gatesim gatesim-test

gatesim: scan-shift reset-x

gatesim-test: scan-shift-test reset-x-test

# ----------------------------------------------------------------------------
# Netlist copy, cell models and scan chains
# ----------------------------------------------------------------------------

# The copy is made by content, never by a rule on the flow's results, so that
# these targets can never start a flow stage. It is rewritten only when the
# routed netlist has changed.
$(GATESIM_NETLIST): FORCE
	@mkdir -p $(@D)
	@test -f $(CHECK_RESULTS)/6_final.v || { echo "gatesim: no routed netlist $(CHECK_RESULTS)/6_final.v"; exit 1; }
	@test -f $(CHECK_CHAIN_LOG) || { echo "gatesim: no log of the scan chains $(CHECK_CHAIN_LOG)"; exit 1; }
	@cmp -s $(CHECK_CHAIN_LOG) $(GATESIM_LOG) || cp $(CHECK_CHAIN_LOG) $(GATESIM_LOG)
	@cmp -s $(CHECK_RESULTS)/6_final.v $@ || { cp $(CHECK_RESULTS)/6_final.v $@; echo "gatesim: copied $(CHECK_RESULTS)/6_final.v"; }

# Models for the cells that the kit's Verilog does not cover, from Liberty
$(GATESIM_DIR)/cell_models.v $(GATESIM_DIR)/cell_models.txt &: $(GATESIM_NETLIST) tb/gate/cell_models.py
	python3 tb/gate/cell_models.py --netlist $(GATESIM_NETLIST) \
	  --kit-models $(GATESIM_KIT_MODELS) --macro-models $(GATESIM_MACRO_MODELS) \
	  --liberty $(FLOW_SLOW_LIB_FILES) \
	  --out $(GATESIM_DIR)/cell_models.v --report $(GATESIM_DIR)/cell_models.txt

$(GATESIM_DIR)/chains.f $(GATESIM_DIR)/chains.txt $(GATESIM_DIR)/chain_order.txt &: \
    $(GATESIM_NETLIST) tb/gate/scan_chains.py flow/config.mk
	python3 tb/gate/scan_chains.py --netlist $(GATESIM_NETLIST) \
	  --clocks '$(GATESIM_CHAIN_CLOCKS)' --placement-log $(GATESIM_LOG) \
	  --table $(GATESIM_DIR)/chains.txt --plusargs $(GATESIM_DIR)/chains.f \
	  --order $(GATESIM_DIR)/chain_order.txt

# $(call gatesim_list,FILE,NETLIST,BENCH)
gatesim_list = printf '%s\n' $(GATESIM_DIR)/cell_models.v $(2) $(GATESIM_MACRO_MODELS) $(3) > $(1)

$(GATESIM_DIR)/scan_shift.f: $(GATESIM_DIR)/cell_models.v tb/gate/scan_shift_tb.sv
	$(call gatesim_list,$@,$(GATESIM_NETLIST),tb/gate/scan_shift_tb.sv)

$(GATESIM_DIR)/reset_x.f: $(GATESIM_DIR)/cell_models.v tb/gate/reset_x_tb.sv
	$(call gatesim_list,$@,$(GATESIM_NETLIST),tb/gate/reset_x_tb.sv)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# A run passes with exit code 0 and its bench's PASS line. Its own self-test
# passes only when the bench reports the fault that was put in.

# $(call gatesim_run,LIST,TOP,LOG,MORE_FILES,NAME)
gatesim_run = echo "$(5): $(3)"; start=$$(date +%s); \
  $(call gate_simulation,$(1),$(2),$(3),$(4)); status=$$?; \
  echo "$(5): exit $$status after $$(( $$(date +%s) - start )) s"

scan-shift: $(GATESIM_DIR)/scan_shift.f $(GATESIM_DIR)/chains.f $(GATESIM_DIR)/chains.txt
	@sed -n '1,9p' $(GATESIM_DIR)/chains.txt
	@$(call gatesim_run,$<,scan_shift_tb,$(GATESIM_DIR)/scan_shift.log, \
	  -f $(GATESIM_DIR)/chains.f $(GATESIM_KIT_MODELS),scan shift); \
	grep -h "^chain [0-9]*: [0-9]* flops\|SCAN SHIFT" $(GATESIM_DIR)/scan_shift.log; \
	test $$status -eq 0 && grep -q "^SCAN SHIFT PASS" $(GATESIM_DIR)/scan_shift.log

reset-x: $(GATESIM_DIR)/reset_x.f
	@$(call gatesim_run,$<,reset_x_tb,$(GATESIM_DIR)/reset_x.log,$(GATESIM_KIT_MODELS),reset check); \
	grep -h " ps\|RESET X" $(GATESIM_DIR)/reset_x.log; \
	test $$status -eq 0 && grep -q "^RESET X PASS" $(GATESIM_DIR)/reset_x.log

# ----------------------------------------------------------------------------
# Self-tests on netlists with one fault
# ----------------------------------------------------------------------------

$(GATESIM_DIR)/fault_scan.v: $(GATESIM_NETLIST) $(GATESIM_DIR)/chain_order.txt tb/gate/netlist_fault.py
	python3 -B tb/gate/netlist_fault.py --netlist $(GATESIM_NETLIST) --out $@ \
	  --scan-chain $(GATESIM_FAULT_CHAIN) --chain-order $(GATESIM_DIR)/chain_order.txt

$(GATESIM_DIR)/fault_reset.v: $(GATESIM_NETLIST) tb/gate/netlist_fault.py
	python3 -B tb/gate/netlist_fault.py --netlist $(GATESIM_NETLIST) --out $@ \
	  --no-reset $(GATESIM_FAULT_FLOP) --liberty $(FLOW_SLOW_LIB_FILES)

$(GATESIM_DIR)/scan_shift_fault.f: $(GATESIM_DIR)/cell_models.v $(GATESIM_DIR)/fault_scan.v tb/gate/scan_shift_tb.sv
	$(call gatesim_list,$@,$(GATESIM_DIR)/fault_scan.v,tb/gate/scan_shift_tb.sv)

$(GATESIM_DIR)/reset_x_fault.f: $(GATESIM_DIR)/cell_models.v $(GATESIM_DIR)/fault_reset.v tb/gate/reset_x_tb.sv
	$(call gatesim_list,$@,$(GATESIM_DIR)/fault_reset.v,tb/gate/reset_x_tb.sv)

# The faulty netlist runs against the chain table of the good one
scan-shift-test: $(GATESIM_DIR)/scan_shift_fault.f $(GATESIM_DIR)/chains.f
	@$(call gatesim_run,$<,scan_shift_tb,$(GATESIM_DIR)/scan_shift_test.log, \
	  -f $(GATESIM_DIR)/chains.f $(GATESIM_KIT_MODELS),scan shift on a broken chain); \
	grep -h "^chain $(GATESIM_FAULT_CHAIN): [0-9]* flops\|SCAN SHIFT" $(GATESIM_DIR)/scan_shift_test.log; \
	if test $$status -ne 0 && grep -q "SCAN SHIFT FAIL" $(GATESIM_DIR)/scan_shift_test.log \
	  && grep -q "^chain $(GATESIM_FAULT_CHAIN): .*, [1-9][0-9]* wrong" $(GATESIM_DIR)/scan_shift_test.log \
	  && ! grep -q "SCAN SHIFT PASS" $(GATESIM_DIR)/scan_shift_test.log; then \
	  echo "scan-shift-test: the broken chain $(GATESIM_FAULT_CHAIN) was caught"; \
	else echo "scan-shift-test: the broken chain $(GATESIM_FAULT_CHAIN) was not caught"; exit 1; fi

reset-x-test: $(GATESIM_DIR)/reset_x_fault.f
	@$(call gatesim_run,$<,reset_x_tb,$(GATESIM_DIR)/reset_x_test.log,$(GATESIM_KIT_MODELS),reset check without one reset); \
	grep -h "$(GATESIM_FAULT_OUTPUT) is\|RESET X" $(GATESIM_DIR)/reset_x_test.log | head -5; \
	if test $$status -ne 0 && grep -q "RESET X FAIL" $(GATESIM_DIR)/reset_x_test.log \
	  && grep -q "$(GATESIM_FAULT_OUTPUT) is x" $(GATESIM_DIR)/reset_x_test.log \
	  && ! grep -q "RESET X PASS" $(GATESIM_DIR)/reset_x_test.log; then \
	  echo "reset-x-test: $(GATESIM_FAULT_OUTPUT) without reset was caught"; \
	else echo "reset-x-test: $(GATESIM_FAULT_OUTPUT) without reset was not caught"; exit 1; fi
