DESIGN ?= evm_slice
BUILD_DIR ?= build/$(DESIGN)
NUM_CORES ?= 8
PYTHON ?= python3
PYTHON_EXE ?= python3

# sources as design.json lists them (patterns allowed), or every file in rtl/ until it exists
ifneq ($(wildcard design.json),)
DESIGN_JSON := design.json
ifeq ($(origin RTL_FILES),undefined)
RTL_FILES := $(sort $(wildcard $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')))
endif
else
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
endif
ifeq ($(strip $(RTL_FILES)),)
$(error no RTL files found)
endif
RTL_SOURCE ?= $(shell git log -1 --format='commit %h' 2>/dev/null)$(shell git diff --quiet HEAD -- $(RTL_FILES) 2>/dev/null || echo ', with local changes')

RUN_NAME ?= unnamed

export BUILD_DIR NUM_CORES RTL_FILES RTL_SOURCE RUN_NAME

LOGS := $(BUILD_DIR)/logs
RUN = /usr/bin/time -v -o $(LOGS)/$(1).time

# constraints that the flow's stages read; the hand-off view's own file is read by the views alone
FLOW_SDC := $(filter-out constraints/evm_slice_view.sdc,$(wildcard constraints/*.sdc))

SYNTH_INPUTS := flow/synth.tcl flow/settings/platform.tcl flow/settings/synth.tcl \
  constraints/evm_slice_func.sdc $(RTL_FILES) $(DESIGN_JSON)
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/pdn.tcl flow/libraries.tcl flow/settings/platform.tcl \
  flow/settings/floorplan.tcl flow/settings/pdn.tcl $(BUILD_DIR)/1_synth.v
PLACE_INPUTS := flow/place.tcl flow/libraries.tcl flow/settings/platform.tcl flow/settings/place.tcl \
  $(FLOW_SDC) $(BUILD_DIR)/2_floorplan.odb

# A stage runs again only when the content of its inputs changes. Checkouts are laid anew,
# so file dates say nothing: each stage keeps a hash of its inputs and of its file list,
# and the hash file is rewritten, and so becomes newer than the stage's output, only when it differs.
define input_hash
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(filter-out FORCE,$^)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

$(BUILD_DIR)/synth.hash: $(SYNTH_INPUTS) FORCE
	$(input_hash)
$(BUILD_DIR)/floorplan.hash: $(FLOORPLAN_INPUTS) FORCE
	$(input_hash)
$(BUILD_DIR)/place.hash: $(PLACE_INPUTS) FORCE
	$(input_hash)

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/synth.hash
	@mkdir -p $(LOGS)
	$(call RUN,1_synth) yosys -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)
	@grep -h "threshold flavours" $(LOGS)/1_synth.log

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/floorplan.hash
	@mkdir -p $(LOGS)
	$(call RUN,2_floorplan) openroad -exit -no_init -threads $(NUM_CORES) flow/floorplan.tcl \
	  > $(LOGS)/2_floorplan.log 2>&1 || (tail -20 $(LOGS)/2_floorplan.log; exit 1)
	@grep -h "^cells\|^core\|^regions" $(LOGS)/2_floorplan.log

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/place.hash
	@mkdir -p $(LOGS)
	$(call RUN,3_place) openroad -exit -no_init -threads $(NUM_CORES) flow/place.tcl \
	  > $(LOGS)/3_place.log 2>&1 || (tail -20 $(LOGS)/3_place.log; exit 1)
	@cat $(BUILD_DIR)/reports/place_summary.txt
	openroad -exit -no_init flow/picture.tcl > $(LOGS)/3_place_picture.log 2>&1
	$(PYTHON_EXE) flow/picture.py $(BUILD_DIR)/reports/3_place_boxes.txt $(BUILD_DIR)/reports/3_place.png

# floorplan and scan targets on the placed design
.PHONY: check-floorplan
check-floorplan: $(BUILD_DIR)/3_place.odb
	openroad -exit -no_init scripts/check_floorplan.tcl

# clock tree, routing and finishing
CTS_INPUTS := flow/cts.tcl flow/clone_gates.tcl flow/balance.tcl flow/skew.tcl flow/scan.tcl flow/libraries.tcl flow/settings/platform.tcl flow/settings/place.tcl \
  flow/settings/cts.tcl $(FLOW_SDC) $(BUILD_DIR)/3_place.odb
CTS_REPAIR_INPUTS := flow/cts_repair.tcl flow/libraries.tcl flow/settings/platform.tcl flow/settings/place.tcl \
  flow/settings/cts.tcl $(FLOW_SDC) $(BUILD_DIR)/4_1_tree.odb
GRT_INPUTS := flow/grt.tcl flow/hold_endpoints.tcl flow/libraries.tcl flow/settings/platform.tcl flow/settings/route.tcl \
  $(FLOW_SDC) $(BUILD_DIR)/4_cts.odb
ROUTE_INPUTS := flow/route.tcl flow/settings/route.tcl $(BUILD_DIR)/5_1_grt.odb
ECO_INPUTS := flow/eco.tcl flow/eco_port_clock.tcl flow/hold_endpoints.tcl flow/libraries.tcl flow/settings/platform.tcl flow/settings/place.tcl \
  flow/settings/route.tcl flow/settings/eco.tcl flow/settings/eco_functional.tcl flow/eco_clear.tcl flow/eco_groups.tcl \
  flow/extract.tcl $(FLOW_SDC)
ECO_ROUTE_INPUTS := flow/eco_timing.sh flow/eco_route_group.tcl flow/eco_route_window.tcl flow/eco_access.tcl \
  flow/eco_route.tcl flow/eco_result.tcl flow/libraries.tcl flow/settings/platform.tcl flow/settings/place.tcl \
  flow/settings/route.tcl flow/settings/eco.tcl flow/settings/eco_functional.tcl $(FLOW_SDC)
# SKIP_ECO=1 finishes the routed database as it stands, without the ECO stage
SKIP_ECO ?= 0
FINISH_SOURCE := $(if $(filter 1,$(SKIP_ECO)),5_2_route,5_4_eco)
export FINISH_SOURCE
FINISH_INPUTS := flow/finish.tcl flow/settings/route.tcl $(BUILD_DIR)/$(FINISH_SOURCE).odb

$(BUILD_DIR)/cts.hash: $(CTS_INPUTS) FORCE
	$(input_hash)
$(BUILD_DIR)/cts_repair.hash: $(CTS_REPAIR_INPUTS) FORCE
	$(input_hash)
$(BUILD_DIR)/grt.hash: $(GRT_INPUTS) FORCE
	$(input_hash)
$(BUILD_DIR)/route.hash: $(ROUTE_INPUTS) FORCE
	$(input_hash)
$(BUILD_DIR)/eco_1.hash: $(ECO_INPUTS) $(BUILD_DIR)/5_2_route.odb FORCE
	$(input_hash)
$(BUILD_DIR)/eco_1_route.hash: $(ECO_ROUTE_INPUTS) $(BUILD_DIR)/eco_1/eco_placed.odb FORCE
	$(input_hash)
$(BUILD_DIR)/eco_2.hash: $(ECO_INPUTS) $(BUILD_DIR)/5_3_eco.odb FORCE
	$(input_hash)
$(BUILD_DIR)/eco_2_route.hash: $(ECO_ROUTE_INPUTS) $(BUILD_DIR)/eco_2/eco_placed.odb FORCE
	$(input_hash)
$(BUILD_DIR)/finish.hash: $(FINISH_INPUTS) FORCE
	$(input_hash)

$(BUILD_DIR)/4_1_tree.odb: $(BUILD_DIR)/cts.hash
	@mkdir -p $(LOGS)
	$(call RUN,4_1_tree) openroad -exit -no_init -threads $(NUM_CORES) flow/cts.tcl \
	  > $(LOGS)/4_1_tree.log 2>&1 || (tail -20 $(LOGS)/4_1_tree.log; exit 1)
	@cat $(BUILD_DIR)/reports/cts_sram_clock.txt

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/cts_repair.hash
	@mkdir -p $(LOGS)
	$(call RUN,4_2_repair) openroad -exit -no_init -threads $(NUM_CORES) flow/cts_repair.tcl \
	  > $(LOGS)/4_2_repair.log 2>&1 || (tail -20 $(LOGS)/4_2_repair.log; exit 1)
	@cat $(BUILD_DIR)/reports/cts_summary.txt

$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/grt.hash
	@mkdir -p $(LOGS)
	$(call RUN,5_1_grt) openroad -exit -no_init -threads $(NUM_CORES) flow/grt.tcl \
	  > $(LOGS)/5_1_grt.log 2>&1 || (tail -20 $(LOGS)/5_1_grt.log; exit 1)
	@cat $(BUILD_DIR)/reports/grt_summary.txt

$(BUILD_DIR)/5_2_route.odb: $(BUILD_DIR)/route.hash
	@mkdir -p $(LOGS)
	$(call RUN,5_2_route) openroad -exit -no_init -threads $(NUM_CORES) flow/route.tcl \
	  > $(LOGS)/5_2_route.log 2>&1 || (tail -20 $(LOGS)/5_2_route.log; exit 1)

# ECO pass 1 on the routed database's own extraction, pass 2 on pass 1's result (flow/settings/eco.tcl)
$(BUILD_DIR)/eco_1/eco_placed.odb: $(BUILD_DIR)/eco_1.hash
	@mkdir -p $(LOGS)
	EXTRACT_DB=$(BUILD_DIR)/5_2_route.odb EXTRACT_SPEF=$(BUILD_DIR)/5_2_route.spef \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/extract.tcl > $(LOGS)/5_3_extract.log 2>&1 \
	  || (tail -20 $(LOGS)/5_3_extract.log; exit 1)
	ECO_PASS=1 $(call RUN,eco_1) openroad -exit -no_init -threads $(NUM_CORES) flow/eco.tcl \
	  > $(LOGS)/eco_1.log 2>&1 || (tail -20 $(LOGS)/eco_1.log; exit 1)
$(BUILD_DIR)/eco_2/eco_placed.odb: $(BUILD_DIR)/eco_2.hash
	@mkdir -p $(LOGS)
	ECO_PASS=2 $(call RUN,eco_2) openroad -exit -no_init -threads $(NUM_CORES) flow/eco.tcl \
	  > $(LOGS)/eco_2.log 2>&1 || (tail -20 $(LOGS)/eco_2.log; exit 1)

# each pass's changed nets in routing windows, a session a group (flow/eco_timing.sh)
$(BUILD_DIR)/5_3_eco.odb: $(BUILD_DIR)/eco_1_route.hash
	@rm -f $@
	flow/eco_timing.sh 1
$(BUILD_DIR)/5_4_eco.odb: $(BUILD_DIR)/eco_2_route.hash
	@rm -f $@
	flow/eco_timing.sh 2

# the stream needs a technology file whose LEF paths count from the DEF's folder
KLAYOUT_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
KIT_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_LEFS := $(BUILD_DIR)/klayout_tech.lef $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_LEF)/fakeram_256x64.lef $(KIT_LEF)/fakeram_256x128.lef

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/finish.hash
	@mkdir -p $(LOGS)
	$(call RUN,6_finish) openroad -exit -no_init -threads $(NUM_CORES) flow/finish.tcl \
	  > $(LOGS)/6_finish.log 2>&1 || (tail -20 $(LOGS)/6_finish.log; exit 1)

# picture of the final database, cells coloured by unit (the README's opening picture)
$(BUILD_DIR)/reports/6_final.png: $(BUILD_DIR)/6_final.odb
	PICTURE_STAGE=6_final openroad -exit -no_init flow/picture.tcl > $(LOGS)/6_final_picture.log 2>&1
	$(PYTHON_EXE) flow/picture.py $(BUILD_DIR)/reports/6_final_boxes.txt $@

.PHONY: final-picture
final-picture: $(BUILD_DIR)/reports/6_final.png

# the SRAMs are abstracts without layout, so their cells stay empty in the stream
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb
	cp $(KIT_LEF)/asap7_tech_1x_201209.lef $(BUILD_DIR)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(BUILD_DIR)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(BUILD_DIR)
	GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD_DIR)/6_final.def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$(BUILD_DIR)/6_final.gds \
	  -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/6_gds.log 2>&1 || (tail -20 $(LOGS)/6_gds.log; exit 1)
	@! grep -q "^\[ERROR\]" $(LOGS)/6_gds.log || (grep "^\[ERROR\]" $(LOGS)/6_gds.log | head; exit 1)

# hand-off views of the routed database in BUILD_DIR: parasitics, then a session for each corner's
# timing view and for each mode's constraints at each corner, with abstract and netlist at TT
VIEWS := $(BUILD_DIR)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift

# Revision A's database comes from the stages above. With VIEW_DB_FROM_FLOW=0 the views take the
# database in BUILD_DIR as it stands (an ECO revision's, or a copy of a run's) and are rebuilt when
# its content changes.
VIEW_DB_FROM_FLOW ?= $(if $(filter build/$(DESIGN),$(BUILD_DIR)),1,0)
ifeq ($(VIEW_DB_FROM_FLOW),1)
VIEW_DB := $(BUILD_DIR)/6_final.odb
VIEW_GDS := $(BUILD_DIR)/6_final.gds
else
VIEW_DB := $(VIEWS)/database.hash
VIEW_GDS := $(VIEWS)/database.hash
endif

$(VIEWS)/database.hash: FORCE
	@for file in $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds; do \
	  test -f $$file || { echo "$$file is missing"; exit 1; }; done
	@mkdir -p $(VIEWS)
	@sha256sum $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The kit's rules file holds one extraction corner, so every corner's file is the same extraction.
# The plain name is the one the project's clock checks read.
$(VIEWS)/$(DESIGN).spef: $(VIEW_DB) flow/extract.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	openroad -exit -no_init -threads $(NUM_CORES) flow/extract.tcl > $(LOGS)/6_extract.log 2>&1 \
	  || (tail -20 $(LOGS)/6_extract.log; exit 1)
	for corner in $(VIEW_CORNERS); do ln -f $@ $(VIEWS)/$(DESIGN)_$$corner.spef; done

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN).spef flow/views.tcl constraints/evm_slice_view.sdc \
  constraints/clock_margins.sdc constraints/crossings.sdc
	VIEW_CORNER=$* openroad -exit -no_init -threads $(NUM_CORES) flow/views.tcl > $(LOGS)/6_view_$*.log 2>&1 \
	  || (tail -20 $(LOGS)/6_view_$*.log; exit 1)

# a mode's constraints at a corner, named MODE_CORNER
$(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS)/$(DESIGN).spef flow/view_sdc.tcl $(FLOW_SDC)
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/view_sdc.tcl > $(LOGS)/6_view_sdc_$*.log 2>&1 \
	  || (tail -20 $(LOGS)/6_view_sdc_$*.log; exit 1)
	@grep -h "^mean arrival" $(LOGS)/6_view_sdc_$*.log

# shift takes its reference registers from func at the same corner
$(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_shift_%.sdc): $(VIEWS)/$(DESIGN)_shift_%.sdc: $(VIEWS)/$(DESIGN)_func_%.sdc

$(VIEWS)/$(DESIGN).gds: $(VIEW_GDS)
	cp $(BUILD_DIR)/6_final.gds $@

.PHONY: views
views: $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib) $(VIEWS)/$(DESIGN).gds \
  $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_$(mode)_%.sdc))

# reads every view back, and times four slices from the Liberty views
.PHONY: views-check
views-check: views
	scripts/views_check.sh $(VIEWS)

# the check must fail on copies of the views with one of them broken
.PHONY: views-check-broken
views-check-broken: views
	scripts/views_check_broken.sh $(VIEWS)

# flat timing of the slice from its netlist, parasitics and functional constraints
.PHONY: views-flat
views-flat: views
	@mkdir -p $(VIEWS)/check
	for corner in $(VIEW_CORNERS); do \
	  VIEWS=$(VIEWS) VIEW_CORNER=$$corner sta -no_init -no_splash -threads $(NUM_CORES) -exit scripts/views_flat.tcl \
	    > $(VIEWS)/check/flat_$$corner.log 2>&1 || { tail -20 $(VIEWS)/check/flat_$$corner.log; exit 1; }; \
	  grep "^slack" $(VIEWS)/check/flat_$$corner.log; \
	done

# every revision whose routed database exists, each as it stands
VIEW_REVISIONS = build/$(DESIGN) $(ECO_REVISIONS:%=build/$(DESIGN)_%)

.PHONY: views-all
views-all:
	@for build in $(VIEW_REVISIONS); do \
	  if [ -f $$build/6_final.odb ]; then \
	    $(MAKE) --no-print-directory views-check BUILD_DIR=$$build VIEW_DB_FROM_FLOW=0 || exit 1; \
	  else echo "$$build: no routed database, so no views"; fi; \
	done

# revisions after the netlist freeze, each built in its own folder from a copy of the sources of the
# revision before with its patches in eco/ applied; revision A stays the repository's own sources
ECO_REVISIONS := rb rc
ECO_BEFORE_rb := .
ECO_BEFORE_rc := build/evm_slice_rb/src
ECO_RTL_SOURCE = $(shell git log -1 --format='commit %h' 2>/dev/null)$(shell git diff --quiet HEAD -- rtl eco 2>/dev/null \
  || echo ', with local changes'), patched for evm_slice-$(1)

.PHONY: $(foreach revision,$(ECO_REVISIONS),eco-$(revision)-src eco-$(revision)-synth)
eco-rc-src: eco-rb-src

$(ECO_REVISIONS:%=eco-%-src): eco-%-src:
	scripts/eco_sources.sh $(ECO_BEFORE_$*) eco/$* build/evm_slice_$*/src

# unit benches of a revision, each run inside its copy
.PHONY: $(ECO_REVISIONS:%=eco-%-units)
$(ECO_REVISIONS:%=eco-%-units): eco-%-units: eco-%-src
	scripts/eco_units.sh build/evm_slice_$*/src

# the copy's design.json lists its sources from the copy's root
$(ECO_REVISIONS:%=eco-%-synth): eco-%-synth: eco-%-src
	$(MAKE) --no-print-directory synth BUILD_DIR=build/evm_slice_$* RTL_SOURCE="$(call ECO_RTL_SOURCE,$*)" \
	  RTL_FILES="$$(cd build/evm_slice_$*/src && $(PYTHON) -c 'import glob, json; \
	    print(" ".join(sorted(path for pattern in json.load(open("design.json"))["files"] for path in glob.glob(pattern))))' \
	    | sed 's|[^ ]*|build/evm_slice_$*/src/&|g')"

# functional ECO of a revision on the routed database of the revision before (or ECO_BASE_DB), at four
# threads, which kept each routing window under 13 GB in run r20. It runs again only when the content
# of its scripts, the revision's netlist or the database before changes.
ECO_CORES ?= 4
ECO_FUNCTIONAL_INPUTS := flow/eco_functional.sh flow/eco_functional.tcl flow/eco_cones.py flow/eco_flops.tcl \
  flow/eco_spacing.tcl flow/eco_access.tcl flow/eco_clear.tcl flow/eco_groups.tcl flow/eco_route_group.tcl flow/eco_route_window.tcl \
  flow/eco_finish_functional.tcl flow/settings/eco_functional.tcl flow/settings/place.tcl \
  flow/settings/platform.tcl flow/settings/route.tcl
ECO_BASE_rb := build/$(DESIGN)/6_final.odb
ECO_BASE_rc := build/$(DESIGN)_rb/6_final.odb

# The database before counts in the hash but is no prerequisite, so an ECO never starts the flow or
# the ECO before it; it must exist.
define eco_revision
build/$(DESIGN)_$(1)/eco.hash: $(ECO_FUNCTIONAL_INPUTS) eco/$(1)/eco.tcl build/$(DESIGN)_$(1)/1_synth.v FORCE
	@test -f $(or $(ECO_BASE_DB),$(ECO_BASE_$(1))) || { echo "$(or $(ECO_BASE_DB),$(ECO_BASE_$(1))) is missing"; exit 1; }
	@{ sha256sum $$(filter-out FORCE,$$^) $(or $(ECO_BASE_DB),$(ECO_BASE_$(1))); echo '$$(filter-out FORCE,$$^)'; } \
	  | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(DESIGN)_$(1)/6_final.odb: build/$(DESIGN)_$(1)/eco.hash
	BUILD_DIR=build/$(DESIGN)_$(1) NUM_CORES=$(ECO_CORES) flow/eco_functional.sh $(1)
endef
$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_revision,$(revision))))

.PHONY: $(ECO_REVISIONS:%=eco-%)
$(ECO_REVISIONS:%=eco-%): eco-%: eco-%-synth
	$(MAKE) --no-print-directory build/$(DESIGN)_$*/6_final.odb
