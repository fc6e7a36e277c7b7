# The project's own checks on ECO 1's final database, the same as make signoff runs on the top's.
# Included at the end of eco/eco1/eco.mk. Like checks.mk, they read the ECO's files in place and
# never rebuild them, so a missing file fails: run make eco1 first. The slices are release 1.2's
# (FLAT_SLICE_DB and TOP_VIEWS). collar-proof and scan-in-proof look at the slice alone, which the
# ECO leaves as it is, so they are not repeated here.

ECO1_FLAT := $(ECO1_DIR)/flat
ECO1_CHECKS := $(ECO1_DIR)/checks
ECO1_FINAL := $(addprefix $(ECO1_DIR)/6_final.,odb def v spef gds)

.PHONY: eco1-checks eco1-flat-timing eco1-xcheck eco1-scan-sim eco1-bist-netlist eco1-targets \
  eco1-slice-budgets eco1-handoff

eco1-checks: eco1-xcheck eco1-scan-sim eco1-bist-netlist eco1-targets eco1-flat-timing eco1-slice-budgets \
  eco1-handoff

# Flat timing across both levels, into build/eco1/flat. The ECO's files are marked old (-o), so
# that make never starts the ECO or the top's flow from here. That also hides a new ECO SPEF
# from the stitched SPEF's rule, so the stitched SPEF is made again on every run.
eco1-flat-timing:
	@missing=0; for file in $(ECO1_DIR)/6_final.v $(ECO1_DIR)/6_final.spef $(FLAT_SLICE_DB); do \
	  test -s $$file || { echo "eco1-flat-timing: FAIL missing $$file"; missing=1; }; \
	done; exit $$missing
	@mkdir -p $(ECO1_FLAT)
	@rm -f $(ECO1_FLAT)/ibc_top_stitched.spef
	$(MAKE) --no-print-directory flat-timing FLAT_TOP=$(ECO1_DIR) FLAT_DIR=$(ECO1_FLAT) $(addprefix -o ,$(ECO1_FINAL))

# Icarus on the patched RTL with the patched xcheck bench
eco1-xcheck: $(ECO1_SRC)/.patched
	XCHECK_ROOT=$(ECO1_SRC) XCHECK_BUILD=$(ECO1_CHECKS)/xcheck XCHECK_TIMEOUT=$(CHECK_TIMEOUT) scripts/xcheck.sh

# every chain, with the ECO's database as the top
eco1-scan-sim:
	SCAN_SLICE_DB=$(FLAT_SLICE_DB) SCAN_TOP_DB=$(ECO1_DIR)/6_final.odb SCAN_BUILD=$(ECO1_CHECKS)/scan \
	  SCAN_TIMEOUT=$(CHECK_TIMEOUT) scripts/scan_sim.sh

# BIST on the ECO's netlist, with the patched bench and model
eco1-bist-netlist: $(ECO1_SRC)/.patched
	BIST_NETLIST_OUT=$(ECO1_CHECKS)/bist_netlist BIST_NETLIST_TOP=$(ECO1_DIR)/6_final.v \
	  BIST_NETLIST_SLICE_DB=$(FLAT_SLICE_DB) BIST_NETLIST_ROOT=$(ECO1_SRC) BIST_NETLIST_TIMEOUT=$(CHECK_TIMEOUT) \
	  scripts/bist_netlist.sh

# floorplan, cell mix and clock targets on both final databases
eco1-targets:
	TARGETS_SLICE_DB=$(FLAT_SLICE_DB) TARGETS_TOP_DB=$(ECO1_DIR)/6_final.odb TARGETS_CLOCK=1 \
	  TARGETS_SLICE_SPEF=$(TOP_VIEWS)/ibc_slice.spef TARGETS_TOP_SPEF=$(ECO1_DIR)/6_final.spef \
	  TARGETS_OUT=$(ECO1_CHECKS)/targets TARGETS_TIMEOUT=$(CHECK_TIMEOUT) tclsh scripts/targets.tcl

# Release 1.3's slice budgets and hand-off views, from build/eco1/flat (make eco1-flat-timing first)
eco1-slice-budgets:
	$(MAKE) --no-print-directory slice-budgets RELEASE=1.3

eco1-handoff:
	$(MAKE) --no-print-directory handoff RELEASE=1.3
