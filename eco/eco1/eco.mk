# ECO 1 (release 1.3, deferred): a write to BLOCK_COUNT clears it, and ID reads 0x1BC106.
# Included by the Makefile after the top's rules. make applies the patches in this folder
# to a copy of rtl/, model/ and the testbench in the build folder, and synthesises that copy
# as the top is synthesised (for the equivalence check). The ECO script names cells and nets
# of release 1.2's routed top (commit f459fd2), and make signoff does not run it.
#
#   make eco1-src     the patched copy of rtl/, model/, tb/ and tests/
#   make eco1-synth   the patched RTL synthesised as the top is
#   make eco1         the ECO's final database, DEF, netlist, SPEF and GDS

ECO1 ?= build/eco1
ECO1_DIR := $(abspath $(ECO1))
ECO1_SRC := $(ECO1_DIR)/src
ECO1_FLOW := eco/eco1
ECO1_PATCHES := $(sort $(wildcard $(ECO1_FLOW)/*.patch))
ECO1_COPIED := $(wildcard rtl/*.sv model/*.sv tb/*.sv tests/*.sv tests/*.v)
ECO1_ORFS := $(ECO1_DIR)/orfs/results/asap7/ibc_top/base
ECO1_ENV := TOP_BUILD=$(TOP_DIR) ECO1_BUILD=$(ECO1_DIR) SLICE_VIEWS=$(TOP_VIEWS) QT_QPA_PLATFORM=offscreen
# Stages after the first read their input from the ECO's own folder
ECO1_STAGE_ENV := TOP_BUILD=$(ECO1_DIR) ECO1_BUILD=$(ECO1_DIR) SLICE_VIEWS=$(TOP_VIEWS) QT_QPA_PLATFORM=offscreen

# The patched copy. Each patch is for patch -p1 from the project's root.
$(eval $(call content_stamp,$(ECO1_DIR)/stamps/src.md5,$(ECO1_COPIED) $(ECO1_PATCHES)))
$(ECO1_SRC)/.patched: $(ECO1_DIR)/stamps/src.md5
	@echo "eco1: patched sources"
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl model tb tests $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || { echo "eco1: FAIL $$patch does not apply"; exit 1; }; \
	done
	touch $@

# The patched RTL, synthesised with the top's own configuration against the slice's views
$(eval $(call content_stamp,$(ECO1_DIR)/stamps/synth.md5,$(ECO1_SRC)/.patched $(addprefix $(ECO1_SRC)/,$(TOP_RTL)) \
  $(TOP_FLOW)/config.mk flow/common/synth.tcl constraints/ibc_top.sdc $(TOP_SLICE_VIEWS)))
$(ECO1_DIR)/1_synth.v: $(ECO1_DIR)/stamps/synth.md5
	@mkdir -p $(ECO1_DIR)/logs
	@echo "eco1: synthesis"
	rm -rf $(ECO1_DIR)/orfs
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(ECO1_DIR)/orfs \
	  SLICE_VIEWS=$(TOP_VIEWS) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(DONT_USE)" \
	  VERILOG_FILES="$(addprefix $(ECO1_SRC)/,$(TOP_RTL))" \
	  $(ECO1_ORFS)/1_2_yosys.v > $(ECO1_DIR)/logs/synth.log 2>&1 || (tail -20 $(ECO1_DIR)/logs/synth.log; exit 1)
	cp $(ECO1_ORFS)/1_2_yosys.v $@

.PHONY: eco1-src eco1-synth eco1
eco1-src: $(ECO1_SRC)/.patched
eco1-synth: $(ECO1_DIR)/1_synth.v

# The ECO on release 1.2's routed top: new cells placed and the touched nets unrouted, every other
# net held as fixed shapes while the touched nets are routed, their wires spliced back, then the
# final database and views
$(eval $(call content_stamp,$(ECO1_DIR)/stamps/eco.md5,$(TOP_DIR)/6_final.odb $(ECO1_FLOW)/eco.tcl $(TOP_SETUP)))
$(ECO1_DIR)/5_1_eco1_placed.odb $(ECO1_DIR)/eco1_nets.txt &: $(ECO1_DIR)/stamps/eco.md5
	@mkdir -p $(ECO1_DIR)/logs
	@echo "eco1: eco"
	@$(ECO1_ENV) /usr/bin/time -f "eco %e s" -a -o $(ECO1_DIR)/logs/times.txt \
	  openroad -no_init -threads $(TOP_THREADS) -exit $(ECO1_FLOW)/eco.tcl > $(ECO1_DIR)/logs/eco.log 2>&1 \
	  || (grep -v STA-1212 $(ECO1_DIR)/logs/eco.log | tail -20; exit 1)
	@grep "^eco1: [0-9]" $(ECO1_DIR)/logs/eco.log
	@test -f $(ECO1_DIR)/5_1_eco1_placed.odb

$(eval $(call content_stamp,$(ECO1_DIR)/stamps/route.md5,$(ECO1_DIR)/5_1_eco1_placed.odb $(ECO1_DIR)/eco1_nets.txt \
  $(addprefix $(ECO1_FLOW)/,route.sh hold_nets.py held_def.tcl route.tcl) flow/common/libs.tcl $(TOP_FLOW)/settings.tcl \
  $(TOP_VIEWS)/ibc_slice.lef))
$(ECO1_DIR)/5_1_eco1_routed.def $(ECO1_DIR)/eco1_route.txt &: $(ECO1_DIR)/stamps/route.md5
	@echo "eco1: route"
	@$(ECO1_STAGE_ENV) /usr/bin/time -f "route %e s" -a -o $(ECO1_DIR)/logs/times.txt \
	  $(ECO1_FLOW)/route.sh $(ECO1_DIR) $(TOP_THREADS)
	@test -f $(ECO1_DIR)/5_1_eco1_routed.def

$(eval $(call content_stamp,$(ECO1_DIR)/stamps/splice.md5,$(ECO1_DIR)/5_1_eco1_placed.odb $(ECO1_DIR)/5_1_eco1_routed.def \
  $(ECO1_DIR)/eco1_route.txt $(ECO1_FLOW)/splice.py))
$(ECO1_DIR)/5_1_eco1_spliced.odb: $(ECO1_DIR)/stamps/splice.md5
	openroad -python -no_init -exit $(ECO1_FLOW)/splice.py $(ECO1_DIR)/5_1_eco1_placed.odb $(ECO1_DIR)/5_1_eco1_routed.def \
	  $(ECO1_DIR)/eco1_route.txt $@ > $(ECO1_DIR)/logs/splice.log 2>&1 || { tail -20 $(ECO1_DIR)/logs/splice.log; exit 1; }
	@grep "^splice:" $(ECO1_DIR)/logs/splice.log

$(eval $(call content_stamp,$(ECO1_DIR)/stamps/finish.md5,$(ECO1_DIR)/5_1_eco1_spliced.odb $(ECO1_FLOW)/finish.tcl $(TOP_SETUP)))
$(ECO1_DIR)/5_1_eco1.odb: $(ECO1_DIR)/stamps/finish.md5
	@echo "eco1: finish"
	@$(ECO1_STAGE_ENV) openroad -no_init -threads $(TOP_THREADS) -exit $(ECO1_FLOW)/finish.tcl > $(ECO1_DIR)/logs/finish.log 2>&1 \
	  || (grep -v STA-1212 $(ECO1_DIR)/logs/finish.log | tail -20; exit 1)
	@test -f $@

$(eval $(call content_stamp,$(ECO1_DIR)/stamps/final.md5,$(ECO1_DIR)/5_1_eco1.odb $(ECO1_FLOW)/final.tcl $(TOP_SETUP) \
  $(TOP_FIGURES) $(TOP_FLOW)/picture_routed.tcl))
$(ECO1_DIR)/6_final.odb: $(ECO1_DIR)/stamps/final.md5
	@echo "eco1: final"
	@$(ECO1_STAGE_ENV) /usr/bin/time -f "final %e s" -a -o $(ECO1_DIR)/logs/times.txt \
	  openroad -no_init -threads $(TOP_THREADS) -exit $(ECO1_FLOW)/final.tcl > $(ECO1_DIR)/logs/final.log 2>&1 \
	  || (grep -v STA-1212 $(ECO1_DIR)/logs/final.log | tail -20; exit 1)
	@grep "^eco1: \|^figures" $(ECO1_DIR)/logs/final.log
	@test -f $@
$(ECO1_DIR)/6_final.def $(ECO1_DIR)/6_final.v $(ECO1_DIR)/6_final.spef: $(ECO1_DIR)/6_final.odb
	@test -f $@

# The scan chains are those of release 1.2
$(ECO1_DIR)/scan_chains.tsv: $(TOP_DIR)/6_final.odb
	@mkdir -p $(ECO1_DIR)
	cp $(TOP_DIR)/scan_chains.tsv $@

# GDS as the top's, with the slice's own GDS merged in
$(ECO1_DIR)/6_final.gds: $(ECO1_DIR)/6_final.def $(TOP_SLICE_GDS)
	@echo "eco1: gds"
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_ASAP7)/KLayout/asap7.lyt \
	  --output $(ECO1_DIR)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(ECO1_DIR)
	cd $(ECO1_DIR) && GDS_ALLOW_EMPTY='fakeram.*' /usr/bin/time -f "gds %e s" -a -o logs/times.txt \
	  klayout -zz -rd design_name=ibc_top -rd in_def=6_final.def -rd in_files="$(TOP_GDS_CELLS) $(TOP_SLICE_GDS)" \
	  -rd seal_file= -rd out_file=6_final.gds -rd tech_file=klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > logs/gds.log 2>&1 || { tail -20 logs/gds.log; exit 1; }
	@! grep -E "ERROR" $(ECO1_DIR)/logs/gds.log

eco1: $(ECO1_SRC)/.patched $(ECO1_DIR)/1_synth.v $(ECO1_DIR)/6_final.gds $(ECO1_DIR)/scan_chains.tsv

# The project's own checks on the ECO's database
-include $(ECO1_FLOW)/checks.mk
