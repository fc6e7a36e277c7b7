# Top level: ORFS synthesis against the slice's views, then our own stages through placement.
# Included by the Makefile, whose content_stamp, DONT_USE and THREADS it uses.

TOP ?= build/top
TOP_DIR := $(abspath $(TOP))
TOP_VIEWS ?= $(abspath build/slice/views)
TOP_THREADS ?= $(THREADS)
TOP_FLOW := flow/top
TOP_RTL := $(shell python3 $(TOP_FLOW)/sources.py .)
TOP_SLICE_VIEWS := $(TOP_VIEWS)/ibc_slice.lef $(TOP_VIEWS)/ibc_slice_ss.lib
TOP_SETUP := $(TOP_FLOW)/load.tcl $(TOP_FLOW)/settings.tcl flow/common/libs.tcl constraints/ibc_top.sdc \
  $(TOP_SLICE_VIEWS) $(TOP_VIEWS)/ibc_slice_ff.lib $(TOP_VIEWS)/ibc_slice_cts_ss.lib
TOP_ORFS := $(TOP_DIR)/orfs/results/asap7/ibc_top/base
TOP_ENV := TOP_BUILD=$(TOP_DIR) SLICE_VIEWS=$(TOP_VIEWS) QT_QPA_PLATFORM=offscreen

# One OpenROAD stage: $(call top_stage,script,output database,inputs)
define top_stage
$(eval $(call content_stamp,$(TOP_DIR)/stamps/$(1).md5,$(3) $(TOP_FLOW)/$(1).tcl $(TOP_SETUP)))
$(TOP_DIR)/$(2): $(TOP_DIR)/stamps/$(1).md5
	@mkdir -p $(TOP_DIR)/logs
	@echo "top: $(1)"
	@$(TOP_ENV) /usr/bin/time -f "$(1) %e s" -a -o $(TOP_DIR)/logs/times.txt \
	  openroad -no_init -threads $(TOP_THREADS) -exit $(TOP_FLOW)/$(1).tcl > $(TOP_DIR)/logs/$(1).log 2>&1 \
	  || (grep -v STA-1212 $(TOP_DIR)/logs/$(1).log | tail -20; exit 1)
	@test -f $$@
endef

# synthesis
$(eval $(call content_stamp,$(TOP_DIR)/stamps/synth.md5,$(TOP_RTL) $(TOP_FLOW)/config.mk $(TOP_FLOW)/sources.py flow/common/synth.tcl constraints/ibc_top.sdc $(TOP_SLICE_VIEWS)))
$(TOP_DIR)/1_synth.v: $(TOP_DIR)/stamps/synth.md5
	@mkdir -p $(TOP_DIR)/logs
	@echo "top: synthesis"
	rm -rf $(TOP_DIR)/orfs
	/usr/bin/time -f "synth %e s" -a -o $(TOP_DIR)/logs/times.txt \
	  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_DIR)/orfs \
	  SLICE_VIEWS=$(TOP_VIEWS) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(DONT_USE)" \
	  $(TOP_ORFS)/1_2_yosys.v > $(TOP_DIR)/logs/synth.log 2>&1 || (tail -20 $(TOP_DIR)/logs/synth.log; exit 1)
	cp $(TOP_ORFS)/1_2_yosys.v $@
	cp $(TOP_DIR)/orfs/reports/asap7/ibc_top/base/synth_stat.txt $(TOP_DIR)/synth_stat.txt

# floorplan, pins, slices, power grid
$(eval $(call top_stage,floorplan,2_1_floorplan.odb,$(TOP_DIR)/1_synth.v))
$(eval $(call top_stage,pins,2_2_pins.odb,$(TOP_DIR)/2_1_floorplan.odb))
$(eval $(call top_stage,slices,2_3_slices.odb,$(TOP_DIR)/2_2_pins.odb))
$(eval $(call top_stage,pdn,2_4_pdn.odb,$(TOP_DIR)/2_3_slices.odb))

# scan flops, global placement, chains, repair and legal placement
$(eval $(call top_stage,scan_replace,3_1_scan_replace.odb,$(TOP_DIR)/2_4_pdn.odb))
$(eval $(call top_stage,place,3_2_place_gp.odb,$(TOP_DIR)/3_1_scan_replace.odb))
$(eval $(call top_stage,scan_stitch,3_3_scan_stitch.odb,$(TOP_DIR)/3_2_place_gp.odb))
$(eval $(call top_stage,detail_place,3_4_place.odb,$(TOP_DIR)/3_3_scan_stitch.odb $(TOP_FLOW)/picture.tcl))

# clock tree, setup and hold repair in func, hold in shift
TOP_FIGURES := $(TOP_FLOW)/figures.tcl
$(eval $(call top_stage,cts,4_1_cts.odb,$(TOP_DIR)/3_4_place.odb $(TOP_VIEWS)/ibc_slice_cts_ss.lib $(CLOCK_STAGE_SCRIPTS)))
$(eval $(call top_stage,cts_repair,4_2_cts_repair.odb,$(TOP_DIR)/4_1_cts.odb $(TOP_FIGURES)))
$(eval $(call top_stage,hold_shift,4_3_hold_shift.odb,$(TOP_DIR)/4_2_cts_repair.odb $(TOP_FIGURES)))

# global route with its repair, detailed route, filler, and an ECO of threshold-voltage swaps
$(eval $(call top_stage,groute,5_1_grt.odb,$(TOP_DIR)/4_3_hold_shift.odb $(TOP_FIGURES)))
$(eval $(call top_stage,droute,5_2_route.odb,$(TOP_DIR)/5_1_grt.odb $(TOP_FIGURES)))
$(eval $(call top_stage,fill,5_3_fill.odb,$(TOP_DIR)/5_2_route.odb))

# threshold-voltage swaps, then delay cells on what they leave; final database, DEF, netlist and SPEF, and the routed picture
$(eval $(call top_stage,eco,5_4_eco.odb,$(TOP_DIR)/5_3_fill.odb))
$(eval $(call top_stage,eco_hold,5_5_eco_hold.odb,$(TOP_DIR)/5_4_eco.odb))

# clock ECO: slice clk pins within their budget and clock slew, by threshold-voltage swaps on the
# tree; then the hold cells that extracted timing no longer needs taken out
$(eval $(call top_stage,eco_clock,5_6_eco_clock.odb,$(TOP_DIR)/5_5_eco_hold.odb))
$(eval $(call top_stage,eco_trim,5_7_eco_trim.odb,$(TOP_DIR)/5_6_eco_clock.odb))
$(eval $(call top_stage,final,6_final.odb,$(TOP_DIR)/5_7_eco_trim.odb $(TOP_FIGURES) $(TOP_FLOW)/picture_routed.tcl))
$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef: $(TOP_DIR)/6_final.odb
	@test -f $@

# GDS: the top's DEF with the kit's cells and the slice's own GDS merged in. The
# technology file names its LEFs relative to the DEF's folder, so it is written there.
TOP_SLICE_GDS ?= $(abspath build/slice/6_final.gds)
TOP_ASAP7 := $(FLOW_HOME)/platforms/asap7
TOP_LEFS := $(TOP_ASAP7)/lef/asap7_tech_1x_201209.lef $(TOP_ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(TOP_ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP_ASAP7)/lef/fakeram_256x128.lef $(TOP_VIEWS)/ibc_slice.lef
TOP_GDS_CELLS := $(TOP_ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(TOP_ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.def $(TOP_SLICE_GDS)
	@echo "top: gds"
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_ASAP7)/KLayout/asap7.lyt \
	  --output $(TOP_DIR)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_DIR)
	cd $(TOP_DIR) && GDS_ALLOW_EMPTY='fakeram.*' /usr/bin/time -f "gds %e s" -a -o logs/times.txt \
	  klayout -zz -rd design_name=ibc_top -rd in_def=6_final.def -rd in_files="$(TOP_GDS_CELLS) $(TOP_SLICE_GDS)" \
	  -rd seal_file= -rd out_file=6_final.gds -rd tech_file=klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > logs/gds.log 2>&1 || { tail -20 logs/gds.log; exit 1; }
	@! grep -E "ERROR" $(TOP_DIR)/logs/gds.log

# Flat timing: both levels' final netlists and SPEF, every mode at SS and FF, one sta session each.
# Every session reads the clock tree slew too, and a TT session in each mode reads only that.
# FLAT_TOP names another top's folder with its 6_final.v and 6_final.spef, as make eco1-flat-timing does.
FLAT_TOP ?= $(TOP_DIR)
FLAT_DIR ?= $(FLAT_TOP)/flat
FLAT_SLICE_DB ?= $(abspath build/slice/6_final.odb)
FLAT_MODES := func mbist shift
FLAT_CORNERS := SS FF
FLAT_SLEW_CORNERS := SS TT FF
$(FLAT_DIR)/ibc_slice.v $(FLAT_DIR)/ibc_slice.spef &: $(FLAT_SLICE_DB) $(TOP_FLOW)/extract_slice.tcl
	@mkdir -p $(FLAT_DIR)
	FLAT_DIR=$(FLAT_DIR) FLAT_SLICE_DB=$(FLAT_SLICE_DB) openroad -no_init -threads $(TOP_THREADS) -exit \
	  $(TOP_FLOW)/extract_slice.tcl > $(FLAT_DIR)/extract_slice.log 2>&1 || { tail -20 $(FLAT_DIR)/extract_slice.log; exit 1; }

# Top SPEF with the slice port nets joined in at the slice pins, so boundary nets keep both levels' wire
$(FLAT_DIR)/ibc_top_stitched.spef: $(FLAT_TOP)/6_final.spef $(FLAT_DIR)/ibc_slice.spef scripts/stitch_spef.py
	python3 scripts/stitch_spef.py --top $(FLAT_TOP)/6_final.spef --slice $(FLAT_DIR)/ibc_slice.spef --out $@

flat-timing: $(FLAT_TOP)/6_final.v $(FLAT_DIR)/ibc_top_stitched.spef $(FLAT_DIR)/ibc_slice.v $(FLAT_DIR)/ibc_slice.spef
	@rm -f $(FLAT_DIR)/summary.txt $(FLAT_DIR)/reference.txt $(FLAT_DIR)/clock_slew.txt
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_SLEW_CORNERS); do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_NETLIST=$(FLAT_TOP)/6_final.v FLAT_TOP_SPEF=$(FLAT_TOP)/6_final.spef \
	  FLAT_SLICE_VIEW=$(TOP_VIEWS)/ibc_slice_$$(echo $$corner | tr A-Z a-z).lib \
	  sta -no_init -no_splash -exit scripts/flat_reference.tcl > $(FLAT_DIR)/reference_$${mode}_$$corner.log 2>&1 & \
	done; done; failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_SLEW_CORNERS); do \
	  grep -h "^flat_reference: " $(FLAT_DIR)/reference_$${mode}_$$corner.log >> $(FLAT_DIR)/reference.txt \
	    || { echo "flat reference $$mode $$corner did not finish"; failed=1; }; \
	done; done; test $$failed = 0
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_SLEW_CORNERS); do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_DIR) FLAT_REFERENCE=$(FLAT_DIR)/reference.txt \
	  FLAT_TOP_NETLIST=$(FLAT_TOP)/6_final.v FLAT_STITCHED_SPEF=$(FLAT_DIR)/ibc_top_stitched.spef \
	  FLAT_SLICE_NETLIST=$(FLAT_DIR)/ibc_slice.v FLAT_SLICE_SPEF=$(FLAT_DIR)/ibc_slice.spef \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 & \
	done; done; failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  grep -h "^flat " $(FLAT_DIR)/$${mode}_$$corner.log >> $(FLAT_DIR)/summary.txt \
	    || { echo "flat timing $$mode $$corner did not finish:"; grep -E "Error|error" $(FLAT_DIR)/$${mode}_$$corner.log | head -5; failed=1; }; \
	  grep -q "^flat_timing: PASS $$mode $$corner" $(FLAT_DIR)/$${mode}_$$corner.log \
	    || { echo "flat timing $$mode $$corner: not met"; failed=1; }; \
	done; done; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_SLEW_CORNERS); do \
	  verdict=$$(test $$corner = TT && echo PASS || echo read); \
	  grep -h "^flat_clock_slew: " $(FLAT_DIR)/$${mode}_$$corner.log >> $(FLAT_DIR)/clock_slew.txt || true; \
	  grep -q "^flat_clock_slew: $$verdict $$mode $$corner" $(FLAT_DIR)/$${mode}_$$corner.log \
	    || { echo "flat clock slew $$mode $$corner: not $$verdict"; grep -E "^Error" $(FLAT_DIR)/$${mode}_$$corner.log | head -5 || true; failed=1; }; \
	done; done; cat $(FLAT_DIR)/summary.txt $(FLAT_DIR)/clock_slew.txt; exit $$failed

.PHONY: synth-top floorplan-top place-top cts-top route-top final-top gds-top flat-timing check-top ci-flow-top early-top

synth-top: $(TOP_DIR)/1_synth.v
floorplan-top: $(TOP_DIR)/2_4_pdn.odb
place-top: $(TOP_DIR)/3_4_place.odb
cts-top: $(TOP_DIR)/4_3_hold_shift.odb
route-top: $(TOP_DIR)/5_2_route.odb
final-top: $(TOP_DIR)/6_final.odb
gds-top: $(TOP_DIR)/6_final.gds

# Floorplan and scan targets of the placed top
check-top: $(TOP_DIR)/3_4_place.odb
	TOP_BUILD=$(TOP_DIR) openroad -no_init -threads 1 -exit scripts/check_floorplan_top.tcl

# CI: the top through placement, with the constraint and database checks in every mode
ci-flow-top: $(TOP_DIR)/3_4_place.odb
	@for mode in func mbist shift; do \
	  $(TOP_ENV) CHECK_DB=3_4_place.odb MODE=$$mode openroad -no_init -threads $(TOP_THREADS) -exit \
	    $(TOP_FLOW)/ci_checks.tcl 2>&1 | tee $(TOP_DIR)/logs/ci_$$mode.log | grep -E "^ci|Error" || true; \
	  if grep -qE "STA-03(49|51|54|61|63|66)|^Error|ci: FAIL" $(TOP_DIR)/logs/ci_$$mode.log \
	    || ! grep -qx "ci: pass $$mode" $(TOP_DIR)/logs/ci_$$mode.log; then \
	    grep -E "STA-03(49|51|54|61|63|66)|^Error|ci: FAIL" $(TOP_DIR)/logs/ci_$$mode.log | head -20 || true; \
	    echo "ci-flow: $$mode failed"; exit 1; \
	  fi; \
	done
	TOP_BUILD=$(TOP_DIR) openroad -no_init -threads 1 -exit scripts/check_floorplan_top.tcl

# The command's own early checks on the placed database
early-top: $(TOP_DIR)/3_4_place.odb
	signoff run signoff/ibc_top.toml --early $(TOP_DIR)/3_4_place.odb
