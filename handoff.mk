# Hand-off views of ibc_top for chip integration. Included by the Makefile after the top's rules.
# The views are read from the final databases in place and never rebuild them, so a missing
# input fails: run the flow of both levels first (make final-top gds-top and the flat extraction).

# make handoff builds release 1.2.1's views from build/top into build/handoff. ECO 1 (release 1.3,
# deferred) is made on release 1.2's top by the scripts of commit f459fd2; make handoff RELEASE=1.3
# builds its views from build/eco1 into build/handoff-1.3 (make eco1 and eco1-flat-timing first).
# make slice-budgets follows RELEASE in the same way.
RELEASE ?= 1.2.1
HANDOFF_RELEASES := 1.2.1 1.3
HANDOFF_DIR_1.2.1 := build/handoff
HANDOFF_DIR_1.3 := build/handoff-1.3
HANDOFF_DIR ?= $(HANDOFF_DIR_$(RELEASE))

# ECO 1's folders are set in eco/eco1/eco.mk and checks.mk, which come after this file.
HANDOFF_TOP_1.2.1 = $(TOP_DIR)
HANDOFF_TOP_1.3 = $(ECO1_DIR)
HANDOFF_FLAT_1.2.1 = $(FLAT_DIR)
HANDOFF_FLAT_1.3 = $(ECO1_FLAT)
HANDOFF_TOP = $(HANDOFF_TOP_$(RELEASE))
HANDOFF_FLAT = $(HANDOFF_FLAT_$(RELEASE))

HANDOFF_THREADS ?= 2
HANDOFF_TOP_SDC ?= constraints/ibc_top.sdc
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func mbist shift

HANDOFF_OUT := $(abspath $(HANDOFF_DIR))
HANDOFF_TOP_DB = $(HANDOFF_TOP)/6_final.odb
HANDOFF_TOP_SPEF = $(HANDOFF_TOP)/6_final.spef
HANDOFF_TOP_NETLIST = $(HANDOFF_TOP)/6_final.v
HANDOFF_TOP_GDS = $(HANDOFF_TOP)/6_final.gds
HANDOFF_SLICE_NETLIST = $(HANDOFF_FLAT)/ibc_slice.v
HANDOFF_SLICE_SPEF = $(HANDOFF_FLAT)/ibc_slice.spef
HANDOFF_SLICE_VIEWS := $(VIEWS)
HANDOFF_INPUTS = $(HANDOFF_TOP_DB) $(HANDOFF_TOP_SPEF) $(HANDOFF_TOP_NETLIST) $(HANDOFF_TOP_GDS) \
  $(HANDOFF_SLICE_NETLIST) $(HANDOFF_SLICE_SPEF) $(foreach corner,ss tt ff,$(HANDOFF_SLICE_VIEWS)/ibc_slice_$(corner).lib)
HANDOFF_ENV = HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_TOP_DB=$(HANDOFF_TOP_DB) HANDOFF_TOP_SPEF=$(HANDOFF_TOP_SPEF) \
  HANDOFF_SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS) HANDOFF_SDC=$(abspath $(HANDOFF_TOP_SDC))

.PHONY: handoff handoff-release handoff-inputs handoff-files handoff-lef handoff-lib handoff-sdc check-top-lib slice-budgets pin-table

handoff: handoff-files handoff-lef handoff-lib handoff-sdc
	$(check_top_lib)
	@echo "handoff: release $(RELEASE) views in $(HANDOFF_DIR)"

handoff-release:
	@test -n "$(filter $(RELEASE),$(HANDOFF_RELEASES))" \
	  || { echo "handoff: FAIL RELEASE is '$(RELEASE)', not one of $(HANDOFF_RELEASES)"; exit 1; }

handoff-inputs: handoff-release
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "handoff: FAIL missing $$file"; missing=1; }; \
	done; exit $$missing
	@mkdir -p $(HANDOFF_OUT)/logs

# GDS with the slices merged, netlists and SPEF of both levels. The kit has one set of
# extraction rules, so each level's one SPEF serves SS, TT and FF.
handoff-files: handoff-inputs
	cp $(HANDOFF_TOP_GDS) $(HANDOFF_OUT)/ibc_top.gds
	cp $(HANDOFF_TOP_NETLIST) $(HANDOFF_OUT)/ibc_top.v
	cp $(HANDOFF_TOP_SPEF) $(HANDOFF_OUT)/ibc_top.spef
	cp $(HANDOFF_SLICE_NETLIST) $(HANDOFF_OUT)/ibc_slice.v
	cp $(HANDOFF_SLICE_SPEF) $(HANDOFF_OUT)/ibc_slice.spef

# Abstract, with its pin sides and order, obstructions and supply pins checked
handoff-lef: handoff-inputs
	@HANDOFF_TOP_DB=$(HANDOFF_TOP_DB) HANDOFF_LEF=$(HANDOFF_OUT)/ibc_top.lef \
	  openroad -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff_lef.tcl > $(HANDOFF_OUT)/logs/lef.log 2>&1 \
	  || { grep -E "^handoff_lef|Error" $(HANDOFF_OUT)/logs/lef.log; exit 1; }
	@grep "^handoff_lef" $(HANDOFF_OUT)/logs/lef.log

# Liberty, one openroad session a corner, each with that corner alone
handoff-lib: handoff-inputs
	@for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_ENV) HANDOFF_MODE=view HANDOFF_CORNER=$$corner openroad -no_init -threads $(HANDOFF_THREADS) -exit \
	    scripts/handoff_timing.tcl > $(HANDOFF_OUT)/logs/lib_$$corner.log 2>&1 \
	    || { grep -E "^handoff|Error" $(HANDOFF_OUT)/logs/lib_$$corner.log; exit 1; }; \
	  grep "^handoff" $(HANDOFF_OUT)/logs/lib_$$corner.log; \
	done

# SDC of each mode, resolved in a session at SS, then read back on the netlist by sta, where
# every object must be found
handoff-sdc: handoff-inputs
	@for mode in $(HANDOFF_MODES); do \
	  $(HANDOFF_ENV) HANDOFF_MODE=$$mode HANDOFF_CORNER=SS openroad -no_init -threads $(HANDOFF_THREADS) -exit \
	    scripts/handoff_timing.tcl > $(HANDOFF_OUT)/logs/sdc_$$mode.log 2>&1 \
	    || { grep -E "^handoff|Error" $(HANDOFF_OUT)/logs/sdc_$$mode.log; exit 1; }; \
	  HANDOFF_READ_SDC=$(HANDOFF_OUT)/ibc_top_$$mode.sdc HANDOFF_TOP_NETLIST=$(HANDOFF_TOP_NETLIST) \
	    HANDOFF_TOP_SPEF=$(HANDOFF_TOP_SPEF) HANDOFF_SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS) \
	    sta -no_init -no_splash -exit scripts/handoff_read_sdc.tcl > $(HANDOFF_OUT)/logs/read_sdc_$$mode.log 2>&1 \
	    || { grep -E "^handoff|Error" $(HANDOFF_OUT)/logs/read_sdc_$$mode.log; exit 1; }; \
	  ! grep -E "^(Warning|Error)" $(HANDOFF_OUT)/logs/read_sdc_$$mode.log | grep -v "Warning 1212" \
	    || { echo "handoff: FAIL ibc_top_$$mode.sdc does not read cleanly on the netlist"; exit 1; }; \
	  grep "^handoff" $(HANDOFF_OUT)/logs/read_sdc_$$mode.log; \
	done

# The Liberty views against the netlist at every corner
define check_top_lib
	@mkdir -p $(HANDOFF_OUT)/logs
	@for corner in $(HANDOFF_CORNERS); do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  CHECK_LIB_SIDE=netlist CHECK_LIB_CORNER=$$corner CHECK_LIB_OUT=$(HANDOFF_OUT)/logs \
	    CHECK_LIB_NETLIST=$(HANDOFF_TOP_NETLIST) CHECK_LIB_SPEF=$(HANDOFF_TOP_SPEF) CHECK_LIB_SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS) \
	    sta -no_init -no_splash -exit scripts/check_top_lib.tcl > $(HANDOFF_OUT)/logs/check_lib_netlist_$$lower.log 2>&1 \
	    || { grep -E "^check_top_lib|Error" $(HANDOFF_OUT)/logs/check_lib_netlist_$$lower.log; exit 1; }; \
	  CHECK_LIB_SIDE=model CHECK_LIB_CORNER=$$corner CHECK_LIB_OUT=$(HANDOFF_OUT)/logs \
	    CHECK_LIB_VIEW=$(HANDOFF_OUT)/ibc_top_$$lower.lib \
	    sta -no_init -no_splash -exit scripts/check_top_lib.tcl > $(HANDOFF_OUT)/logs/check_lib_$$lower.log 2>&1 \
	    || { grep -E "FAIL|Error" $(HANDOFF_OUT)/logs/check_lib_$$lower.log | head -20; exit 1; }; \
	  grep "^check_top_lib" $(HANDOFF_OUT)/logs/check_lib_$$lower.log; \
	done
endef

check-top-lib: handoff-release
	$(check_top_lib)

# Port budgets of every slice copy in the flat analysis, at SS in func and mbist, on the flat
# analysis's stitched SPEF and reference registers (make flat-timing first)
BUDGET_TOP_NETLIST ?= $(HANDOFF_TOP_NETLIST)
BUDGET_TOP_SPEF ?= $(HANDOFF_FLAT)/ibc_top_stitched.spef
BUDGET_REFERENCE ?= $(HANDOFF_FLAT)/reference.txt
BUDGET_SLICE_NETLIST ?= $(HANDOFF_SLICE_NETLIST)
BUDGET_SLICE_SPEF ?= $(HANDOFF_SLICE_SPEF)
slice-budgets: handoff-release
	@mkdir -p $(HANDOFF_OUT)/logs
	@for mode in func mbist; do \
	  BUDGET_MODE=$$mode BUDGET_OUT=$(HANDOFF_OUT) BUDGET_REFERENCE=$(BUDGET_REFERENCE) BUDGET_TOP_NETLIST=$(BUDGET_TOP_NETLIST) BUDGET_TOP_SPEF=$(BUDGET_TOP_SPEF) \
	    BUDGET_SLICE_NETLIST=$(BUDGET_SLICE_NETLIST) BUDGET_SLICE_SPEF=$(BUDGET_SLICE_SPEF) \
	    sta -no_init -no_splash -exit scripts/slice_budgets.tcl > $(HANDOFF_OUT)/logs/budgets_$$mode.log 2>&1 & \
	done; failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	for mode in func mbist; do \
	  grep -E "FAIL|^slice_budgets: (PASS|FAIL)" $(HANDOFF_OUT)/logs/budgets_$$mode.log \
	    || { echo "slice-budgets: $$mode did not finish:"; grep -E "Error" $(HANDOFF_OUT)/logs/budgets_$$mode.log | head -5; failed=1; }; \
	done; exit $$failed

# Pin order of the slice abstract for the integration notes
PIN_TABLE ?= doc/slice_pins.inc
pin-table:
	python3 scripts/pin_table.py $(HANDOFF_SLICE_VIEWS)/ibc_slice.lef $(TOP_DIR)/6_final.def $(PIN_TABLE)
