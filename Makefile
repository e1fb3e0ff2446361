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

export NUM_THREADS BUILD_DIR FLOW_SDC RTL_FILES

SETTINGS  := flow/settings.tcl
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
LOGS      := $(BUILD_DIR)/logs

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn place cts route eco trim final gds flow-ci checks check-floorplan ci ci-function ci-early own-checks own-checks-bad views \
        handoff handoff-update handoff-match views-check views-check-bad check-floorplan-bad early picture route-picture targets targets-bad signoff clean FORCE

all: gds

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
	$(call digest,$(RTL_FILES) flow/synth.tcl flow/synth_db.tcl $(SETTINGS))

$(BUILD_DIR)/1_synth.odb: $(BUILD_DIR)/synth.sha256
	@echo "yosys flow/synth.tcl -> $(LOGS)/synth.log"
	@$(YOSYS) -c flow/synth.tcl > $(LOGS)/synth.log 2>&1 || { tail -40 $(LOGS)/synth.log; exit 1; }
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

$(BUILD_DIR)/route.sha256: $(BUILD_DIR)/5_cts.odb FORCE
	$(call digest,$< flow/route.tcl flow/eco_spares.tcl flow/reports.tcl $(SETTINGS) $(SDC_FILES))

$(BUILD_DIR)/6_route.odb: $(BUILD_DIR)/route.sha256
	$(call run_openroad,flow/route.tcl,route)

# A chain end on the divider's early clock tap changes places with its
# neighbour.
$(BUILD_DIR)/scan_ends.sha256: $(BUILD_DIR)/6_route.odb FORCE
	$(call digest,$< flow/scan_ends.tcl $(SETTINGS))

$(BUILD_DIR)/6_scan.odb: $(BUILD_DIR)/scan_ends.sha256
	$(call run_openroad,flow/scan_ends.tcl,scan_ends)
	@grep -h "^scan ends" $(LOGS)/scan_ends.log

$(BUILD_DIR)/eco.sha256: $(BUILD_DIR)/6_scan.odb FORCE
	$(call digest,$< flow/eco.tcl $(SETTINGS) $(SDC_FILES))

# Two passes of one ECO round a mode, each round in its own session on the
# previous round's database and extraction. The first functional round times
# the nets it changes without wires, so the second pass repairs what the
# extraction of the first shows. A round with nothing to fix keeps its input.
$(BUILD_DIR)/6_eco.odb: $(BUILD_DIR)/eco.sha256
	$(call run_openroad,flow/eco.tcl,eco_func_1,ECO_MODE=func ECO_ROUND=1 ECO_INPUT=$(BUILD_DIR)/6_scan ECO_OUTPUT=$(BUILD_DIR)/6_eco_func_1)
	$(call run_openroad,flow/eco.tcl,eco_shift_1,ECO_MODE=shift ECO_ROUND=1 ECO_INPUT=$(BUILD_DIR)/6_eco_func_1 ECO_OUTPUT=$(BUILD_DIR)/6_eco_shift_1)
	$(call run_openroad,flow/eco.tcl,eco_capture_1,ECO_MODE=capture ECO_ROUND=1 ECO_INPUT=$(BUILD_DIR)/6_eco_shift_1 ECO_OUTPUT=$(BUILD_DIR)/6_eco_capture_1)
	$(call run_openroad,flow/eco.tcl,eco_bist_1,ECO_MODE=bist ECO_ROUND=1 ECO_INPUT=$(BUILD_DIR)/6_eco_capture_1 ECO_OUTPUT=$(BUILD_DIR)/6_eco_bist_1)
	$(call run_openroad,flow/eco.tcl,eco_func_2,ECO_MODE=func ECO_ROUND=2 ECO_INPUT=$(BUILD_DIR)/6_eco_bist_1 ECO_OUTPUT=$(BUILD_DIR)/6_eco_func_2)
	$(call run_openroad,flow/eco.tcl,eco_shift_2,ECO_MODE=shift ECO_ROUND=2 ECO_INPUT=$(BUILD_DIR)/6_eco_func_2 ECO_OUTPUT=$(BUILD_DIR)/6_eco_shift_2)
	$(call run_openroad,flow/eco.tcl,eco_capture_2,ECO_MODE=capture ECO_ROUND=2 ECO_INPUT=$(BUILD_DIR)/6_eco_shift_2 ECO_OUTPUT=$(BUILD_DIR)/6_eco_capture_2)
	$(call run_openroad,flow/eco.tcl,eco_bist_2,ECO_MODE=bist ECO_ROUND=2 ECO_INPUT=$(BUILD_DIR)/6_eco_capture_2 ECO_OUTPUT=$(BUILD_DIR)/6_eco)
	@grep -h "^eco " $(foreach round,1 2,$(foreach mode,$(MODES),$(LOGS)/eco_$(mode)_$(round).log))

# The clock insertion is trimmed to its targets on the extraction of the
# repaired layout.
trim: $(BUILD_DIR)/6_trim.odb

$(BUILD_DIR)/trim.sha256: $(BUILD_DIR)/6_eco.odb FORCE
	$(call digest,$< flow/clock_trim.tcl scripts/clock_report.tcl $(SETTINGS) constraints/umon_func.sdc)

$(BUILD_DIR)/6_trim.odb: $(BUILD_DIR)/trim.sha256
	$(call run_openroad,flow/clock_trim.tcl,clock_trim)
	@grep -h "^clock trim" $(LOGS)/clock_trim.log

$(BUILD_DIR)/final.sha256: $(BUILD_DIR)/6_trim.odb FORCE
	$(call digest,$< flow/final.tcl $(SETTINGS) $(SDC_FILES))

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/final.sha256
	$(call run_openroad,flow/final.tcl,final)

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
$(BUILD_DIR)/%_final.gds: $(BUILD_DIR)/%_final.odb $(BUILD_DIR)/klayout.lyt scripts/handoff_gds.py
	@echo "klayout def2stream -> $(LOGS)/gds.log"
	@GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(BUILD_DIR)/$*_final.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$(BUILD_DIR)/$*_final.dated.gds -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	@$(KLAYOUT) -zz -rd in_file=$(BUILD_DIR)/$*_final.dated.gds -rd out_file=$(BUILD_DIR)/$*_final.partial.gds \
	  -r scripts/handoff_gds.py >> $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	@rm $(BUILD_DIR)/$*_final.dated.gds
	@mv $(BUILD_DIR)/$*_final.partial.gds $@
	@ls -l $@

# ------------------------------------------------------------------------------
# Targets outside sign-off
# ------------------------------------------------------------------------------

TARGETS_DB ?= $(BUILD_DIR)/6_final.odb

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

FINAL_STEM ?= 6_final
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
	$(MAKE) handoff
	@status=0; \
	  signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) --out build/signoff/$(DESIGN) || status=1; \
	  $(MAKE) -k targets flow-ci own-checks views-check handoff-match || status=1; \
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

# The project's own checks of the final layout: scan shift and capture
# through every chain against the synthesis, the four-state check of the
# RTL and the synthesised netlist, the spare cells, the gate-level runs of
# the mask hold and MASK_IGN with cell delays, and the floorplan rules.
SCAN_FINAL := --db $(BUILD_DIR)/6_final.odb --reference $(BUILD_DIR)/1_synth.v --report $(BUILD_DIR)/reports/scan_chains.rpt
SPARES     := $(BUILD_DIR)/umon_spares.csv

own-checks: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/1_synth.odb
	scripts/scan_shift.sh $(SCAN_FINAL)
	scripts/xcheck.sh rtl
	scripts/xcheck.sh netlist --netlist $(BUILD_DIR)/1_synth.v
	scripts/check_spares.sh --db $(BUILD_DIR)/6_final.odb --table $(SPARES) --log $(LOGS)/check_spares.log
	scripts/gatesim_mask.sh --netlist $(BUILD_DIR)/6_final.v --out build/checks/gatesim_mask
	scripts/gatesim_r12.sh --netlist $(BUILD_DIR)/6_final.v --out build/checks/gatesim_r12
	@CHECK_DB=$(BUILD_DIR)/6_final.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  > $(LOGS)/check_floorplan_final.log 2>&1 || { cat $(LOGS)/check_floorplan_final.log; exit 1; }
	@tail -1 $(LOGS)/check_floorplan_final.log

# Each own check on a deliberately bad input, which must fail for its own
# reason.
own-checks-bad: $(BUILD_DIR)/4_place.odb $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/1_synth.odb
	! scripts/scan_shift.sh --db $(BUILD_DIR)/4_place.odb --cut 4:200
	scripts/scan_shift.sh $(SCAN_FINAL) --break-capture u_rst_ctrl.reg_live_reg 2>&1 | tee /dev/stderr | grep "^SCAN CAPTURE FAIL: [1-9][0-9]* chains" >/dev/null
	scripts/scan_shift.sh $(SCAN_FINAL) --out build/checks/scan_shift_off_chain --off-chain spare_99_dff1 2>&1 | tee /dev/stderr | grep "^FAIL [0-9]* flops in no chain" >/dev/null
	! scripts/xcheck.sh rtl --break-reset
	! scripts/xcheck.sh netlist --netlist $(BUILD_DIR)/1_synth.v --break-reset
	! scripts/check_spares.sh --db $(BUILD_DIR)/6_final.odb --table $(SPARES) --break group --log $(LOGS)/check_spares_group.log
	grep -q "^FAIL spread" $(LOGS)/check_spares_group.log
	! scripts/check_spares.sh --db $(BUILD_DIR)/6_final.odb --table $(SPARES) --break output --log $(LOGS)/check_spares_output.log
	! scripts/check_spares.sh --db $(BUILD_DIR)/6_final.odb --table $(SPARES) --break clock --log $(LOGS)/check_spares_clock.log
	! scripts/check_spares.sh --db $(BUILD_DIR)/6_final.odb --table $(SPARES) --break tie-buffer --log $(LOGS)/check_spares_tie_buffer.log
	grep -q "^FAIL tie net" $(LOGS)/check_spares_tie_buffer.log
	scripts/gatesim_r12.sh --netlist $(BUILD_DIR)/6_final.v --break hold --out build/checks/gatesim_r12_hold 2>&1 | tee /dev/stderr | grep "^FAIL .*masks held at every core edge" >/dev/null
	@CHECK_DB=$(BUILD_DIR)/6_final.odb CHECK_OFF_CHAIN=u_rst_ctrl.extra_flop $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  > $(LOGS)/check_floorplan_off_chain.log 2>&1; status=$$?; grep "is in no chain" $(LOGS)/check_floorplan_off_chain.log && [ $$status -ne 0 ]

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

ci-function:
	signoff run signoff/$(DESIGN).toml --only $(SIGNOFF_CI_CHECKS) --out build/signoff/ci-function

ci-early: $(BUILD_DIR)/4_place.odb
	signoff run signoff/$(DESIGN).toml --early $< --out build/signoff/ci-early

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
