# Doonerak-IBC build: ORFS synthesis, then our own OpenROAD stages

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place-slice

export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: stamp-always
stamp-always:

# Every stage is a file target behind a stamp that holds the checksums of
# its inputs. The stamp is rewritten only when they change, so a stage reruns
# on new content and never on a new date: $(call content_stamp,stamp,inputs)
define content_stamp
$(1): $(2) stamp-always
	@mkdir -p $$(dir $$@)
	@md5sum $(2) > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new
endef

# ---------------------------------------------------------------- slice

SLICE ?= build/slice
SLICE_DIR := $(abspath $(SLICE))
SLICE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ibc_slice.json"))["files"]))')
SLICE_FLOW := flow/slice
SLICE_SETUP := $(SLICE_FLOW)/settings.tcl flow/common/libs.tcl constraints/ibc_slice.sdc
SLICE_ORFS := $(SLICE_DIR)/orfs/results/asap7/ibc_slice/base
SLICE_ENV := SLICE_BUILD=$(SLICE_DIR) SLICE_SDC=$(abspath constraints/ibc_slice.sdc) QT_QPA_PLATFORM=offscreen

# One OpenROAD stage: $(call slice_stage,script,output database,inputs)
define slice_stage
$(eval $(call content_stamp,$(SLICE_DIR)/stamps/$(1).md5,$(3) $(SLICE_FLOW)/$(1).tcl $(SLICE_SETUP)))
$(SLICE_DIR)/$(2): $(SLICE_DIR)/stamps/$(1).md5
	@mkdir -p $(SLICE_DIR)/logs
	@echo "slice: $(1)"
	@$(SLICE_ENV) /usr/bin/time -f "$(1) %e s" -a -o $(SLICE_DIR)/logs/times.txt \
	  openroad -no_init -threads $(THREADS) -exit $(SLICE_FLOW)/$(1).tcl > $(SLICE_DIR)/logs/$(1).log 2>&1 \
	  || (grep -v STA-1212 $(SLICE_DIR)/logs/$(1).log | tail -20; exit 1)
	@test -f $$@
endef

# synthesis
$(eval $(call content_stamp,$(SLICE_DIR)/stamps/synth.md5,$(SLICE_RTL) $(SLICE_FLOW)/config.mk flow/common/synth.tcl))
$(SLICE_DIR)/1_synth.v: $(SLICE_DIR)/stamps/synth.md5
	@mkdir -p $(SLICE_DIR)/logs
	@echo "slice: synthesis"
	rm -rf $(SLICE_DIR)/orfs
	/usr/bin/time -f "synth %e s" -a -o $(SLICE_DIR)/logs/times.txt \
	  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SLICE_FLOW)/config.mk WORK_HOME=$(SLICE_DIR)/orfs \
	  SLICE_RTL="$(abspath $(SLICE_RTL))" NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" \
	  $(SLICE_ORFS)/1_2_yosys.v > $(SLICE_DIR)/logs/synth.log 2>&1 || (tail -20 $(SLICE_DIR)/logs/synth.log; exit 1)
	cp $(SLICE_ORFS)/1_2_yosys.v $@
	cp $(SLICE_DIR)/orfs/reports/asap7/ibc_slice/base/synth_stat.txt $(SLICE_DIR)/synth_stat.txt

# floorplan, SRAMs, scan flops, power grid, pins
$(eval $(call slice_stage,floorplan,2_1_floorplan.odb,$(SLICE_DIR)/1_synth.v))
$(eval $(call slice_stage,macros,2_2_macros.odb,$(SLICE_DIR)/2_1_floorplan.odb))
$(eval $(call slice_stage,scan_replace,2_3_scan.odb,$(SLICE_DIR)/2_2_macros.odb))
$(eval $(call slice_stage,pdn,2_4_pdn.odb,$(SLICE_DIR)/2_3_scan.odb))
$(eval $(call slice_stage,pins,2_5_pins.odb,$(SLICE_DIR)/2_4_pdn.odb))

# global placement, chains, repair and legal placement
$(eval $(call slice_stage,place,3_1_gplace.odb,$(SLICE_DIR)/2_5_pins.odb))
$(eval $(call slice_stage,scan_stitch,3_2_stitch.odb,$(SLICE_DIR)/3_1_gplace.odb))
$(eval $(call slice_stage,detail_place,3_3_place.odb,$(SLICE_DIR)/3_2_stitch.odb))

# clock tree, then setup and hold repair in the flow mode and hold in shift
CLOCK_STAGE_SCRIPTS := flow/common/clock_balance.tcl flow/common/scan_order.tcl
$(eval $(call slice_stage,cts,4_1_cts.odb,$(SLICE_DIR)/3_3_place.odb $(CLOCK_STAGE_SCRIPTS)))
$(eval $(call slice_stage,cts_repair,4_2_repair.odb,$(SLICE_DIR)/4_1_cts.odb))
$(eval $(call slice_stage,shift_hold,4_3_shift.odb,$(SLICE_DIR)/4_2_repair.odb))

# routing, an ECO on extracted parasitics, filler and the final database, netlist and DEF
$(eval $(call slice_stage,global_route,5_1_grt.odb,$(SLICE_DIR)/4_3_shift.odb))
$(eval $(call slice_stage,detail_route,5_2_route.odb,$(SLICE_DIR)/5_1_grt.odb))
$(eval $(call slice_stage,eco,5_3_eco.odb,$(SLICE_DIR)/5_2_route.odb))
$(eval $(call slice_stage,final,6_final.odb,$(SLICE_DIR)/5_3_eco.odb))
$(SLICE_DIR)/6_final.def $(SLICE_DIR)/6_final.v: $(SLICE_DIR)/6_final.odb
	@test -f $@

# GDS from the final DEF, with the cells as instances of the kit's layouts.
# The technology file names its LEFs relative to the DEF's folder, so it is
# written there; streamed from elsewhere the GDS would lose its vias.
ASAP7 := $(FLOW_HOME)/platforms/asap7
SLICE_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7)/lef/fakeram_256x128.lef
SLICE_GDS_CELLS := $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds
$(SLICE_DIR)/6_final.gds: $(SLICE_DIR)/6_final.def
	@echo "slice: gds"
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output $(SLICE_DIR)/klayout.lyt --lef-files $(SLICE_LEFS) --reference-dir $(SLICE_DIR)
	cd $(SLICE_DIR) && GDS_ALLOW_EMPTY='fakeram.*' /usr/bin/time -f "gds %e s" -a -o logs/times.txt \
	  klayout -zz -rd design_name=ibc_slice -rd in_def=6_final.def -rd in_files="$(SLICE_GDS_CELLS)" \
	  -rd seal_file= -rd out_file=6_final.gds -rd tech_file=klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > logs/gds.log 2>&1 || { tail -20 logs/gds.log; exit 1; }
	@! grep -E "ERROR" $(SLICE_DIR)/logs/gds.log

.PHONY: synth-slice floorplan-slice place-slice cts-slice route-slice final-slice report-slice views-slice \
  check-slice ci-flow early-slice

synth-slice: $(SLICE_DIR)/1_synth.v
floorplan-slice: $(SLICE_DIR)/2_5_pins.odb
place-slice: $(SLICE_DIR)/3_3_place.odb
cts-slice: $(SLICE_DIR)/4_3_shift.odb
route-slice: $(SLICE_DIR)/5_2_route.odb
final-slice: $(SLICE_DIR)/6_final.gds

# Timing of one stage in every mode (setup at SS, hold at FF), area, cells
# and the picture: make report-slice SLICE_STAGE=5_1_grt
SLICE_STAGE ?= 3_3_place
report-slice: $(SLICE_DIR)/$(SLICE_STAGE).odb
	@mkdir -p $(SLICE_DIR)/reports
	@for mode in func mbist shift flow; do \
	  $(SLICE_ENV) REPORT_STAGE=$(SLICE_STAGE) MODE=$$mode openroad -no_init -threads $(THREADS) -exit \
	    $(SLICE_FLOW)/report.tcl > $(SLICE_DIR)/logs/report_$(SLICE_STAGE)_$$mode.log 2>&1 \
	    || { tail -20 $(SLICE_DIR)/logs/report_$(SLICE_STAGE)_$$mode.log; exit 1; }; \
	  grep -E "^report |^core|^standard|^utilization|^SLVT|^flow" $(SLICE_DIR)/logs/report_$(SLICE_STAGE)_$$mode.log; \
	done

# Abstract and Liberty views for the top level: the extraction in a session
# of its own, then one session a corner that reads its SPEF. They
# come from the final database once it exists. Until then they come from the
# repaired tree, so a top build never starts the slice's routing itself.
SLICE_VIEW_STAGE ?= $(if $(wildcard $(SLICE_DIR)/6_final.odb),6_final,4_3_shift)
VIEWS := $(SLICE_DIR)/views
SLICE_VIEW_FILES := $(VIEWS)/ibc_slice.lef $(VIEWS)/ibc_slice_ss.lib $(VIEWS)/ibc_slice_ff.lib $(VIEWS)/ibc_slice_tt.lib \
  $(VIEWS)/ibc_slice_cts_ss.lib
$(eval $(call content_stamp,$(SLICE_DIR)/stamps/views.md5,$(SLICE_DIR)/$(SLICE_VIEW_STAGE).odb $(SLICE_FLOW)/views.tcl $(SLICE_SETUP)))
$(SLICE_VIEW_FILES) &: $(SLICE_DIR)/stamps/views.md5
	@mkdir -p $(VIEWS) $(SLICE_DIR)/logs
	@for corner in extract SS FF TT; do \
	  $(SLICE_ENV) VIEW_STAGE=$(SLICE_VIEW_STAGE) VIEW_CORNER=$$corner openroad -no_init -threads $(THREADS) -exit \
	    $(SLICE_FLOW)/views.tcl > $(SLICE_DIR)/logs/views_$$corner.log 2>&1 \
	    || { tail -20 $(SLICE_DIR)/logs/views_$$corner.log; exit 1; }; \
	  grep -E "^views:" $(SLICE_DIR)/logs/views_$$corner.log; \
	done
views-slice: $(SLICE_VIEW_FILES)

# Floorplan and scan targets of the placed slice
check-slice: $(SLICE_DIR)/3_3_place.odb
	$(SLICE_ENV) CHECK_DB=$(SLICE_DIR)/3_3_place.odb openroad -no_init -threads 1 -exit scripts/check_floorplan_slice.tcl

# CI: the slice through placement, with the constraint and database checks
ci-flow: $(SLICE_DIR)/3_3_place.odb
	@for mode in func mbist shift; do \
	  $(SLICE_ENV) CHECK_DB=$(SLICE_DIR)/3_3_place.odb MODE=$$mode openroad -no_init -threads $(THREADS) -exit \
	    $(SLICE_FLOW)/ci_checks.tcl 2>&1 | tee $(SLICE_DIR)/logs/ci_$$mode.log | grep -E "^ci|Error" || true; \
	  if grep -qE "STA-03(49|51|54|61|63|66)|^Error|ci: FAIL" $(SLICE_DIR)/logs/ci_$$mode.log \
	    || ! grep -qx "ci: pass $$mode" $(SLICE_DIR)/logs/ci_$$mode.log; then \
	    grep -E "STA-03(49|51|54|61|63|66)|^Error|ci: FAIL" $(SLICE_DIR)/logs/ci_$$mode.log | head -20 || true; \
	    echo "ci-flow: $$mode failed"; exit 1; \
	  fi; \
	done
	$(SLICE_ENV) CHECK_DB=$(SLICE_DIR)/3_3_place.odb openroad -no_init -threads 1 -exit scripts/check_floorplan_slice.tcl

# The command's own early checks on the placed database
early-slice: $(SLICE_DIR)/3_3_place.odb
	signoff run signoff/ibc_slice.toml --early $(SLICE_DIR)/3_3_place.odb

# ---------------------------------------------------------------- top

# The top level's stages come from its own file.
-include flow/top/top.mk

# CI
-include ci.mk
-include checks.mk
include handoff.mk
include eco/eco1/eco.mk
