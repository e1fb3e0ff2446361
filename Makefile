# ==============================================================================
# Makefile
# umon implementation flow from RTL to GDS
# ==============================================================================

DESIGN      := umon
NUM_THREADS ?= 4
BUILD_DIR   ?= build/$(DESIGN)
FLOW_SDC    ?= constraints/$(DESIGN)_func.sdc
MODES       := func shift bist capture
YOSYS       ?= yosys
OPENROAD    ?= openroad
PYTHON      ?= python3

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif

# The base layout is release 1.0's, rebuilt from its own RTL: the files that
# release 1.1 changed are kept under base/, the rest are shared.
BASE_RTL_FILES := $(foreach file,$(RTL_FILES),$(if $(wildcard base/$(file)),base/$(file),$(file)))

export NUM_THREADS BUILD_DIR FLOW_SDC RTL_FILES

SETTINGS  := flow/settings.tcl
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
LOGS      := $(BUILD_DIR)/logs

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn place cts route eco final gds flow-ci checks check-floorplan ci ci-function ci-early own-checks own-checks-bad views \
        handoff handoff-update handoff-match views-check views-check-bad check-floorplan-bad early picture route-picture targets targets-bad signoff clean FORCE \
        eco-gds eco-start eco-change eco-timing eco-final eco-synth base-match

all: gds eco-gds

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage reruns when the digest of its inputs changes. The stamp is rewritten
# only then, so its date moves with the content and make sees no change from
# a touch or a fresh checkout.
define digest
	@mkdir -p $(LOGS)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# Arguments: script, log name, optional environment settings
define run_openroad
	@echo "openroad $(1) -> $(LOGS)/$(2).log"
	@$(3) $(OPENROAD) -no_init -exit $(1) > $(LOGS)/$(2).log 2>&1 || { tail -40 $(LOGS)/$(2).log; exit 1; }
endef

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

synth: $(BUILD_DIR)/1_synth.odb
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb
cts: $(BUILD_DIR)/5_cts.odb

$(BUILD_DIR)/synth.sha256: FORCE
	@scripts/base_sources.sh $(BASE_RTL_FILES)
	$(call digest,$(BASE_RTL_FILES) flow/synth.tcl flow/synth_db.tcl $(SETTINGS))

$(BUILD_DIR)/1_synth.odb: $(BUILD_DIR)/synth.sha256
	@echo "yosys flow/synth.tcl (base) -> $(LOGS)/synth.log"
	@RTL_FILES="$(BASE_RTL_FILES)" $(YOSYS) -c flow/synth.tcl > $(LOGS)/synth.log 2>&1 || { tail -40 $(LOGS)/synth.log; exit 1; }
	$(call run_openroad,flow/synth_db.tcl,synth_db)

$(BUILD_DIR)/floorplan.sha256: $(BUILD_DIR)/1_synth.odb FORCE
	$(call digest,$< flow/floorplan.tcl flow/umon_pins.csv $(SETTINGS))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/floorplan.sha256
	$(call run_openroad,flow/floorplan.tcl,floorplan)

$(BUILD_DIR)/pdn.sha256: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call digest,$< flow/pdn.tcl $(SETTINGS))

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/pdn.sha256
	$(call run_openroad,flow/pdn.tcl,pdn)

$(BUILD_DIR)/place.sha256: $(BUILD_DIR)/3_pdn.odb FORCE
	$(call digest,$< flow/place.tcl flow/scan.tcl flow/reports.tcl $(SETTINGS) $(SDC_FILES))

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/place.sha256
	$(call run_openroad,flow/place.tcl,place)

$(BUILD_DIR)/cts.sha256: $(BUILD_DIR)/4_place.odb FORCE
	$(call digest,$< flow/cts.tcl flow/hold.tcl flow/reports.tcl scripts/clock_report.tcl $(SETTINGS) $(SDC_FILES))

# The tree stage repairs functional mode. Each test mode then gets a hold
# round in a session of its own, with only that mode's constraints loaded.
# The clock report runs in a session of its own, with the slow corner alone:
# with both corners loaded, the early arrivals come from the fast one.
$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/cts.sha256
	$(call run_openroad,flow/cts.tcl,cts,CTS_OUTPUT=$(BUILD_DIR)/5_tree.odb)
	$(call run_openroad,flow/hold.tcl,hold_shift,HOLD_MODE=shift HOLD_INPUT=$(BUILD_DIR)/5_tree.odb HOLD_OUTPUT=$(BUILD_DIR)/5_hold_shift.odb)
	$(call run_openroad,flow/hold.tcl,hold_capture,HOLD_MODE=capture HOLD_INPUT=$(BUILD_DIR)/5_hold_shift.odb HOLD_OUTPUT=$(BUILD_DIR)/5_hold_capture.odb)
	$(call run_openroad,flow/hold.tcl,hold_bist,HOLD_MODE=bist HOLD_INPUT=$(BUILD_DIR)/5_hold_capture.odb HOLD_OUTPUT=$@)
	@grep -h "^hold_" $(LOGS)/hold_shift.log $(LOGS)/hold_capture.log $(LOGS)/hold_bist.log
	@rm -f $(BUILD_DIR)/reports/cts_clock.rpt
	@CLOCK_DB=$@ CLOCK_REPORT=$(BUILD_DIR)/reports/cts_clock.rpt $(OPENROAD) -no_init -exit scripts/clock_report.tcl \
	  > $(LOGS)/cts_clock.log 2>&1 || true
	@cat $(BUILD_DIR)/reports/cts_clock.rpt

route: $(BUILD_DIR)/6_route.odb
eco: $(BUILD_DIR)/6_eco.odb
final: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds
eco-gds: $(BUILD_DIR)/7_final.gds

$(BUILD_DIR)/route.sha256: $(BUILD_DIR)/5_cts.odb FORCE
	$(call digest,$< flow/route.tcl flow/reports.tcl $(SETTINGS) $(SDC_FILES))

$(BUILD_DIR)/6_route.odb: $(BUILD_DIR)/route.sha256
	$(call run_openroad,flow/route.tcl,route)

$(BUILD_DIR)/eco.sha256: $(BUILD_DIR)/6_route.odb FORCE
	$(call digest,$< flow/eco.tcl $(SETTINGS) $(SDC_FILES))

# Two passes of one ECO round a mode, each round in its own session on the
# previous round's database and extraction. The first functional round times
# the nets it changes without wires, so the second pass repairs what the
# extraction of the first shows. A round with nothing to fix keeps its input.
$(BUILD_DIR)/6_eco.odb: $(BUILD_DIR)/eco.sha256
	$(call run_openroad,flow/eco.tcl,eco_func_1,ECO_MODE=func ECO_ROUND=1 ECO_INPUT=$(BUILD_DIR)/6_route ECO_OUTPUT=$(BUILD_DIR)/6_eco_func_1)
	$(call run_openroad,flow/eco.tcl,eco_shift_1,ECO_MODE=shift ECO_ROUND=1 ECO_INPUT=$(BUILD_DIR)/6_eco_func_1 ECO_OUTPUT=$(BUILD_DIR)/6_eco_shift_1)
	$(call run_openroad,flow/eco.tcl,eco_capture_1,ECO_MODE=capture ECO_ROUND=1 ECO_INPUT=$(BUILD_DIR)/6_eco_shift_1 ECO_OUTPUT=$(BUILD_DIR)/6_eco_capture_1)
	$(call run_openroad,flow/eco.tcl,eco_bist_1,ECO_MODE=bist ECO_ROUND=1 ECO_INPUT=$(BUILD_DIR)/6_eco_capture_1 ECO_OUTPUT=$(BUILD_DIR)/6_eco_bist_1)
	$(call run_openroad,flow/eco.tcl,eco_func_2,ECO_MODE=func ECO_ROUND=2 ECO_INPUT=$(BUILD_DIR)/6_eco_bist_1 ECO_OUTPUT=$(BUILD_DIR)/6_eco_func_2)
	$(call run_openroad,flow/eco.tcl,eco_shift_2,ECO_MODE=shift ECO_ROUND=2 ECO_INPUT=$(BUILD_DIR)/6_eco_func_2 ECO_OUTPUT=$(BUILD_DIR)/6_eco_shift_2)
	$(call run_openroad,flow/eco.tcl,eco_capture_2,ECO_MODE=capture ECO_ROUND=2 ECO_INPUT=$(BUILD_DIR)/6_eco_shift_2 ECO_OUTPUT=$(BUILD_DIR)/6_eco_capture_2)
	$(call run_openroad,flow/eco.tcl,eco_bist_2,ECO_MODE=bist ECO_ROUND=2 ECO_INPUT=$(BUILD_DIR)/6_eco_capture_2 ECO_OUTPUT=$(BUILD_DIR)/6_eco)
	@grep -h "^eco " $(foreach round,1 2,$(foreach mode,$(MODES),$(LOGS)/eco_$(mode)_$(round).log))

$(BUILD_DIR)/final.sha256: $(BUILD_DIR)/6_eco.odb FORCE
	$(call digest,$< flow/final.tcl $(SETTINGS) $(SDC_FILES))

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/final.sha256
	$(call run_openroad,flow/final.tcl,final)

# ------------------------------------------------------------------------------
# Release 1.1 change on the base layout
# ------------------------------------------------------------------------------

# The base layout (stages 1 to 6) is release 1.0's, and make base-match
# compares it with the release 1.0 checksums. The change starts from its
# final database with only the fill taken out, which is also the start of
# the frozen check.
ECO_DIR    := $(BUILD_DIR)/eco
ECO_MODES  := func shift capture bist
eco-start: $(BUILD_DIR)/7_start.odb
eco-change: $(BUILD_DIR)/7_route.odb
eco-timing: $(BUILD_DIR)/7_eco.odb
eco-final: $(BUILD_DIR)/7_final.odb
eco-synth: $(ECO_DIR)/1_synth.v

# Synthesis of the release 1.1 RTL, which the equivalence check compares the
# changed netlist with
$(ECO_DIR)/synth.sha256: FORCE
	@mkdir -p $(ECO_DIR)/logs
	$(call digest,$(RTL_FILES) flow/synth.tcl $(SETTINGS))

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/synth.sha256
	@echo "yosys flow/synth.tcl (release 1.1) -> $(ECO_DIR)/logs/synth.log"
	@BUILD_DIR=$(ECO_DIR) $(YOSYS) -c flow/synth.tcl > $(ECO_DIR)/logs/synth.log 2>&1 || { tail -40 $(ECO_DIR)/logs/synth.log; exit 1; }

$(BUILD_DIR)/eco_start.sha256: $(BUILD_DIR)/6_final.odb FORCE
	$(call digest,$< flow/eco_start.tcl $(SETTINGS))

$(BUILD_DIR)/7_start.odb: $(BUILD_DIR)/eco_start.sha256
	$(call run_openroad,flow/eco_start.tcl,eco_start)

# The patch and the spare cells are made inside incremental routing, in
# one session.
$(BUILD_DIR)/eco_change.sha256: $(BUILD_DIR)/7_start.odb FORCE
	$(call digest,$< flow/eco_change.tcl flow/eco_patch.tcl flow/eco_spares.tcl flow/scan.tcl $(SETTINGS) constraints/umon_func.sdc)

$(BUILD_DIR)/7_route.odb: $(BUILD_DIR)/eco_change.sha256
	$(call run_openroad,flow/eco_change.tcl,eco_change)
	@grep -h "^eco patch\|^eco spares\|^eco: chain\|^eco change" $(LOGS)/eco_change.log

# One timing round a mode on the routed change, each on the previous
# round's database and extraction
$(BUILD_DIR)/eco_timing.sha256: $(BUILD_DIR)/7_route.odb FORCE
	$(call digest,$< flow/eco_timing.tcl $(SETTINGS) $(SDC_FILES))

$(BUILD_DIR)/7_eco.odb: $(BUILD_DIR)/eco_timing.sha256
	$(call run_openroad,flow/eco_timing.tcl,eco_timing_func,ECO_MODE=func ECO_INPUT=$(BUILD_DIR)/7_route ECO_OUTPUT=$(BUILD_DIR)/7_eco_func)
	$(call run_openroad,flow/eco_timing.tcl,eco_timing_shift,ECO_MODE=shift ECO_INPUT=$(BUILD_DIR)/7_eco_func ECO_OUTPUT=$(BUILD_DIR)/7_eco_shift)
	$(call run_openroad,flow/eco_timing.tcl,eco_timing_capture,ECO_MODE=capture ECO_INPUT=$(BUILD_DIR)/7_eco_shift ECO_OUTPUT=$(BUILD_DIR)/7_eco_capture)
	$(call run_openroad,flow/eco_timing.tcl,eco_timing_bist,ECO_MODE=bist ECO_INPUT=$(BUILD_DIR)/7_eco_capture ECO_OUTPUT=$(BUILD_DIR)/7_eco)
	@grep -h "^eco timing" $(foreach mode,$(ECO_MODES),$(LOGS)/eco_timing_$(mode).log)

$(BUILD_DIR)/eco_final.sha256: $(BUILD_DIR)/7_eco.odb FORCE
	$(call digest,$< flow/eco_final.tcl $(SETTINGS) $(SDC_FILES))

$(BUILD_DIR)/7_final.odb: $(BUILD_DIR)/eco_final.sha256
	$(call run_openroad,flow/eco_final.tcl,eco_final)

# ------------------------------------------------------------------------------
# Release 1.2: metal change on the release 1.1 layout
# ------------------------------------------------------------------------------

# The release 1.2 RTL and testbench are patches in eco/ on a copy of rtl/ and
# tb/, which stay the release 1.1 design.
R12_DIR       := $(BUILD_DIR)/r12
R12_RTL_FILES := $(patsubst rtl/%,$(R12_DIR)/synth_src/rtl/%,$(RTL_FILES))

.PHONY: r12-sources r12-synth

r12-sources:
	scripts/r12_sources.sh $(R12_DIR)/src

$(R12_DIR)/synth.sha256: FORCE
	@mkdir -p $(R12_DIR)/logs
	$(call digest,$(RTL_FILES) eco/r12_rtl.patch scripts/r12_sources.sh flow/synth.tcl $(SETTINGS))

r12-synth: $(R12_DIR)/1_synth.v

$(R12_DIR)/1_synth.v: $(R12_DIR)/synth.sha256
	@scripts/r12_sources.sh --rtl $(R12_DIR)/synth_src
	@echo "yosys flow/synth.tcl (release 1.2) -> $(R12_DIR)/logs/synth.log"
	@BUILD_DIR=$(R12_DIR) RTL_FILES="$(R12_RTL_FILES)" $(YOSYS) -c flow/synth.tcl > $(R12_DIR)/logs/synth.log 2>&1 || { tail -40 $(R12_DIR)/logs/synth.log; exit 1; }

# The start is the rebuilt release 1.1 layout, once it matches the release
# 1.1 checksums. The patch rewires spares in the database, the changed nets
# are routed in a scratch copy and spliced back, and the final database and
# views follow.
R12_STAGES := r12-patch r12-route r12-final r12-gds
.PHONY: e01-match $(R12_STAGES)

e01-match: $(BUILD_DIR)/7_final.match

$(BUILD_DIR)/7_final.match: $(BUILD_DIR)/7_final.gds base/manifest_1_1.txt
	@sed '1,10s/^\*DATE ".*"$$/*DATE "not recorded"/' $(BUILD_DIR)/7_final.spef > $(BUILD_DIR)/7_final.handoff.spef
	@rm -f $@
	@status=0; for pair in umon.gds:7_final.gds umon.v:7_final.v umon.spef:7_final.handoff.spef; do \
	  file=$${pair%%:*}; built=$$(sha256sum $(BUILD_DIR)/$${pair#*:} 2>/dev/null | cut -d' ' -f1); \
	  committed=$$(awk -v f=$$file '$$3 == f {print $$1}' base/manifest_1_1.txt); \
	  if [ -n "$$committed" ] && [ "$$committed" = "$$built" ]; then echo "E01 MATCH $$file $$built" | tee -a $@.new; \
	  else echo "E01 DIFFER $$file release 1.1 $${committed:-none}, built $${built:-none}"; status=1; fi; \
	done; [ $$status -eq 0 ] && mv $@.new $@; rm -f $@.new; exit $$status

r12-patch: $(BUILD_DIR)/8_patch.odb
r12-route: $(BUILD_DIR)/8_route.odb
r12-final: $(BUILD_DIR)/8_final.odb
r12-gds: $(BUILD_DIR)/8_final.gds

$(BUILD_DIR)/r12_patch.sha256: $(BUILD_DIR)/7_final.match FORCE
	$(call digest,$(BUILD_DIR)/7_final.odb $(BUILD_DIR)/umon_spares.csv flow/r12_patch.tcl flow/scan.tcl $(SETTINGS))

$(BUILD_DIR)/8_patch.odb: $(BUILD_DIR)/r12_patch.sha256
	$(call run_openroad,flow/r12_patch.tcl,r12_patch)
	@grep -h "^r12 patch" $(LOGS)/r12_patch.log

$(BUILD_DIR)/r12_route.sha256: $(BUILD_DIR)/8_patch.odb FORCE
	$(call digest,$< $(BUILD_DIR)/r12_route_plan.txt flow/r12_route.py flow/r12_route.tcl $(SETTINGS))

$(BUILD_DIR)/8_route.odb: $(BUILD_DIR)/r12_route.sha256
	@echo "openroad -python flow/r12_route.py prepare -> $(LOGS)/r12_prepare.log"
	@$(OPENROAD) -python -no_init -exit flow/r12_route.py prepare > $(LOGS)/r12_prepare.log 2>&1 || { grep -v "memory leak" $(LOGS)/r12_prepare.log | tail -20; exit 1; }
	@rm -f $(BUILD_DIR)/r12_keepouts.txt
	@for round in 1 2 3 4; do \
	  echo "openroad flow/r12_route.tcl (round $$round) -> $(LOGS)/r12_route_$$round.log"; \
	  $(OPENROAD) -no_init -exit flow/r12_route.tcl > $(LOGS)/r12_route_$$round.log 2>&1 || { tail -20 $(LOGS)/r12_route_$$round.log; exit 1; }; \
	  $(OPENROAD) -python -no_init -exit flow/r12_route.py check > $(LOGS)/r12_check_$$round.log 2>&1; status=$$?; \
	  grep -h "^r12 route: [0-9]* corner" $(LOGS)/r12_check_$$round.log; \
	  [ $$status -eq 0 ] && exit 0; \
	  [ $$status -eq 3 ] || { grep -v "memory leak" $(LOGS)/r12_check_$$round.log | tail -20; exit 1; }; \
	done; echo "r12 route: corner spacing misses left after 4 rounds" >&2; exit 1
	@echo "openroad -python flow/r12_route.py splice -> $(LOGS)/r12_splice.log"
	@$(OPENROAD) -python -no_init -exit flow/r12_route.py splice > $(LOGS)/r12_splice.log 2>&1 || { grep -v "memory leak" $(LOGS)/r12_splice.log | tail -20; exit 1; }
	@grep -h "^r12 route" $(LOGS)/r12_prepare.log $(LOGS)/r12_splice.log

$(BUILD_DIR)/r12_final.sha256: $(BUILD_DIR)/8_route.odb FORCE
	$(call digest,$< flow/r12_final.tcl $(SETTINGS))

# The metal guard holds the final database to the start: every cell, fill
# included, and every shape from V5 up.
$(BUILD_DIR)/8_final.odb: $(BUILD_DIR)/r12_final.sha256
	$(call run_openroad,flow/r12_final.tcl,r12_final)
	@GUARD_START=$(BUILD_DIR)/7_final.odb GUARD_DB=$@ $(OPENROAD) -no_init -exit scripts/metal_guard.tcl \
	  > $(LOGS)/r12_guard.log 2>&1 || { tail -20 $(LOGS)/r12_guard.log; exit 1; }
	@grep -E "^(cells_|nets_changed|GUARD)" $(LOGS)/r12_guard.log

# Timing of the spare paths in each mode, for the run record; sign-off
# judges the layout.
.PHONY: r12-timing
r12-timing: $(BUILD_DIR)/8_final.odb
	@for mode in $(MODES); do \
	  R12_MODE=$$mode $(OPENROAD) -no_init -exit flow/r12_timing.tcl > $(LOGS)/r12_timing_$$mode.log 2>&1 \
	    || { tail -20 $(LOGS)/r12_timing_$$mode.log; exit 1; }; \
	  grep -A4 "^r12 timing" $(LOGS)/r12_timing_$$mode.log; \
	done

# The base rebuild against the release 1.0 layout checksums, with the
# extraction date fixed as the hand-off set writes it
# BASE_STEM=7_final compares the changed layout instead, which must differ.
BASE_STEM ?= 6_final

base-match: $(BUILD_DIR)/$(BASE_STEM).gds
	@test -s base/manifest.txt || { echo "base/manifest.txt not found" >&2; exit 1; }
	@sed '1,10s/^\*DATE ".*"$$/*DATE "not recorded"/' $(BUILD_DIR)/$(BASE_STEM).spef > $(BUILD_DIR)/$(BASE_STEM).handoff.spef
	@status=0; for pair in umon.gds:$(BASE_STEM).gds umon.v:$(BASE_STEM).v umon.spef:$(BASE_STEM).handoff.spef; do \
	  file=$${pair%%:*}; built=$$(sha256sum $(BUILD_DIR)/$${pair#*:} 2>/dev/null | cut -d' ' -f1); \
	  committed=$$(awk -v f=$$file '$$3 == f {print $$1}' base/manifest.txt); \
	  if [ -n "$$committed" ] && [ "$$committed" = "$$built" ]; then echo "BASE MATCH $$file $$built"; \
	  else echo "BASE DIFFER $$file release 1.0 $${committed:-none}, built $${built:-none}"; status=1; fi; \
	done; exit $$status

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# KLayout reads the DEF with the platform's layer map and LEFs, whose paths in
# the run-time .lyt count from the DEF's folder. The kit has no layout for
# the fakeram and fakeregfile macros, so they stay empty cells.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT      ?= klayout
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CELL_GDS     := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$${PYTHON_EXE:-$(PYTHON)} $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(KLAYOUT_LEFS) --reference-dir $(BUILD_DIR) --use-relative-paths

# def2stream stamps the time of writing into the library and every structure,
# so the merged stream is written once more with those dates zeroed. The
# same layout then always gives the same bytes.
# The base layout's GDS is 6_final.gds (log gds.log), the changed layout's
# 7_final.gds (log gds_7.log).
$(BUILD_DIR)/%_final.gds: $(BUILD_DIR)/%_final.odb $(BUILD_DIR)/klayout.lyt scripts/handoff_gds.py
	@echo "klayout def2stream -> $(LOGS)/$(if $(filter 6,$*),gds,gds_$*).log"
	@GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(BUILD_DIR)/$*_final.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$(BUILD_DIR)/$*_final.dated.gds -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/$(if $(filter 6,$*),gds,gds_$*).log 2>&1 || { tail -20 $(LOGS)/$(if $(filter 6,$*),gds,gds_$*).log; exit 1; }
	@$(KLAYOUT) -zz -rd in_file=$(BUILD_DIR)/$*_final.dated.gds -rd out_file=$(BUILD_DIR)/$*_final.partial.gds \
	  -r scripts/handoff_gds.py >> $(LOGS)/$(if $(filter 6,$*),gds,gds_$*).log 2>&1 || { tail -20 $(LOGS)/$(if $(filter 6,$*),gds,gds_$*).log; exit 1; }
	@rm $(BUILD_DIR)/$*_final.dated.gds
	@mv $(BUILD_DIR)/$*_final.partial.gds $@
	@ls -l $@

# ------------------------------------------------------------------------------
# Targets outside sign-off
# ------------------------------------------------------------------------------

TARGETS_DB ?= $(BUILD_DIR)/8_final.odb

targets: $(TARGETS_DB)
	@TARGETS_DB=$(TARGETS_DB) $(OPENROAD) -no_init -exit scripts/targets.tcl \
	  > $(LOGS)/targets.log 2>&1; status=$$?; grep -E "^(PASS|MISS|FAIL|targets)" $(LOGS)/targets.log; exit $$status

# The same script on the placed database, which has no clock tree and must
# fail.
targets-bad: $(BUILD_DIR)/4_place.odb
	@TARGETS_DB=$< $(OPENROAD) -no_init -exit scripts/targets.tcl \
	  > $(LOGS)/targets_bad.log 2>&1; status=$$?; grep -E "^(PASS|MISS|FAIL|targets)" $(LOGS)/targets_bad.log; \
	  if [ $$status -eq 0 ]; then echo "targets passed a database without a clock tree" >&2; exit 1; fi; \
	  echo "targets rejected the database without a clock tree as it should"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The set goes to $(BUILD_DIR)/handoff: early and late Liberty views of each
# mode and corner, the abstract LEF, a stand-alone SDC a mode, the scan description,
# the pin table, the GDS, netlist and SPEF, and a manifest of checksums.
# views builds the small views alone. handoff-update copies the small views
# and the manifest into handoff/ for committing.
HANDOFF_DIR   := $(BUILD_DIR)/handoff
HANDOFF_RUN   ?=
HANDOFF_FILES := umon.lef umon_pins.csv umon_scan.stil umon_spares.csv manifest.txt \
                 $(foreach mode,func shift capture bist,umon_$(mode).sdc) \
                 $(foreach view,func_ss func_tt func_ff shift_ss shift_ff capture_ss capture_ff,umon_$(view)_early.lib umon_$(view)_late.lib)

# The hand-off set is written from the release 1.2 layout; FINAL_STEM=7_final
# writes release 1.1's.
FINAL_STEM ?= 8_final
export FINAL_STEM

views: $(BUILD_DIR)/$(FINAL_STEM).gds
	scripts/handoff.sh --views

handoff: $(BUILD_DIR)/$(FINAL_STEM).gds
	scripts/handoff.sh --run "$(HANDOFF_RUN)"

handoff-update:
	@for file in $(HANDOFF_FILES); do \
	  [ -s $(HANDOFF_DIR)/$$file ] || { echo "$(HANDOFF_DIR)/$$file not found; run make handoff" >&2; exit 1; }; \
	done
	@mkdir -p handoff
	rm -f handoff/*.lib
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) handoff/

# The committed views as a chip top reads them, against the flat timing of
# the final layout. The bad twin runs the check on a LEF with a pin moved
# and on the slow functional views written with the port driving cell. It
# passes only if each fails for its own fault.
VIEWS_BAD := moved-pin:FAIL.pin.smp0_valid driven-view:FAIL.func.SS:.*beyond

views-check:
	scripts/views_check.sh --views handoff

views-check-bad:
	@status=0; \
	  for entry in $(VIEWS_BAD); do \
	    fault=$${entry%%:*}; expected=$${entry#*:}; \
	    log=$(LOGS)/views_check_$$fault.log; \
	    if scripts/views_check.sh --views handoff --only func:SS --bad $$fault > $$log 2>&1; then \
	      echo "views check passed the $$fault fault" >&2; status=1; \
	    elif grep -E "$$expected" $$log | head -3 | grep .; then \
	      echo "views check rejected the $$fault fault as it should"; \
	    else \
	      tail -5 $$log; echo "views check failed on $$fault for another reason" >&2; status=1; \
	    fi; \
	  done; \
	  exit $$status

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Every stage again from a clean build folder, then the sign-off command and
# the project's own checks, each of which runs even when an earlier one
# fails.
# SIGNOFF_ARGS=--release for a release.
SIGNOFF_ARGS ?=

signoff:
	rm -rf $(BUILD_DIR)
	$(MAKE) gds
	$(MAKE) base-match
	$(MAKE) eco-gds eco-synth
	$(MAKE) e01-match
	$(MAKE) r12-gds r12-synth r12-sources
	$(MAKE) handoff
	@status=0; \
	  signoff run signoff/$(DESIGN)_r12.toml $(SIGNOFF_ARGS) --out build/signoff/$(DESIGN)_r12 || status=1; \
	  $(MAKE) -k targets flow-ci own-checks-r12 views-check handoff-match || status=1; \
	  exit $$status

# The rebuilt GDS, netlist and SPEF against the checksums of the committed
# manifest.
handoff-match:
	@test -s handoff/manifest.txt -a -s $(HANDOFF_DIR)/manifest.txt || { echo "no manifest to compare" >&2; exit 1; }
	@status=0; for file in umon.gds umon.v umon.spef; do \
	  committed=$$(awk -v f=$$file '$$3 == f {print $$1}' handoff/manifest.txt); \
	  built=$$(sha256sum $(HANDOFF_DIR)/$$file 2>/dev/null | cut -d' ' -f1); \
	  if [ -n "$$committed" ] && [ "$$committed" = "$$built" ]; then echo "MATCH $$file $$built"; \
	  else echo "DIFFER $$file committed $${committed:-none}, built $${built:-none}"; status=1; fi; \
	done; exit $$status

# The project's own simulations: scan shift through every chain of the final
# netlist, and the four-state check of the RTL and the synthesised netlist.
# The scan checks read the chain report of the change, and capture is
# compared with the synthesis of the release 1.1 RTL.
SCAN_FINAL := --db $(BUILD_DIR)/7_final.odb --reference $(ECO_DIR)/1_synth.v --report $(BUILD_DIR)/reports/eco_scan_chains.rpt

own-checks: $(BUILD_DIR)/7_final.odb $(ECO_DIR)/1_synth.v
	scripts/scan_shift.sh $(SCAN_FINAL)
	scripts/xcheck.sh rtl
	scripts/xcheck.sh netlist --netlist $(ECO_DIR)/1_synth.v
	scripts/check_spares.sh --db $(BUILD_DIR)/7_final.odb --table handoff/umon_spares.csv --log $(LOGS)/check_spares.log
	scripts/gatesim_mask.sh --netlist $(BUILD_DIR)/7_final.v --out build/checks/gatesim_mask
	@CHECK_DB=$(BUILD_DIR)/7_final.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  > $(LOGS)/check_floorplan_final.log 2>&1 || { cat $(LOGS)/check_floorplan_final.log; exit 1; }
	@tail -1 $(LOGS)/check_floorplan_final.log

# Each own check on a deliberately bad input, which must fail.
own-checks-bad: $(BUILD_DIR)/4_place.odb $(BUILD_DIR)/7_final.odb $(ECO_DIR)/1_synth.v
	! scripts/scan_shift.sh --db $(BUILD_DIR)/4_place.odb --cut 4:200
	scripts/scan_shift.sh $(SCAN_FINAL) --break-capture u_rst_ctrl.reg_live_reg 2>&1 | tee /dev/stderr | grep "^SCAN CAPTURE FAIL: [1-9][0-9]* chains" >/dev/null
	scripts/scan_shift.sh $(SCAN_FINAL) --out build/checks/scan_shift_off_chain --off-chain spare_99_dff1 2>&1 | tee /dev/stderr | grep "^FAIL [0-9]* flops in no chain" >/dev/null
	! scripts/xcheck.sh rtl --break-reset
	! scripts/xcheck.sh netlist --netlist $(ECO_DIR)/1_synth.v --break-reset
	! scripts/check_spares.sh --db $(BUILD_DIR)/7_final.odb --table handoff/umon_spares.csv --break group --log $(LOGS)/check_spares_group.log
	grep -q "^FAIL spread" $(LOGS)/check_spares_group.log
	! scripts/check_spares.sh --db $(BUILD_DIR)/7_final.odb --table handoff/umon_spares.csv --break output --log $(LOGS)/check_spares_output.log
	! scripts/check_spares.sh --db $(BUILD_DIR)/7_final.odb --table handoff/umon_spares.csv --break clock --log $(LOGS)/check_spares_clock.log
	! scripts/gatesim_mask.sh --netlist $(BUILD_DIR)/1_synth.v --out build/checks/gatesim_mask_base
	@CHECK_DB=$(BUILD_DIR)/7_final.odb CHECK_OFF_CHAIN=u_rst_ctrl.extra_flop $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  > $(LOGS)/check_floorplan_off_chain.log 2>&1; status=$$?; grep "is in no chain" $(LOGS)/check_floorplan_off_chain.log && [ $$status -ne 0 ]
	! scripts/base_sources.sh $(RTL_FILES)
	! $(MAKE) --no-print-directory base-match BASE_STEM=7_final

# ------------------------------------------------------------------------------
# Release 1.2 checks
# ------------------------------------------------------------------------------

# The same own checks on the release 1.2 layout, against the synthesis of
# the release 1.2 RTL, with the chain report, register map and spare table
# that the metal change writes.
R12_TABLE := $(BUILD_DIR)/r12_spares.csv
SCAN_R12  := --db $(BUILD_DIR)/8_final.odb --reference $(R12_DIR)/1_synth.v --report $(BUILD_DIR)/reports/r12_scan_chains.rpt \
             --map $(BUILD_DIR)/r12_register_map.txt
GUARD_BAD := moved added removed resized wire

.PHONY: own-checks-r12 own-checks-r12-bad

own-checks-r12: $(BUILD_DIR)/8_final.odb $(R12_DIR)/1_synth.v r12-sources
	scripts/scan_shift.sh $(SCAN_R12) --out build/checks/scan_shift_r12
	scripts/xcheck.sh rtl --design eco/r12_design.json --out build/checks/xcheck_rtl_r12
	scripts/xcheck.sh netlist --netlist $(R12_DIR)/1_synth.v --out build/checks/xcheck_netlist_r12
	scripts/check_spares.sh --db $(BUILD_DIR)/8_final.odb --table $(R12_TABLE) --reserve 40 --log $(LOGS)/check_spares_r12.log
	scripts/gatesim_r12.sh --netlist $(BUILD_DIR)/8_final.v --out build/checks/gatesim_r12
	@CHECK_DB=$(BUILD_DIR)/8_final.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  > $(LOGS)/check_floorplan_r12.log 2>&1 || { cat $(LOGS)/check_floorplan_r12.log; exit 1; }
	@tail -1 $(LOGS)/check_floorplan_r12.log
	@GUARD_START=$(BUILD_DIR)/7_final.odb GUARD_DB=$(BUILD_DIR)/8_final.odb $(OPENROAD) -no_init -exit scripts/metal_guard.tcl \
	  > $(LOGS)/r12_guard_check.log 2>&1 || { tail -20 $(LOGS)/r12_guard_check.log; exit 1; }
	@tail -1 $(LOGS)/r12_guard_check.log

# Each release 1.2 check on a bad input, which must fail for its own reason
own-checks-r12-bad: $(BUILD_DIR)/8_final.odb $(R12_DIR)/1_synth.v
	@for fault in $(GUARD_BAD); do \
	  log=$(LOGS)/r12_guard_$$fault.log; \
	  GUARD_START=$(BUILD_DIR)/7_final.odb GUARD_DB=$(BUILD_DIR)/8_final.odb GUARD_BAD=$$fault \
	    $(OPENROAD) -no_init -exit scripts/metal_guard.tcl > $$log 2>&1 && { echo "metal guard passed the $$fault fault" >&2; exit 1; }; \
	  tail -1 $$log | grep "^GUARD FAIL" || { echo "metal guard failed on $$fault for another reason" >&2; exit 1; }; \
	done
	! scripts/check_spares.sh --db $(BUILD_DIR)/8_final.odb --table $(R12_TABLE) --break tie-buffer --log $(LOGS)/check_spares_tie_buffer.log
	grep -q "^FAIL tie net" $(LOGS)/check_spares_tie_buffer.log
	! scripts/check_spares.sh --db $(BUILD_DIR)/7_final.odb --table handoff/umon_spares.csv --break used-input --log $(LOGS)/check_spares_used_input.log
	grep -q "^FAIL used" $(LOGS)/check_spares_used_input.log
	! scripts/check_spares.sh --db $(BUILD_DIR)/8_final.odb --table $(R12_TABLE) --reserve 40 --break reserve --log $(LOGS)/check_spares_reserve.log
	grep -q "^FAIL reserve" $(LOGS)/check_spares_reserve.log
	scripts/gatesim_r12.sh --netlist $(BUILD_DIR)/8_final.v --break hold --out build/checks/gatesim_r12_hold 2>&1 | tee /dev/stderr | grep "^FAIL .*masks held at every core edge" >/dev/null
	scripts/gatesim_r12.sh --netlist $(BUILD_DIR)/7_final.v --out build/checks/gatesim_r12_r11 2>&1 | tee /dev/stderr | grep "^FAIL .*STATUS.MASK_IGN reads 0" >/dev/null
	scripts/spare_guard_bad.sh --out build/checks/spare_guard
	scripts/scan_shift.sh $(SCAN_R12) --cut-mux --out build/checks/scan_shift_cut_mux 2>&1 | tee /dev/stderr | grep "^SCAN SHIFT FAIL: [1-9][0-9]* of 8 chains" >/dev/null
	scripts/scan_shift.sh $(SCAN_R12) --break-mux --out build/checks/scan_shift_break_mux 2>&1 | tee /dev/stderr | grep "^SCAN CAPTURE FAIL: [1-9][0-9]* chains" >/dev/null

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Every mode's constraints on the placed design (unmatched names, unconstrained
# endpoints), then macro legality and supply connections.
checks: $(BUILD_DIR)/4_place.odb
	@for mode in $(MODES); do \
	  echo "openroad flow/check_sdc.tcl ($$mode) -> $(LOGS)/check_sdc_$$mode.log"; \
	  CHECK_MODE=$$mode CHECK_DB=$< $(OPENROAD) -no_init -exit flow/check_sdc.tcl \
	    > $(LOGS)/check_sdc_$$mode.log 2>&1 || { grep -E "^(FAIL|Error)" $(LOGS)/check_sdc_$$mode.log | head -40; exit 1; }; \
	  tail -1 $(LOGS)/check_sdc_$$mode.log; \
	done
	@echo "openroad flow/check_layout.tcl -> $(LOGS)/check_layout.log"
	@CHECK_DB=$< $(OPENROAD) -no_init -exit flow/check_layout.tcl \
	  > $(LOGS)/check_layout.log 2>&1 || { grep -E "^(FAIL|Error)" $(LOGS)/check_layout.log | head -40; exit 1; }
	@tail -1 $(LOGS)/check_layout.log

check-floorplan: $(BUILD_DIR)/4_place.odb
	@CHECK_DB=$< $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  > $(LOGS)/check_floorplan.log 2>&1 || { cat $(LOGS)/check_floorplan.log; exit 1; }
	@tail -1 $(LOGS)/check_floorplan.log

# The same check on a copy with one tag macro flipped, which must fail.
check-floorplan-bad: $(BUILD_DIR)/4_place.odb
	@CHECK_DB=$< CHECK_FLIP_MACRO=1 $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  > $(LOGS)/check_floorplan_bad.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|PASS)" $(LOGS)/check_floorplan_bad.log; \
	  if [ $$status -eq 0 ]; then echo "check_floorplan passed a flipped macro" >&2; exit 1; fi; \
	  echo "check_floorplan rejected the flipped macro as it should"

flow-ci: checks check-floorplan

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

ci-function: r12-sources
	signoff run signoff/$(DESIGN)_r12.toml --only $(SIGNOFF_CI_CHECKS) --out build/signoff/ci-function

ci-early: $(BUILD_DIR)/4_place.odb
	signoff run signoff/$(DESIGN)_r12.toml --early $< --out build/signoff/ci-early

ci: ci-function flow-ci ci-early

early: $(BUILD_DIR)/4_place.odb
	signoff run signoff/$(DESIGN).toml --early $<

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

picture: $(BUILD_DIR)/4_place.odb
	@QT_QPA_PLATFORM=offscreen PICTURE_DB=$< PICTURE=$(BUILD_DIR)/place_full.png \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }
	convert $(BUILD_DIR)/place_full.png -resize 800x -colors 32 PNG8:runs/$(DESIGN)_place.png
	@ls -l runs/$(DESIGN)_place.png

route-picture: $(BUILD_DIR)/$(FINAL_STEM).odb
	@QT_QPA_PLATFORM=offscreen PICTURE_DB=$< PICTURE=$(BUILD_DIR)/route_full.png PICTURE_ROUTED=1 \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(LOGS)/route_picture.log 2>&1 || { tail -20 $(LOGS)/route_picture.log; exit 1; }
	convert $(BUILD_DIR)/route_full.png -resize 800x -colors 64 PNG8:runs/$(DESIGN)_route.png
	@ls -l runs/$(DESIGN)_route.png

clean:
	rm -rf $(BUILD_DIR)
