# Place and route, one database a stage under build/<level>/
# A stage reruns when the content of its inputs changes, not their dates. Its hash
# file, which takes in the previous stage's hash, is rewritten only on a change.

OPENROAD ?= openroad
KLAYOUT ?= klayout
PNR_BUILD ?= $(BUILD)
PNR_PLATFORM ?= $(BUILD)/platform/ihp-sg13g2
PNR_STAGES := floorplan scan grid place clock repair route eco final

ENGINE_NETLIST ?= $(BUILD)/bchd_engine/synth/synth.v
ENGINE_SDC ?= constraints/bchd_engine/flow.sdc
TOP_NETLIST ?= $(BUILD)/bchd/synth/synth.v
TOP_SDC ?= constraints/bchd/flow.sdc
ENGINE_VIEWS_DIR := $(PNR_BUILD)/bchd_engine/views
ENGINE_LEF := $(ENGINE_VIEWS_DIR)/bchd_engine.lef
VIEW_CORNERS := slow typ fast
ENGINE_LIBS := $(foreach corner,$(VIEW_CORNERS),$(ENGINE_VIEWS_DIR)/bchd_engine_$(corner).lib)

PNR_LIB := flow/lib/run.tcl flow/lib/flow.tcl flow/lib/checks.tcl flow/lib/grid.tcl flow/lib/plan.tcl flow/lib/spares.tcl
PNR_KIT := $(addprefix $(PNR_PLATFORM)/,lef/sg13g2_tech.lef lef/sg13g2_stdcell.lef \
	lib/sg13g2_stdcell_slow_1p08V_125C.lib lib/sg13g2_stdcell_typ_1p20V_25C.lib lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	setRC.tcl rcx_patterns.rules sg13g2.lyt sg13g2.map gds/sg13g2_stdcell.gds \
	$(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,\
		lef/$(macro).lef gds/$(macro).gds \
		$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,lib/$(macro)_$(corner).lib)))

# Inputs of each stage besides the stage before it
pnr_inputs_floorplan = flow/$(1)/floorplan.tcl constraints/$(1)/pin_order.txt $(PNR_NETLIST_$(1)) $(PNR_ABSTRACTS_$(1))
pnr_inputs_scan = flow/lib/scan.tcl
pnr_inputs_grid = flow/$(1)/grid.tcl
pnr_inputs_place = flow/lib/place.tcl flow/lib/stitch.tcl $(PNR_SDC_$(1))
pnr_inputs_clock = flow/lib/clock.tcl flow/$(1)/clock.tcl $(PNR_SDC_$(1)) $(PNR_VIEWS_$(1))
pnr_inputs_repair = flow/lib/repair.tcl $(PNR_SDC_$(1)) $(PNR_VIEWS_$(1))
pnr_inputs_route = flow/lib/route.tcl flow/lib/routing.tcl $(wildcard flow/lib/partition_antennas.tcl) $(PNR_SDC_$(1)) $(PNR_VIEWS_$(1))
pnr_inputs_eco = flow/lib/eco.tcl flow/$(1)/eco.tcl flow/lib/routing.tcl $(PNR_SDC_$(1)) $(PNR_VIEWS_$(1))
pnr_inputs_final = flow/lib/final.tcl flow/lib/routing.tcl $(PNR_SDC_$(1)) $(PNR_VIEWS_$(1))

PNR_NETLIST_bchd_engine := $(ENGINE_NETLIST)
PNR_NETLIST_bchd := $(TOP_NETLIST)
PNR_SDC_bchd_engine := $(ENGINE_SDC) $(wildcard $(dir $(ENGINE_SDC))*.sdc)
PNR_SDC_bchd := $(TOP_SDC) $(wildcard $(dir $(TOP_SDC))*.sdc)
PNR_ABSTRACTS_bchd := $(ENGINE_LEF)
PNR_VIEWS_bchd := $(ENGINE_LIBS) $(ENGINE_VIEWS_DIR)/bchd_engine_slow.latency

pnr_env = LEVEL=$(1) STAGE=$(2) BUILD_DIR=$(PNR_BUILD)/$(1) PLATFORM_DIR=$(PNR_PLATFORM) \
	NETLIST=$(PNR_NETLIST_$(1)) SDC=$(firstword $(PNR_SDC_$(1))) ENGINE_LEF=$(ENGINE_LEF) ENGINE_VIEWS=$(ENGINE_VIEWS_DIR) THREADS=$(THREADS)

# The final database sits in final/ with the views written from it
pnr_odb = $(PNR_BUILD)/$(1)/$(if $(filter final,$(2)),final/final,$(2)).odb

# $(1) level, $(2) stage, $(3) stage before it
define pnr_stage
$(PNR_BUILD)/$(1)/$(2).hash: $(if $(3),$(PNR_BUILD)/$(1)/$(3).hash) $(call pnr_inputs_$(2),$(1)) \
		$(PNR_LIB) flow/$(1)/setup.tcl flow/$(1)/spares.tcl $(PNR_KIT) FORCE
	@mkdir -p $$(@D)
	@for file in $$(sort $$(filter-out FORCE,$$^)); do echo "$$$$file"; sha256sum < "$$$$file"; done \
		| sha256sum | cut -d' ' -f1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) $(2): inputs changed"; fi

$(call pnr_odb,$(1),$(2)): $(PNR_BUILD)/$(1)/$(2).hash | $(if $(3),$(call pnr_odb,$(1),$(3)))
	@rm -f $$@ && mkdir -p $$(@D)
	set -o pipefail; $(call pnr_env,$(1),$(2)) $(OPENROAD) -no_init -exit flow/lib/run.tcl 2>&1 \
		| tee $(PNR_BUILD)/$(1)/$(2).log
	$(if $(filter eco,$(2)),$(call eco_second_round,$(1)),@true)
	scripts/check_withdrawn.sh $$@ || { rm -f $$@; exit 1; }
endef

# The ECO's second round, when the first leaves misses on the extracted wires. It runs
# the stage again in a folder of its own, with the first round's result as its input.
eco_second_round = if [ -f $(PNR_BUILD)/$(1)/eco.retry ]; then set -o pipefail; \
	rm -rf $(PNR_BUILD)/$(1)/eco_round2 && mkdir -p $(PNR_BUILD)/$(1)/eco_round2 \
	&& ln -s ../eco.odb $(PNR_BUILD)/$(1)/eco_round2/route.odb \
	&& $(call pnr_env,$(1),eco) BUILD_DIR=$(PNR_BUILD)/$(1)/eco_round2 ECO_ROUND=2 \
		$(OPENROAD) -no_init -exit flow/lib/run.tcl 2>&1 | tee -a $(PNR_BUILD)/$(1)/eco.log \
	&& mv $(PNR_BUILD)/$(1)/eco_round2/eco.odb $(PNR_BUILD)/$(1)/eco.odb && rm $(PNR_BUILD)/$(1)/eco.retry; fi

pnr_before_scan := floorplan
pnr_before_grid := scan
pnr_before_place := grid
pnr_before_clock := place
pnr_before_repair := clock
pnr_before_route := repair
pnr_before_eco := route
pnr_before_final := eco
$(foreach level,bchd_engine bchd,$(foreach stage,$(PNR_STAGES),$(eval $(call pnr_stage,$(level),$(stage),$(pnr_before_$(stage))))))

# The kit's files come from its set-up
$(PNR_KIT): | $(BUILD)/platform/ihp-sg13g2.done

# Views of each level: abstract, and a timing view for each corner in a session of its own.
# The engine's serve the top; the top's are part of the hand-off.
define pnr_views
$(PNR_BUILD)/$(1)/views/$(1).lef: $(call pnr_odb,$(1),final) flow/lib/abstract.tcl
	@mkdir -p $$(@D)
	ODB=$$< LEF=$$@ $(OPENROAD) -no_init -exit flow/lib/abstract.tcl > $$(@D)/abstract.log 2>&1 \
		|| { cat $$(@D)/abstract.log; rm -f $$@; exit 1; }
	scripts/check_withdrawn.sh $$@ || { rm -f $$@; exit 1; }

$(PNR_BUILD)/$(1)/views/$(1)_%.lib: $(call pnr_odb,$(1),final) flow/lib/views.tcl flow/lib/flow.tcl flow/$(1)/setup.tcl \
		$(PNR_SDC_$(1)) $(PNR_VIEWS_$(1))
	@mkdir -p $$(@D)
	set -o pipefail; LEVEL=$(1) CORNER=$$* BUILD_DIR=$(PNR_BUILD)/$(1) PLATFORM_DIR=$(PNR_PLATFORM) \
		ENGINE_VIEWS=$(ENGINE_VIEWS_DIR) $(OPENROAD) -no_init -exit flow/lib/views.tcl 2>&1 | tee $$(@D)/views_$$*.log
	scripts/check_withdrawn.sh $$@ || { rm -f $$@; exit 1; }

$(PNR_BUILD)/$(1)/views/$(1)_slow.latency: $(PNR_BUILD)/$(1)/views/$(1)_slow.lib
endef
$(foreach level,bchd_engine bchd,$(eval $(call pnr_views,$(level))))

engine-views: $(ENGINE_LEF) $(ENGINE_LIBS)

# GDS streamed from the final DEF, with the cells', macros' and partitions' own layouts
pnr_gds_bchd_engine := $(PNR_PLATFORM)/gds/sg13g2_stdcell.gds $(PNR_PLATFORM)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
pnr_gds_bchd := $(pnr_gds_bchd_engine) $(PNR_PLATFORM)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
	$(PNR_BUILD)/bchd_engine/final/final.gds
pnr_gds_lefs_bchd_engine := $(addprefix $(PNR_PLATFORM)/lef/,sg13g2_stdcell.lef RM_IHPSG13_2P_512x32_c2_bm_bist.lef)
pnr_gds_lefs_bchd := $(pnr_gds_lefs_bchd_engine) $(PNR_PLATFORM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(ENGINE_LEF)

define pnr_gds
$(PNR_BUILD)/$(1)/final/final.gds: $(call pnr_odb,$(1),final) $(pnr_gds_$(1)) $(pnr_gds_lefs_$(1))
	cp $(PNR_PLATFORM)/lef/sg13g2_tech.lef $$(@D)/klayout_tech.lef
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PNR_PLATFORM)/sg13g2.lyt \
		--output $$(@D)/klayout.lyt --lef-files $$(@D)/klayout_tech.lef $(abspath $(pnr_gds_lefs_$(1))) \
		--reference-dir $$(@D) --map-files $(PNR_PLATFORM)/sg13g2.map
	set -o pipefail; GDS_ALLOW_EMPTY='RM_IHPSG13_2P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
		$(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$$(@D)/final.def -rd in_files="$(abspath $(pnr_gds_$(1)))" \
		-rd seal_file="" -rd out_file=$$(@D)/final.tmp.gds -rd tech_file=$$(@D)/klayout.lyt -rd layer_map=$(abspath $(PNR_PLATFORM)/sg13g2.map) \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $$(@D)/gds.log
	mv $$(@D)/final.tmp.gds $$@
	scripts/check_withdrawn.sh $$@ || { rm -f $$@; exit 1; }
endef
$(foreach level,bchd_engine bchd,$(eval $(call pnr_gds,$(level))))

# Placement pictures
comma := ,
space := $(subst x,,x x)
pnr_lefs = $(subst $(space),$(comma),$(abspath $(filter %.lef,$(PNR_KIT)) $(PNR_ABSTRACTS_$(1))))
$(PNR_BUILD)/%/place.png: $(PNR_BUILD)/%/place.odb flow/lib/image.py
	$(KLAYOUT) -zz -r flow/lib/image.py -rd def_file=$(@D)/place.def -rd lefs=$(call pnr_lefs,$*) \
		-rd out=$@ -rd width=900

$(PNR_BUILD)/%/final.png: $(PNR_BUILD)/%/final/final.odb flow/lib/image.py
	$(KLAYOUT) -zz -r flow/lib/image.py -rd def_file=$(@D)/final/final.def -rd lefs=$(call pnr_lefs,$*) \
		-rd out=$@ -rd width=900

# The same with the spare groups marked
$(PNR_BUILD)/%/spares.png: $(PNR_BUILD)/%/final/final.odb flow/lib/image.py flow/lib/spare_boxes.tcl
	ODB=$< OUT=$(@D)/spares.txt $(OPENROAD) -no_init -no_splash -exit flow/lib/spare_boxes.tcl
	$(KLAYOUT) -zz -r flow/lib/image.py -rd def_file=$(@D)/final/final.def -rd lefs=$(call pnr_lefs,$*) \
		-rd out=$@ -rd width=900 -rd marks=$(@D)/spares.txt

# Pictures of the final layouts, as committed with the run records
pictures: $(PNR_BUILD)/bchd_engine/final.png $(PNR_BUILD)/bchd/final.png \
	$(PNR_BUILD)/bchd_engine/spares.png $(PNR_BUILD)/bchd/spares.png

place-engine: $(PNR_BUILD)/bchd_engine/place.odb $(PNR_BUILD)/bchd_engine/place.png
place-top: $(PNR_BUILD)/bchd/place.odb $(PNR_BUILD)/bchd/place.png
place: place-engine place-top

check_floorplan = LEVEL=$(1) BUILD_DIR=$(PNR_BUILD)/$(1) PLATFORM_DIR=$(PNR_PLATFORM) NETLIST=$(PNR_NETLIST_$(1)) \
	$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

check-floorplan: $(PNR_BUILD)/bchd_engine/place.odb $(PNR_BUILD)/bchd/place.odb
	$(call check_floorplan,bchd_engine)
	$(call check_floorplan,bchd)

final-engine: $(call pnr_odb,bchd_engine,final) $(PNR_BUILD)/bchd_engine/final/final.gds engine-views
final-top: $(call pnr_odb,bchd,final) $(PNR_BUILD)/bchd/final/final.gds
final: final-engine final-top

FORCE:

.PHONY: pictures place place-engine place-top check-floorplan engine-views final final-engine final-top FORCE
