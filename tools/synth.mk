# SYNTHESIS
SYNTH_NETLIST := build/mdp_slice/1_synth.v
SYNTH_DIR := build/syn
SYNTH_RTL_DIR := rtl
# A speed grade names its own flow constraints and a script of its own
# synthesis settings; empty, the standard grade's are used.
SYNTH_SDC :=
SYNTH_GRADE_SCRIPT :=
# The views and abutment constraints serve the hand-off checks only.
FLOW_SDC_FILES = $(filter-out constraints/views.sdc constraints/abutment.sdc,$(sort $(wildcard constraints/*.sdc)))
SYNTH_INPUTS = $(sort $(wildcard $(SYNTH_RTL_DIR)/*.v)) $(FLOW_SDC_FILES) tools/synth.tcl $(SYNTH_GRADE_SCRIPT)
SYNTH_STAMP := $(SYNTH_DIR)/inputs.sha256

# Run-time copies of the slow libraries, unpacked, for every threshold flavour.
SYNTH_KIT_LIBRARY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_KIT_LIBRARIES := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT SLVT,$(wildcard $(SYNTH_KIT_LIBRARY_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SYNTH_LIBRARIES := $(patsubst %.gz,%,$(addprefix $(SYNTH_DIR)/lib/,$(notdir $(SYNTH_KIT_LIBRARIES))))

$(SYNTH_DIR)/lib/%.lib: $(SYNTH_KIT_LIBRARY_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.part
	mv $@.part $@

$(SYNTH_DIR)/lib/%.lib: $(SYNTH_KIT_LIBRARY_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# The stamp is rewritten only when the contents of the inputs change, so a
# new date alone does not start synthesis again.
$(SYNTH_STAMP): synth-inputs-hash
	@mkdir -p $(@D)
	@sha256sum $(SYNTH_INPUTS) > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

# --no-guess stops at a constraint that cannot be read, which would otherwise
# be only a warning.
$(SYNTH_NETLIST): $(SYNTH_STAMP) | $(SYNTH_LIBRARIES)
	@test -n "$(SYNTH_LIBRARIES)" || { echo "no slow libraries in $(SYNTH_KIT_LIBRARY_DIR)"; exit 1; }
	@mkdir -p $(@D)
	rm -f $@
	@start=$$(date +%s); \
	SYNTH_RTL_DIR=$(SYNTH_RTL_DIR) SYNTH_DIR=$(SYNTH_DIR) SYNTH_NETLIST=$(SYNTH_NETLIST) SYNTH_SDC=$(SYNTH_SDC) \
	  SYNTH_GRADE_SCRIPT=$(SYNTH_GRADE_SCRIPT) gatesyn --no-guess tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }; \
	cat $(SYNTH_DIR)/reports/summary.txt; \
	echo "synthesis took $$(( $$(date +%s) - start )) s"

synth: $(SYNTH_NETLIST)

# EQUIVALENCE
# make equiv proves the synthesized netlist, make equiv NETLIST=FILE any later one.
equiv: $(if $(NETLIST),,$(SYNTH_NETLIST)) | $(SYNTH_LIBRARIES)
	SYNTH_RTL_DIR=$(SYNTH_RTL_DIR) SYNTH_DIR=$(SYNTH_DIR) tclsh tools/equiv/equiv.tcl $(or $(NETLIST),$(SYNTH_NETLIST))

.PHONY: synth equiv synth-inputs-hash
