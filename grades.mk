# RULES OF A DERIVED GRADE
# A derived grade implements the release 1.1 RTL, the copy in build/eco/src,
# with any patch in NAME/ applied on top in build/NAME/src. Its synthesis,
# layout, checks and views run the standard grade's rules with its own
# folders, constraints (NAME/constraints) and settings (NAME/settings.tcl).
# grade_rules NAME PREFIX writes them for the grade NAME, whose variables
# begin with PREFIX_. Before the call a grade sets PREFIX_VIEWS_NOTE, the
# note of its views, PREFIX_COMMITTED_VIEWS, the views that it keeps in
# NAME/views, PREFIX_VIEWS_CHECK and PREFIX_VIEWS_CHECK_REPORT, the
# command that holds its views to the committed views/ and the file that
# keeps its output, and PREFIX_SIGNOFF_NEEDS, any other target that its full
# sign-off needs.

# A define joins a line that ends in a backslash to the next one, so the
# recipes below continue their lines with this variable instead.
backslash := \$(empty)

GRADE_STEPS := synth equiv floorplan place cts route eco final gds layout-picture check-floorplan equiv-place

define grade_rules
$(2)_DIR := build/$(1)
$(2)_SRC := $$($(2)_DIR)/src
$(2)_PATCHES := $$(sort $$(wildcard $(1)/*.patch))
$(2)_SRC_STAMP := $$($(2)_DIR)/src.sha256
$(2)_SDC_FILES = $$(FLOW_SDC_FILES) $$(filter-out $(1)/constraints/views.sdc $(1)/constraints/abutment.sdc,$$(sort $$(wildcard $(1)/constraints/*.sdc)))

$$($(2)_SRC_STAMP): eco-src-hash
	@mkdir -p $$(@D)
	@sha256sum $$(ECO_SOURCES) $$(ECO_PATCHES) $$($(2)_PATCHES) > $$@.$$$$$$$$.new; $(backslash)
	if cmp -s $$@.$$$$$$$$.new $$@; then rm $$@.$$$$$$$$.new; else mv $$@.$$$$$$$$.new $$@; fi

$$($(2)_SRC)/applied: $$($(2)_SRC_STAMP) $$(ECO_SRC)/applied
	@rm -rf $$($(2)_SRC) && mkdir -p $$($(2)_SRC)
	@cp -r $$(ECO_SRC)/rtl $$(ECO_SRC)/model $$(ECO_SRC)/tb $$($(2)_SRC)/
	@for patch in $$($(2)_PATCHES); do $(backslash)
	  patch -s -p1 -d $$($(2)_SRC) --no-backup-if-mismatch < $$$$patch || { echo "$$$$patch does not apply"; rm -rf $$($(2)_SRC); exit 1; }; $(backslash)
	done
	@echo "applied to $$($(2)_SRC): release 1.1 copy and $$(or $$($(2)_PATCHES),no patch of the grade)" | tee $$@

$(1)-src: $$($(2)_SRC)/applied

$(2)_SYNTH_VARIABLES = $$(call grade_synth_variables,$(1))
$(2)_VARIABLES = $$($(2)_SYNTH_VARIABLES) 'FLOW_SDC_FILES=$$($(2)_SDC_FILES)' LAYOUT_DIR=$$($(2)_DIR)/layout \
  LAYOUT_SDC=$(1)/constraints/flow.sdc LAYOUT_SETTINGS=$(1)/settings.tcl

# Each step of the standard grade, run for the grade as NAME-STEP.
$(2)_STEPS := $$(GRADE_STEPS)
$(2)_TARGETS := $$(addprefix $(1)-,$$($(2)_STEPS))

$$($(2)_TARGETS): $(1)-src
	@+$$(MAKE) --no-print-directory $$($(2)_VARIABLES) $$(@:$(1)-%=%)

.PHONY: $(1)-src $$($(2)_TARGETS)

# The grade's routed picture.
$(2)_PICTURE := doc/images/mdp_slice_$(1).png

$(1)-picture: $$($(2)_DIR)/layout/6_final.def flow/picture.tcl
	@mkdir -p $$($(2)_DIR)/layout/logs
	QT_QPA_PLATFORM=offscreen DEF_FILE=$$< PICTURE=$$($(2)_PICTURE) $(backslash)
	  openroad -no_splash -threads 4 -exit flow/picture.tcl > $$($(2)_DIR)/layout/logs/picture.log 2>&1 $(backslash)
	  || { tail -n 20 $$($(2)_DIR)/layout/logs/picture.log; exit 1; }

.PHONY: $(1)-picture

# SIGN-OFF
# Coverage and mutants run here only where a patch of the grade makes its RTL
# differ from release 1.1's, whose configuration runs them otherwise.
$(2)_SIGNOFF_CONFIG := signoff/$$(TOP)_$(1).toml
$(2)_FUNCTION_CHECKS := lock,design,bench$$(if $$($(2)_PATCHES),$$(,)coverage)

$(1)-signoff-function: $(1)-src
	signoff run $$($(2)_SIGNOFF_CONFIG) --only $$($(2)_FUNCTION_CHECKS) -j $$(SIGNOFF_CORES) --out build/signoff/$(1)_function

$(1)-signoff-mutants: $(1)-src
	$$(if $$($(2)_PATCHES),signoff run $$($(2)_SIGNOFF_CONFIG) --only mutants -j $$(SIGNOFF_CORES) --out build/signoff/$(1)_mutants,@echo "no patch of the $(1) grade: its RTL is release 1.1's, whose mutants run in eco-signoff-mutants")

$(1)-signoff-early: $(1)-place
	signoff run $$($(2)_SIGNOFF_CONFIG) --early $$($(2)_DIR)/layout/3_place.def -j $$(SIGNOFF_CORES) --out build/signoff/$(1)_early

$(1)-signoff-full: $(1)-gds $(1)-src $$($(2)_SIGNOFF_NEEDS)
	$$(MAKE) --no-print-directory $(1)-handoff
	signoff run $$($(2)_SIGNOFF_CONFIG) --release -j $$(SIGNOFF_CORES)

# The routed netlist proved equal to the grade's RTL.
$(1)-equiv-final: $(1)-src
	$$(MAKE) --no-print-directory $(1)-equiv NETLIST=$$($(2)_DIR)/layout/6_final.v

# The grade alone: layout, the sign-off command at the release bars, the
# routed netlist against the RTL and every own check on its layout. Every
# step runs even when an earlier one fails, and the target fails if any did.
signoff-$(1):
	@failed=""; $(backslash)
	for step in $(1)-signoff-full $(1)-equiv-final $(1)-project-checks; do $(backslash)
	  $$(MAKE) --no-print-directory $$$$step || failed="$$$$failed $$$$step"; $(backslash)
	done; $(backslash)
	if [ -n "$$$$failed" ]; then echo "failed:$$$$failed"; exit 1; fi

.PHONY: $(1)-signoff-function $(1)-signoff-mutants $(1)-signoff-early $(1)-signoff-full $(1)-equiv-final signoff-$(1)

# CHECKS AND VIEWS
# The standard grade's own checks and view rules, run on the grade's layout
# with its constraints and locked limits. PREFIX_LAYOUT_DIR may name a
# stand-in layout, and PREFIX_OUT_DIR then keeps its results apart.
$(2)_LAYOUT_DIR ?= $$($(2)_DIR)/layout
$(2)_OUT_DIR ?= $$($(2)_DIR)
$(2)_CHECKS_DIR = $$($(2)_OUT_DIR)/checks
$(2)_VIEWS_DIR = $$($(2)_OUT_DIR)/views
$(2)_HANDOFF_DIR = $$($(2)_OUT_DIR)/handoff
$(2)_SIM_DIR = $$($(2)_OUT_DIR)/tb
$(2)_CONSTRAINTS_DIR := $(1)/constraints
$(2)_LIMITS := signoff/$$(TOP)_$(1).limits.toml
$(2)_COMMITTED_VIEWS_DIR := $(1)/views

# The layout results are read as they stand, so every call holds them with
# -o and never starts the layout flow. A planted fault names the views that
# it damaged in PREFIX_HOLD, since make passes no -o on to a recursive call.
$(2)_LAYOUT_FILES = $$(addprefix $$($(2)_LAYOUT_DIR)/,6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds \
  6_gds_inputs.txt reports/3_scan_chains.txt)
$(2)_HOLD :=
$(2)_MAKE = $$(MAKE) --no-print-directory $$(addprefix -o ,$$($(2)_LAYOUT_FILES) $$($(2)_HOLD))
$(2)_CHECK_VARIABLES = CHECK_INPUT_DIR=$$($(2)_LAYOUT_DIR) CHECKS_DIR=$$($(2)_CHECKS_DIR) \
  CHECK_SDC_DIR=$$($(2)_CONSTRAINTS_DIR)
$(2)_VIEW_VARIABLES = VIEWS_LAYOUT_DIR=$$($(2)_LAYOUT_DIR) VIEWS_DIR=$$($(2)_VIEWS_DIR) HANDOFF_DIR=$$($(2)_HANDOFF_DIR) \
  VIEWS_SDC_DIR=$$($(2)_CONSTRAINTS_DIR) VIEWS_LIMITS=$$($(2)_LIMITS) 'VIEWS_NOTE=$$($(2)_VIEWS_NOTE)'
$(2)_SIM_VARIABLES = SIM_DIR=$$($(2)_SIM_DIR) SIM_RTL_DIR=$$($(2)_SRC)/rtl SIM_MODEL_DIR=$$($(2)_SRC)/model \
  SIM_TB_DIR=$$($(2)_SRC)/tb

# Own checks
$(2)_OWN_CHECKS := $(1)-check-clock $(1)-check-vt $(1)-check-ports $(1)-check-scan

$$($(2)_OWN_CHECKS):
	@+$$($(2)_MAKE) $$($(2)_CHECK_VARIABLES) $$(@:$(1)-%=%)

$(1)-own-checks:
	@+$$($(2)_MAKE) -j1 -k $$($(2)_CHECK_VARIABLES) $$($(2)_OWN_CHECKS:$(1)-%=%)

# Flat timing of two abutted slices at the grade's period
$(1)-check-flat-abutment:
	@+$$($(2)_MAKE) $$($(2)_CHECK_VARIABLES) check-flat-abutment

# Views and their checks
$(2)_VIEW_CHECKS := $(1)-check-views $(1)-check-abutment $(1)-check-handoff

$(1)-handoff $$($(2)_VIEW_CHECKS):
	@+$$($(2)_MAKE) $$($(2)_VIEW_VARIABLES) $$(@:$(1)-%=%)

# The grade's abstract and pin table against the committed views/
check-$(1)-views:
	@+$$($(2)_MAKE) -s $$($(2)_VIEW_VARIABLES) $$($(2)_VIEWS_DIR)/mdp_slice.lef $$($(2)_VIEWS_DIR)/mdp_slice_pins.csv
	@$$($(2)_VIEWS_CHECK) $(backslash)
	  > $$($(2)_VIEWS_DIR)/$$($(2)_VIEWS_CHECK_REPORT); status=$$$$?; cat $$($(2)_VIEWS_DIR)/$$($(2)_VIEWS_CHECK_REPORT); exit $$$$status

update-$(1)-views: $(1)-handoff
	@mkdir -p $$($(2)_COMMITTED_VIEWS_DIR)
	cp $$(addprefix $$($(2)_VIEWS_DIR)/,$$($(2)_COMMITTED_VIEWS)) $$($(2)_COMMITTED_VIEWS_DIR)/

# Reset check and model test of the grade's copy of the RTL
$(1)-xcheck $(1)-model-test: $(1)-src
	@+$$($(2)_MAKE) $$($(2)_SIM_VARIABLES) $$(@:$(1)-%=%)

# Every step runs even when an earlier one fails, and the target fails if
# any did.
$(1)-project-checks:
	@failed=""; $(backslash)
	for step in $(1)-check-floorplan $(1)-handoff $(1)-own-checks $(1)-check-flat-abutment $$($(2)_VIEW_CHECKS) check-$(1)-views $(1)-xcheck $(backslash)
	    $(1)-model-test; do $(backslash)
	  $$(MAKE) --no-print-directory $$$$step || failed="$$$$failed $$$$step"; $(backslash)
	done; $(backslash)
	if [ -n "$$$$failed" ]; then echo "failed:$$$$failed"; exit 1; fi

.PHONY: $$($(2)_OWN_CHECKS) $(1)-own-checks $(1)-check-flat-abutment $(1)-handoff $$($(2)_VIEW_CHECKS) check-$(1)-views \
  update-$(1)-views $(1)-xcheck $(1)-model-test $(1)-project-checks
endef

# SPEED GRADE OF 1.1875 GHZ
# The grade replaces the release 1.0 macro, so its abstract and the pins of
# its table must equal the committed views/ below the note.
FAST_VIEWS_NOTE := Generated by make fast-handoff from the 1.1875 GHz layout. Do not edit.
FAST_VIEWS_CHECK = python3 scripts/check_drop_in.py views $(FAST_VIEWS_DIR) --limits $(FAST_LIMITS)
FAST_VIEWS_CHECK_REPORT := check_drop_in.txt
FAST_COMMITTED_VIEWS := $(COMMITTED_VIEWS)
FAST_SIGNOFF_NEEDS :=

$(eval $(call grade_rules,fast,FAST))

# COMPACT DERIVATIVE
# Its sign-off configuration reads the ECO's routed DEF, the start of its
# [frozen] table, so the full sign-off builds the ECO layout as well.
COMPACT_VIEWS_NOTE := Generated by make compact-handoff from the compact layout. Do not edit.
COMPACT_VIEWS_CHECK = python3 scripts/check_compact_pins.py views $(COMPACT_VIEWS_DIR) --limits $(COMPACT_LIMITS)
COMPACT_VIEWS_CHECK_REPORT := check_compact_pins.txt
# The derivative's mode constraints are its own views as well.
COMPACT_COMMITTED_VIEWS := $(COMMITTED_VIEWS) mdp_slice_func.sdc mdp_slice_shift.sdc
COMPACT_SIGNOFF_NEEDS := eco-layout

$(eval $(call grade_rules,compact,COMPACT))
