# SPARE-CELL BASE OF RELEASE 1.4
# The spare stage starts from the release 1.1 routed database and chain
# report, and ends in the 1.0 final stage, run on the base's own folder.
SPARE_LOG_DIR := $(SPARE_LAYOUT_DIR)/logs
SPARE_STAMP_DIR := $(SPARE_LAYOUT_DIR)/stamps
SPARE_START := $(ECO_DIR)/layout/6_final.odb
SPARE_START_CHAINS := $(ECO_DIR)/layout/reports/3_scan_chains.txt
SPARE_SETTINGS := spare/settings.tcl

SPARE_STAGE_INPUTS = $(SPARE_START) $(SPARE_START_CHAINS) $(LAYOUT_COMMON) $(SPARE_SETTINGS) flow/spare.tcl
SPARE_FINAL_INPUTS = $(SPARE_LAYOUT_DIR)/5_eco.odb $(LAYOUT_COMMON) $(SPARE_SETTINGS) flow/final.tcl
SPARE_GDS_INPUTS = $(SPARE_LAYOUT_DIR)/6_final.def flow/gds.py

define spare_stamp
$(SPARE_STAMP_DIR)/$(1).sha256: $(2) layout-inputs-hash
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.$$$$$$$$.new; \
	if cmp -s $$@.$$$$$$$$.new $$@; then rm $$@.$$$$$$$$.new; else mv $$@.$$$$$$$$.new $$@; fi
endef

$(eval $(call spare_stamp,5_spare,$(SPARE_STAGE_INPUTS)))
$(eval $(call spare_stamp,6_final,$(SPARE_FINAL_INPUTS)))
$(eval $(call spare_stamp,6_final_gds,$(SPARE_GDS_INPUTS)))

# spare_stage NAME SCRIPT CHECKS
define spare_stage
	@mkdir -p $(SPARE_LOG_DIR)
	@rm -f $(SPARE_LAYOUT_DIR)/$(1).odb $(SPARE_LAYOUT_DIR)/$(1).def
	@start=$$(date +%s); \
	LAYOUT_SCRIPT=$(2) LAYOUT_CHECKS=$(3) RESULTS_DIR=$(SPARE_LAYOUT_DIR) SPARE_START=$(SPARE_START) \
	  SPARE_START_CHAINS=$(SPARE_START_CHAINS) SDC_FILE=$(LAYOUT_SDC) LAYOUT_SETTINGS=$(SPARE_SETTINGS) \
	  $(LAYOUT_RUN) > $(SPARE_LOG_DIR)/$(1).log 2>&1 || { tail -n 30 $(SPARE_LOG_DIR)/$(1).log; exit 1; }; \
	echo "spare $(1) took $$(( $$(date +%s) - start )) s" | tee $(SPARE_LOG_DIR)/$(1).time
endef

$(SPARE_LAYOUT_DIR)/5_eco.odb: $(SPARE_STAMP_DIR)/5_spare.sha256
	$(call spare_stage,5_spare,flow/spare.tcl,placement$(,)power_grid$(,)routed)
	@cat $(SPARE_LAYOUT_DIR)/reports/8_spare.txt

$(SPARE_LAYOUT_DIR)/reports/3_scan_chains.txt $(SPARE_LAYOUT_DIR)/reports/8_spare_plan.csv: $(SPARE_LAYOUT_DIR)/5_eco.odb

$(SPARE_LAYOUT_DIR)/6_final.odb: $(SPARE_STAMP_DIR)/6_final.sha256
	$(call spare_stage,6_final,flow/final.tcl,placement$(,)power_grid$(,)routed)
	@cat $(SPARE_LAYOUT_DIR)/reports/6_final_slack.txt

$(SPARE_LAYOUT_DIR)/6_final.def $(SPARE_LAYOUT_DIR)/6_final.v $(SPARE_LAYOUT_DIR)/6_final.spef \
  $(SPARE_LAYOUT_DIR)/6_gds_inputs.txt: $(SPARE_LAYOUT_DIR)/6_final.odb

$(SPARE_LAYOUT_DIR)/6_final.gds: $(SPARE_STAMP_DIR)/6_final_gds.sha256 $(SPARE_LAYOUT_DIR)/6_gds_inputs.txt
	klayout -zz -rd inputs=$(SPARE_LAYOUT_DIR)/6_gds_inputs.txt -rd def_file=$(SPARE_LAYOUT_DIR)/6_final.def -rd gds_file=$@ \
	  -r flow/gds.py > $(SPARE_LOG_DIR)/6_final_gds.log 2>&1 || { tail -n 20 $(SPARE_LOG_DIR)/6_final_gds.log; exit 1; }

spare-layout: $(SPARE_LAYOUT_DIR)/6_final.gds

# The routed base against the release 1.1 RTL, with the netlist that the
# 1.1 RTL synthesizes to as the reference's stages.
spare-equiv: $(SPARE_LAYOUT_DIR)/6_final.v $(ECO_SRC)/applied
	$(MAKE) --no-print-directory equiv NETLIST=$< SYNTH_RTL_DIR=$(ECO_SRC)/rtl SYNTH_DIR=$(ECO_DIR)/syn

.PHONY: spare-layout spare-equiv
