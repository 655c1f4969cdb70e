# RELEASE 1.1 ECO LAYOUT
# The change starts from the 1.0 routed database and chain report, and ends
# in the 1.0 final stage, run on the ECO's own folder.
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_LOG_DIR := $(ECO_LAYOUT_DIR)/logs
ECO_STAMP_DIR := $(ECO_LAYOUT_DIR)/stamps
ECO_START := $(LAYOUT_DIR)/6_final.odb
ECO_START_CHAINS := $(LAYOUT_DIR)/reports/3_scan_chains.txt

ECO_CHANGE_INPUTS = $(ECO_START) $(ECO_START_CHAINS) $(LAYOUT_COMMON) flow/eco_change.tcl flow/scan_chains.tcl
ECO_FINAL_INPUTS = $(ECO_LAYOUT_DIR)/5_eco.odb $(LAYOUT_COMMON) flow/final.tcl
ECO_GDS_INPUTS = $(ECO_LAYOUT_DIR)/6_final.def flow/gds.py

define eco_stamp
$(ECO_STAMP_DIR)/$(1).sha256: $(2) layout-inputs-hash
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.$$$$$$$$.new; \
	if cmp -s $$@.$$$$$$$$.new $$@; then rm $$@.$$$$$$$$.new; else mv $$@.$$$$$$$$.new $$@; fi
endef

$(eval $(call eco_stamp,5_eco,$(ECO_CHANGE_INPUTS)))
$(eval $(call eco_stamp,6_final,$(ECO_FINAL_INPUTS)))
$(eval $(call eco_stamp,6_final_gds,$(ECO_GDS_INPUTS)))

# eco_stage NAME SCRIPT CHECKS
define eco_stage
	@mkdir -p $(ECO_LOG_DIR)
	@rm -f $(ECO_LAYOUT_DIR)/$(1).odb $(ECO_LAYOUT_DIR)/$(1).def
	@start=$$(date +%s); \
	LAYOUT_SCRIPT=$(2) LAYOUT_CHECKS=$(3) RESULTS_DIR=$(ECO_LAYOUT_DIR) ECO_START=$(ECO_START) \
	  ECO_START_CHAINS=$(ECO_START_CHAINS) SDC_FILE=$(LAYOUT_SDC) \
	  $(LAYOUT_RUN) > $(ECO_LOG_DIR)/$(1).log 2>&1 || { tail -n 30 $(ECO_LOG_DIR)/$(1).log; exit 1; }; \
	echo "eco $(1) took $$(( $$(date +%s) - start )) s" | tee $(ECO_LOG_DIR)/$(1).time
endef

$(ECO_LAYOUT_DIR)/5_eco.odb: $(ECO_STAMP_DIR)/5_eco.sha256
	$(call eco_stage,5_eco,flow/eco_change.tcl,placement$(,)power_grid$(,)routed)
	@cat $(ECO_LAYOUT_DIR)/reports/7_eco.txt

$(ECO_LAYOUT_DIR)/reports/3_scan_chains.txt: $(ECO_LAYOUT_DIR)/5_eco.odb

$(ECO_LAYOUT_DIR)/6_final.odb: $(ECO_STAMP_DIR)/6_final.sha256
	$(call eco_stage,6_final,flow/final.tcl,placement$(,)power_grid$(,)routed)
	@cat $(ECO_LAYOUT_DIR)/reports/6_final_slack.txt

$(ECO_LAYOUT_DIR)/6_final.def $(ECO_LAYOUT_DIR)/6_final.v $(ECO_LAYOUT_DIR)/6_final.spef \
  $(ECO_LAYOUT_DIR)/6_gds_inputs.txt: $(ECO_LAYOUT_DIR)/6_final.odb

$(ECO_LAYOUT_DIR)/6_final.gds: $(ECO_STAMP_DIR)/6_final_gds.sha256 $(ECO_LAYOUT_DIR)/6_gds_inputs.txt
	klayout -zz -rd inputs=$(ECO_LAYOUT_DIR)/6_gds_inputs.txt -rd def_file=$(ECO_LAYOUT_DIR)/6_final.def -rd gds_file=$@ \
	  -r flow/gds.py > $(ECO_LOG_DIR)/6_final_gds.log 2>&1 || { tail -n 20 $(ECO_LOG_DIR)/6_final_gds.log; exit 1; }

# SYNTHESIS OF THE PATCHED RTL
# The equivalence checks compare the ECO netlist with this one. Within the
# call below the netlist is the synthesis rule's own target, so this file
# gives it no rule of its own.
ECO_SYNTH_NETLIST := $(ECO_DIR)/syn/1_synth.v

eco-synth: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory synth SYNTH_RTL_DIR=$(ECO_SRC)/rtl SYNTH_DIR=$(ECO_DIR)/syn SYNTH_NETLIST=$(ECO_SYNTH_NETLIST)
eco-layout: $(ECO_LAYOUT_DIR)/6_final.gds
eco-equiv: $(ECO_LAYOUT_DIR)/6_final.v $(ECO_SRC)/applied
	$(MAKE) --no-print-directory equiv NETLIST=$< SYNTH_RTL_DIR=$(ECO_SRC)/rtl SYNTH_DIR=$(ECO_DIR)/syn

.PHONY: eco-synth eco-layout eco-equiv
