FLOW_HOME ?= /opt/orfs/flow
SHELL = /bin/bash
NUM_CORES ?= 6
WORK ?= build/flow
FLOW_VARIANT ?= base
RESULTS = $(WORK)/results/ihp-sg13g2/brx_chip/$(FLOW_VARIANT)
LOGS = $(WORK)/logs/ihp-sg13g2/brx_chip/$(FLOW_VARIANT)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(CURDIR)/$(WORK) NUM_CORES=$(NUM_CORES)
STAGE = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(2)
FLOW_TCL = flow/config.mk flow/common.tcl
SDC = $(wildcard constraints/*.sdc)

.PHONY: synth floorplan place cts route finish gds eco check-floorplan utilization early
.DELETE_ON_ERROR:

# CONTENT STAMPS
# A stage is redone when the content of its sources changes, not their dates, so that a
# fresh checkout over a kept build folder starts where the sources last changed. Each
# stamp is rewritten only when the digest of its files differs.
STAMPS = $(WORK)/stamps/$(FLOW_VARIANT)
define stamp
$(STAMPS)/$(1).sum: FORCE
	@mkdir -p $(STAMPS)
	@cat $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
.PHONY: FORCE
FORCE:

$(eval $(call stamp,synth,$(sort $(wildcard rtl/*.sv)) flow/config.mk))
$(eval $(call stamp,floorplan,flow/floorplan.tcl flow/pad_order.tcl flow/make_tracks.tcl $(FLOW_TCL)))
$(eval $(call stamp,scan,flow/scan_replace.tcl $(FLOW_TCL)))
$(eval $(call stamp,pdn,flow/pdn.tcl $(FLOW_TCL)))
$(eval $(call stamp,global_place,flow/global_place.tcl flow/scan_stitch.tcl flow/share_ties.tcl flow/spare_cells.tcl $(FLOW_TCL) $(SDC)))
$(eval $(call stamp,detail_place,flow/detail_place.tcl flow/flow_checks.tcl $(FLOW_TCL) $(SDC)))
$(eval $(call stamp,cts,flow/cts.tcl flow/clock_checks.tcl $(FLOW_TCL) $(SDC)))
$(eval $(call stamp,test_hold,flow/test_hold.tcl $(FLOW_TCL) $(SDC)))
$(eval $(call stamp,global_route,flow/global_route.tcl flow/fastroute.tcl $(FLOW_TCL) $(SDC)))
$(eval $(call stamp,detail_route,flow/detail_route.tcl flow/decap.tcl $(FLOW_TCL)))
$(eval $(call stamp,finish,flow/finish.tcl flow/clock_checks.tcl flow/spare_cells.tcl $(FLOW_TCL) $(SDC)))
$(eval $(call stamp,gds,flow/seal_fill.py flow/config.mk))
$(eval $(call stamp,eco,flow/eco.tcl flow/eco_clock.tcl $(FLOW_TCL) $(SDC)))

# SYNTHESIS
synth: $(RESULTS)/1_synth.odb
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sum
	$(ORFS) synth

# FLOORPLAN, SCAN REPLACEMENT AND GRID
floorplan: $(RESULTS)/2_3_pdn.odb
$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sum
	$(call STAGE,floorplan,2_1_floorplan)
$(RESULTS)/2_2_scan.odb: $(RESULTS)/2_1_floorplan.odb $(STAMPS)/scan.sum
	$(call STAGE,scan_replace,2_2_scan)
$(RESULTS)/2_3_pdn.odb: $(RESULTS)/2_2_scan.odb $(STAMPS)/pdn.sum
	$(call STAGE,pdn,2_3_pdn)

# PLACEMENT
place: $(RESULTS)/3_2_detail_place.odb
$(RESULTS)/3_1_global_place.odb: $(RESULTS)/2_3_pdn.odb $(STAMPS)/global_place.sum
	$(call STAGE,global_place,3_1_global_place)
$(RESULTS)/3_2_detail_place.odb: $(RESULTS)/3_1_global_place.odb $(STAMPS)/detail_place.sum
	$(call STAGE,detail_place,3_2_detail_place)

# CLOCK TREE
cts: $(RESULTS)/4_3_bist_hold.odb
$(RESULTS)/4_1_cts.odb: $(RESULTS)/3_2_detail_place.odb $(STAMPS)/cts.sum
	$(call STAGE,cts,4_1_cts)
# Hold repair in scan test, timed with the scan-test constraints alone
$(RESULTS)/4_2_test_hold.odb: $(RESULTS)/4_1_cts.odb $(STAMPS)/test_hold.sum
	$(call STAGE,test_hold,4_2_test_hold) HOLD_FROM=4_1_cts HOLD_TO=4_2_test_hold HOLD_SDC=$(CURDIR)/constraints/brx_chip_test.sdc \
	  HOLD_TESTER_INPUTS=1
# Hold repair in BIST, with port B of u_rfifo on core_clk
$(RESULTS)/4_3_bist_hold.odb: $(RESULTS)/4_2_test_hold.odb $(STAMPS)/test_hold.sum
	$(call STAGE,test_hold,4_3_bist_hold) HOLD_FROM=4_2_test_hold HOLD_TO=4_3_bist_hold HOLD_SDC=$(CURDIR)/constraints/brx_chip_bist.sdc

# ROUTING
route: $(RESULTS)/5_2_route.odb
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_3_bist_hold.odb $(STAMPS)/global_route.sum
	$(call STAGE,global_route,5_1_grt)
$(RESULTS)/5_2_route.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/detail_route.sum
	$(call STAGE,detail_route,5_2_route)

# FILL AND HAND-OFF VIEWS
finish: $(RESULTS)/6_final.odb
$(RESULTS)/6_final.odb: $(RESULTS)/5_2_route.odb $(STAMPS)/finish.sum
	$(call STAGE,finish,6_final)

# GDS
# The flow's KLayout set-up streams the DEF with the cells' and macros' layouts. The kit's
# seal ring and fill then go into the top cell, clear of the keep-out.
KLAYOUT_KIT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
GDS_FILL_AREAS ?= TopMetal
gds: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb $(STAMPS)/gds.sum
	$(ORFS) do-gds
	set -o pipefail; $(KLAYOUT_KIT) -r flow/seal_fill.py -rd outline_file=$(RESULTS)/6_final_outline.txt \
	  -rd fill_areas="$(GDS_FILL_AREAS)" -rd output=$@ $(RESULTS)/6_1_merged.gds \
	  2>&1 | tee $(LOGS)/6_3_seal_fill.log

# ECO
# The ECO patches a routed database into a variant of its own, which is then finished and
# streamed like the base. It runs in three rounds, each on sign-off's extraction of its source:
# eco patches the base, eco2 patches eco, so that the second round repairs what the first
# round's new routes left, as sign-off reads them, and eco3 patches eco2 with repeaters on the
# clock nets that detour round the macro rows as well (flow/eco_clock.tcl, DETOURS). The
# repeaters go into the last round alone, since they are placed on the routed path of a net,
# which an earlier round's rerouting can move. Sign-off's extraction of a variant is a run of
# its parasitics check, one SPEF a corner.
VARIANT_RESULTS = $(WORK)/results/ihp-sg13g2/brx_chip/$(1)
ECO_RESULTS = $(call VARIANT_RESULTS,eco)
SIGNOFF_BASE = build/signoff_base
ECO_DETOUR_ROUND ?= 400
define eco_round
# $(1): the round's variant, $(2): its source variant, $(3): sign-off's extraction of the source,
# $(4): the shortest routed clock path (um) that gets a detour repeater, empty for none
$(3)/parasitics/slow_1p08V_125C.spef: $(call VARIANT_RESULTS,$(2))/6_final.odb
	signoff run signoff/brx_chip.toml -D work=$(WORK) -D variant=$(2) --only parasitics --out $(3)
$(call VARIANT_RESULTS,$(1))/5_2_route.odb: $(call VARIANT_RESULTS,$(2))/6_final.odb $(STAMPS)/eco.sum \
  $(3)/parasitics/slow_1p08V_125C.spef
	rm -f $(call VARIANT_RESULTS,$(1))/6_final.*
	$(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_3_eco \
	  ECO_SOURCE=$(CURDIR)/$(call VARIANT_RESULTS,$(2))/6_final.odb ECO_SPEF_DIR=$(CURDIR)/$(3)/parasitics ECO_NAME=$(1) \
	  ECO_DETOUR_LENGTH=$(4)
$(call VARIANT_RESULTS,$(1))/6_final.gds: $(call VARIANT_RESULTS,$(1))/5_2_route.odb $(STAMPS)/finish.sum $(STAMPS)/gds.sum
	$(MAKE) --no-print-directory FLOW_VARIANT=$(1) -o $$< finish gds
$(call VARIANT_RESULTS,$(1))/6_final.odb $(call VARIANT_RESULTS,$(1))/6_final.v: $(call VARIANT_RESULTS,$(1))/6_final.gds
	@test -f $$@
endef
eco: $(call VARIANT_RESULTS,eco3)/6_final.gds
ifeq ($(FLOW_VARIANT),base)
$(eval $(call eco_round,eco,base,$(SIGNOFF_BASE),))
$(eval $(call eco_round,eco2,eco,build/signoff_eco,))
$(eval $(call eco_round,eco3,eco2,build/signoff_eco2,$(ECO_DETOUR_ROUND)))
endif

# CHECKS
check-floorplan: $(RESULTS)/3_2_detail_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(CURDIR)/$< CHECK_SCAN=$(CHECK_SCAN)

# Core utilization of any stage's database, measured as check-floorplan measures it at placement
UTIL_ODB ?= $(RESULTS)/6_final.odb
utilization:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/utilization.tcl RUN_LOG_NAME_STEM=utilization \
	  UTIL_ODB=$(abspath $(UTIL_ODB))

early: $(RESULTS)/3_2_detail_place.odb
	signoff run signoff/brx_chip.toml --early $<

# FUNCTION
.PHONY: bench model-test cases ci signoff

bench:
	signoff run signoff/brx_chip.toml --only lock,design,bench --out build/signoff_bench

model-test:
	python3 -m pytest -q model

cases:
	python3 model/make_cases.py

# RESET DOMAINS
# Reset-domain crossings of the RTL in function mode, with the allowed ones in scripts/reset_domains.toml. The
# cases check the check itself: the faulty module must fail (status 1) and the mended one pass.
.PHONY: rdc rdc-cases
RDC_OUT ?= build/rdc
RDC_CASES = tests/cases/reset_domains
rdc:
	python3 scripts/reset_domains.py --out $(RDC_OUT)/brx_chip

rdc-cases:
	status=0; python3 scripts/reset_domains.py $(RDC_CASES)/bad_link.sv --out $(RDC_OUT)/bad_link || status=$$?; \
	  test $$status -eq 1
	python3 scripts/reset_domains.py $(RDC_CASES)/good_link.sv --out $(RDC_OUT)/good_link

# CONTINUOUS INTEGRATION
# The bench with coverage and mutants, the reset-domain check, the flow through placement with its own checks, and
# the early sign-off run.
ci: model-test rdc
	signoff run signoff/brx_chip.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci
	$(MAKE) place
	$(MAKE) check-floorplan
	signoff run signoff/brx_chip.toml --early $(RESULTS)/3_2_detail_place.odb

# SIGN-OFF
# The whole flow to the routed base, the ECO on sign-off's extraction of it, the ECO's GDS, the sign-off command
# in every mode, then the project's own checks. Both are run even if the first fails, and the target fails if
# either does. SIGNOFF_VARIANT=base signs off the base layout without the ECO.
SIGNOFF_VARIANT ?= eco3
signoff: $(WORK)/results/ihp-sg13g2/brx_chip/$(SIGNOFF_VARIANT)/6_final.gds
	status=0; \
	signoff run signoff/brx_chip.toml -D work=$(WORK) -D variant=$(SIGNOFF_VARIANT) --record --out build/signoff_full || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# Placed timing in a mode: make report-timing REPORT_SDC=constraints/brx_chip_func.sdc
REPORT_STAGE ?= 3_2_detail_place
REPORT_SDC ?= constraints/brx_chip_func.sdc
report-timing: $(RESULTS)/$(REPORT_STAGE).odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=report_timing_$(REPORT_STAGE) \
	  REPORT_STAGE=$(REPORT_STAGE) REPORT_SDC=$(CURDIR)/$(REPORT_SDC)

# Layout picture of a stage: make picture PICTURE_STAGE=3_2_detail_place
PICTURE_STAGE ?= 3_2_detail_place
PICTURE_FILE ?= build/pictures/$(PICTURE_STAGE).png
picture: $(RESULTS)/$(PICTURE_STAGE).odb
	mkdir -p $(dir $(PICTURE_FILE))
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/layout_picture.tcl RUN_LOG_NAME_STEM=picture \
	  PICTURE_STAGE=$(PICTURE_STAGE) PICTURE_FILE=$(CURDIR)/$(PICTURE_FILE)

# OWN SIGN-OFF CHECKS
# The IR check takes the toggle counts of the bench's workload and mbist runs on the RTL,
# renamed to the final netlist's drivers (SAIF). The timer propagates them to the other nets.
# Set empty, the check falls back to its stated vectorless toggle rate and says so.
FINAL = $(WORK)/results/ihp-sg13g2/brx_chip/$(SIGNOFF_VARIANT)/6_final
ACTIVITY = build/own/activity
WORKLOAD_ACTIVITY ?= $(ACTIVITY)/workload.saif
BIST_ACTIVITY ?= $(ACTIVITY)/mbist.saif
ACTIVITY_SCOPE ?= brx_tb/dut
OWN_OPENROAD = openroad -exit -no_splash -threads 4
SLEW_MODES = func shift capture bist
SLEW_CORNERS = slow typ fast

.PHONY: own-checks activity ir-sustained ir-bist clock-slew four-state scan-shift

include flow/route_layers.mk
include flow/gate_bist.mk

own-checks: ir-sustained ir-bist clock-slew four-state scan-shift route-layers gate-bist

# PAD-RING PROBE
# The kit's main and extra DRC rules on a cut of the pad ring, the bond pads and the core ring
# (scripts/drc_padring.py): sign-off leaves the extra rules out at this size and reads no cut
# inside a pad. It is a probe, not one of the own checks: the kit's bond pad against the kit's
# I/O cells breaks recommended pad rules that no setting of this flow mends (README, Known
# issues), so it fails on every layout of this pad ring, and its markers are read by rule. Its case checks the check: two overlapping TopVia1 cuts in the band must fail
# it (status 1) with a TV1.a marker (make drc-padring-case).
PYTHON_EXE ?= python3
PADRING_OUT ?= build/own/drc_padring
PADRING_THREADS ?= 4
.PHONY: drc-padring
drc-padring: $(FINAL).odb $(FINAL).gds
	mkdir -p $(PADRING_OUT)
	PADRING_ODB=$(FINAL).odb PADRING_BOXES=$(PADRING_OUT)/boxes.txt \
	  openroad -exit -no_splash -threads 1 scripts/drc_padring.tcl
	$(PYTHON_EXE) scripts/drc_padring.py $(FINAL).gds brx_chip $(PADRING_OUT)/boxes.txt \
	  --out $(PADRING_OUT)/run --threads $(PADRING_THREADS)

.PHONY: drc-padring-case
drc-padring-case:
	$(PYTHON_EXE) scripts/drc_padring_case.py $(PADRING_OUT)/case
	status=0; $(PYTHON_EXE) scripts/drc_padring.py $(PADRING_OUT)/case/bad.gds brx_chip $(PADRING_OUT)/case/boxes.txt \
	  --out $(PADRING_OUT)/case/run --threads 2 || status=$$?; \
	  test $$status -eq 1 && grep -q '^TV1.a,' $(PADRING_OUT)/case/run/markers.csv

ir-sustained: $(FINAL).odb $(WORKLOAD_ACTIVITY)
	IR_WORKLOAD=sustained IR_ODB=$(FINAL).odb IR_SPEF=$(wildcard $(FINAL).spef) \
	  IR_ACTIVITY=$(WORKLOAD_ACTIVITY) IR_SCOPE=$(ACTIVITY_SCOPE) $(OWN_OPENROAD) scripts/ir_em.tcl

ir-bist: $(FINAL).odb $(BIST_ACTIVITY)
	IR_WORKLOAD=bist IR_ODB=$(FINAL).odb IR_SPEF=$(wildcard $(FINAL).spef) \
	  IR_ACTIVITY=$(BIST_ACTIVITY) IR_SCOPE=$(ACTIVITY_SCOPE) $(OWN_OPENROAD) scripts/ir_em.tcl

# Bench runs for the IR check
activity: $(WORKLOAD_ACTIVITY) $(BIST_ACTIVITY)
$(ACTIVITY)/obj/activity_sim: scripts/activity.sh scripts/activity.vlt scripts/activity_top.sv tb/brx_tb.sv \
  tb/sg13g2_models.sv $(wildcard rtl/*.sv)
	scripts/activity.sh build $(ACTIVITY)/obj
	touch $@
$(ACTIVITY)/%.saif: $(ACTIVITY)/obj/activity_sim $(FINAL).v scripts/saif_flatten.py $(wildcard tests/cases/*/*/*.hex)
	scripts/activity.sh run $* $(FINAL).v $@

# One corner is loaded in each session, with sign-off's extraction of that corner.
SLEW_SPEF_DIR ?= build/signoff_full/parasitics
SLEW_SPEF_slow = slow_1p08V_125C
SLEW_SPEF_typ = typ_1p20V_25C
SLEW_SPEF_fast = fast_1p32V_m40C
clock-slew: $(FINAL).odb
	@status=0; for mode in $(SLEW_MODES); do for corner in $(SLEW_CORNERS); do \
	  case $$corner in slow) spef=$(SLEW_SPEF_slow);; typ) spef=$(SLEW_SPEF_typ);; fast) spef=$(SLEW_SPEF_fast);; esac; \
	  SLEW_MODE=$$mode SLEW_CORNER=$$corner SLEW_ODB=$(FINAL).odb SLEW_SPEF=$(SLEW_SPEF_DIR)/$$spef.spef \
	    $(OWN_OPENROAD) scripts/clock_slew.tcl || status=1; \
	done; done; exit $$status

four-state: $(FINAL).v
	scripts/four_state.sh $(FINAL).v

scan-shift: $(FINAL).v $(RESULTS)/scan_chains.tsv
	scripts/scan_shift.sh $(FINAL).v $(RESULTS)/scan_chains.tsv

# Board timing at the pins for the integration notes, one corner a session on sign-off's
# extraction of that corner. It reports figures and sets no limit, so it is not one of the
# own checks.
PORT_ODB ?= $(FINAL).odb
PORT_SPEF_DIR ?= build/signoff_full/parasitics
PORT_OUT ?= build/own
PORT_CORNERS = slow typ fast
PORT_SPEF_slow = slow_1p08V_125C
PORT_SPEF_typ = typ_1p20V_25C
PORT_SPEF_fast = fast_1p32V_m40C
.PHONY: port-timing
port-timing: $(PORT_ODB)
	@status=0; $(foreach corner,$(PORT_CORNERS),PORT_CORNER=$(corner) PORT_ODB=$(PORT_ODB) \
	  PORT_SPEF=$(PORT_SPEF_DIR)/$(PORT_SPEF_$(corner)).spef PORT_OUT=$(PORT_OUT) FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_splash -threads 2 scripts/port_timing.tcl || status=1;) exit $$status

# Files that the finishing and placement stages write beside their databases
$(RESULTS)/6_final.v: $(RESULTS)/6_final.odb
	@test -f $@
$(RESULTS)/scan_chains.tsv: $(RESULTS)/3_2_detail_place.odb
	@test -f $@

# HAND-OFF VIEWS AND PACKAGE
include flow/views.mk
include flow/pictures.mk
