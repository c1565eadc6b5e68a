# Tool commands and stage rules

# Tools
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Versions, for the input stamps
SYNTH_VERSION = $(shell $(SYNTH) --version)
PNR_VERSION = $(shell $(PNR) --version)

# Slow-corner Liberty
# LVT comes first since the first file sets the units and flops are kept in LVT.
# The macros come last, because their views are in ns.
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY := $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
             $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
           $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeregfile_32x46.lib

# Synthesis
build/%/synth.inputs: $$(call rtl_inputs,$$*) $$(call level_constraints,$$*) tools/synth.tcl FORCE
	$(call write_stamp,$(SYNTH_VERSION) blackboxes=$(BLACKBOXES_$*) liberty=$(notdir $(LIBERTY)))

build/%/synth.v: build/%/synth.inputs
	@echo "synth: $* from $(words $(call rtl_files,$*)) files"
	@rm -rf $(@D)/stages
	@SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) SYNTH_LIBERTY="$(LIBERTY)" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" SYNTH_FILES="$(call rtl_files,$*)" SYNTH_SDC=constraints/$*.func.sdc \
	    $(SYNTH) tools/synth.tcl 2>&1 | tee $(@D)/synth.log
	cp constraints/$*.func.sdc $(@D)/synth.sdc
	@echo "synth: $* done"
	@cat $(@D)/synth_cells.txt

# Layout stages
# Each stage runs the layout script of its name from flow/, reads the previous
# stage's database from BUILD_DIR and writes its own database and DEF there.
# Settings that only this router takes go into tools/pnr_hooks.tcl, once it exists.
PNR_HOOKS := $(wildcard tools/pnr_hooks.tcl)

define layout_stage
build/%/$(1)_$(2).odb: build/%/$(2).inputs
	@echo "$(2): $$*"
	LEVEL=$$* BUILD_DIR=build/$$* THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS) \
	    $(PNR) -threads $(THREADS) -no_splash -exit flow/$(2).tcl 2>&1 | tee build/$$*/$(1)_$(2).log
	@echo "$(2): $$* done"

build/%/$(2).inputs: $(3) flow/$(2).tcl $$$$(call level_flow,$$$$*) $$$$(call level_constraints,$$$$*) $(PNR_HOOKS) FORCE
	$$(call write_stamp,$$(PNR_VERSION) threads=$(THREADS))
endef

$(eval $(call layout_stage,1,floorplan,build/%/synth.v $$$$(call partition_views,$$$$*) $$$$(call facing_inputs,$$$$*)))
$(eval $(call layout_stage,2,pdn,build/%/1_floorplan.odb))
$(eval $(call layout_stage,3,place,build/%/2_pdn.odb))
$(eval $(call layout_stage,4,cts,build/%/3_place.odb))
$(eval $(call layout_stage,5,route,build/%/4_cts.odb))
$(eval $(call layout_stage,6,final,build/%/5_route.odb))

# Products of the place and final stages
# The scripts also write the netlist and the final DEF, which make cannot see being written.
build/%/3_place.v: build/%/3_place.odb
	@test -f $@ || { echo "place: $* wrote no $@"; exit 1; }

build/%/6_final.v build/%/6_final.def build/%/6_final.spef: build/%/6_final.odb
	@test -f $@ || { echo "final: $* wrote no $@"; exit 1; }

# Level views
# Each view is written from the routed database and its extracted wires in a session of its own, since with several
# corners loaded the fast view takes slow delays. The top's views read the partitions' and serve the hand-off alone.
build/%/views.inputs: build/%/6_final.odb build/%/6_final.spef flow/views.tcl $$(call level_flow,$$*) $$(call level_constraints,$$*) \
    $$(call partition_views,$$*) $(PNR_HOOKS) FORCE
	$(call write_stamp,$(PNR_VERSION))

define level_view
build/$(1)/$(1).$(2): build/$(1)/views.inputs
	@echo "views: $(1) $(3)"
	@rm -f $$@
	LEVEL=$(1) BUILD_DIR=build/$(1) THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS) PARTITION_VIEW=$(3) \
	    $(PNR) -threads $(THREADS) -no_splash -exit flow/views.tcl 2>&1 | tee build/$(1)/4_views_$(3).log
	@test -f $$@ || { echo "views: $(1) wrote no $$@"; exit 1; }
endef

$(foreach level,$(PARTITIONS) $(TOP),\
    $(eval $(call level_view,$(level),lef,abstract))\
    $(foreach corner,$(VIEW_CORNERS),$(eval $(call level_view,$(level),$(corner).lib,$(corner)))))

# Timing ECO of revision B
# A round runs flow/eco.tcl on the level's revision A routed database and writes build/LEVEL_833, the top's with
# the partitions' revision B views. Each level's views are then written from its round as from its final stage.
build/%_$(ECO)/eco.inputs: build/%/6_final.odb build/%/6_final.spef build/%_$(ECO)/synth.sdc flow/eco.tcl \
    $$(call eco_partition_views,$$*) $$(call level_flow,$$*) $$(call level_constraints,$$*) $(PNR_HOOKS) FORCE
	$(call write_stamp,$(PNR_VERSION) threads=$(THREADS))

build/%_$(ECO)/6_final.odb: build/%_$(ECO)/eco.inputs
	@echo "eco: $*"
	LEVEL=$* BUILD_DIR=build/$*_$(ECO) START_DIR=build/$* PARTITION_SUFFIX=_$(ECO) THREADS=$(THREADS) \
	    PNR_HOOKS=$(PNR_HOOKS) $(PNR) -threads $(THREADS) -no_splash -exit flow/eco.tcl 2>&1 \
	    | tee build/$*_$(ECO)/6_eco.log
	@echo "eco: $* done"

build/%_$(ECO)/views.inputs: build/%_$(ECO)/6_final.odb build/%_$(ECO)/6_final.spef flow/views.tcl \
    $$(call level_flow,$$*) $$(call eco_partition_views,$$*) $(PNR_HOOKS) FORCE
	$(call write_stamp,$(PNR_VERSION))

define eco_level_view
build/$(1)_$(ECO)/$(1).$(2): build/$(1)_$(ECO)/views.inputs
	@echo "views: $(1) revision B $(3)"
	@rm -f $$@
	LEVEL=$(1) BUILD_DIR=build/$(1)_$(ECO) PARTITION_SUFFIX=_$(ECO) THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS) \
	PARTITION_VIEW=$(3) $(PNR) -threads $(THREADS) -no_splash -exit flow/views.tcl 2>&1 \
	    | tee build/$(1)_$(ECO)/4_views_$(3).log
	@test -f $$@ || { echo "views: $(1) revision B wrote no $$@"; exit 1; }
endef

$(foreach level,$(PARTITIONS) $(TOP),\
    $(eval $(call eco_level_view,$(level),lef,abstract))\
    $(foreach corner,$(VIEW_CORNERS),$(eval $(call eco_level_view,$(level),$(corner).lib,$(corner)))))

# Hand-off constraints
# Each mode's committed constraints are read on the level's routed database and extracted wires with one corner
# loaded, as sign-off reads them, and written out as that session resolved them. The port budgets count from a
# register that each corner picks for itself, so a file serves one corner. The top's session reads its partitions'
# views of the same revision. The session's file is kept as LEVEL.MODE.CORNER.sdc.resolved until the reasons of
# its exceptions are put in.
define handoff_sdc
build/$(1)$(2)/$(1).$(3).$(4).sdc: build/$(1)$(2)/6_final.odb build/$(1)$(2)/6_final.spef flow/handoff_sdc.tcl \
    $(call committed_sdc,$(1),$(2),$(3)) $(call level_constraints,$(1)) $(call level_flow,$(1)) $(PNR_HOOKS) \
    $(SDC_REASONS) $(5)
	@echo "handoff sdc: $(1)$(2) $(3) at $(4) from $(call committed_sdc,$(1),$(2),$(3))"
	@rm -f $$@ $$@.resolved
	LEVEL=$(1) BUILD_DIR=build/$(1)$(2) PARTITION_SUFFIX=$(2) THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS) \
	HANDOFF_SDC=$(call committed_sdc,$(1),$(2),$(3)) HANDOFF_CORNERS=$(4) HANDOFF_SDC_OUT=$$@.resolved \
	    $(PNR) -threads $(THREADS) -no_splash -exit flow/handoff_sdc.tcl 2>&1 | tee build/$(1)$(2)/7_sdc_$(3)_$(4).log
	@test -f $$@.resolved || { echo "handoff sdc: $(1)$(2) wrote no $$@.resolved"; exit 1; }
	$(call sdc_reasons,$(call committed_sdc,$(1),$(2),$(3)),$$@.resolved,$$@) 2>&1 \
	    | tee -a build/$(1)$(2)/7_sdc_$(3)_$(4).log
	@rm -f $$@.resolved
endef

$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),\
    $(eval $(call handoff_sdc,$(level),,$(mode),$(corner),$(call partition_views,$(level))))\
    $(eval $(call handoff_sdc,$(level),_$(ECO),$(mode),$(corner),$(call eco_partition_views,$(level)))))))

# Loop report of the top
build/%/reports/loops.rpt: build/%/3_place.odb flow/report_loops.tcl $$(call partition_views,$$*)
	@echo "loops: $*"
	@rm -f $@
	LEVEL=$* BUILD_DIR=build/$* THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS) \
	    $(PNR) -threads $(THREADS) -no_splash -exit flow/report_loops.tcl 2>&1 | tee build/$*/4_loops.log
	@test -f $@ || { echo "loops: $* wrote no $@"; exit 1; }

# Power feed points of the top
# The points stand on the top's M9 straps and are listed as the top's sources in its sign-off configuration.
power-sources: build/$(TOP)/reports/power_sources.toml

build/$(TOP)/reports/power_sources.toml: build/$(TOP)/2_pdn.odb flow/top_power.tcl
	@echo "power sources: $(TOP)"
	@rm -f $@
	LEVEL=$(TOP) BUILD_DIR=build/$(TOP) THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS) \
	    $(PNR) -threads $(THREADS) -no_splash -exit flow/top_power.tcl 2>&1 | tee build/$(TOP)/2_power_sources.log
	@test -f $@ || { echo "power sources: $(TOP) wrote no $@"; exit 1; }

.PHONY: power-sources

# Equivalence
# The scan outputs are taken off the reference and off a copy of the netlist,
# since scan is stitched in layout and the reference has no chains. The checker
# refuses paths through links, so it runs in the build folder's real path.
EQUIV_TEMPLATE := tools/equiv.yaml.in
EQUIV_LIBERTY := $(subst $(space),$(comma)$(space),$(foreach file,$(LIBERTY),'$(file)'))

equiv_netlist = $(firstword $(wildcard build/$(1)/6_final.v build/$(1)/3_place.v) build/$(1)/synth.v)
equiv_dir = $(realpath build)/$(1)/equiv

equiv-%: $$(call equiv_netlist,$$*) $(EQUIV_TEMPLATE) FORCE
	@echo "equiv: $* against $<"
	@rm -rf $(call equiv_dir,$*)
	@mkdir -p $(call equiv_dir,$*)/in
	@echo "equiv: writing the reference"
	@$(SYNTH) ref --top $* $(addprefix --lib ,$(LIBERTY)) $(addprefix --blackbox ,$(BLACKBOXES_$*)) \
	    --remove-port scan_out --findings $(call equiv_dir,$*)/in/findings.txt \
	    -o $(call equiv_dir,$*)/in/ref.v $(call rtl_files,$*) > $(call equiv_dir,$*)/ref.log 2>&1 \
	    || { tail -20 $(call equiv_dir,$*)/ref.log; exit 1; }
	@echo "equiv: copying the netlist without scan outputs"
	@perl -0777 -pe 's{^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)scan_out\s*;}{$$1wire$$2scan_out;}m;' \
	    -e 's{(module\s+\S+\s*\()(.*?)(\)\s*;)}{my ($$h, $$p, $$t) = ($$1, $$2, $$3); $$p =~ s/\s*,\s*scan_out\b|\bscan_out\s*,\s*//; "$$h$$p$$t"}se' \
	    $< > $(call equiv_dir,$*)/in/net.v
	@cp -r build/$*/stages $(call equiv_dir,$*)/in/stages
	@sed -e "s|@TOP@|$*|" -e "s|@CLOCKS@|$(subst $(space),$(comma)$(space),$(CLOCKS_$*))|" \
	    -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(THREADS)|" \
	    -e "s|@CONTROL_RULE@|$(if $(word 2,$(CLOCKS_$*)),off,on)|" \
	    $(EQUIV_TEMPLATE) > $(call equiv_dir,$*)/job.yaml
	@echo "equiv: running the check in $(call equiv_dir,$*)"
	cd $(call equiv_dir,$*) && $(EQUIV) --config job.yaml 2>&1 | tee run.log
	@echo "equiv: $* passed"
include tools/checks.mk

# Release 1.1 synthesis of the top
# The top is synthesized again from the patched copy of its sources, whose file list the copy's design description
# gives.
RELEASE_DESIGN := $(RELEASE_SOURCE)/designs/$(TOP).json

build/$(TOP)_r11/synth.inputs: $(RELEASE_DESIGN) $(RELEASE_SOURCE)/source.inputs $$(call level_constraints,$(TOP)) \
    tools/synth.tcl FORCE
	$(call write_stamp,$(SYNTH_VERSION) blackboxes=$(BLACKBOXES_$(TOP)) liberty=$(notdir $(LIBERTY)))

build/$(TOP)_r11/synth.v: build/$(TOP)_r11/synth.inputs
	@echo "synth: $(TOP) release 1.1 from $(RELEASE_DESIGN)"
	@rm -rf $(@D)/stages
	@SYNTH_TOP=$(TOP) SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) SYNTH_LIBERTY="$(LIBERTY)" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_$(TOP))" SYNTH_FILES="$(filter-out %/models/%,$(call json_files,$(RELEASE_DESIGN)))" \
	SYNTH_SDC=constraints/$(TOP).func.sdc \
	    $(SYNTH) tools/synth.tcl 2>&1 | tee $(@D)/synth.log
	@echo "synth: $(TOP) release 1.1 done"
	@cat $(@D)/synth_cells.txt

# Registers whose next state the release changes
# The resynthesized top is compared with release 1.0's netlist register by register, the partitions as boxes. The
# check must find differences, and its report lists them all. On a busy machine eqcheck has stopped after the first
# ten differences with every other point undecided, so a report with undecided points is made again, up to three
# times, and the patch stage fails on one that is still incomplete.
DIFFERENCES_TEMPLATE := tools/differences.yaml.in
differences_dir = $(realpath build)/$(TOP)_r11/differences

build/$(TOP)_r11/differences/report.json: build/$(TOP)_r11/synth.v build/$(TOP)/synth.v \
    $(foreach partition,$(PARTITIONS),build/$(partition)/synth.v) scripts/box_modules.py $(DIFFERENCES_TEMPLATE)
	@echo "differences: $(TOP) release 1.1 against release 1.0"
	@rm -rf $(@D)
	@mkdir -p $(@D)/in
	cp build/$(TOP)_r11/synth.v $(@D)/in/new.v
	cp build/$(TOP)/synth.v $(@D)/in/old.v
	python3 scripts/box_modules.py --out $(@D)/in/boxes.v \
	    $(foreach partition,$(PARTITIONS),--module $(partition)=build/$(partition)/synth.v)
	@sed -e "s|@TOP@|$(TOP)|" -e "s|@CLOCKS@|$(subst $(space),$(comma)$(space),$(CLOCKS_$(TOP)))|" \
	    -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(THREADS)|" $(DIFFERENCES_TEMPLATE) > $(@D)/job.yaml
	@for attempt in 1 2 3; do \
	    (cd $(differences_dir) && { $(EQUIV) --config job.yaml > run.log 2>&1; echo $$? > exit_code; }); \
	    if python3 -c 'import json, sys; d = json.load(open(sys.argv[1]))["diagnosis"]; sys.exit(d["undecided"] > 0)' \
	        $(@D)/report.json 2> /dev/null; then break; fi; \
	    echo "differences: attempt $$attempt left points undecided, as eqcheck does on a busy machine"; \
	done
	@grep "Found difference for\|Verdict" $(@D)/run.log || tail -5 $(@D)/run.log
	@test "$$(cat $(@D)/exit_code)" = 1 || { echo "differences: FAIL, exit $$(cat $(@D)/exit_code) where 1 (differences found) is needed"; rm -f $@; exit 1; }
	@test -f $@ || { echo "differences: FAIL, no report"; exit 1; }

# Release ECO of each level and revision
define release_stage
build/$(1)$(2)_r11/release.inputs: build/$(1)$(2)/6_final.odb build/$(1)$(2)/6_final.spef build/$(1)$(2)_r11/synth.sdc \
    flow/release_eco.tcl flow/spares.tcl $(call level_flow,$(1)) $(call level_constraints,$(1)) \
    $(if $(filter $(TOP),$(1)),$(RELEASE_PATCH)) $(call release_partition_views,$(1),$(2)_r11) $(PNR_HOOKS) FORCE
	$$(call write_stamp,$(PNR_VERSION) threads=$(THREADS))

build/$(1)$(2)_r11/6_final.odb: build/$(1)$(2)_r11/release.inputs
	@echo "release: $(1)$(2)_r11 from build/$(1)$(2)"
	LEVEL=$(1) BUILD_DIR=build/$(1)$(2)_r11 START_DIR=build/$(1)$(2) PARTITION_SUFFIX=$(2)_r11 THREADS=$(THREADS) \
	ECO_SDC=build/$(1)$(2)_r11/synth.sdc ECO_PATCH=$(if $(filter $(TOP),$(1)),$(RELEASE_PATCH)) PNR_HOOKS=$(PNR_HOOKS) \
	    $(PNR) -threads $(THREADS) -no_splash -exit flow/release_eco.tcl 2>&1 | tee build/$(1)$(2)_r11/6_release.log
	@echo "release: $(1)$(2)_r11 done"

build/$(1)$(2)_r11/views.inputs: build/$(1)$(2)_r11/6_final.odb build/$(1)$(2)_r11/6_final.spef flow/views.tcl \
    $(call level_flow,$(1)) $(call release_partition_views,$(1),$(2)_r11) $(PNR_HOOKS) FORCE
	$$(call write_stamp,$(PNR_VERSION))
endef

define release_view
build/$(1)$(2)/$(1).$(3): build/$(1)$(2)/views.inputs
	@echo "views: $(1)$(2) $(4)"
	@rm -f $$@
	LEVEL=$(1) BUILD_DIR=build/$(1)$(2) PARTITION_SUFFIX=$(2) THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS) \
	PARTITION_VIEW=$(4) $(PNR) -threads $(THREADS) -no_splash -exit flow/views.tcl 2>&1 \
	    | tee build/$(1)$(2)/4_views_$(4).log
	@test -f $$@ || { echo "views: $(1)$(2) wrote no $$@"; exit 1; }
endef

$(foreach level,$(LEVELS),\
    $(eval $(call release_stage,$(level),))\
    $(eval $(call release_stage,$(level),_$(ECO)))\
    $(foreach suffix,$(RELEASE_SUFFIXES),\
        $(eval $(call release_view,$(level),$(suffix),lef,abstract))\
        $(foreach corner,$(VIEW_CORNERS),$(eval $(call release_view,$(level),$(suffix),$(corner).lib,$(corner))))))

$(foreach level,$(LEVELS),$(foreach suffix,$(RELEASE_SUFFIXES),$(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),\
    $(eval $(call handoff_sdc,$(level),$(suffix),$(mode),$(corner),$(call release_partition_views,$(level),$(suffix))))))))

# Release 1.2 synthesis of the top
# Each revision's top is synthesized from the committed sources with its design description's defines, for
# sign-off's comparison of the release 1.2 layout with its RTL.
define latest_synth
build/$(TOP)$(1)/synth.inputs: $(LATEST_DESIGN$(1)) $(SOURCE_FILES) $$(call level_constraints,$(TOP)) tools/synth.tcl FORCE
	$$(call write_stamp,$(SYNTH_VERSION) blackboxes=$(BLACKBOXES_$(TOP)) liberty=$(notdir $(LIBERTY)))

build/$(TOP)$(1)/synth.v: build/$(TOP)$(1)/synth.inputs
	@echo "synth: $(TOP)$(1) from $(LATEST_DESIGN$(1)) with $$(call design_defines,$(LATEST_DESIGN$(1)))"
	@rm -rf $$(@D)/stages
	@SYNTH_TOP=$(TOP) SYNTH_OUT=$$(@D) SYNTH_THREADS=$(THREADS) SYNTH_LIBERTY="$(LIBERTY)" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_$(TOP))" SYNTH_FILES="$$(filter-out models/%,$$(call json_files,$(LATEST_DESIGN$(1))))" \
	SYNTH_DEFINES="$$(call design_defines,$(LATEST_DESIGN$(1)))" SYNTH_SDC=constraints/$(TOP).func.sdc \
	    $(SYNTH) tools/synth.tcl 2>&1 | tee $$(@D)/synth.log
	@echo "synth: $(TOP)$(1) done"
	@cat $$(@D)/synth_cells.txt
endef

$(foreach suffix,$(LATEST_SUFFIXES),$(eval $(call latest_synth,$(suffix))))

# Metal-only change of each revision's top
# The stage runs on the top's release 1.1 database of the same revision and reads its partitions' release 1.2
# views, which are their release 1.1 views.
define latest_stage
build/$(TOP)$(1)_r12/metal.inputs: build/$(TOP)$(1)_r11/6_final.odb build/$(TOP)$(1)_r11/6_final.spef \
    build/$(TOP)$(1)_r11/synth.sdc flow/metal_eco.tcl $(call level_flow,$(TOP)) $(call level_constraints,$(TOP)) \
    $(call release_partition_views,$(TOP),$(1)_r12) $(PNR_HOOKS) FORCE
	$$(call write_stamp,$(PNR_VERSION) threads=$(THREADS) block_id=$(BLOCK_ID$(1)_r12))

build/$(TOP)$(1)_r12/6_final.odb: build/$(TOP)$(1)_r12/metal.inputs
	@echo "metal: $(TOP)$(1)_r12 from build/$(TOP)$(1)_r11, BLOCK_ID $(BLOCK_ID$(1)_r12)"
	LEVEL=$(TOP) BUILD_DIR=build/$(TOP)$(1)_r12 START_DIR=build/$(TOP)$(1)_r11 PARTITION_SUFFIX=$(1)_r12 \
	THREADS=$(THREADS) ECO_SDC=build/$(TOP)$(1)_r11/synth.sdc BLOCK_ID=$(BLOCK_ID$(1)_r12) PNR_HOOKS=$(PNR_HOOKS) \
	    $(PNR) -threads $(THREADS) -no_splash -exit flow/metal_eco.tcl 2>&1 | tee build/$(TOP)$(1)_r12/6_metal.log
	@echo "metal: $(TOP)$(1)_r12 done"

build/$(TOP)$(1)_r12/views.inputs: build/$(TOP)$(1)_r12/6_final.odb build/$(TOP)$(1)_r12/6_final.spef \
    build/$(TOP)$(1)_r12/synth.sdc flow/views.tcl \
    $(call level_flow,$(TOP)) $(call release_partition_views,$(TOP),$(1)_r12) $(PNR_HOOKS) FORCE
	$$(call write_stamp,$(PNR_VERSION))
endef

$(eval $(call latest_stage,))
$(eval $(call latest_stage,_$(ECO)))
$(foreach suffix,$(LATEST_SUFFIXES),\
    $(eval $(call release_view,$(TOP),$(suffix),lef,abstract))\
    $(foreach corner,$(VIEW_CORNERS),$(eval $(call release_view,$(TOP),$(suffix),$(corner).lib,$(corner))))\
    $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),\
        $(eval $(call handoff_sdc,$(TOP),$(suffix),$(mode),$(corner),$(call release_partition_views,$(TOP),$(suffix)))))))

# Timing ECO rounds of revision C
# A round runs on the previous round's database and sign-off's extraction of it. Its own DEF is then extracted in
# openroad in the same recipe, since the router's extraction reads about 7% more capacitance than sign-off's.
define c_round
$(call round_dir,$(1),$(2))/round.inputs: $(call round_dir,$(1),$(3))/6_final.odb $(call round_dir,$(1),$(3))/6_final.spef \
    $(call round_dir,$(1),$(2))/synth.sdc flow/eco_round.tcl flow/extract.tcl eco/rounds_$(C_ECO)/$(1).$(2).tcl \
    $(call level_flow,$(1)) $(call level_constraints,$(1)) $(call c_partition_views,$(1)) $(PNR_HOOKS) FORCE
	$$(call write_stamp,$(PNR_VERSION) threads=$(THREADS))

$(call round_dir,$(1),$(2))/6_final.odb: $(call round_dir,$(1),$(2))/round.inputs
	@echo "round: $(1) $(2) from $(call round_dir,$(1),$(3))"
	LEVEL=$(1) BUILD_DIR=$(call round_dir,$(1),$(2)) START_ODB=$(call round_dir,$(1),$(3))/6_final.odb \
	START_SPEF=$(call round_dir,$(1),$(3))/6_final.spef ROUND=$(2) ROUND_SETTINGS=eco/rounds_$(C_ECO)/$(1).$(2).tcl \
	PARTITION_SUFFIX=_$(C_ECO) THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS) \
	    $(PNR) -threads $(THREADS) -no_splash -exit flow/eco_round.tcl 2>&1 | tee $(call round_dir,$(1),$(2))/6_round.log
	$$(call c_extract,$(1),$(call round_dir,$(1),$(2)),_$(C_ECO))
	@touch $$@
	@echo "round: $(1) $(2) done"

$(call round_dir,$(1),$(2))/reports/round.figures.rpt: $(call round_dir,$(1),$(2))/6_final.odb flow/round_report.tcl \
    scripts/cells_touched.py build/$(1)$(C_START)/6_final.def build/$(1)/6_final.def
	LEVEL=$(1) BUILD_DIR=$(call round_dir,$(1),$(2)) PARTITION_SUFFIX=_$(C_ECO) THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS) \
	    $(PNR) -threads $(THREADS) -no_splash -exit flow/round_report.tcl 2>&1 | tee $(call round_dir,$(1),$(2))/6_report.log
	python3 scripts/cells_touched.py --def $(call round_dir,$(1),$(2))/6_final.def \
	    --start b12=build/$(1)$(C_START)/6_final.def --start a10=build/$(1)/6_final.def \
	    $(addprefix --block ,$(C_MACROS) $(BLACKBOXES_$(1))) --limit 0.05 \
	    --out $(call round_dir,$(1),$(2))/reports/round.touched.rpt
endef

$(foreach level,$(LEVELS),$(foreach round,$(call round_numbers,$(level)),\
    $(eval $(call c_round,$(level),$(round),$(shell expr $(round) - 1)))))

# Identification change of revision C's top
# The top's last round takes BLOCK_ID's new value by a metal-only change, and its DEF is extracted again.
build/$(TOP)_$(C_ECO)/metal.inputs: $(call last_round,$(TOP))/6_final.odb $(call last_round,$(TOP))/6_final.spef \
    $(call last_round,$(TOP))/reports/round.figures.rpt build/$(TOP)_$(C_ECO)/synth.sdc flow/metal_eco.tcl \
    flow/extract.tcl $(call level_flow,$(TOP)) $(call level_constraints,$(TOP)) $(call c_partition_views,$(TOP)) \
    build/$(TOP)$(C_START)/reports/metal.moves.rpt $(PNR_HOOKS) FORCE
	$(call write_stamp,$(PNR_VERSION) threads=$(THREADS) block_id=$(C_BLOCK_ID))

build/$(TOP)_$(C_ECO)/6_final.odb: build/$(TOP)_$(C_ECO)/metal.inputs
	@echo "metal: $(TOP)_$(C_ECO) from $(call last_round,$(TOP)), BLOCK_ID $(C_BLOCK_ID)"
	LEVEL=$(TOP) BUILD_DIR=build/$(TOP)_$(C_ECO) START_DIR=$(call last_round,$(TOP)) PARTITION_SUFFIX=_$(C_ECO) \
	THREADS=$(THREADS) ECO_SDC=build/$(TOP)_$(C_ECO)/synth.sdc BLOCK_ID=$(C_BLOCK_ID) \
	EARLIER_MOVES=build/$(TOP)$(C_START)/reports/metal.moves.rpt LEAVE_NEIGHBOURS=1 PNR_HOOKS=$(PNR_HOOKS) \
	    $(PNR) -threads $(THREADS) -no_splash -exit flow/metal_eco.tcl 2>&1 | tee build/$(TOP)_$(C_ECO)/6_metal.log
	$(call c_extract,$(TOP),build/$(TOP)_$(C_ECO),_$(C_ECO))
	cp build/$(TOP)_$(C_ECO)/6_final.spef build/$(TOP)_$(C_ECO)/$(TOP).slow.spef
	cp build/$(TOP)_$(C_ECO)/6_final.spef build/$(TOP)_$(C_ECO)/$(TOP).fast.spef
	@touch $@
	@echo "metal: $(TOP)_$(C_ECO) done"

# Figures of revision C's top on sign-off's extraction, and its cells touched
build/$(TOP)_$(C_ECO)/reports/round.figures.rpt: build/$(TOP)_$(C_ECO)/6_final.odb flow/round_report.tcl \
    scripts/cells_touched.py build/$(TOP)$(C_START)/6_final.def build/$(TOP)/6_final.def
	LEVEL=$(TOP) BUILD_DIR=build/$(TOP)_$(C_ECO) PARTITION_SUFFIX=_$(C_ECO) THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS) \
	    $(PNR) -threads $(THREADS) -no_splash -exit flow/round_report.tcl 2>&1 | tee build/$(TOP)_$(C_ECO)/6_report.log
	python3 scripts/cells_touched.py --def build/$(TOP)_$(C_ECO)/6_final.def \
	    --start b12=build/$(TOP)$(C_START)/6_final.def --start a10=build/$(TOP)/6_final.def \
	    $(addprefix --block ,$(C_MACROS) $(PARTITIONS)) --limit 0.05 --out build/$(TOP)_$(C_ECO)/reports/round.touched.rpt

# Views of revision C
# Each level's views are written from its final folder, whose parasitics are sign-off's extraction.
define c_view_inputs
build/$(1)_$(C_ECO)/views.inputs: build/$(1)_$(C_ECO)/6_final.odb build/$(1)_$(C_ECO)/6_final.spef \
    build/$(1)_$(C_ECO)/synth.sdc flow/views.tcl $(call level_flow,$(1)) $(call c_partition_views,$(1)) $(PNR_HOOKS) FORCE
	$$(call write_stamp,$(PNR_VERSION))
endef

$(foreach level,$(LEVELS),\
    $(eval $(call c_view_inputs,$(level)))\
    $(eval $(call release_view,$(level),_$(C_ECO),lef,abstract))\
    $(foreach corner,$(VIEW_CORNERS),$(eval $(call release_view,$(level),_$(C_ECO),$(corner).lib,$(corner))))\
    $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),\
        $(eval $(call handoff_sdc,$(level),_$(C_ECO),$(mode),$(corner),$(call c_partition_views,$(level)))))))

# Revision C's synthesis of the top, for sign-off's comparison of its layout with revision C's RTL
LATEST_DESIGN_$(C_ECO) := $(C_DESIGN)
$(eval $(call latest_synth,_$(C_ECO)))
