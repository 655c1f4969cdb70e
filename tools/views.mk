# HAND-OFF VIEWS
VIEWS_DIR := build/views
VIEWS_ROUTED := $(VIEWS_DIR)/routed
VIEWS_LOG_DIR := $(VIEWS_DIR)/logs
VIEWS_STAMP_DIR := $(VIEWS_DIR)/stamps
HANDOFF_DIR := build/handoff
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift
ROUTED_FILES := 6_final.def 6_final.v 6_final.spef 6_final.gds 6_final.odb

# Every session goes through the layout hook, and --no-guess stops it at
# anything dropped or guessed. No checks of the design are named for its end,
# since the abutted pair leaves its outer ports unconstrained on purpose.
VIEWS_RUN = LAYOUT_CHECKS= laypnr --no-guess -threads 4 -exit tools/hooks/stage.tcl

# A stamp is rewritten only when the contents of its inputs change.
define views_stamp
$(VIEWS_STAMP_DIR)/$(1).sha256: $(2) views-inputs-hash
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# views_session NAME SCRIPT VARIABLES
define views_session
	@mkdir -p $(VIEWS_LOG_DIR)
	@start=$$(date +%s); \
	$(3) VIEWS_ROUTED=$(VIEWS_ROUTED) LAYOUT_SCRIPT=$(2) $(VIEWS_RUN) > $(VIEWS_LOG_DIR)/$(1).log 2>&1 \
	  || { rm -f $$@; tail -n 30 $(VIEWS_LOG_DIR)/$(1).log; exit 1; }; \
	echo "$(1) took $$(( $$(date +%s) - start )) s" | tee $(VIEWS_LOG_DIR)/$(1).time
endef

# ROUTED COPY
# The flow may run again while the views are written, so they are written
# from a copy, and the copy must match the hashes taken before it. The
# database is copied last, since the other files follow it.
$(LAYOUT_DIR)/6_final.spef: $(LAYOUT_DIR)/6_final.odb

$(eval $(call views_stamp,routed,$(addprefix $(LAYOUT_DIR)/,$(ROUTED_FILES))))

$(VIEWS_ROUTED)/6_final.odb: $(VIEWS_STAMP_DIR)/routed.sha256
	@mkdir -p $(VIEWS_ROUTED)
	@rm -f $@
	cp $(addprefix $(LAYOUT_DIR)/,$(ROUTED_FILES)) $(VIEWS_ROUTED)/
	@sed 's|  .*/|  |' $< | (cd $(VIEWS_ROUTED) && sha256sum --quiet -c) \
	  || { rm -f $@; echo "the routed results changed while they were copied"; exit 1; }

$(addprefix $(VIEWS_ROUTED)/,$(filter-out 6_final.odb,$(ROUTED_FILES))): $(VIEWS_ROUTED)/6_final.odb

# TIMING MODELS
MODEL_INPUTS = $(VIEWS_ROUTED)/6_final.odb $(VIEWS_ROUTED)/6_final.spef flow/settings.tcl flow/views_procs.tcl \
  flow/views.tcl constraints/views.sdc constraints/derates.sdc
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_stamp,model_$(corner),$(MODEL_INPUTS))))

$(VIEWS_DIR)/mdp_slice_%.lib: $(VIEWS_STAMP_DIR)/model_%.sha256
	@rm -f $@
	$(call views_session,model_$*,flow/views.tcl,VIEW_CORNER=$* SDC_FILE=constraints/views.sdc VIEW_FILE=$@)

# ABSTRACT
$(eval $(call views_stamp,abstract,$(VIEWS_ROUTED)/6_final.odb flow/settings.tcl flow/abstract.tcl))

$(VIEWS_DIR)/mdp_slice.lef: $(VIEWS_STAMP_DIR)/abstract.sha256
	@rm -f $@
	$(call views_session,abstract,flow/abstract.tcl,VIEW_FILE=$@)

# MODE CONSTRAINTS
MODE_INPUTS = $(VIEWS_ROUTED)/6_final.odb $(VIEWS_ROUTED)/6_final.spef flow/settings.tcl flow/views_procs.tcl \
  flow/views_sdc.tcl $(filter-out constraints/views.sdc constraints/abutment.sdc,$(sort $(wildcard constraints/*.sdc)))
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_stamp,sdc_$(mode),$(MODE_INPUTS))))

$(VIEWS_DIR)/mdp_slice_%.sdc: $(VIEWS_STAMP_DIR)/sdc_%.sha256
	@rm -f $@
	$(call views_session,sdc_$*,flow/views_sdc.tcl,SDC_FILE=constraints/$*.sdc VIEW_FILE=$@)

# PIN TABLE
$(eval $(call views_stamp,pins,$(VIEWS_ROUTED)/6_final.def flow/views_pins.py))

$(VIEWS_DIR)/mdp_slice_pins.csv: $(VIEWS_STAMP_DIR)/pins.sha256
	python3 flow/views_pins.py $(VIEWS_ROUTED)/6_final.def $@

# HAND-OFF
HANDOFF_FILES = mdp_slice.gds mdp_slice.lef $(foreach corner,$(VIEWS_CORNERS),mdp_slice_$(corner).lib) \
  mdp_slice.v mdp_slice.spef $(foreach mode,$(VIEWS_MODES),mdp_slice_$(mode).sdc) mdp_slice_pins.csv

$(foreach kind,gds v spef,$(eval $(HANDOFF_DIR)/mdp_slice.$(kind): $(VIEWS_ROUTED)/6_final.$(kind)))
$(addprefix $(HANDOFF_DIR)/mdp_slice.,gds v spef):
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/%: $(VIEWS_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

# PORT ARCS AGAINST THE FLAT MACRO
# Each corner has a flat session and a model session, and the comparison
# reads the slacks of both.
SLACK_INPUTS = flow/settings.tcl flow/views_procs.tcl constraints/views.sdc constraints/clocks.sdc \
  constraints/derates.sdc scripts/port_slacks.tcl
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_stamp,flat_$(corner),$(VIEWS_ROUTED)/6_final.odb $(VIEWS_ROUTED)/6_final.spef $(SLACK_INPUTS))))
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_stamp,model_slacks_$(corner),$(VIEWS_DIR)/mdp_slice_$(corner).lib $(VIEWS_ROUTED)/6_final.v $(SLACK_INPUTS))))

$(VIEWS_DIR)/slacks/flat_%.tsv: $(VIEWS_STAMP_DIR)/flat_%.sha256
	@mkdir -p $(@D)
	@rm -f $@
	$(call views_session,slacks_flat_$*,scripts/port_slacks.tcl,CHECK_CORNER=$* CHECK_SIDE=flat CHECK_FILE=$@)

$(VIEWS_DIR)/slacks/model_%.tsv: $(VIEWS_STAMP_DIR)/model_slacks_%.sha256
	@mkdir -p $(@D)
	@rm -f $@
	$(call views_session,slacks_model_$*,scripts/port_slacks.tcl,CHECK_CORNER=$* CHECK_SIDE=model \
	  CHECK_LIB=$(VIEWS_DIR)/mdp_slice_$*.lib CHECK_FILE=$@)

SLACK_FILES = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/slacks/flat_$(corner).tsv $(VIEWS_DIR)/slacks/model_$(corner).tsv)
$(eval $(call views_stamp,check_views,$(SLACK_FILES) scripts/check_views.tcl))

$(VIEWS_DIR)/check_views.txt: $(VIEWS_STAMP_DIR)/check_views.sha256
	@rm -f $@
	@tclsh scripts/check_views.tcl $(VIEWS_DIR)/slacks $(VIEWS_CORNERS) > $@.new; status=$$?; cat $@.new; \
	  if [ $$status -eq 0 ]; then mv $@.new $@; else exit 1; fi

# ABUTMENT
# Every corner runs before the verdict, so that the slacks of all three show.
CHECK_ABUTMENT_INPUTS = $(VIEWS_ROUTED)/6_final.v $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/mdp_slice_$(corner).lib) \
  flow/settings.tcl flow/views_procs.tcl constraints/abutment.sdc constraints/clocks.sdc constraints/derates.sdc \
  scripts/check_abutment.tcl
$(eval $(call views_stamp,check_abutment,$(CHECK_ABUTMENT_INPUTS)))

$(VIEWS_DIR)/check_abutment.txt: $(VIEWS_STAMP_DIR)/check_abutment.sha256
	@rm -f $@ $@.new
	@mkdir -p $(VIEWS_LOG_DIR) $(VIEWS_DIR)/abutment
	@failed=0; \
	for corner in $(VIEWS_CORNERS); do \
	  start=$$(date +%s); \
	  CHECK_CORNER=$$corner CHECK_LIB=$(VIEWS_DIR)/mdp_slice_$$corner.lib CHECK_FILE=$(VIEWS_DIR)/abutment/$$corner \
	    VIEWS_ROUTED=$(VIEWS_ROUTED) LAYOUT_SCRIPT=scripts/check_abutment.tcl $(VIEWS_RUN) \
	    > $(VIEWS_LOG_DIR)/abutment_$$corner.log 2>&1 || failed=1; \
	  echo "abutment_$$corner took $$(( $$(date +%s) - start )) s" > $(VIEWS_LOG_DIR)/abutment_$$corner.time; \
	  grep -E "^(PASS|FAIL|$$corner )" $(VIEWS_LOG_DIR)/abutment_$$corner.log >> $@.new \
	    || echo "FAIL: $$corner abutment did not run (see $(VIEWS_LOG_DIR)/abutment_$$corner.log)" >> $@.new; \
	done; \
	cat $@.new; \
	if [ $$failed -eq 0 ]; then mv $@.new $@; else exit 1; fi

handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))
check-views: $(VIEWS_DIR)/check_views.txt
check-abutment: $(VIEWS_DIR)/check_abutment.txt

# Views reached through pattern rules alone stay in the build folder.
.SECONDARY: $(addprefix $(VIEWS_DIR)/,$(filter-out mdp_slice.gds mdp_slice.v mdp_slice.spef,$(HANDOFF_FILES))) $(SLACK_FILES)

.PHONY: handoff check-views check-abutment views-inputs-hash
