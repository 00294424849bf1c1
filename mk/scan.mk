# Scan shift simulation of both levels on their final netlists, with Icarus Verilog

SCAN_ENGINE_NETLIST ?= $(BUILD)/bchd_engine/final/final.v
SCAN_TOP_NETLIST ?= $(BUILD)/bchd/final/final.v
SCAN_SIM_DIR ?= $(BUILD)/scan-sim
SCAN_MARGIN ?= 100
SCAN_PRUNE ?= 1
SCAN_TOP_GROUPS ?= 0-7 8-9
SCAN_Q_DELAY ?= 0.1
SCAN_TIMEOUT ?= 600
IVERILOG ?= iverilog
VVP ?= vvp

SCAN_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_CELLS := $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SCAN_UDP := $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SCAN_SRAM := $(addprefix $(SCAN_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
SCAN_TB := tb/scan_shift.sv
SCAN_SCRIPTS := scripts/scan_sim/chains.py scripts/scan_sim/netlist.py
SCAN_MODELS := $(SCAN_SIM_DIR)/cells_q$(SCAN_Q_DELAY).v

# The kit's flops drive Q with zero delay, like its clock buffers and gates, so in Icarus a flop
# behind a deeper clock tree can sample its neighbour's new Q and a bit is lost. The copy of the
# cell models puts a small delay on every Q and Q_N to keep each shift inside its own cycle.
$(SCAN_MODELS): $(SCAN_CELLS) mk/scan.mk
	@test -f $< || { echo "scan-sim: missing kit model $<"; exit 1; }
	@mkdir -p $(@D)
	sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #($(SCAN_Q_DELAY)) (\2, /' $< > $@.new
	@if grep -qE '^\s*buf \(Q(_N)?,' $@.new || ! grep -qE '^\s*buf #\($(SCAN_Q_DELAY)\) \(Q,' $@.new; then \
		echo "scan-sim: the Q outputs of $< did not all take the delay"; rm -f $@.new; exit 1; fi
	@mv $@.new $@

# $(1) level, $(2) netlists, $(3) testbench define, $(4) groups of chains that run on their own.
# A level fails if its netlist trace finds a fault, if a run does not compile, or if a run does not
# end on its PASS line.
define scan_sim
	@for file in $(2) $(SCAN_UDP) $(SCAN_SRAM); do \
		test -f $$file || { echo "scan-sim $(1): FAIL, missing file $$file"; exit 1; }; done
	@set -o pipefail; dir=$(SCAN_SIM_DIR)/$(1); rm -rf $$dir; mkdir -p $$dir; \
	$(PYTHON) scripts/scan_sim/chains.py --top $(1) $(addprefix --netlist ,$(2)) \
		--models $(SCAN_CELLS) $(addprefix --models ,$(SCAN_SRAM)) --margin $(SCAN_MARGIN) \
		--prune $(SCAN_PRUNE) --groups "$(4)" --out $$dir 2>&1 | tee $$dir/trace.log; \
	trace=$$?; \
	if [ $$trace -ne 0 ] && [ $$trace -ne 2 ]; then echo "scan-sim $(1): FAIL, the netlist trace did not run"; exit 1; fi; \
	failed=0; \
	for run in $$dir/run*; do \
		$(IVERILOG) -g2012 -DFUNCTIONAL $(3) -s scan_shift -o $$run/sim.vvp $(SCAN_TB) $(SCAN_MODELS) \
			$(SCAN_UDP) $(SCAN_SRAM) $$run/netlist.v > $$run/build.log 2>&1 \
			|| { grep -v 'sorry: ifnone' $$run/build.log | head -20; echo "scan-sim $(1): FAIL, compile error"; exit 1; }; \
		start=$$(date +%s); \
		timeout $(SCAN_TIMEOUT) $(VVP) -n $$run/sim.vvp $$(cat $$run/plusargs) > $$run/sim.log 2>&1; \
		status=$$?; \
		grep -vE '^\s*Time:|finish called' $$run/sim.log; \
		echo "scan-sim $(1): $$(basename $$run) took $$(( $$(date +%s) - start )) s"; \
		if [ $$status -ne 0 ] || ! tail -2 $$run/sim.log | grep -q 'scan shift: PASS'; then failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "scan-sim $(1): FAIL, simulation"; exit 1; fi; \
	if [ $$trace -ne 0 ]; then echo "scan-sim $(1): FAIL, netlist trace"; exit 1; fi; \
	echo "scan-sim $(1): PASS"
endef

scan-sim-engine: $(SCAN_MODELS) $(SCAN_TB) $(SCAN_SCRIPTS)
	$(call scan_sim,bchd_engine,$(SCAN_ENGINE_NETLIST),,)

# The top's chains 0 to 7 run through the engines, so the engine's netlist is read too. They are
# simulated apart from chains 8 and 9, which are twice as long, so that the engines' flops are not
# clocked for the whole length of chain 8; this halves the run time.
scan-sim-top: $(SCAN_MODELS) $(SCAN_TB) $(SCAN_SCRIPTS)
	$(call scan_sim,bchd,$(SCAN_TOP_NETLIST) $(SCAN_ENGINE_NETLIST),-DSCAN_TOP,$(SCAN_TOP_GROUPS))

scan-sim: scan-sim-engine scan-sim-top

# Faulty copies of the engine netlist must fail with the expected message, harmless changes must pass
scan-sim-selftest: $(SCAN_SCRIPTS) scripts/scan_sim/break_chain.py scripts/scan_sim/selftest.sh
	scripts/scan_sim/selftest.sh "$(MAKE)" $(SCAN_ENGINE_NETLIST) $(SCAN_TOP_NETLIST) $(SCAN_SIM_DIR)/selftest \
		$(SCAN_CELLS)

.PHONY: scan-sim scan-sim-engine scan-sim-top scan-sim-selftest
