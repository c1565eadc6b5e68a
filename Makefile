# Slice build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

# Levels
LEVELS := issue_lane exec_unit issue_slice
LEVEL ?= $(LEVELS)
THREADS ?= 8

# Revisions and releases
# Revision B's builds take the suffix _833 and revision C's _870. Release 1.1's and 1.2's builds take _r11 and _r12
# after the revision's.
ECO := 833
C_ECO := 870
RELEASE_SUFFIXES := _r11 _$(ECO)_r11
LATEST_SUFFIXES := _r12 _$(ECO)_r12

# Clocks and black boxes of each level
CLOCKS_issue_lane := core_clk
CLOCKS_exec_unit := core_clk
CLOCKS_issue_slice := core_clk axi_clk
BLACKBOXES_issue_slice := issue_lane exec_unit

# Layout stages, each run by flow/STAGE.tcl
# A stage also reads the level's settings in flow/LEVEL.tcl and the shared files in flow/, which are all but the
# scripts that run on their own.
LAYOUT_STAGES := floorplan pdn place cts route final
SEPARATE_SCRIPTS := views report_loops picture check_floorplan eco handoff_sdc release_eco spares metal_eco eco_round \
    extract round_report
STAGE_SCRIPTS := $(addprefix flow/,$(addsuffix .tcl,$(LAYOUT_STAGES) $(SEPARATE_SCRIPTS))) flow/gds_merge.py
# The top's own scripts, flow/top_*, count for the top alone, so that they leave the partitions' stamps alone.
TOP_FLOW := $(sort $(wildcard flow/top_*))
FLOW_SHARED := $(filter-out $(STAGE_SCRIPTS) $(TOP_FLOW) $(foreach level,$(LEVELS),flow/$(level).%) %.rst %.md,\
    $(sort $(shell find flow -type f 2>/dev/null)))
level_flow = $(wildcard flow/$(1).tcl) $(if $(filter $(TOP),$(1)),$(TOP_FLOW)) $(FLOW_SHARED)

# Levels taken past placement
ROUTED_LEVELS := issue_lane exec_unit issue_slice
routed = $(filter $(ROUTED_LEVELS),$(LEVEL))

# Partition views
# A partition's final stage is followed by its abstract and a timing view at each corner, which the top reads.
PARTITIONS := $(BLACKBOXES_issue_slice)
VIEW_CORNERS := slow typical fast
level_views = $(if $(filter $(1),$(PARTITIONS)),\
    $(addprefix build/$(1)/$(1),.lef $(foreach corner,$(VIEW_CORNERS),.$(corner).lib)))
partition_views = $(foreach partition,$(BLACKBOXES_$(1)),$(call level_views,$(partition)))

# Pins that face another level's
# The exec places each lane's pins across the channel from the lane's own, by the lane's pin abstract from its
# floorplan and the top's settings, so its floorplan waits for them.
TOP := issue_slice
FACING_exec_unit := issue_lane
facing_inputs = $(foreach partition,$(FACING_$(1)),build/$(partition)/$(partition).pins.lef flow/$(TOP).tcl)
PIN_ABSTRACTS := $(foreach partition,$(PARTITIONS),build/$(partition)/$(partition).pins.lef)

$(PIN_ABSTRACTS): build/%.pins.lef: build/$$(dir $$*)1_floorplan.odb
	@test -f $@ || { echo "floorplan: $(@D) wrote no $@"; exit 1; }

# Reports after placement
# The top reports the loops between partitions.
level_reports = $(if $(BLACKBOXES_$(1)),build/$(1)/reports/loops.rpt)

empty :=
space := $(empty) $(empty)
comma := ,

# Source files
# Each level reads the file list of designs/LEVEL.json. The partitions' files are the same in every release. The
# top's release 1.0 layout is built from release 1.0's sources, which build/release-1.0 holds (see "Sources of
# earlier releases"), so its list is read from there once the copy is made. Macro models are left out, since
# synthesis takes the macros' Liberty cells.
json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
design_defines = $(shell python3 -c 'import json, sys; print(" ".join(f"{k}={v}" for k, v in (json.load(open(sys.argv[1])).get("defines") or {}).items()))' $(1))
BASE_SOURCE := build/release-1.0
BASE_DESIGN := $(BASE_SOURCE)/designs/$(TOP).json
$(foreach level,$(PARTITIONS),$(eval RTL_FILES_$(level) := $(filter-out models/%,$(call json_files,designs/$(level).json))))
RTL_FILES_$(TOP) = $(filter-out %/models/%,$(call json_files,$(BASE_DESIGN)))
rtl_files = $(RTL_FILES_$(1))
rtl_inputs = $(if $(filter $(TOP),$(1)),$(BASE_SOURCE)/source.inputs $(BASE_DESIGN),$(RTL_FILES_$(1)))

# Constraint files of a level and those it shares
SHARED_CONSTRAINTS := $(filter-out $(foreach level,$(LEVELS),constraints/$(level).%),$(wildcard constraints/*.sdc))
level_constraints = $(sort $(wildcard constraints/$(1).*.sdc)) $(SHARED_CONSTRAINTS)

# Content stamp
# A stage depends on a stamp of its inputs' digests, which is rewritten only when
# they change, so that a stage is redone for new content and not for new dates.
define write_stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# Targets
all: latest handoff picture
synth: $(foreach level,$(LEVEL),build/$(level)/synth.v)
floorplan: $(foreach level,$(LEVEL),build/$(level)/1_floorplan.odb)
pdn: $(foreach level,$(LEVEL),build/$(level)/2_pdn.odb)
place: $(foreach level,$(LEVEL),build/$(level)/3_place.odb $(call level_reports,$(level)))
cts: $(foreach level,$(routed),build/$(level)/4_cts.odb)
route: $(foreach level,$(routed),build/$(level)/5_route.odb)
final: $(foreach level,$(routed),build/$(level)/6_final.odb build/$(level)/6_final.gds $(call level_views,$(level)))
views: $(foreach level,$(LEVEL),$(call level_views,$(level)))
equiv: $(addprefix equiv-,$(LEVEL))

clean:
	rm -rf $(addprefix build/,$(LEVEL))

FORCE:

.PHONY: all synth floorplan pdn place cts route final views equiv clean FORCE

# Hand-off views
# Each level's database, DEF, GDS, netlist, parasitics, abstract, timing views and constraints by mode, gathered in
# one folder for chip integration: release 1.2's for revision A in LEVEL and for revision B in LEVEL_833, and
# revision C's in LEVEL_870. The constraints are those that the committed ones give on the level's own database,
# written out with every port budget as a number.
HANDOFF := build/handoff
MODES := func shift
LAYOUT_FILES := odb def gds v spef

# Committed constraints of a level, revision and mode
# Revision B's functional mode has its own in eco/constraints and revision C's in eco/constraints_870, and their
# shift mode is revision A's.
committed_sdc = $(strip $(if $(filter func,$(3)),$(if $(findstring _$(C_ECO),$(2)),eco/constraints_$(C_ECO)/$(1).func.sdc,\
    $(if $(findstring _$(ECO),$(2)),eco/constraints/$(1).func.sdc,constraints/$(1).func.sdc)),constraints/$(1).$(3).sdc))

# Views of a level in one build folder
handoff_views = $(addprefix build/$(1)/$(2),.lef $(foreach corner,$(VIEW_CORNERS),.$(corner).lib) \
    $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),.$(mode).$(corner).sdc)))
handoff_files = $(foreach suffix,$(LAYOUT_FILES),build/$(1)/6_final.$(suffix)) $(call handoff_views,$(1),$(2))

handoff: $(addprefix handoff-,$(routed)) $(addprefix handoff-eco-,$(routed)) $(addprefix handoff-c-,$(routed))

handoff-%: $$(call handoff_files,$$*_r12,$$*) FORCE
	@rm -rf $(HANDOFF)/$*
	@mkdir -p $(HANDOFF)/$*
	$(foreach suffix,$(LAYOUT_FILES),cp build/$*_r12/6_final.$(suffix) $(HANDOFF)/$*/$*.$(suffix);)
	cp $(call handoff_views,$*_r12,$*) $(HANDOFF)/$*/
	@echo "handoff: $* release 1.2 in $(HANDOFF)/$*, $$(ls $(HANDOFF)/$* | wc -l) files"

handoff-eco-%: $$(call handoff_files,$$*_$$(ECO)_r12,$$*) FORCE
	@rm -rf $(HANDOFF)/$*_$(ECO)
	@mkdir -p $(HANDOFF)/$*_$(ECO)
	$(foreach suffix,$(LAYOUT_FILES),cp build/$*_$(ECO)_r12/6_final.$(suffix) $(HANDOFF)/$*_$(ECO)/$*.$(suffix);)
	cp $(call handoff_views,$*_$(ECO)_r12,$*) $(HANDOFF)/$*_$(ECO)/
	@echo "handoff: $* release 1.2 revision B in $(HANDOFF)/$*_$(ECO), $$(ls $(HANDOFF)/$*_$(ECO) | wc -l) files"

handoff-c-%: $$(call handoff_files,$$*_$$(C_ECO),$$*) FORCE
	@rm -rf $(HANDOFF)/$*_$(C_ECO)
	@mkdir -p $(HANDOFF)/$*_$(C_ECO)
	$(foreach suffix,$(LAYOUT_FILES),cp build/$*_$(C_ECO)/6_final.$(suffix) $(HANDOFF)/$*_$(C_ECO)/$*.$(suffix);)
	cp $(call handoff_views,$*_$(C_ECO),$*) $(HANDOFF)/$*_$(C_ECO)/
	@echo "handoff: $* revision C in $(HANDOFF)/$*_$(C_ECO), $$(ls $(HANDOFF)/$*_$(C_ECO) | wc -l) files"

# Reasons of the hand-off exceptions
# The written constraints lose the committed files' comments. Each exception of a written file is therefore paired
# with the committed one it came from, whose reason is put above it, and the file fails on an exception that pairs
# with nothing on either side or has no reason. The rule that writes each file runs this right after the session.
SDC_REASONS := scripts/sdc_reasons.py
sdc_reasons = python3 $(SDC_REASONS) --committed $(1) --written $(2) --out $(3)

# Pair one written file with its committed constraints, such as a fault case
# make sdc-reasons REASONS_COMMITTED=tests/cases/sdc_reasons_bad/no_reason/issue_slice.func.sdc \
#     REASONS_WRITTEN=tests/cases/sdc_reasons_bad/written.sdc
REASONS_COMMITTED ?=
REASONS_WRITTEN ?=

sdc-reasons:
	@test -n "$(REASONS_COMMITTED)" && test -n "$(REASONS_WRITTEN)" \
	    || { echo "sdc_reasons: FAIL, give REASONS_COMMITTED and REASONS_WRITTEN"; exit 1; }
	@mkdir -p build/checks/sdc_reasons
	$(call sdc_reasons,$(REASONS_COMMITTED),$(REASONS_WRITTEN),build/checks/sdc_reasons/$(notdir $(REASONS_WRITTEN)))

.PHONY: sdc-reasons

# Sign-off of every level of release 1.2, both revisions
# Each configuration runs as a target of its own, so that make -j runs the partitions side by side. A top runs
# after its partitions, since its check of its levels reads their reports. The own checks need only the
# databases. SIGNOFF_FLAGS passes options to every run, such as --record. Release 1.1's and 1.0's configurations
# (signoff/LEVEL_r11.toml, LEVEL_833_r11.toml, LEVEL.toml and LEVEL_833.toml) judge the databases that release
# 1.2 and 1.1 start from, with make signoff-r11 and make signoff-base.
SIGNOFF_OUT := build/signoff
SIGNOFF_CONFIGS := $(foreach suffix,$(LATEST_SUFFIXES) _$(C_ECO),$(addsuffix $(suffix),$(PARTITIONS) $(TOP)))
R11_CONFIGS := $(foreach suffix,$(RELEASE_SUFFIXES),$(addsuffix $(suffix),$(PARTITIONS) $(TOP)))
BASE_CONFIGS := $(PARTITIONS) $(TOP) $(addsuffix _$(ECO),$(PARTITIONS) $(TOP))
SIGNOFF_FLAGS ?=

signoff: $(addprefix signoff-,$(SIGNOFF_CONFIGS)) own-checks own-checks-eco own-checks-c marker-checks
signoff-r11: $(addprefix signoff-,$(R11_CONFIGS))
signoff-base: $(addprefix signoff-,$(BASE_CONFIGS))

signoff-%: release-source final eco release latest revision-c FORCE
	@echo "signoff: $*"
	signoff run signoff/$*.toml --out $(SIGNOFF_OUT)/$* $(SIGNOFF_FLAGS)

# A top reads its partitions' layouts flat. Revision C's top peaked at 7.1 GB, so the tops of the three revisions
# run side by side, and the tops of one revision's releases take turns.
SIGNOFF_TOPS := $(filter $(TOP)%,$(SIGNOFF_CONFIGS) $(R11_CONFIGS) $(BASE_CONFIGS))
top_lock = $(SIGNOFF_OUT)/top$(findstring _$(ECO),$(1))$(findstring _$(C_ECO),$(1)).lock

$(addprefix signoff-,$(SIGNOFF_TOPS)): signoff-%: release-source final eco release latest revision-c FORCE
	@mkdir -p $(SIGNOFF_OUT)
	@echo "signoff: $*, once no other top of its revision runs"
	flock $(call top_lock,$*) signoff run signoff/$*.toml --out $(SIGNOFF_OUT)/$* $(SIGNOFF_FLAGS)

$(foreach config,$(SIGNOFF_TOPS),\
    $(eval signoff-$(config): $(foreach partition,$(PARTITIONS),signoff-$(subst $(TOP),$(partition),$(config)))))

# Each revision's own checks run on their own, so that a failure in one leaves the others to run. They take
# turns, since the simulator's runs of one check share a folder across revisions. The marker check reads the tops'
# DRC reports and waits for their runs.
own-checks: release-source latest
	$(MAKE) -k scan-shift xprop slvt clock-report flat-timing sdc-slack spare-check REVISION=_r12

own-checks-eco: release-source latest | own-checks
	$(MAKE) -k scan-shift xprop flat-timing slvt clock-report sdc-slack spare-check REVISION=_$(ECO)_r12

own-checks-c: release-source revision-c | own-checks-eco
	@failed=0; \
	$(MAKE) -k scan-shift xprop flat-timing slvt clock-report sdc-slack spare-check REVISION=_$(C_ECO) || failed=1; \
	$(MAKE) -k cells-touched || failed=1; \
	$(MAKE) mask-diff || failed=1; \
	$(MAKE) mask-diff MASK_FROM=build/$(TOP)$(C_START)/6_final.def || failed=1; \
	exit $$failed

marker-checks: $(addprefix signoff-,$(SIGNOFF_CONFIGS))
	$(MAKE) -k macro-pin-markers marker-cells REVISION=_r12
	$(MAKE) -k macro-pin-markers marker-cells REVISION=_$(ECO)_r12
	$(MAKE) -k macro-pin-markers marker-cells REVISION=_$(C_ECO)

.PHONY: handoff signoff signoff-r11 signoff-base own-checks own-checks-eco own-checks-c marker-checks

# Markers on the register-file macros' supply pins
# The top's DRC reads the macros inside the lanes as empty cells, so the grid's via arrays on their M4 supply pins
# break M4.W.3 there. This check places every marker of that rule on such a pin; give REVISION=_833 for revision B.
REVISION ?=
MARKER_RULE ?= M4.W.3
MARKER_REPORT ?= $(SIGNOFF_OUT)/$(TOP)$(REVISION)/drc/violations.txt

macro-pin-markers:
	@mkdir -p build/checks
	python3 scripts/macro_pin_markers.py --violations $(MARKER_REPORT) --rule $(MARKER_RULE) \
	    --top-def build/$(TOP)$(REVISION)/6_final.def --lef-dir $(PLATFORM_DIR)/lef \
	    $(foreach partition,$(PARTITIONS),--partition $(partition)=build/$(partition)$(REVISION)/6_final.def) \
	    | tee build/checks/macro_pin_markers$(REVISION).txt

# Cells next to a stock rule's DRC markers
# Each marker of the rule in a level's sign-off DRC report is classed by the cells within 0.25 um of it, spare cells
# by kind first. The top's markers inside a partition are traced into the partition's layout. A draw may hold no
# marker of the rule, which the check reports; a marker with no cell near it fails.
MARKER_CELLS_RULE ?= V1.S.4
MARKER_CELLS_REPORT ?=
marker_cells_report = $(or $(MARKER_CELLS_REPORT),$(SIGNOFF_OUT)/$(1)$(REVISION)/drc/violations.txt)

marker-cells: $(addprefix marker-cells-,$(LEVEL))

marker-cells-%: FORCE
	@mkdir -p $(CHECK_DIR)
	python3 scripts/marker_cells.py --violations $(call marker_cells_report,$*) --rule $(MARKER_CELLS_RULE) \
	    --def build/$*$(REVISION)/6_final.def $(addprefix --lef ,$(SPARE_LEFS)) --allow-none \
	    $(foreach partition,$(BLACKBOXES_$*),--partition $(partition)=build/$(partition)$(REVISION)/6_final.def) \
	    | tee $(CHECK_DIR)/marker_cells_$*$(REVISION).txt

.PHONY: marker-cells

# Spare cells of a release 1.1 or 1.2 layout
# The check reads the final DEF of each level in SPARE_DIR and holds it to the plan of doc/plan.rst: the clusters,
# the mix of each, the distance (um) from any row point to a cluster's centre and a cluster's spread. SPARE_EDIT
# names a sed script that alters a copy of the DEF first, as the fault cases do. SPARE_USED names the list of spare
# pins that a metal-only change uses, and defaults to the level's reports/spares_used.rpt where that file exists.
# Without a list, every spare must still be free.
# make spare-check LEVEL=issue_lane SPARE_EDIT=tests/cases/spare_check_bad/drop_cluster.sed
# make spare-check LEVEL=issue_slice REVISION=_r12
SPARE_DIR ?= build
SPARE_EDIT ?=
SPARE_USED ?=
SPARE_MIX := tie=TIELOx1_ASAP7_75t_L:1 inv=INVx1_ASAP7_75t_R:2 buf=BUFx2_ASAP7_75t_R:1 nand2=NAND2x1_ASAP7_75t_R:2 \
    nor2=NOR2x1_ASAP7_75t_R:2 aoi21=AOI21x1_ASAP7_75t_R:1 aoi22=AOI22x1_ASAP7_75t_R:1 oai21=OAI21x1_ASAP7_75t_R:1 \
    oai22=OAI22x1_ASAP7_75t_R:1 ao22=AO22x1_ASAP7_75t_R:1 dff=DFFHQNx1_ASAP7_75t_L:1 tiehi=TIEHIx1_ASAP7_75t_L:1 \
    tielo=TIELOx1_ASAP7_75t_L:1
SPARE_CLUSTERS_issue_lane := 15
SPARE_CLUSTERS_exec_unit := 20
SPARE_CLUSTERS_issue_slice := 24
SPARE_DISTANCE_issue_lane := 19
SPARE_DISTANCE_exec_unit := 13
SPARE_DISTANCE_issue_slice := 24
SPARE_MAX_SPREAD := 3
SPARE_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
spare_def = $(SPARE_DIR)/$(1)$(REVISION)/6_final.def
spare_used = $(or $(SPARE_USED),$(wildcard $(SPARE_DIR)/$(1)$(REVISION)/reports/spares_used.rpt))

spare-check: $(addprefix spare-check-,$(LEVEL))

spare-check-%: FORCE
	@echo "spare-check: $*$(REVISION) on $(call spare_def,$*)"
	@mkdir -p $(CHECK_DIR)/spares
	@test -f $(call spare_def,$*) || { echo "spare_check: FAIL $*, no $(call spare_def,$*)"; exit 1; }
	@if [ -n "$(SPARE_EDIT)" ]; then \
	    sed -f $(SPARE_EDIT) $(call spare_def,$*) > $(CHECK_DIR)/spares/$*$(REVISION).def || exit 1; \
	    if cmp -s $(call spare_def,$*) $(CHECK_DIR)/spares/$*$(REVISION).def; then \
	        echo "spare_check: FAIL $*, $(SPARE_EDIT) alters nothing"; exit 1; \
	    fi; \
	    echo "spare-check: $(SPARE_EDIT) alters $$(diff $(call spare_def,$*) $(CHECK_DIR)/spares/$*$(REVISION).def | grep -c '^[<>]') lines"; \
	fi
	python3 scripts/spare_check.py --level $* \
	    --def $(if $(SPARE_EDIT),$(CHECK_DIR)/spares/$*$(REVISION).def,$(call spare_def,$*)) \
	    $(addprefix --lef ,$(SPARE_LEFS) $(foreach partition,$(BLACKBOXES_$*),$(SPARE_DIR)/$(partition)$(REVISION)/$(partition).lef)) \
	    --mix "$(SPARE_MIX)" --clusters $(SPARE_CLUSTERS_$*) --distance $(SPARE_DISTANCE_$*) \
	    --max-spread $(SPARE_MAX_SPREAD) $(addprefix --used ,$(call spare_used,$*)) \
	    | tee $(CHECK_DIR)/spares/$*$(REVISION).txt

.PHONY: spare-check

# Report excerpts
# Short excerpts of every sign-off run and of the top's own checks are copied into signoff/reports for reviewers.
excerpts:
	python3 scripts/report_excerpts.py --signoff $(SIGNOFF_OUT) --build build --out signoff/reports --top $(TOP) \
	    $(SIGNOFF_CONFIGS)

.PHONY: macro-pin-markers excerpts

# Revision B
# Each level's timing ECO at 833 MHz is a round on its revision A routed database, written to build/LEVEL_833
# with the constraints in eco/constraints. The top's round reads the partitions' revision B views, and its GDS
# takes their revision B layouts.
eco_views = $(if $(filter $(1),$(PARTITIONS)),\
    $(addprefix build/$(1)_$(ECO)/$(1),.lef $(foreach corner,$(VIEW_CORNERS),.$(corner).lib)))
eco_partition_views = $(foreach partition,$(BLACKBOXES_$(1)),$(call eco_views,$(partition)))

eco: $(foreach level,$(routed),build/$(level)_$(ECO)/6_final.gds $(call eco_views,$(level)))

build/%_$(ECO)/synth.sdc: eco/constraints/%.func.sdc
	@mkdir -p $(@D)
	cp $< $@

PARTITION_GDS_ECO := $(foreach partition,$(PARTITIONS),build/$(partition)_$(ECO)/6_final.gds)

build/$(TOP)_$(ECO)/6_final.gds: build/$(TOP)_$(ECO)/6_final.def flow/top_gds_merge.py $(PARTITION_GDS_ECO) \
    $(call eco_partition_views,$(TOP))
	@echo "gds: $(TOP) revision B with $(PARTITIONS)"
	@rm -f $@
	$(KLAYOUT_PYTHON) flow/top_gds_merge.py --def $< --platform $(PLATFORM_DIR) \
	    $(foreach partition,$(PARTITIONS),--partition $(partition)=build/$(partition)_$(ECO)/$(partition).lef,build/$(partition)_$(ECO)/6_final.gds) \
	    --out $@ 2>&1 | tee build/$(TOP)_$(ECO)/6_gds.log
	@test -f $@ || { echo "gds: $(TOP) revision B wrote no $@"; exit 1; }

.PHONY: eco

# Revision C
# Each level's timing ECO at 870 MHz is a series of rounds, each in build/LEVEL_870_N. Round 0 is revision B's
# release 1.2 layout of the level with sign-off's extraction, and round N runs flow/eco_round.tcl with the settings
# of eco/rounds_870/LEVEL.N.tcl on round N-1. Every round reads the parasitics that flow/extract.tcl gives in
# openroad, which are sign-off's, and the top's rounds read the partitions' revision C views. A partition's last
# round is copied to build/LEVEL_870, and the top's last round takes the identification change there.
C_START := _$(ECO)_r12
C_BLOCK_ID := 0x5351C103
C_DESIGN := designs/$(TOP)_$(C_ECO).json
C_MACROS := fakeregfile_128x64 fakeregfile_32x46
round_numbers = $(sort $(patsubst eco/rounds_$(C_ECO)/$(1).%.tcl,%,$(wildcard eco/rounds_$(C_ECO)/$(1).*.tcl)))
round_dir = build/$(1)_$(C_ECO)_$(2)
last_round = $(call round_dir,$(1),$(lastword 0 $(call round_numbers,$(1))))
c_views = $(if $(filter $(1),$(PARTITIONS)),\
    $(addprefix build/$(1)_$(C_ECO)/$(1),.lef $(foreach corner,$(VIEW_CORNERS),.$(corner).lib)))
c_partition_views = $(foreach partition,$(BLACKBOXES_$(1)),$(call c_views,$(partition)))
c_partition_abstracts = $(foreach partition,$(BLACKBOXES_$(1)),build/$(partition)$(2)/$(partition).lef)
C_FINAL_FILES := $(addprefix 6_final.,odb def v spef)

revision-c: $(foreach level,$(routed),$(addprefix build/$(level)_$(C_ECO)/,$(C_FINAL_FILES) 6_final.gds) \
    $(call c_views,$(level)) $(call last_round,$(level))/reports/round.figures.rpt) build/$(TOP)_$(C_ECO)/synth.v \
    build/$(TOP)_$(C_ECO)/reports/round.figures.rpt

rounds: $(foreach level,$(routed),$(foreach round,$(call round_numbers,$(level)),\
    $(call round_dir,$(level),$(round))/reports/round.figures.rpt))

# Cells touched by revision C's rounds
# A level's revision C layout may touch at most 5% of the cells of revision B's release 1.2 layout, and the share
# against revision A's release 1.0 layout is given too. TOUCHED_EDIT names a sed script that alters a copy of the
# DEF first, as the fault case does.
# make cells-touched LEVEL=issue_lane TOUCHED_EDIT=tests/cases/cells_touched_bad/all_rvt_to_lvt.sed
TOUCHED_EDIT ?=
touched_def = $(if $(TOUCHED_EDIT),$(CHECK_DIR)/cells_touched/$(1).def,build/$(1)_$(C_ECO)/6_final.def)

cells-touched: $(addprefix cells-touched-,$(LEVEL))

cells-touched-%: FORCE
	@mkdir -p $(CHECK_DIR)/cells_touched
	@if [ -n "$(TOUCHED_EDIT)" ]; then \
	    sed -f $(TOUCHED_EDIT) build/$*_$(C_ECO)/6_final.def > $(call touched_def,$*) || exit 1; \
	    if cmp -s build/$*_$(C_ECO)/6_final.def $(call touched_def,$*); then \
	        echo "cells_touched: FAIL $*, $(TOUCHED_EDIT) alters nothing"; exit 1; \
	    fi; \
	fi
	python3 scripts/cells_touched.py --def $(call touched_def,$*) \
	    --start b12=build/$*$(C_START)/6_final.def --start a10=build/$*/6_final.def \
	    $(addprefix --block ,$(C_MACROS) $(BLACKBOXES_$*)) --limit 0.05 --out $(CHECK_DIR)/cells_touched/$*.txt

.PHONY: cells-touched

# Mask layers that differ between two layouts
# The check compares each layer's routed shapes and the placed components of two DEFs of one design, and fails when
# a layer outside MASK_ALLOW differs (base stands for the cells). The default compares revision C's top before and
# after its identification change, and allows the masks of a metal-only change. MASK_EDIT names a sed script that
# alters a copy of MASK_TO first, as the fault cases do. A top's DEF holds none of its partitions' layouts.
# make mask-diff MASK_FROM=build/issue_slice_833_r12/6_final.def MASK_TO=build/issue_slice_870/6_final.def
MASK_FROM ?= $(call last_round,$(TOP))/6_final.def
MASK_TO ?= build/$(TOP)_$(C_ECO)/6_final.def
MASK_EDIT ?=
MASK_ALLOW ?= M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
MASK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(SPARE_LEFS) \
    $(foreach partition,$(PARTITIONS),build/$(partition)_$(C_ECO)/$(partition).lef)
mask_to = $(if $(MASK_EDIT),$(CHECK_DIR)/mask_diff/edited.def,$(MASK_TO))

mask-diff: FORCE
	@echo "mask-diff: $(MASK_FROM) to $(MASK_TO)"
	@mkdir -p $(CHECK_DIR)/mask_diff
	@for def in $(MASK_FROM) $(MASK_TO); do \
	    test -f $$def || { echo "mask_diff: FAIL, no $$def"; exit 1; }; \
	done
	@if [ -n "$(MASK_EDIT)" ]; then \
	    sed -f $(MASK_EDIT) $(MASK_TO) > $(mask_to) || exit 1; \
	    if cmp -s $(MASK_TO) $(mask_to); then \
	        echo "mask_diff: FAIL, $(MASK_EDIT) alters nothing"; exit 1; \
	    fi; \
	    echo "mask-diff: $(MASK_EDIT) alters $$(diff $(MASK_TO) $(mask_to) | grep -c '^[<>]') lines"; \
	fi
	python3 scripts/mask_diff.py --from $(MASK_FROM) --to $(mask_to) $(addprefix --lef ,$(MASK_LEFS)) \
	    --allow "$(MASK_ALLOW)" --list-nets | tee $(CHECK_DIR)/mask_diff/report.txt

.PHONY: mask-diff

# Sign-off's extraction of a layout, in openroad
c_extract = LEVEL=$(1) BUILD_DIR=$(2) PARTITION_SUFFIX=$(3) openroad -no_splash -exit flow/extract.tcl 2>&1 \
    | tee $(2)/6_extract.log

# Round 0, revision B's release 1.2 layout
define c_start
$(call round_dir,$(1),0)/6_final.odb: build/$(1)$(C_START)/6_final.odb build/$(1)$(C_START)/6_final.def flow/extract.tcl \
    $(call c_partition_abstracts,$(1),$(C_START))
	@echo "round: $(1) 0, revision B's release 1.2 layout with sign-off's extraction"
	@mkdir -p $$(@D)
	cp build/$(1)$(C_START)/6_final.def $$(@D)/6_final.def
	$$(call c_extract,$(1),$$(@D),$(C_START))
	cp build/$(1)$(C_START)/6_final.odb $$@
endef

# Constraints of a round and of the final folder
define c_sdc
build/$(1)/synth.sdc: eco/constraints_$(C_ECO)/$(2).func.sdc
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# The moves of revision B's identification change, which revision C's change starts from
build/$(TOP)$(C_START)/reports/metal.moves.rpt: build/$(TOP)$(C_START)/6_final.odb
	@test -f $@ || { echo "metal: build/$(TOP)$(C_START) wrote no $@"; exit 1; }

# Copy a partition's last round
define c_partition
$(addprefix build/$(1)_$(C_ECO)/,$(C_FINAL_FILES)): build/$(1)_$(C_ECO)/%: $(call last_round,$(1))/% \
    $(call last_round,$(1))/reports/round.figures.rpt
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach level,$(LEVELS),\
    $(eval $(call c_start,$(level)))\
    $(eval $(call c_sdc,$(level)_$(C_ECO),$(level)))\
    $(foreach round,$(call round_numbers,$(level)),$(eval $(call c_sdc,$(level)_$(C_ECO)_$(round),$(level)))))
$(foreach partition,$(PARTITIONS),$(eval $(call c_partition,$(partition))))

.PHONY: revision-c rounds

# Final GDS
# KLayout streams the final DEF with the platform's layer map and merges in the cells' own layout. The macros have
# none and stay as their abstracts.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)

build/%/6_final.gds: build/%/6_final.def flow/gds_merge.py
	@echo "gds: $*"
	@rm -f $@
	$(KLAYOUT_PYTHON) flow/gds_merge.py --def $< --platform $(PLATFORM_DIR) \
	    --lef-dir $(PLATFORM_DIR)/lef --out $@ 2>&1 | tee build/$*/6_gds.log
	@test -f $@ || { echo "gds: $* wrote no $@"; exit 1; }

# Final GDS of the top
# The partitions' routed layouts take the place of their abstracts, and the kit's cells that of theirs.
PARTITION_GDS := $(foreach partition,$(PARTITIONS),build/$(partition)/6_final.gds)

build/$(TOP)/6_final.gds: build/$(TOP)/6_final.def flow/top_gds_merge.py $(PARTITION_GDS) $(call partition_views,$(TOP))
	@echo "gds: $(TOP) with $(PARTITIONS)"
	@rm -f $@
	$(KLAYOUT_PYTHON) flow/top_gds_merge.py --def $< --platform $(PLATFORM_DIR) \
	    $(foreach partition,$(PARTITIONS),--partition $(partition)=build/$(partition)/$(partition).lef,build/$(partition)/6_final.gds) \
	    --out $@ 2>&1 | tee build/$(TOP)/6_gds.log
	@test -f $@ || { echo "gds: $(TOP) wrote no $@"; exit 1; }

# Layout pictures
# openroad draws each release 1.2 final DEF, and a copy 800 pixels wide goes into the documents, with a yellow ring round each
# spare cluster. The top is drawn without its power grid, so that the partitions and the top's cells show, and each
# partition with it, so that the straps over its macros show.
picture: doc/layout.png $(foreach partition,$(PARTITIONS),doc/layout_$(partition).png)

# Shrink a picture, with rings round its spare clusters where the picture script listed them
define draw_picture
if [ -s $(1).spares.mvg ]; then \
    convert $(1).png -draw "$$(cat $(1).spares.mvg)" -resize 800x $(2); \
else \
    convert $(1).png -resize 800x $(2); \
fi
endef

doc/layout.png: build/$(TOP)_r12/6_final.def flow/picture.tcl
	@echo "picture: $(TOP) release 1.2"
	QT_QPA_PLATFORM=offscreen LEVEL=$(TOP) BUILD_DIR=build/$(TOP)_r12 STAGE=6_final \
	    openroad -no_splash -exit flow/picture.tcl 2>&1 | tee build/$(TOP)_r12/6_picture.log
	@test -f build/$(TOP)_r12/reports/6_final.png || { echo "picture: $(TOP) drew no picture"; exit 1; }
	$(call draw_picture,build/$(TOP)_r12/reports/6_final,$@)

doc/layout_%.png: build/%_r12/6_final.def flow/picture.tcl
	@echo "picture: $* release 1.2"
	QT_QPA_PLATFORM=offscreen LEVEL=$* BUILD_DIR=build/$*_r12 STAGE=6_final SHOW_POWER=1 \
	    openroad -no_splash -exit flow/picture.tcl 2>&1 | tee build/$*_r12/6_picture.log
	@test -f build/$*_r12/reports/6_final.png || { echo "picture: $* drew no picture"; exit 1; }
	$(call draw_picture,build/$*_r12/reports/6_final,$@)

# Layout revision of every design description
# Each description's RTL and bench defines must name the layout revision that its core clock period belongs to,
# since the bench compares BLOCK_ID with the bench's own pair and would pass a description wrong in both.
REVISION_DESIGNS ?= $(wildcard designs/*.json)

revision-table:
	python3 scripts/revision_table.py $(REVISION_DESIGNS)

.PHONY: revision-table

# Pictures of the worst paths at revision C's period
# make gap draws no picture, so this takes the worst path of a class from its places file and draws the layout
# round it with the path in red: the execution partition's ALU plus bypass, the lane's wakeup input and the top's
# wakeup wire between lanes, on revision B's release 1.2 layouts.
GAP_PICTURES := exec_unit:ALU_plus_bypass issue_lane:wakeup_select_loop issue_slice:wakeup_select_loop

gap-pictures:
	@mkdir -p runs/pictures
	@for picture in $(GAP_PICTURES); do \
	    level=$${picture%%:*}; class=$${picture##*:}; \
	    places=$(GAP_DIR)/$$level.places/$$class.path; \
	    test -s $$places || { echo "gap-pictures: FAIL, no $$places: run make gap first"; exit 1; }; \
	    out=$(GAP_DIR)/$${level}_$$class; \
	    QT_QPA_PLATFORM=offscreen LEVEL=$$level BUILD_DIR=build/$$level$(GAP_REVISION) STAGE=6_final \
	        PICTURE_PATH=$$places PICTURE_OUT=$$out openroad -no_splash -exit flow/picture.tcl > $$out.log 2>&1; \
	    test -f $$out.png || { echo "gap-pictures: FAIL, $$level drew no picture"; tail -5 $$out.log; exit 1; }; \
	    convert $$out.png -draw "$$(cat $$out.path.mvg)" -resize 480x -colors 64 runs/pictures/gap_$${level}_$$class.png; \
	    echo "gap-pictures: runs/pictures/gap_$${level}_$$class.png"; \
	done

.PHONY: picture gap-pictures

# Sources of earlier releases
# rtl/, tb/, models/ and designs/ hold release 1.2. Each release's changes to them stand as patches in
# eco/release-N, and an earlier release's sources are made by taking the later patches off a copy of the
# committed ones, in reverse order: build/release-1.1 without eco/release-1.2, build/release-1.0 without
# eco/release-1.2 and eco/release-1.1. The copy's design descriptions name the copied files, so that synthesis,
# sign-off and the checks of that release read them.
RELEASE := release-1.1
RELEASE_SOURCE := build/$(RELEASE)
SOURCE_DIRS := rtl tb models designs
release_patches = $(wildcard $(addprefix eco/$(1)/,rtl.patch bench.patch))
REVERSE_PATCHES_release-1.1 := $(call release_patches,release-1.2)
REVERSE_PATCHES_release-1.0 := $(REVERSE_PATCHES_release-1.1) $(call release_patches,release-1.1)
SOURCE_FILES := $(sort $(shell find $(SOURCE_DIRS) -type f))

release-source: $(RELEASE_SOURCE)/designs/$(TOP).json $(BASE_DESIGN)

define release_source
build/$(1)/source.inputs: $(SOURCE_FILES) $(REVERSE_PATCHES_$(1)) FORCE
	$$(call write_stamp,reverse=$(REVERSE_PATCHES_$(1)))

build/$(1)/designs/$(TOP).json: build/$(1)/source.inputs
	@echo "source: $(1), the committed sources without $(REVERSE_PATCHES_$(1))"
	@rm -rf $(addprefix build/$(1)/,$(SOURCE_DIRS))
	cp -r $(SOURCE_DIRS) build/$(1)/
	$(foreach patch,$(REVERSE_PATCHES_$(1)),patch -R -E -f -s -d build/$(1) -p1 --no-backup-if-mismatch < $(patch);)
	sed -i -E 's#"(rtl|tb|models)/#"build/$(1)/\1/#g' build/$(1)/designs/*.json
endef

$(foreach release,release-1.1 release-1.0,$(eval $(call release_source,$(release))))

.PHONY: release-source

# Release 1.1 layouts
# Each level's release 1.1 database is its release 1.0 database of the same revision through flow/release_eco.tcl:
# build/LEVEL_r11 from build/LEVEL and build/LEVEL_833_r11 from build/LEVEL_833. The top's stage applies the
# functional patch, which scripts/eco_patch.py writes from the equivalence check of the top's resynthesized netlist
# against release 1.0's, and every level's stage adds spare cells. The top's stage reads its partitions' release
# 1.1 views of the same revision, and its GDS takes their release 1.1 layouts.
RELEASE_PATCH := build/$(TOP)_r11/patch.tcl
release_views = $(if $(filter $(1),$(PARTITIONS)),\
    $(addprefix build/$(1)$(2)/$(1),.lef $(foreach corner,$(VIEW_CORNERS),.$(corner).lib)))
release_partition_views = $(foreach partition,$(BLACKBOXES_$(1)),$(call release_views,$(partition),$(2)))

release: $(foreach level,$(routed),$(foreach suffix,$(RELEASE_SUFFIXES),\
    build/$(level)$(suffix)/6_final.gds $(call release_views,$(level),$(suffix))))

# Functional patch of the top
$(RELEASE_PATCH): build/$(TOP)_r11/differences/report.json build/$(TOP)/synth.v build/$(TOP)_r11/synth.v \
    scripts/eco_patch.py scripts/netlist.py $$(CELL_MODELS) $(foreach partition,$(PARTITIONS),build/$(partition)/synth.v)
	@echo "patch: $(TOP) release 1.1"
	python3 scripts/eco_patch.py --old build/$(TOP)/synth.v --new build/$(TOP)_r11/synth.v --top $(TOP) \
	    --directions $(CELL_MODELS) $(MACRO_MODELS) $(foreach partition,$(PARTITIONS),build/$(partition)/synth.v) \
	    $(addprefix --block ,$(PARTITIONS)) --keep-names 'u_release_id[.]' --differences $< --out $@.new \
	    | tee $(@D)/patch.log
	mv $@.new $@

# Constraints of a release 1.1 or 1.2 build, those of its revision's functional mode
build/%_r11/synth.sdc: $$(call committed_sdc,$$(firstword $$(subst _$(ECO), ,$$*)),_r11$$(findstring _$(ECO),$$*),func)
	@mkdir -p $(@D)
	cp $< $@

define latest_sdc
build/$(TOP)$(1)/synth.sdc: $(call committed_sdc,$(TOP),$(1),func)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach suffix,$(LATEST_SUFFIXES),$(eval $(call latest_sdc,$(suffix))))

# Frozen exceptions of the top
# The cells that the functional patch removes and the spare cells are the only changes that the frozen comparison
# of the top may find. make frozen-except writes the list from the stage's report into signoff/, which each
# configuration includes. No other target writes it, so a layout that removes other cells fails the comparison.
frozen_title = Cells that release 1.1's ECO removes from the top in revision $(if $(findstring _$(ECO),$(1)),B,A)

frozen-except:
	$(foreach suffix,$(RELEASE_SUFFIXES),python3 scripts/frozen_except.py \
	    --removed build/$(TOP)$(suffix)/reports/release.removed.rpt --pattern 'spare_*' \
	    --title "$(call frozen_title,$(suffix))" --out signoff/$(TOP)$(suffix).frozen.toml;)

.PHONY: frozen-except

# Release 1.1 GDS of the top
define release_top_gds
build/$(TOP)$(1)/6_final.gds: build/$(TOP)$(1)/6_final.def flow/top_gds_merge.py \
    $(foreach partition,$(PARTITIONS),build/$(partition)$(1)/6_final.gds) $(call release_partition_views,$(TOP),$(1))
	@echo "gds: $(TOP)$(1) with $(PARTITIONS)"
	@rm -f $$@
	$(KLAYOUT_PYTHON) flow/top_gds_merge.py --def $$< --platform $(PLATFORM_DIR) \
	    $(foreach partition,$(PARTITIONS),--partition $(partition)=build/$(partition)$(1)/$(partition).lef,build/$(partition)$(1)/6_final.gds) \
	    --out $$@ 2>&1 | tee build/$(TOP)$(1)/6_gds.log
	@test -f $$@ || { echo "gds: $(TOP)$(1) wrote no $$@"; exit 1; }
endef

$(foreach suffix,$(RELEASE_SUFFIXES),$(eval $(call release_top_gds,$(suffix))))

.PHONY: release

# Release 1.2 layouts
# Release 1.2 changes only the top's wires. flow/metal_eco.tcl takes release 1.1's routed database of each
# revision, moves the loads of every release bit of BLOCK_ID whose value changes to a spare tie cell of the new
# value and routes those nets alone, writing build/TOP_r12 and build/TOP_833_r12. BLOCK_ID_r12 and BLOCK_ID_833_r12
# give the register's value in each revision, which the design descriptions' RTL must give too. The partitions'
# release 1.2 files are copies of their release 1.1 files.
BLOCK_ID_r12 := 0x5351A102
BLOCK_ID_$(ECO)_r12 := 0x5351B102
LATEST_DESIGN_r12 := designs/$(TOP).json
LATEST_DESIGN_$(ECO)_r12 := designs/$(TOP)_$(ECO).json
LATEST_FILES := $(addprefix 6_final.,odb def gds v spef)

latest: $(foreach level,$(routed),$(foreach suffix,$(LATEST_SUFFIXES),\
    $(addprefix build/$(level)$(suffix)/,$(LATEST_FILES)) $(call release_views,$(level),$(suffix))))\
    $(foreach suffix,$(LATEST_SUFFIXES),build/$(TOP)$(suffix)/synth.v)

# Copy a partition's release 1.1 file of the same revision
# The rule names its files, since as a pattern rule it lost to the final stage's rule for the DEF, whose database
# make saw first, and a parallel make then looked for a DEF that no stage writes.
define latest_partition
$(addprefix build/$(1)$(2)_r12/,$(LATEST_FILES) $(1).lef $(addprefix $(1).,$(addsuffix .lib,$(VIEW_CORNERS))) \
    $(foreach mode,$(MODES),$(addprefix $(1).$(mode).,$(addsuffix .sdc,$(VIEW_CORNERS))))): \
    build/$(1)$(2)_r12/%: build/$(1)$(2)_r11/%
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach partition,$(PARTITIONS),\
    $(eval $(call latest_partition,$(partition),))\
    $(eval $(call latest_partition,$(partition),_$(ECO))))

# Release 1.2 GDS of the top
$(foreach suffix,$(LATEST_SUFFIXES),$(eval $(call release_top_gds,$(suffix))))

# Revision C's GDS of the top
$(eval $(call release_top_gds,_$(C_ECO)))

# Digests of every release's final DEF and of the views that release 1.2 shares with release 1.1
# Release 1.0's and 1.1's DEFs must keep the digests of their release runs, which runs/ records.
# Each level's list starts with its release 1.0 revision A build, whose folder has no suffix.
# RELEASE_DIGESTS holds the digests of every release's DEFs, revision C's included, and every DEF must match its
# line.
RELEASE_DIGESTS ?= runs/release-1.3.digests
RELEASE_BUILDS := $(foreach level,$(LEVELS),$(level) $(foreach suffix,_$(ECO) $(RELEASE_SUFFIXES) $(LATEST_SUFFIXES) \
    _$(C_ECO),$(level)$(suffix)))

release-digests: $(foreach suffix,$(RELEASE_SUFFIXES) $(LATEST_SUFFIXES) _$(C_ECO),build/$(TOP)$(suffix)/$(TOP).lef)
	@mkdir -p $(CHECK_DIR)
	@for build in $(RELEASE_BUILDS); do \
	    test -f build/$$build/6_final.def || { echo "release-digests: FAIL, no build/$$build/6_final.def"; exit 1; }; \
	done
	cd build && sha256sum $(addsuffix /6_final.def,$(RELEASE_BUILDS)) | tee $(CURDIR)/$(CHECK_DIR)/release_digests.txt
	@test -s $(RELEASE_DIGESTS) || { echo "release-digests: FAIL, no recorded digests $(RELEASE_DIGESTS)"; exit 1; }
	@grep -v '^#' $(RELEASE_DIGESTS) > $(CHECK_DIR)/release_digests.expected
	@recorded=$$(wc -l < $(CHECK_DIR)/release_digests.expected); \
	if [ $$recorded -ne $(words $(RELEASE_BUILDS)) ]; then \
	    echo "release-digests: FAIL, $(RELEASE_DIGESTS) records $$recorded DEFs, not $(words $(RELEASE_BUILDS))"; exit 1; \
	fi; \
	if (cd build && sha256sum --strict -c $(CURDIR)/$(CHECK_DIR)/release_digests.expected) \
	    > $(CHECK_DIR)/release_digests.check 2>&1; then \
	    echo "release-digests: all $$recorded DEFs have the digests of $(RELEASE_DIGESTS)"; \
	else \
	    grep -v ': OK$$' $(CHECK_DIR)/release_digests.check; \
	    echo "release-digests: FAIL, DEFs differ from $(RELEASE_DIGESTS)"; exit 1; \
	fi
	@failed=0; \
	for level in $(PARTITIONS); do for revision in "" _$(ECO); do \
	    for file in $(LATEST_FILES) $$level.lef $(addprefix $$level.,$(addsuffix .lib,$(VIEW_CORNERS))); do \
	        if cmp -s build/$$level$${revision}_r11/$$file build/$$level$${revision}_r12/$$file; then \
	            echo "release-digests: $$level$${revision}_r12/$$file equals release 1.1's"; \
	        else \
	            echo "release-digests: FAIL, $$level$${revision}_r12/$$file differs from release 1.1's"; failed=1; \
	        fi; \
	    done; \
	done; done; \
	for revision in "" _$(ECO); do \
	    if cmp -s build/$(TOP)$${revision}_r11/$(TOP).lef build/$(TOP)$${revision}_r12/$(TOP).lef; then \
	        echo "release-digests: $(TOP)$${revision}_r12 abstract equals release 1.1's"; \
	    else \
	        echo "release-digests: $(TOP)$${revision}_r12 abstract differs from release 1.1's:"; \
	        diff build/$(TOP)$${revision}_r11/$(TOP).lef build/$(TOP)$${revision}_r12/$(TOP).lef | head -20; \
	    fi; \
	done; \
	exit $$failed

.PHONY: latest release-digests

include tools/tools.mk
