# OWN CHECKS
LAYOUT_DIR ?= build/mdp_slice
CHECKS_DIR := build/checks
CHECK_THREADS := 4

# CHECK_INPUT_DIR may name a copy of the layout results, laid out as in the
# layout's folder, so that a rerun of the flow does not change them midway.
CHECK_INPUT_DIR ?= $(LAYOUT_DIR)
CHECK_DEF := $(CHECK_INPUT_DIR)/6_final.def
CHECK_SPEF := $(CHECK_INPUT_DIR)/6_final.spef
CHECK_NETLIST := $(CHECK_INPUT_DIR)/6_final.v
CHECK_CHAINS := $(CHECK_INPUT_DIR)/reports/3_scan_chains.txt
# A speed grade names the folder of its own func.sdc and abutment.sdc.
CHECK_SDC_DIR := constraints

# The clock check reads a clock pin on no net (STA-9701) and fails it in its
# own words: a register's as a sink without arrival, a spare flop's as one
# that floats.
CHECK_CLOCK_RUN := laypnr --no-guess --allow STA-9701 -threads $(CHECK_THREADS) -exit

# The netlist checks read no LEF, so fill, decap and tap cells become empty
# boxes (STA-0198). The scripts themselves count every other cell that has no
# timing view as a fault.
CHECK_NETLIST_RUN := laypnr --no-guess --allow STA-0198 -threads $(CHECK_THREADS) -exit

# The layout writes these beside its database.
$(LAYOUT_DIR)/6_final.spef: $(LAYOUT_DIR)/6_final.odb
$(LAYOUT_DIR)/reports/3_scan_chains.txt: $(LAYOUT_DIR)/3_place.odb

# run_check NAME COMMAND [PASS_LINE]
# The log keeps everything, and the tool's own notes and warnings are left
# out of what is shown. Where a pass line is given, the log must hold it.
define run_check
	@mkdir -p $(CHECKS_DIR)
	@start=$$(date +%s); \
	$(2) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
	grep -v -E '^(\[(INFO|WARNING) [A-Z]+-[0-9]+\]|read |generated-by: )' $(CHECKS_DIR)/$(1).log; \
	if [ $$status -eq 0 ] && [ -n "$(3)" ] && ! grep -qx "$(3)" $(CHECKS_DIR)/$(1).log; then status=1; fi; \
	echo "$(1) check took $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status
endef

# CLOCK TREE
# CHECK_USED_SPARES may name the mapping table of a metal-only change. The
# spare flops that it connects are then checked as registers.
CHECK_USED_SPARES ?=

check-clock: $(CHECK_DEF) $(CHECK_SPEF)
	$(call run_check,clock,DEF_FILE=$(CHECK_DEF) SPEF_FILE=$(CHECK_SPEF) SDC_FILE=$(CHECK_SDC_DIR)/func.sdc \
	  USED_SPARES=$(CHECK_USED_SPARES) $(CHECK_CLOCK_RUN) scripts/check_clock.tcl)

# THRESHOLD SHARE
check-vt: $(CHECK_NETLIST)
	$(call run_check,vt,NETLIST=$(CHECK_NETLIST) $(CHECK_NETLIST_RUN) scripts/check_vt.tcl)

# PORT STRUCTURE
check-ports: $(CHECK_NETLIST) $(CHECK_CHAINS)
	$(call run_check,ports,NETLIST=$(CHECK_NETLIST) CHAIN_REPORT=$(CHECK_CHAINS) $(CHECK_NETLIST_RUN) scripts/check_ports.tcl)

# SCAN SHIFT
# The kit's regular threshold models are read where they lie. The other
# flavours get generated wrappers around them.
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_KIT_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)) \
                   $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v)
SCAN_LIBRARY := $(SCAN_KIT_MODELS) $(SCAN_DIR)/cell_flavours.v
SCAN_FLAGS := --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --cache $(SCAN_DIR)/poppy --seed 1 \
              -nospecify --timescale 1ns/1ps +incdir+$(SCAN_DIR)

$(SCAN_DIR)/cell_flavours.v: tests/scan/cell_flavours.tcl $(SCAN_KIT_MODELS)
	@mkdir -p $(@D)
	tclsh $< $@ $(SCAN_KIT_MODELS)

# Written on every run, because CHECK_INPUT_DIR can change between runs.
$(SCAN_DIR)/chain_table.svh: tests/scan/chain_table.tcl $(CHECK_CHAINS) FORCE
	@mkdir -p $(@D)
	tclsh $< $(CHECK_CHAINS) $@

check-scan: $(SCAN_DIR)/cell_flavours.v $(SCAN_DIR)/chain_table.svh $(CHECK_NETLIST)
	$(call run_check,scan,poppy sim $(SCAN_FLAGS) --top scan_shift_tb $(addprefix -v ,$(SCAN_LIBRARY)) \
	  sim/fakeregfile_64x64.v $(CHECK_NETLIST) tests/scan/scan_shift_tb.sv,SCAN PASS)

# FLAT ABUTMENT
# One session per corner, and every corner runs before the verdict. The nets
# that reach a slice's ports are read again at the pair's level, which drops
# their parts read for each slice (STA-3387), and linking the slice alone
# after the pair drops the constraints until they are read again (ORD-2100).
FLAT_DIR = $(CHECKS_DIR)/flat_abutment
FLAT_CORNERS := ss tt ff
FLAT_RUN = LAYOUT_CHECKS= laypnr --no-guess --allow STA-0198,STA-3387,ORD-2100 -threads $(CHECK_THREADS) \
  -exit tools/hooks/stage.tcl

check-flat-abutment: $(CHECK_NETLIST) $(CHECK_SPEF)
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/result.txt
	@failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  start=$$(date +%s); \
	  CHECK_CORNER=$$corner CHECK_NETLIST=$(CHECK_NETLIST) CHECK_SPEF=$(CHECK_SPEF) CHECK_FILE=$(FLAT_DIR)/$$corner \
	    ABUTMENT_SDC=$(CHECK_SDC_DIR)/abutment.sdc LAYOUT_SCRIPT=scripts/check_flat_abutment.tcl $(FLAT_RUN) \
	    > $(FLAT_DIR)/$$corner.log 2>&1; status=$$?; \
	  grep -qx "PASS: $$corner flat abutment" $(FLAT_DIR)/$$corner.log || status=1; \
	  [ $$status -eq 0 ] || failed=1; \
	  grep -E "^(PASS|FAIL|$$corner )" $(FLAT_DIR)/$$corner.log >> $(FLAT_DIR)/result.txt \
	    || echo "FAIL: $$corner flat abutment did not run (see $(FLAT_DIR)/$$corner.log)" >> $(FLAT_DIR)/result.txt; \
	  echo "flat_abutment_$$corner took $$(( $$(date +%s) - start )) s, exit $$status" > $(FLAT_DIR)/$$corner.time; \
	done; \
	if [ $$failed -eq 0 ]; then echo "PASS: flat abutment"; else echo "FAIL: flat abutment"; fi >> $(FLAT_DIR)/result.txt; \
	cat $(FLAT_DIR)/result.txt $(FLAT_DIR)/*.time; \
	exit $$failed

# One at a time, and all of them, so that one miss does not hide another.
own-checks:
	@$(MAKE) --no-print-directory -j1 -k -f $(firstword $(MAKEFILE_LIST)) check-clock check-vt check-ports check-scan

FORCE:

.PHONY: check-clock check-vt check-ports check-scan check-flat-abutment own-checks FORCE
