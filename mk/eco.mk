# Release 1.3 of the top: a metal-only ECO of release 1.2's routed database. The committed
# RTL, testbench and interface specification stay those of release 1.2, and the change to each
# is a patch in eco/ that is applied to a copy under build/.

ECO1 := bchd_eco1
ECO1_DIR := $(BUILD)/$(ECO1)
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := eco/rtl.patch eco/testbench.patch eco/interface.patch
ECO1_DESIGN := designs/$(ECO1).json
ECO1_START := $(PNR_BUILD)/bchd/final
ECO1_FINAL := $(ECO1_DIR)/final

# Patched copy of the sources
$(ECO1_SRC)/patched: $(ECO1_PATCHES) $(wildcard rtl/*.sv tb/*.sv) doc/interface.rst
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb doc $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; done
	@touch $@

# The patched RTL, synthesised as the top is, for the equivalence check
$(ECO1_DIR)/synth/synth.v: flow/synth/bchd.tcl $(SYNTH_SCRIPTS) $(ECO1_DESIGN) $(ECO1_SRC)/patched $(KIT_STAMP)
	@mkdir -p $(@D)
	DESIGN_JSON=$(ECO1_DESIGN) SYNTH_OUT=$(@D) PLATFORM_DIR=$(KIT_DIR) \
		$(YOSYS) -q -l $(@D)/synth.log -c flow/synth/bchd.tcl || { rm -f $@; exit 1; }
	scripts/check_withdrawn.sh $@ || { rm -f $@; exit 1; }
	@cat $(@D)/summary.txt

# The ECO stage reruns when the content of its inputs changes, release 1.2's database included
ECO1_INPUTS := flow/bchd/eco1.tcl flow/lib/spare_eco.tcl flow/lib/routing.tcl $(PNR_LIB) flow/bchd/setup.tcl \
	flow/bchd/spares.tcl $(PNR_SDC_bchd) $(PNR_VIEWS_bchd) $(PNR_KIT) \
	$(ECO1_START)/final.odb $(foreach corner,$(VIEW_CORNERS),$(ECO1_START)/$(corner).spef)

$(ECO1_DIR)/eco1.hash: $(ECO1_INPUTS) FORCE
	@mkdir -p $(@D)
	@for file in $(sort $(ECO1_INPUTS)); do echo "$$file"; sha256sum < "$$file"; done | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(ECO1): inputs changed"; fi

$(ECO1_FINAL)/final.odb: $(ECO1_DIR)/eco1.hash
	@rm -f $@ && mkdir -p $(@D)
	set -o pipefail; BUILD_DIR=$(ECO1_DIR) START_DIR=$(ECO1_START) PLATFORM_DIR=$(PNR_PLATFORM) \
		ENGINE_LEF=$(ENGINE_LEF) ENGINE_VIEWS=$(ENGINE_VIEWS_DIR) THREADS=$(THREADS) \
		$(OPENROAD) -no_init -exit flow/bchd/eco1.tcl 2>&1 | tee $(ECO1_DIR)/eco1.log
	scripts/check_withdrawn.sh $@ || { rm -f $@; exit 1; }

# GDS as the top's, from the ECO's DEF
$(ECO1_FINAL)/final.gds: $(ECO1_FINAL)/final.odb $(pnr_gds_bchd) $(pnr_gds_lefs_bchd)
	cp $(PNR_PLATFORM)/lef/sg13g2_tech.lef $(@D)/klayout_tech.lef
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PNR_PLATFORM)/sg13g2.lyt \
		--output $(@D)/klayout.lyt --lef-files $(@D)/klayout_tech.lef $(abspath $(pnr_gds_lefs_bchd)) \
		--reference-dir $(@D) --map-files $(PNR_PLATFORM)/sg13g2.map
	set -o pipefail; GDS_ALLOW_EMPTY='RM_IHPSG13_2P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
		$(KLAYOUT) -zz -rd design_name=bchd -rd in_def=$(@D)/final.def -rd in_files="$(abspath $(pnr_gds_bchd))" \
		-rd seal_file="" -rd out_file=$(@D)/final.tmp.gds -rd tech_file=$(@D)/klayout.lyt -rd layer_map=$(abspath $(PNR_PLATFORM)/sg13g2.map) \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(@D)/gds.log
	mv $(@D)/final.tmp.gds $@
	scripts/check_withdrawn.sh $@ || { rm -f $@; exit 1; }

# Timing views of the ECO'd top, a corner a session, for the hand-off
$(ECO1_DIR)/views/bchd.lef: $(ECO1_FINAL)/final.odb flow/lib/abstract.tcl
	@mkdir -p $(@D)
	ODB=$< LEF=$@ $(OPENROAD) -no_init -exit flow/lib/abstract.tcl > $(@D)/abstract.log 2>&1 \
		|| { cat $(@D)/abstract.log; rm -f $@; exit 1; }
	scripts/check_withdrawn.sh $@ || { rm -f $@; exit 1; }

$(ECO1_DIR)/views/bchd_%.lib: $(ECO1_FINAL)/final.odb flow/lib/views.tcl flow/lib/flow.tcl flow/bchd/setup.tcl \
		$(PNR_SDC_bchd) $(PNR_VIEWS_bchd)
	@mkdir -p $(@D)
	set -o pipefail; LEVEL=bchd CORNER=$* BUILD_DIR=$(ECO1_DIR) PLATFORM_DIR=$(PNR_PLATFORM) \
		ENGINE_VIEWS=$(ENGINE_VIEWS_DIR) $(OPENROAD) -no_init -exit flow/lib/views.tcl 2>&1 | tee $(@D)/views_$*.log
	scripts/check_withdrawn.sh $@ || { rm -f $@; exit 1; }

# The patched bench with the buffer monitor, every run and the refresh run on its own, on the patched RTL
ECO1_BENCH_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))')

eco1-bench: $(ECO1_SRC)/patched
	$(MAKE) --no-print-directory bench-top BENCH_TOP_DIR=$(ECO1_DIR)/bench BENCH_TOP_RTL="$(ECO1_BENCH_RTL)" \
		BENCH_TOP_TB="$(ECO1_SRC)/tb/bchd_tb.sv tb/buffer_monitor.sv" BENCH_TOP_RUNS="$(BENCH_TOP_RUNS) refresh_rule"

# The patched bench on release 1.2's RTL and on its synthesized and final netlists, by the sign-off command's bench
# and gate-level simulation: the refresh expectation must fail in each
ECO1_ON_RELEASE12 := $(SIGNOFF_OUT)/$(ECO1)-on-release12
eco1-on-release12: $(ECO1_SRC)/patched
	-$(SIGNOFF) run signoff/$(ECO1).toml -j $(SIGNOFF_JOBS) --only bench,gatesim -D design=$(ECO1)_on_release12 \
		-D layout=bchd --out $(ECO1_ON_RELEASE12)
	$(PYTHON) scripts/expect_refresh_miss.py $(ECO1_ON_RELEASE12)/report.json

eco1-src: $(ECO1_SRC)/patched
eco1-synth: $(ECO1_DIR)/synth/synth.v
eco1: $(ECO1_FINAL)/final.odb $(ECO1_FINAL)/final.gds eco1-synth

# The ECO region with the used spare marked
$(ECO1_DIR)/eco1.png: $(ECO1_FINAL)/final.odb flow/lib/eco_image.py flow/lib/eco_region.tcl
	ODB=$< USED=$(ECO1_FINAL)/used_spares.txt NETS=$(ECO1_FINAL)/touched_nets.txt OUT=$(ECO1_DIR)/eco1_marks.txt \
		WINDOW=$(ECO1_DIR)/eco1_window.txt $(OPENROAD) -no_init -no_splash -exit flow/lib/eco_region.tcl
	$(KLAYOUT) -zz -r flow/lib/eco_image.py -rd def_file=$(ECO1_FINAL)/final.def -rd lefs=$(call pnr_lefs,bchd) \
		-rd out=$@ -rd width=900 -rd marks=$(ECO1_DIR)/eco1_marks.txt -rd window=$(ECO1_DIR)/eco1_window.txt \
		-rd nets=$(ECO1_FINAL)/touched_nets.txt

eco1-picture: $(ECO1_DIR)/eco1.png

# Sign-off of the ECO'd top and the project's checks on it, in folders of their own
ECO1_SIGNOFF := $(SIGNOFF_OUT)/$(ECO1)
ECO1_CHECKS := $(BUILD)/checks-$(ECO1)
ECO1_CHECK_SETTINGS := FINAL_TOP_ODB=$(ECO1_FINAL)/final.odb CHECKS_DIR=$(ECO1_CHECKS) \
	FLAT_TOP_NETLIST=$(ECO1_SIGNOFF)/layout/final.v FLAT_TOP_PARASITICS=$(ECO1_SIGNOFF)/parasitics \
	IR_TOP_POWER=$(wildcard $(ECO1_SIGNOFF)/power/instances.tsv) \
	WITHDRAWN_FILES="$(addprefix $(ECO1_FINAL)/final.,v odb gds)" \
	CHECKS="check-final-top check-withdrawn-final check-ir check-flat check-cells check-gds-layers-eco1"

signoff-eco1: eco1
	$(SIGNOFF) run signoff/$(ECO1).toml -j $(SIGNOFF_JOBS) --out $(ECO1_SIGNOFF) $(SIGNOFF_ARGS)

checks-eco1:
	$(MAKE) --no-print-directory checks $(ECO1_CHECK_SETTINGS)

scan-sim-eco1:
	$(MAKE) --no-print-directory scan-sim-top SCAN_TOP_NETLIST=$(ECO1_FINAL)/final.v SCAN_SIM_DIR=$(BUILD)/scan-sim-$(ECO1)

# Hand-off views of the ECO'd top, named as the top's
ECO1_HANDOFF := $(BUILD)/handoff/$(ECO1)
handoff-eco1: $(ECO1_FINAL)/final.odb $(ECO1_FINAL)/final.gds $(ECO1_DIR)/views/bchd.lef \
		$(foreach corner,$(HANDOFF_CORNERS),$(ECO1_DIR)/views/bchd_$(corner).lib) $(call handoff_sdc,bchd) \
		constraints/bchd/pin_order.txt
	@rm -rf $(ECO1_HANDOFF) && mkdir -p $(ECO1_HANDOFF)/constraints
	cp $(ECO1_FINAL)/final.gds $(ECO1_HANDOFF)/bchd.gds
	cp $(ECO1_DIR)/views/bchd.lef $(ECO1_HANDOFF)/bchd.lef
	$(foreach corner,$(HANDOFF_CORNERS),cp $(ECO1_DIR)/views/bchd_$(corner).lib $(ECO1_HANDOFF)/;)
	cp $(ECO1_FINAL)/final.v $(ECO1_HANDOFF)/bchd.v
	cp $(ECO1_FINAL)/final_pg.v $(ECO1_HANDOFF)/bchd_pg.v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(ECO1_FINAL)/$(corner).spef $(ECO1_HANDOFF)/bchd_$(corner).spef;)
	cp $(ECO1_FINAL)/final.sdc $(ECO1_HANDOFF)/bchd.sdc
	cp $(call handoff_sdc,bchd) $(ECO1_HANDOFF)/constraints/
	cp constraints/bchd/pin_order.txt $(ECO1_HANDOFF)/bchd_pin_order.txt
	scripts/check_withdrawn.sh $$(find $(ECO1_HANDOFF) -type f | sort)
	@ls -lR $(ECO1_HANDOFF)

.PHONY: eco1 eco1-src eco1-synth eco1-picture signoff-eco1 checks-eco1 scan-sim-eco1 handoff-eco1 eco1-bench \
	eco1-on-release12

# Mask layers that the ECO changed, from the two GDS files
ECO1_LAYERS := $(ECO1_CHECKS)/gds_layers
gds_layers = mkdir -p $(dir $(3)); $(KLAYOUT) -b -r scripts/gds_layers.py -rd before=$(1) -rd after=$(2) \
	-rd layer_map=$(PNR_PLATFORM)/sg13g2.map -rd summary=$(3) > $(basename $(3)).log 2>&1

check-gds-layers-eco1:
	@$(call gds_layers,$(PNR_BUILD)/bchd/final/final.gds,$(ECO1_FINAL)/final.gds,$(ECO1_LAYERS)/layers.txt); \
	status=$$?; cat $(ECO1_LAYERS)/layers.log; [ $$status -eq 0 ] && grep -q "all passed" $(ECO1_LAYERS)/layers.txt

# A box planted on Activ must fail the comparison
check-gds-layers-selftest:
	@mkdir -p $(ECO1_LAYERS)
	$(KLAYOUT) -b -r scripts/gds_plant.py -rd input=$(ECO1_FINAL)/final.gds -rd output=$(ECO1_LAYERS)/planted.gds
	@$(call gds_layers,$(ECO1_FINAL)/final.gds,$(ECO1_LAYERS)/planted.gds,$(ECO1_LAYERS)/selftest.txt); \
	status=$$?; grep -E "^FAIL" $(ECO1_LAYERS)/selftest.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL base/1/0" $(ECO1_LAYERS)/selftest.log; then \
		echo "check-gds-layers-selftest: PASS, the planted Activ box was caught"; \
	else \
		echo "check-gds-layers-selftest: FAIL, the planted Activ box was not caught (exit $$status)"; exit 1; \
	fi

.PHONY: check-gds-layers-eco1 check-gds-layers-selftest
