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
THREADS ?= 4

# Clocks and black boxes of each level
CLOCKS_issue_lane := core_clk
CLOCKS_exec_unit := core_clk
CLOCKS_issue_slice := core_clk axi_clk
BLACKBOXES_issue_slice := issue_lane exec_unit

# Layout stages, each run by flow/STAGE.tcl
# A stage also reads the level's settings in flow/LEVEL.tcl and the shared files in flow/, which are all but the
# scripts that run on their own.
LAYOUT_STAGES := floorplan pdn place
SEPARATE_SCRIPTS := views report_loops picture check_floorplan
STAGE_SCRIPTS := $(addprefix flow/,$(addsuffix .tcl,$(LAYOUT_STAGES) $(SEPARATE_SCRIPTS)))
FLOW_SHARED := $(filter-out $(STAGE_SCRIPTS) $(foreach level,$(LEVELS),flow/$(level).%) %.rst %.md,\
    $(sort $(shell find flow -type f 2>/dev/null)))
level_flow = $(wildcard flow/$(1).tcl) $(FLOW_SHARED)

# Partition views
# A partition's place stage is followed by its abstract and a timing view at each corner, which the top reads.
PARTITIONS := $(BLACKBOXES_issue_slice)
VIEW_CORNERS := slow typ fast
level_views = $(if $(filter $(1),$(PARTITIONS)),\
    $(addprefix build/$(1)/$(1),.lef $(foreach corner,$(VIEW_CORNERS),.$(corner).lib)))
partition_views = $(foreach partition,$(BLACKBOXES_$(1)),$(call level_views,$(partition)))

# Pins that face another level's
# The exec places each lane's pins across the channel from the lane's own, by the lane's abstract and the top's
# settings, so its floorplan waits for them.
TOP := issue_slice
FACING_exec_unit := issue_lane
facing_inputs = $(foreach partition,$(FACING_$(1)),build/$(partition)/$(partition).lef flow/$(TOP).tcl)

# Reports after placement
# The top reports the loops between partitions.
level_reports = $(if $(BLACKBOXES_$(1)),build/$(1)/reports/loops.rpt)

empty :=
space := $(empty) $(empty)
comma := ,

# Source files
# Each level reads the file list of designs/LEVEL.json, or every file in rtl/ until
# that list exists. Macro models are left out, since synthesis takes the macros'
# Liberty cells.
json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
$(foreach level,$(LEVELS),$(eval RTL_FILES_$(level) := $(filter-out models/%,\
    $(if $(wildcard designs/$(level).json),$(call json_files,designs/$(level).json),$(sort $(wildcard rtl/*.v rtl/*.sv))))))
rtl_files = $(RTL_FILES_$(1))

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
all: place
synth: $(foreach level,$(LEVEL),build/$(level)/synth.v)
floorplan: $(foreach level,$(LEVEL),build/$(level)/1_floorplan.odb)
pdn: $(foreach level,$(LEVEL),build/$(level)/2_pdn.odb)
place: $(foreach level,$(LEVEL),build/$(level)/3_place.odb $(call level_views,$(level)) $(call level_reports,$(level)))
views: $(foreach level,$(LEVEL),$(call level_views,$(level)))
equiv: $(addprefix equiv-,$(LEVEL))

clean:
	rm -rf $(addprefix build/,$(LEVEL))

FORCE:

.PHONY: all synth floorplan pdn place views equiv clean FORCE

include tools/tools.mk
