# Own checks

CHECK_DIR := build/checks
CELL_MODELS := $(CHECK_DIR)/cells/asap7_cells.v
MACRO_MODELS := $(sort $(wildcard models/*.v))
SLVT_LIMIT_PCT := 35
CHECK_CORNERS := slow fast

# Stage of each level's layout
# A level's checks read its final layout once it exists, else its placed one. CHECK_STAGE names a stage for all.
CHECK_STAGE ?=
check_stage = $(or $(CHECK_STAGE),$(if $(wildcard build/$(1)/6_final.odb),6_final,3_place))
check_netlist = build/$(1)$(REVISION)/$(call check_stage,$(1)$(REVISION)).v
check_db = build/$(1)$(REVISION)/$(call check_stage,$(1)$(REVISION)).odb

# Fault cases, each meant to make its check fail
# make scan-shift LEVEL=issue_lane SCAN_EDITS=tests/cases/scan_shift_bad/issue_lane.edits
# make xprop-rtl XPROP_CASE=tests/cases/xprop_bad/core_reset_off.f
# make slvt LEVEL=issue_lane SLVT_EDITS=tests/cases/slvt_bad/issue_lane.edits
# make scan-shift xprop-netlist slvt REVISION=_833 checks revision B's netlists, REVISION=_r11 and _833_r11 release 1.1's
# make clock-report LEVEL=issue_lane CLOCK_EDIT=tests/cases/clock_report_bad/lane_edit.tcl
# make clock-report LEVEL=issue_slice CLOCK_SDC=tests/cases/clock_report_bad/crossing_false.sdc
# make flat-timing FLAT_CASE=tests/cases/flat_timing_bad/missing_spef.tcl
# make bench-run BENCH_ARGS="+test=reuse +seed=1 +violate=tag_reuse"
# make bench-run BENCH_ARGS="+test=policy +seed=1" BENCH_EDIT=tests/cases/bench_bad/lane_prio_swap.sed
# make bench-run BENCH_ARGS="+test=block_id +seed=1" BENCH_DEFINES="EXPECTED_REVISION=13"
# make sdc-slack LEVEL=issue_lane SDC_EDIT=tests/cases/sdc_slack_bad/lane_port_delay.sed
SCAN_EDITS ?=
XPROP_CASE ?=
SLVT_EDITS ?=
CLOCK_EDIT ?=
CLOCK_SDC ?=
FLAT_CASE ?=
SDC_EDIT ?=

# Cell models for simulation
# Write them under a name of this process and rename, since bench runs side by side may build them together.
$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py --output $@.$$$$ && mv -f $@.$$$$ $@

# Scan shift through every chain
scan-shift: $(addprefix scan-shift-,$(LEVEL))

scan-shift-%: $(CELL_MODELS) FORCE
	@echo "scan-shift: $* on $(call check_netlist,$*)"
	@rm -rf $(CHECK_DIR)/scan_shift/$*$(REVISION)
	python3 scripts/scan_shift.py --level $* --netlist $(call check_netlist,$*) \
	    $(foreach partition,$(BLACKBOXES_$*),--partition $(partition)=$(call check_netlist,$(partition))) \
	    --cells $(CELL_MODELS) $(addprefix --macro ,$(MACRO_MODELS)) $(if $(SCAN_EDITS),--edits $(SCAN_EDITS)) \
	    --out $(CHECK_DIR)/scan_shift/$*$(REVISION)
	cd $(CHECK_DIR)/scan_shift/$*$(REVISION) && $(SIM) sim -nospecify --threads $(THREADS) --top scan_shift_tb -f files.f 2>&1 \
	    | tee sim.log
	@grep -q '^scan_shift: PASS' $(CHECK_DIR)/scan_shift/$*$(REVISION)/sim.log || { echo "scan_shift: FAIL $*$(REVISION), no pass line"; exit 1; }

# Reset with unknown inputs, on the RTL and on the netlists
XPROP_BENCH := tests/reset_xprop/reset_xprop_tb.sv
CHECK_DESIGN = $(or $(LATEST_DESIGN$(REVISION)),$(if $(findstring _r11,$(REVISION)),$(RELEASE_DESIGN),$(BASE_DESIGN)))
XPROP_RTL = $(call json_files,$(CHECK_DESIGN)) $(MACRO_MODELS)
XPROP_NETLISTS = $(MACRO_MODELS) $(foreach level,$(LEVELS),$(call check_netlist,$(level)))

xprop: xprop-rtl xprop-netlist

xprop-rtl: $(CELL_MODELS) FORCE
	@echo "xprop: RTL from $(CHECK_DESIGN)"
	@mkdir -p $(CHECK_DIR)/xprop$(REVISION)
	$(SIM) sim --threads $(THREADS) --top reset_xprop_tb $(addprefix -D,$(call design_defines,$(CHECK_DESIGN))) \
	    $(CELL_MODELS) $(XPROP_RTL) $(XPROP_BENCH) \
	    $(if $(XPROP_CASE),-f $(XPROP_CASE)) 2>&1 | tee $(CHECK_DIR)/xprop$(REVISION)/rtl.log
	@grep -q '^reset_xprop: PASS' $(CHECK_DIR)/xprop$(REVISION)/rtl.log || { echo "reset_xprop: FAIL RTL, no pass line"; exit 1; }

xprop-netlist: $(CELL_MODELS) FORCE
	@echo "xprop: netlists $(filter build/%,$(XPROP_NETLISTS))"
	@mkdir -p $(CHECK_DIR)/xprop$(REVISION)
	$(SIM) sim -nospecify --threads $(THREADS) --top reset_xprop_tb $(CELL_MODELS) $(XPROP_NETLISTS) $(XPROP_BENCH) \
	    $(if $(XPROP_CASE),-f $(XPROP_CASE)) 2>&1 | tee $(CHECK_DIR)/xprop$(REVISION)/netlist.log
	@grep -q '^reset_xprop: PASS' $(CHECK_DIR)/xprop$(REVISION)/netlist.log || { echo "reset_xprop: FAIL netlists, no pass line"; exit 1; }

# One bench run on the RTL with chosen plusargs
# BENCH_DESIGN names another design description, such as the release copy's in build/release-1.1. BENCH_EDIT
# names a sed script that alters a copy of the RTL first, for the bench's fault cases. BENCH_DEFINES holds
# NAME=VALUE words that replace the description's defines of the same name, and a bare NAME drops that define.
# Each run keeps its log and RTL copy in a folder of its own, named from its arguments unless BENCH_NAME is
# given, so that runs side by side share no file. Two runs with the same arguments need different names.
BENCH_ARGS ?= +test=workload +seed=1
BENCH_DESIGN ?= designs/issue_slice.json
BENCH_EDIT ?=
BENCH_DEFINES ?=
BENCH_NAME ?= $(subst /,_,$(subst $(space),.,$(strip $(basename $(notdir $(BENCH_DESIGN))) \
    $(subst $(space),$(comma),$(strip $(patsubst +%,%,$(BENCH_ARGS)))) \
    $(basename $(notdir $(BENCH_EDIT))) $(BENCH_DEFINES))))
BENCH_DIR = $(CHECK_DIR)/bench/$(BENCH_NAME)
BENCH_EDIT_DIR = $(BENCH_DIR)/rtl
bench_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(1))
# Defines of a design description, the design's and then the bench's, as NAME=VALUE words
json_defines = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(f"{k}={v}" for t in (d, d.get("bench") or {}) for k, v in (t.get("defines") or {}).items()))' $(1))
# Take each overridden define out of the description's list, so that the simulator gets a single value of it
bench_defines = $(filter-out $(foreach define,$(BENCH_DEFINES),$(firstword $(subst =, ,$(define)))=%),\
    $(call json_defines,$(1))) $(foreach define,$(BENCH_DEFINES),$(if $(findstring =,$(define)),$(define)))
BENCH_RTL = $(call json_files,$(BENCH_DESIGN))
BENCH_SOURCES = $(if $(BENCH_EDIT),$(addprefix $(BENCH_EDIT_DIR)/,$(notdir $(BENCH_RTL))),$(BENCH_RTL)) \
    $(MACRO_MODELS) $(call bench_files,$(BENCH_DESIGN))

bench-run: $(CELL_MODELS) FORCE
	@echo "bench: $(BENCH_ARGS) on $(BENCH_DESIGN)$(if $(BENCH_DEFINES), with $(BENCH_DEFINES)), in $(BENCH_DIR)"
	@test -n "$(BENCH_NAME)" || { echo "bench: FAIL, the run has no name"; exit 1; }
	@rm -rf $(BENCH_DIR); mkdir -p $(BENCH_DIR)
	@if [ -n "$(BENCH_EDIT)" ]; then \
	    mkdir -p $(BENCH_EDIT_DIR); changed=0; \
	    for file in $(BENCH_RTL); do \
	        copy=$(BENCH_EDIT_DIR)/$$(basename $$file); \
	        sed -f $(BENCH_EDIT) $$file > $$copy || exit 1; \
	        if ! cmp -s $$file $$copy; then \
	            changed=$$((changed + 1)); \
	            echo "bench: $(BENCH_EDIT) alters $$file:"; diff $$file $$copy | grep '^>' | cut -c1-160; \
	        fi; \
	    done; \
	    if [ $$changed -eq 0 ]; then echo "bench: FAIL, $(BENCH_EDIT) alters nothing"; exit 1; fi; \
	fi
	$(SIM) sim --threads $(THREADS) --top slice_tb $(addprefix -D,$(call bench_defines,$(BENCH_DESIGN))) \
	    $(CELL_MODELS) $(BENCH_SOURCES) $(BENCH_ARGS) 2>&1 \
	    | tee $(BENCH_DIR)/run.log
	@grep -q '^BENCH PASS' $(BENCH_DIR)/run.log || { echo "bench: FAIL, no pass line"; exit 1; }

# SLVT share
slvt: $(addprefix slvt-,$(LEVEL))

slvt-%: FORCE
	python3 scripts/slvt_share.py --level $* --netlist $(call check_netlist,$*) --limit-pct $(SLVT_LIMIT_PCT) \
	    $(if $(SLVT_EDITS),--edits $(SLVT_EDITS))

# Utilization, skew and insertion delay
# SPEF_LEVEL_CORNER names a level's parasitics at a corner. Without it the wires are estimated from placement.
clock-report: $(addprefix clock-report-,$(LEVEL))

clock-report-%: FORCE
	@mkdir -p $(CHECK_DIR)/clock_report
	@failed=0; \
	$(foreach corner,$(CHECK_CORNERS),\
	    echo "clock-report: $*$(REVISION) at $(corner) on $(call check_db,$*)"; \
	    CHECK_LEVEL=$* CHECK_DB=$(call check_db,$*) CHECK_CORNER=$(corner) CHECK_EDIT=$(CLOCK_EDIT) \
	    CHECK_SUFFIX=$(REVISION) CHECK_SDC=$(or $(CLOCK_SDC),$(call committed_sdc,$*,$(REVISION),func)) \
	    CHECK_SPEF=$(SPEF_$*_$(corner)) CHECK_REPORT=$(CHECK_DIR)/clock_report/$*$(REVISION).$(corner).rpt \
	        $(PNR) -threads $(THREADS) -no_splash -exit scripts/clock_report.tcl \
	        > $(CHECK_DIR)/clock_report/$*$(REVISION).$(corner).log 2>&1; \
	    grep '^clock_report' $(CHECK_DIR)/clock_report/$*$(REVISION).$(corner).log \
	        || tail -5 $(CHECK_DIR)/clock_report/$*$(REVISION).$(corner).log; \
	    grep -q '^clock_report: PASS' $(CHECK_DIR)/clock_report/$*$(REVISION).$(corner).log || failed=$$((failed + 1));) \
	if [ $$failed -ne 0 ]; then echo "clock-report: FAIL $*$(REVISION), $$failed of $(words $(CHECK_CORNERS)) corners failed"; exit 1; fi; \
	echo "clock-report: PASS $*$(REVISION)"

# Estimated parasitics of a placed level
# The database is read, never named as a prerequisite, so that no check starts the layout stages of a level.
$(CHECK_DIR)/parasitics/%.place.spef: FORCE
	@mkdir -p $(@D)
	@test -f build/$*/3_place.odb || { echo "parasitics: FAIL $*, no build/$*/3_place.odb"; exit 1; }
	@if [ -s $@ ] && [ $@ -nt build/$*/3_place.odb ] && [ $@ -nt scripts/estimate_spef.tcl ]; then \
	    echo "parasitics: $* estimate is newer than its placement"; \
	else \
	    echo "parasitics: estimating $* from its placement"; \
	    CHECK_LEVEL=$* CHECK_DB=build/$*/3_place.odb CHECK_SPEF=$@ \
	        $(PNR) -threads $(THREADS) -no_splash -exit scripts/estimate_spef.tcl > $(@D)/$*.place.log 2>&1 \
	        || { tail -20 $(@D)/$*.place.log; rm -f $@; exit 1; }; \
	    grep '^estimate_spef' $(@D)/$*.place.log; \
	fi

# Flat timing of the top with the partitions
# The final netlists are used once every level has one, each with its final SPEF at both corners (the kit has
# one set of extraction rules) unless SPEF_LEVEL_CORNER names another. Placed netlists take estimated
# parasitics. REVISION=_833 times revision B's netlists at its own period.
REVISION ?=
FLAT_STAGE ?= $(if $(and $(wildcard build/issue_lane$(REVISION)/6_final.v),$(wildcard build/exec_unit$(REVISION)/6_final.v),$(wildcard build/issue_slice$(REVISION)/6_final.v)),6_final,3_place)
FLAT_RUNS ?= $(if $(findstring _$(C_ECO),$(REVISION)),func:1150,$(if $(findstring _$(ECO),$(REVISION)),func:1200,func:1250)) shift:10000
FLAT_INPUTS := $(CHECK_DIR)/flat_timing$(REVISION)/inputs.tcl
flat_spef = $(or $(SPEF_$(1)_$(2)),$(if $(filter 3_place,$(FLAT_STAGE)),$(CHECK_DIR)/parasitics/$(1).place.spef,build/$(1)$(REVISION)/6_final.spef))
flat_estimates = $(if $(filter 3_place,$(FLAT_STAGE)),$(foreach level,$(LEVELS),$(CHECK_DIR)/parasitics/$(level).place.spef))

$(FLAT_INPUTS): $(flat_estimates) FORCE
	@mkdir -p $(@D)
	@{ echo "# Flat timing inputs at $(FLAT_STAGE)"; \
	   echo "set clocks $(if $(filter 3_place,$(FLAT_STAGE)),ideal,propagated)"; \
	   echo "set macro_derates constraints/macros.sdc"; \
	   echo "set netlists {$(foreach level,$(LEVELS),$(level) build/$(level)$(REVISION)/$(FLAT_STAGE).v)}"; \
	   echo "set spef {"; \
	   $(foreach level,$(LEVELS),echo "    $(level) {$(foreach corner,$(CHECK_CORNERS),$(corner) $(call flat_spef,$(level),$(corner)))}";) \
	   echo "}"; } > $@
	@echo "flat-timing: inputs in $@"

flat-timing: $(FLAT_INPUTS)
	@failed=0; \
	for run in $(FLAT_RUNS); do \
	    mode=$${run%:*}; period=$${run#*:}; \
	    echo "flat-timing: $$mode at $$period ps"; \
	    FLAT_INPUTS=$(or $(FLAT_CASE),$(FLAT_INPUTS)) FLAT_MODE=$$mode FLAT_PERIOD=$$period \
	    FLAT_REPORT=$(CHECK_DIR)/flat_timing$(REVISION)/$${mode}_$$period.rpt \
	        $(PNR) -threads $(THREADS) -no_splash -exit scripts/flat_timing.tcl \
	        > $(CHECK_DIR)/flat_timing$(REVISION)/$${mode}_$$period.log 2>&1; \
	    grep '^flat_timing' $(CHECK_DIR)/flat_timing$(REVISION)/$${mode}_$$period.log || tail -5 $(CHECK_DIR)/flat_timing$(REVISION)/$${mode}_$$period.log; \
	    grep -q '^flat_timing: PASS' $(CHECK_DIR)/flat_timing$(REVISION)/$${mode}_$$period.log || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "flat-timing: FAIL, $$failed of $(words $(FLAT_RUNS)) runs failed"; exit 1; fi; \
	echo "flat-timing: PASS, $(words $(FLAT_RUNS)) runs"

# Written hand-off constraints against the committed ones
# Each corner's written constraints and the committed ones are timed by flow/handoff_sdc.tcl on the level's
# database with that corner alone loaded, as sign-off reads them, and must give the same worst setup and hold
# slack. REVISION=_833 checks revision B, and SDC_EDIT names a sed script that alters the written constraints first.
SDC_CHECK_DIR = $(CHECK_DIR)/sdc_slack$(REVISION)
SDC_SOURCES := committed written
written_sdcs = $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),build/$(1)$(REVISION)/$(1).$(mode).$(corner).sdc))
sdc_session_file = $(SDC_CHECK_DIR)/$(1)$(REVISION).$(2).$(3).$(4)
sdc_session_sdc = $(if $(filter committed,$(3)),$(call committed_sdc,$(1),$(REVISION),$(2)),$(SDC_CHECK_DIR)/$(1)$(REVISION).$(2).$(4).sdc)

define sdc_session
	@echo "sdc-slack: $(1)$(REVISION) $(2), $(3) constraints at $(4)"
	@LEVEL=$(1) BUILD_DIR=build/$(1)$(REVISION) PARTITION_SUFFIX=$(REVISION) THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS) \
	HANDOFF_SDC=$(call sdc_session_sdc,$(1),$(2),$(3),$(4)) HANDOFF_CORNERS=$(4) \
	HANDOFF_SLACK_OUT=$(call sdc_session_file,$(1),$(2),$(3),$(4)).txt \
	    $(PNR) -threads $(THREADS) -no_splash -exit flow/handoff_sdc.tcl > $(call sdc_session_file,$(1),$(2),$(3),$(4)).log 2>&1 \
	    || { echo "sdc-slack: session failed, see $(call sdc_session_file,$(1),$(2),$(3),$(4)).log"; \
	         tail -3 $(call sdc_session_file,$(1),$(2),$(3),$(4)).log; }

endef

sdc-slack: $(addprefix sdc-slack-,$(LEVEL))

sdc-slack-%: $$(call written_sdcs,$$*) FORCE
	@mkdir -p $(SDC_CHECK_DIR)
	@rm -f $(SDC_CHECK_DIR)/$*$(REVISION).*
	@changed=0; \
	for written in $(call written_sdcs,$*); do \
	    copy=$(SDC_CHECK_DIR)/$$(basename $$written | sed 's/^$*/$*$(REVISION)/'); \
	    if [ -z "$(SDC_EDIT)" ]; then cp $$written $$copy; continue; fi; \
	    sed -f $(SDC_EDIT) $$written > $$copy || exit 1; \
	    if ! cmp -s $$written $$copy; then \
	        changed=$$((changed + 1)); \
	        echo "sdc-slack: $(SDC_EDIT) alters $$(basename $$written):"; diff $$written $$copy | grep '^>' | cut -c1-160; \
	    fi; \
	done; \
	if [ -n "$(SDC_EDIT)" ] && [ $$changed -eq 0 ]; then echo "sdc_slack: FAIL $*, $(SDC_EDIT) alters nothing"; exit 1; fi
	$(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(foreach source,$(SDC_SOURCES),\
	    $(call sdc_session,$*,$(mode),$(source),$(corner)))))
	python3 scripts/sdc_slack.py --level $*$(REVISION) --modes "$(MODES)" --corners "$(VIEW_CORNERS)" \
	    --results $(SDC_CHECK_DIR)

# Every fault case
check-cases:
	bash tests/check_cases.sh

.PHONY: scan-shift xprop xprop-rtl xprop-netlist bench-run slvt clock-report flat-timing sdc-slack check-cases

# Revision B's release 1.2 layouts at revision C's period
# Each level is timed alone in one session a corner with revision C's constraints, on sign-off's extraction from
# the gap configuration's run (signoff run signoff/LEVEL_870_gap.toml --only timing), and the flat hierarchy with
# every level's. GAP_SPEF=flow takes the flow's own extraction instead. scripts/gap_classes.py then sorts the
# paths into classes.
GAP_REVISION ?= _$(ECO)_r12
GAP_SUFFIX ?= _870_gap
GAP_PERIOD ?= 1150
GAP_SDC_DIR ?= eco/constraints_870
GAP_SPEF ?= signoff
GAP_DIR = $(CHECK_DIR)/gap$(GAP_SUFFIX)
gap_corner_tag = $(if $(filter slow,$(1)),SS,FF)
gap_spef = $(if $(filter flow,$(GAP_SPEF)),build/$(1)$(GAP_REVISION)/6_final.spef,$(SIGNOFF_OUT)/$(1)$(GAP_SUFFIX)/parasitics/$(call gap_corner_tag,$(2)).spef)
gap_cells = $(shell python3 scripts/slvt_share.py --level $(1) --netlist build/$(1)$(GAP_REVISION)/6_final.v --limit-pct 100 \
    | sed -n 's/^slvt: $(1): \([0-9]*\) cells, .*SLVT \([0-9]*\)$$/--cells $(2)=\1 --slvt $(2)=\2/p')

gap: $(addprefix gap-,$(LEVELS)) gap-flat

gap-%: FORCE
	@mkdir -p $(GAP_DIR)/$*
	@rm -f $(GAP_DIR)/$*/*.json
	@failed=0; \
	for corner in slow fast; do \
	    LEVEL=$* BUILD_DIR=build/$*$(GAP_REVISION) PARTITION_SUFFIX=$(GAP_REVISION) THREADS=$(THREADS) \
	    GAP_SDC=$(GAP_SDC_DIR)/$*.func.sdc GAP_CORNER=$$corner GAP_OUT_DIR=$(GAP_DIR)/$* \
	    GAP_SPEF=$$(if [ $$corner = slow ]; then echo $(call gap_spef,$*,slow); else echo $(call gap_spef,$*,fast); fi) \
	        $(PNR) -threads $(THREADS) -no_splash -exit scripts/gap_timing.tcl > $(GAP_DIR)/$*/$$corner.log 2>&1; \
	    grep '^gap_timing: $* \(setup\|hold\)' $(GAP_DIR)/$*/$$corner.log || { tail -5 $(GAP_DIR)/$*/$$corner.log; failed=1; }; \
	done; \
	test $$failed -eq 0 || { echo "gap: FAIL $*, a corner did not finish"; exit 1; }
	python3 scripts/gap_classes.py --level $* --dump $(GAP_DIR)/$* --period-ps $(GAP_PERIOD) \
	    --places $(GAP_DIR)/$*.places $(call gap_cells,$*,$*) | tee $(GAP_DIR)/$*.classes.txt

gap-flat: FORCE
	@mkdir -p $(GAP_DIR)/flat
	@rm -f $(GAP_DIR)/flat/*.json
	$(MAKE) --no-print-directory flat-timing REVISION=$(GAP_REVISION) FLAT_RUNS=func:$(GAP_PERIOD) \
	    FLAT_DUMP_DIR=$(CURDIR)/$(GAP_DIR)/flat \
	    $(foreach level,$(LEVELS),$(foreach corner,slow fast,SPEF_$(level)_$(corner)=$(call gap_spef,$(level),$(corner)))) \
	    || true
	@test -s $(GAP_DIR)/flat/setup.slow.json || { echo "gap: FAIL flat, no path dump"; exit 1; }
	python3 scripts/gap_classes.py --level $(TOP) --dump $(GAP_DIR)/flat --period-ps $(GAP_PERIOD) \
	    $(foreach level,$(LEVELS),$(call gap_cells,$(level),$(level))) | tee $(GAP_DIR)/flat.classes.txt
