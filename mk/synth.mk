# Synthesis, one netlist for each level

YOSYS ?= yosys
SYNTH_SCRIPTS := flow/synth/synth.tcl flow/synth/abc.script
synth_design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)

ENGINE_DESIGN ?= designs/bchd_engine.json
ENGINE_SYNTH ?= $(BUILD)/bchd_engine/synth
TOP_DESIGN ?= designs/bchd.json
TOP_SYNTH ?= $(BUILD)/bchd/synth

# A netlist that names the withdrawn SRAM is removed again, so nothing downstream can pick it up
$(ENGINE_SYNTH)/synth.v: flow/synth/bchd_engine.tcl $(SYNTH_SCRIPTS) $(ENGINE_DESIGN) $(call synth_design_files,$(ENGINE_DESIGN)) $(KIT_STAMP)
	@mkdir -p $(@D)
	DESIGN_JSON=$(ENGINE_DESIGN) SYNTH_OUT=$(@D) PLATFORM_DIR=$(KIT_DIR) \
		$(YOSYS) -q -l $(@D)/synth.log -c flow/synth/bchd_engine.tcl || { rm -f $@; exit 1; }
	scripts/check_withdrawn.sh $@ || { rm -f $@; exit 1; }
	@cat $(@D)/summary.txt

$(TOP_SYNTH)/synth.v: flow/synth/bchd.tcl $(SYNTH_SCRIPTS) $(TOP_DESIGN) $(call synth_design_files,$(TOP_DESIGN)) $(KIT_STAMP)
	@mkdir -p $(@D)
	DESIGN_JSON=$(TOP_DESIGN) SYNTH_OUT=$(@D) PLATFORM_DIR=$(KIT_DIR) \
		$(YOSYS) -q -l $(@D)/synth.log -c flow/synth/bchd.tcl || { rm -f $@; exit 1; }
	scripts/check_withdrawn.sh $@ || { rm -f $@; exit 1; }
	@cat $(@D)/summary.txt

synth-engine: $(ENGINE_SYNTH)/synth.v
synth-top: $(TOP_SYNTH)/synth.v
synth: synth-engine synth-top

.PHONY: synth synth-engine synth-top
