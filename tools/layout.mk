# LAYOUT
LAYOUT_DIR := build/mdp_slice
LAYOUT_LOG_DIR := $(LAYOUT_DIR)/logs
LAYOUT_STAMP_DIR := $(LAYOUT_DIR)/stamps
LAYOUT_SDC := constraints/flow.sdc
# A speed grade's own layout settings, sourced after flow/settings.tcl; empty,
# the standard grade's are used.
LAYOUT_SETTINGS :=
SYNTH_NETLIST ?= build/mdp_slice/1_synth.v

LAYOUT_COMMON = flow/stage.tcl flow/settings.tcl flow/procs.tcl tools/hooks/stage.tcl $(FLOW_SDC_FILES) $(LAYOUT_SETTINGS)
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(LAYOUT_COMMON) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl flow/guides.tcl
PLACE_INPUTS = $(LAYOUT_DIR)/2_floorplan.odb $(LAYOUT_COMMON) flow/place.tcl flow/scan_stitch.tcl
PICTURE_INPUTS = $(LAYOUT_DIR)/3_place.def flow/settings.tcl flow/picture.tcl
CTS_INPUTS = $(LAYOUT_DIR)/3_place.odb $(LAYOUT_COMMON) flow/cts.tcl
ROUTE_INPUTS = $(LAYOUT_DIR)/4_cts.odb $(LAYOUT_COMMON) flow/route.tcl
ECO_INPUTS = $(LAYOUT_DIR)/5_route.odb $(LAYOUT_COMMON) flow/eco.tcl
FINAL_INPUTS = $(LAYOUT_DIR)/5_eco.odb $(LAYOUT_COMMON) flow/final.tcl
GDS_INPUTS = $(LAYOUT_DIR)/6_final.def flow/gds.py

# The router runs every stage through a hook that names the checks at its
# end. --no-guess stops a run at anything dropped or guessed, such as a
# constraint that matches nothing. Three messages may pass: GPL-0302 only
# raises a guide's density, STA-1122 names XOR arcs that the kit's fast view
# has and its slow view lacks, and DRT-9890 says that no step meets the
# metal density rules of the technology LEF, which no stock block meets.
LAYOUT_RUN = laypnr --no-guess --allow GPL-0302,STA-1122,DRT-9890 -threads 4 -exit tools/hooks/stage.tcl

# A stamp is rewritten only when the contents of its inputs change, so a
# stage runs again only then.
define layout_stamp
$(LAYOUT_STAMP_DIR)/$(1).sha256: $(2) layout-inputs-hash
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.$$$$$$$$.new; \
	if cmp -s $$@.$$$$$$$$.new $$@; then rm $$@.$$$$$$$$.new; else mv $$@.$$$$$$$$.new $$@; fi
endef

$(eval $(call layout_stamp,2_floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call layout_stamp,3_place,$(PLACE_INPUTS)))
$(eval $(call layout_stamp,3_place_picture,$(PICTURE_INPUTS)))
$(eval $(call layout_stamp,4_cts,$(CTS_INPUTS)))
$(eval $(call layout_stamp,5_route,$(ROUTE_INPUTS)))
$(eval $(call layout_stamp,5_eco,$(ECO_INPUTS)))
$(eval $(call layout_stamp,6_final,$(FINAL_INPUTS)))
$(eval $(call layout_stamp,6_final_gds,$(GDS_INPUTS)))

# layout_stage NAME SCRIPT CHECKS
define layout_stage
	@mkdir -p $(LAYOUT_LOG_DIR)
	@rm -f $(LAYOUT_DIR)/$(1).odb $(LAYOUT_DIR)/$(1).def
	@start=$$(date +%s); \
	LAYOUT_SCRIPT=$(2) LAYOUT_CHECKS=$(3) RESULTS_DIR=$(LAYOUT_DIR) NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(LAYOUT_SDC) \
	  LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) \
	  $(LAYOUT_RUN) > $(LAYOUT_LOG_DIR)/$(1).log 2>&1 || { tail -n 30 $(LAYOUT_LOG_DIR)/$(1).log; exit 1; }; \
	echo "$(1) took $$(( $$(date +%s) - start )) s" | tee $(LAYOUT_LOG_DIR)/$(1).time
endef

$(LAYOUT_DIR)/2_floorplan.odb: $(LAYOUT_STAMP_DIR)/2_floorplan.sha256
	$(call layout_stage,2_floorplan,flow/floorplan.tcl,power_grid)
	@cat $(LAYOUT_DIR)/reports/2_outline.txt $(LAYOUT_DIR)/reports/2_floorplan_area.txt

$(LAYOUT_DIR)/2_floorplan.def: $(LAYOUT_DIR)/2_floorplan.odb

$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_STAMP_DIR)/3_place.sha256
	$(call layout_stage,3_place,flow/place.tcl,placement$(,)power_grid)
	@cat $(LAYOUT_DIR)/reports/3_place_slack.txt $(LAYOUT_DIR)/reports/3_overflow.txt

$(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/3_place.v: $(LAYOUT_DIR)/3_place.odb

$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_STAMP_DIR)/4_cts.sha256
	$(call layout_stage,4_cts,flow/cts.tcl,placement$(,)power_grid)
	@cat $(LAYOUT_DIR)/reports/4_cts_slack.txt

$(LAYOUT_DIR)/4_cts.def: $(LAYOUT_DIR)/4_cts.odb

$(LAYOUT_DIR)/5_route.odb: $(LAYOUT_STAMP_DIR)/5_route.sha256
	$(call layout_stage,5_route,flow/route.tcl,placement$(,)power_grid$(,)routed)
	@cat $(LAYOUT_DIR)/reports/5_overflow.txt

$(LAYOUT_DIR)/5_eco.odb: $(LAYOUT_STAMP_DIR)/5_eco.sha256
	$(call layout_stage,5_eco,flow/eco.tcl,placement$(,)power_grid$(,)routed)
	@cat $(LAYOUT_DIR)/reports/5_eco.txt

$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_STAMP_DIR)/6_final.sha256
	$(call layout_stage,6_final,flow/final.tcl,placement$(,)power_grid$(,)routed)
	@cat $(LAYOUT_DIR)/reports/6_final_slack.txt

$(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v $(LAYOUT_DIR)/6_gds_inputs.txt: $(LAYOUT_DIR)/6_final.odb

# GDS
# The kit's SRAM has no drawn layout, so its cell stays empty.
$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_STAMP_DIR)/6_final_gds.sha256 $(LAYOUT_DIR)/6_gds_inputs.txt
	klayout -zz -rd inputs=$(LAYOUT_DIR)/6_gds_inputs.txt -rd def_file=$(LAYOUT_DIR)/6_final.def -rd gds_file=$@ \
	  -r flow/gds.py > $(LAYOUT_LOG_DIR)/6_final_gds.log 2>&1 || { tail -n 20 $(LAYOUT_LOG_DIR)/6_final_gds.log; exit 1; }

# PICTURE
$(LAYOUT_DIR)/3_place.png: $(LAYOUT_STAMP_DIR)/3_place_picture.sha256
	@mkdir -p $(LAYOUT_LOG_DIR)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(LAYOUT_DIR)/3_place.def PICTURE=$@ \
	  openroad -no_splash -threads 4 -exit flow/picture.tcl > $(LAYOUT_LOG_DIR)/3_place_picture.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_LOG_DIR)/3_place_picture.log; exit 1; }

# FLOORPLAN AND SCAN CHECK
check-floorplan: $(LAYOUT_DIR)/3_place.def
	DEF_FILE=$< $(if $(CHECK_USED_SPARES),USED_SPARES=$(CHECK_USED_SPARES) )openroad -no_splash -threads 4 -exit scripts/check_floorplan.tcl

, := ,
floorplan: $(LAYOUT_DIR)/2_floorplan.odb
place: $(LAYOUT_DIR)/3_place.odb
cts: $(LAYOUT_DIR)/4_cts.odb
route: $(LAYOUT_DIR)/5_route.odb
eco: $(LAYOUT_DIR)/5_eco.odb
final: $(LAYOUT_DIR)/6_final.odb
gds: $(LAYOUT_DIR)/6_final.gds
layout-picture: $(LAYOUT_DIR)/3_place.png

.PHONY: floorplan place cts route eco final gds layout-picture check-floorplan layout-inputs-hash
