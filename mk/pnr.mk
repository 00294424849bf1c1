# Place and route, one database a stage under build/<level>/
# A stage reruns when the content of its inputs changes, not their dates. Its hash
# file, which takes in the previous stage's hash, is rewritten only on a change.

OPENROAD ?= openroad
KLAYOUT ?= klayout
PNR_BUILD ?= $(BUILD)
PNR_PLATFORM ?= $(BUILD)/platform/ihp-sg13g2
PNR_STAGES := floorplan scan grid place clock eco

ENGINE_NETLIST ?= $(BUILD)/bchd_engine/synth/synth.v
ENGINE_SDC ?= constraints/bchd_engine/flow.sdc
TOP_NETLIST ?= $(BUILD)/bchd/synth/synth.v
TOP_SDC ?= constraints/bchd/flow.sdc
ENGINE_LEF := $(PNR_BUILD)/bchd_engine/bchd_engine.lef

PNR_LIB := flow/lib/run.tcl flow/lib/flow.tcl flow/lib/checks.tcl flow/lib/grid.tcl flow/lib/plan.tcl
PNR_KIT := $(addprefix $(PNR_PLATFORM)/,lef/sg13g2_tech.lef lef/sg13g2_stdcell.lef \
	lib/sg13g2_stdcell_slow_1p08V_125C.lib setRC.tcl \
	$(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,\
		lef/$(macro).lef lib/$(macro)_slow_1p08V_125C.lib))

# Inputs of each stage besides the stage before it
pnr_inputs_floorplan = flow/$(1)/floorplan.tcl $(PNR_NETLIST_$(1)) $(PNR_ABSTRACTS_$(1))
pnr_inputs_scan = flow/lib/scan.tcl
pnr_inputs_grid = flow/$(1)/grid.tcl
pnr_inputs_place = flow/lib/place.tcl $(PNR_SDC_$(1))
pnr_inputs_clock = flow/$(1)/clock.tcl $(PNR_SDC_$(1))
pnr_inputs_eco = flow/$(1)/eco.tcl $(PNR_SDC_$(1))

PNR_NETLIST_bchd_engine := $(ENGINE_NETLIST)
PNR_NETLIST_bchd := $(TOP_NETLIST)
PNR_SDC_bchd_engine := $(ENGINE_SDC) $(wildcard $(dir $(ENGINE_SDC))*.sdc)
PNR_SDC_bchd := $(TOP_SDC) $(wildcard $(dir $(TOP_SDC))*.sdc)
PNR_ABSTRACTS_bchd := $(ENGINE_LEF)

pnr_env = LEVEL=$(1) STAGE=$(2) BUILD_DIR=$(PNR_BUILD)/$(1) PLATFORM_DIR=$(PNR_PLATFORM) \
	NETLIST=$(PNR_NETLIST_$(1)) SDC=$(firstword $(PNR_SDC_$(1))) ENGINE_LEF=$(ENGINE_LEF) THREADS=$(THREADS)

# $(1) level, $(2) stage, $(3) stage before it
define pnr_stage
$(PNR_BUILD)/$(1)/$(2).hash: $(if $(3),$(PNR_BUILD)/$(1)/$(3).hash) $(call pnr_inputs_$(2),$(1)) \
		$(PNR_LIB) flow/$(1)/setup.tcl $(PNR_KIT) FORCE
	@mkdir -p $$(@D)
	@for file in $$(sort $$(filter-out FORCE,$$^)); do echo "$$$$file"; sha256sum < "$$$$file"; done \
		| sha256sum | cut -d' ' -f1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) $(2): inputs changed"; fi

$(PNR_BUILD)/$(1)/$(2).odb: $(PNR_BUILD)/$(1)/$(2).hash | $(if $(3),$(PNR_BUILD)/$(1)/$(3).odb)
	@rm -f $$@
	set -o pipefail; $(call pnr_env,$(1),$(2)) $(OPENROAD) -no_init -exit flow/lib/run.tcl 2>&1 \
		| tee $(PNR_BUILD)/$(1)/$(2).log
	scripts/check_withdrawn.sh $$@ || { rm -f $$@; exit 1; }
endef

pnr_before_scan := floorplan
pnr_before_grid := scan
pnr_before_place := grid
pnr_before_clock := place
pnr_before_eco := clock
$(foreach level,bchd_engine bchd,$(foreach stage,$(PNR_STAGES),$(eval $(call pnr_stage,$(level),$(stage),$(pnr_before_$(stage))))))

# The kit's files come from its set-up
$(PNR_KIT): | $(BUILD)/platform/ihp-sg13g2.done

# Engine abstract for the top, which reruns only if its content changes
$(ENGINE_LEF): $(PNR_BUILD)/bchd_engine/place.odb flow/lib/abstract.tcl
	ODB=$< LEF=$@ $(OPENROAD) -no_init -exit flow/lib/abstract.tcl > $(@D)/abstract.log 2>&1 \
		|| { cat $(@D)/abstract.log; rm -f $@; exit 1; }
	scripts/check_withdrawn.sh $@ || { rm -f $@; exit 1; }

# Placement pictures
comma := ,
space := $(subst x,,x x)
pnr_lefs = $(subst $(space),$(comma),$(abspath $(filter %.lef,$(PNR_KIT)) $(PNR_ABSTRACTS_$(1))))
$(PNR_BUILD)/%/place.png: $(PNR_BUILD)/%/place.odb flow/lib/image.py
	$(KLAYOUT) -zz -r flow/lib/image.py -rd def_file=$(@D)/place.def -rd lefs=$(call pnr_lefs,$*) \
		-rd out=$@ -rd width=900

place-engine: $(PNR_BUILD)/bchd_engine/place.odb $(PNR_BUILD)/bchd_engine/place.png $(ENGINE_LEF)
place-top: $(PNR_BUILD)/bchd/place.odb $(PNR_BUILD)/bchd/place.png
place: place-engine place-top

check_floorplan = LEVEL=$(1) BUILD_DIR=$(PNR_BUILD)/$(1) PLATFORM_DIR=$(PNR_PLATFORM) NETLIST=$(PNR_NETLIST_$(1)) \
	$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

check-floorplan: $(PNR_BUILD)/bchd_engine/place.odb $(PNR_BUILD)/bchd/place.odb
	$(call check_floorplan,bchd_engine)
	$(call check_floorplan,bchd)

FORCE:

.PHONY: place place-engine place-top check-floorplan FORCE
