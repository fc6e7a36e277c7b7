# Project checks: four-state simulation, scan shift, BIST collar proof, targets, test note tables.
# Included by the Makefile. The checks read the databases in place and never
# rebuild them, so a missing database fails the check: run the flow first.

CHECK_SLICE_DB ?= build/slice/3_3_place.odb
CHECK_TOP_DB ?= build/top/3_4_place.odb
CHECK_SLICE_SPEF ?=
CHECK_TOP_SPEF ?=
CHECK_TIMEOUT ?= 900

.PHONY: checks xcheck scan-sim collar-proof scan-in-proof targets targets-placed test-note-tables bist-netlist

checks: xcheck scan-sim collar-proof scan-in-proof targets

# Icarus, RTL of ibc_top
xcheck:
	XCHECK_TIMEOUT=$(CHECK_TIMEOUT) scripts/xcheck.sh

# every chain of the slice and the top, from the databases' own netlists
scan-sim:
	SCAN_SLICE_DB=$(CHECK_SLICE_DB) SCAN_TOP_DB=$(CHECK_TOP_DB) SCAN_TIMEOUT=$(CHECK_TIMEOUT) scripts/scan_sim.sh

# one mux on each SRAM input, buffers only after rd_out
collar-proof:
	@mkdir -p build/checks
	@test -f $(CHECK_SLICE_DB) || { echo "collar-proof: FAIL missing $(CHECK_SLICE_DB)"; exit 1; }
	@COLLAR_DB=$(CHECK_SLICE_DB) timeout $(CHECK_TIMEOUT) openroad -no_init -threads 1 -exit scripts/collar_proof.tcl \
	  > build/checks/collar_proof.log 2>&1 || { grep -E "^collar|Error" build/checks/collar_proof.log | tail -30; \
	  echo "collar-proof: FAIL, see build/checks/collar_proof.log"; exit 1; }
	@grep "^collar" build/checks/collar_proof.log
	@grep -q "^collar: PASS" build/checks/collar_proof.log

# Floorplan, cell mix and clock targets. targets-placed leaves out the clock,
# which has no tree before CTS.
targets:
	TARGETS_SLICE_DB=$(CHECK_SLICE_DB) TARGETS_TOP_DB=$(CHECK_TOP_DB) TARGETS_CLOCK=1 \
	  TARGETS_SLICE_SPEF=$(CHECK_SLICE_SPEF) TARGETS_TOP_SPEF=$(CHECK_TOP_SPEF) TARGETS_TIMEOUT=$(CHECK_TIMEOUT) \
	  tclsh scripts/targets.tcl

targets-placed:
	TARGETS_SLICE_DB=$(CHECK_SLICE_DB) TARGETS_TOP_DB=$(CHECK_TOP_DB) TARGETS_CLOCK=0 TARGETS_TIMEOUT=$(CHECK_TIMEOUT) \
	  tclsh scripts/targets.tcl

# generated parts of the test note, from the chain lists beside the databases and the figures
# stated in the script
TEST_NOTE ?= doc/test_note.rst
test-note-tables:
	python3 scripts/test_note_tables.py $(dir $(CHECK_SLICE_DB))scan_chains.tsv $(dir $(CHECK_TOP_DB))scan_chains.tsv \
	  $(TEST_NOTE)

# proof for the top's false path to the slices' scan inputs in func and mbist
SCAN_IN_DB ?= build/slice/6_final.odb
scan-in-proof:
	@mkdir -p build/checks
	@test -f $(SCAN_IN_DB) || { echo "scan-in-proof: FAIL missing $(SCAN_IN_DB)"; exit 1; }
	@SCAN_IN_DB=$(SCAN_IN_DB) SCAN_IN_SDC=constraints/ibc_slice.sdc timeout $(CHECK_TIMEOUT) \
	  openroad -no_init -threads 1 -exit scripts/scan_in_proof.tcl > build/checks/scan_in_proof.log 2>&1 \
	  || { grep -E "^scan_in|Error" build/checks/scan_in_proof.log | tail -20; echo "scan-in-proof: FAIL"; exit 1; }
	@grep "^scan_in" build/checks/scan_in_proof.log

# BIST, clean and with failing macros, on the final netlists of both levels
BIST_NETLIST_OUT ?= build/checks/bist_netlist
bist-netlist:
	BIST_NETLIST_OUT=$(BIST_NETLIST_OUT) BIST_NETLIST_TIMEOUT=$(CHECK_TIMEOUT) scripts/bist_netlist.sh
