# METAL-ONLY CHANGE OF RELEASE 1.5
# The metal stage starts from the release 1.4 routed database and chain
# report, and ends in the 1.0 final stage, run on the change's own folder.
METAL_LOG_DIR := $(METAL_LAYOUT_DIR)/logs
METAL_STAMP_DIR := $(METAL_LAYOUT_DIR)/stamps
METAL_START := $(SPARE_LAYOUT_DIR)/6_final.odb
METAL_SETTINGS := metal/settings.tcl

METAL_STAGE_INPUTS = $(METAL_START) $(LAYOUT_COMMON) $(METAL_SETTINGS) metal/mapping.csv flow/metal.tcl \
  flow/scan_chains.tcl
METAL_FINAL_INPUTS = $(METAL_LAYOUT_DIR)/5_eco.odb $(LAYOUT_COMMON) $(METAL_SETTINGS) flow/final.tcl
METAL_GDS_INPUTS = $(METAL_LAYOUT_DIR)/6_final.def flow/gds.py

define metal_stamp
$(METAL_STAMP_DIR)/$(1).sha256: $(2) layout-inputs-hash
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.$$$$$$$$.new; \
	if cmp -s $$@.$$$$$$$$.new $$@; then rm $$@.$$$$$$$$.new; else mv $$@.$$$$$$$$.new $$@; fi
endef

$(eval $(call metal_stamp,5_metal,$(METAL_STAGE_INPUTS)))
$(eval $(call metal_stamp,6_final,$(METAL_FINAL_INPUTS)))
$(eval $(call metal_stamp,6_final_gds,$(METAL_GDS_INPUTS)))

# metal_stage NAME SCRIPT CHECKS
define metal_stage
	@mkdir -p $(METAL_LOG_DIR)
	@rm -f $(METAL_LAYOUT_DIR)/$(1).odb $(METAL_LAYOUT_DIR)/$(1).def
	@start=$$(date +%s); \
	LAYOUT_SCRIPT=$(2) LAYOUT_CHECKS=$(3) RESULTS_DIR=$(METAL_LAYOUT_DIR) METAL_START=$(METAL_START) \
	  SDC_FILE=$(LAYOUT_SDC) LAYOUT_SETTINGS=$(METAL_SETTINGS) \
	  $(LAYOUT_RUN) > $(METAL_LOG_DIR)/$(1).log 2>&1 || { tail -n 30 $(METAL_LOG_DIR)/$(1).log; exit 1; }; \
	echo "metal $(1) took $$(( $$(date +%s) - start )) s" | tee $(METAL_LOG_DIR)/$(1).time
endef

$(METAL_LAYOUT_DIR)/5_eco.odb: $(METAL_STAMP_DIR)/5_metal.sha256
	$(call metal_stage,5_metal,flow/metal.tcl,placement$(,)power_grid$(,)routed)
	@cat $(METAL_LAYOUT_DIR)/reports/9_metal.txt

$(METAL_LAYOUT_DIR)/reports/3_scan_chains.txt: $(METAL_LAYOUT_DIR)/5_eco.odb

$(METAL_LAYOUT_DIR)/6_final.odb: $(METAL_STAMP_DIR)/6_final.sha256
	$(call metal_stage,6_final,flow/final.tcl,placement$(,)power_grid$(,)routed)
	@cat $(METAL_LAYOUT_DIR)/reports/6_final_slack.txt

$(METAL_LAYOUT_DIR)/6_final.def $(METAL_LAYOUT_DIR)/6_final.v $(METAL_LAYOUT_DIR)/6_final.spef \
  $(METAL_LAYOUT_DIR)/6_gds_inputs.txt: $(METAL_LAYOUT_DIR)/6_final.odb

$(METAL_LAYOUT_DIR)/6_final.gds: $(METAL_STAMP_DIR)/6_final_gds.sha256 $(METAL_LAYOUT_DIR)/6_gds_inputs.txt
	klayout -zz -rd inputs=$(METAL_LAYOUT_DIR)/6_gds_inputs.txt -rd def_file=$(METAL_LAYOUT_DIR)/6_final.def -rd gds_file=$@ \
	  -r flow/gds.py > $(METAL_LOG_DIR)/6_final_gds.log 2>&1 || { tail -n 20 $(METAL_LOG_DIR)/6_final_gds.log; exit 1; }

metal-layout: $(METAL_LAYOUT_DIR)/6_final.gds

# The routed change against the release 1.5 RTL. The stages of the 1.5
# synthesis are left out: with them as hints the search had not settled after
# 650 s, without them it proves the netlist in under two minutes.
metal-equiv: $(METAL_LAYOUT_DIR)/6_final.v $(METAL_SRC)/applied
	EQUIV_NO_HINTS=1 $(MAKE) --no-print-directory equiv NETLIST=$< SYNTH_RTL_DIR=$(METAL_SRC)/rtl SYNTH_DIR=$(METAL_DIR)/syn

.PHONY: metal-layout metal-equiv
