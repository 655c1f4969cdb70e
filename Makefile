# MDP slice: RTL to GDS, sign-off and hand-off views.
# Stages keep their results in build/ and run again only when the content of
# their inputs changes. The tool-specific rules stand in tools/.

TOP := mdp_slice
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_CORES := 4

all: gds

include tools/tools.mk

# SIGN-OFF
# Each run of the sign-off command empties its own folder, so every partial
# run gets an --out of its own.
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out build/signoff/function

signoff-mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants

signoff-early: $(LAYOUT_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/3_place.def -j $(SIGNOFF_CORES)

signoff-full: gds handoff
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)

# The project's own checks of the targets that the sign-off command does not
# measure, on the routed layout and its views.
project-checks: gds check-floorplan own-checks check-views check-abutment check-handoff xcheck model-test

# The whole sign-off from a clean checkout: layout to GDS, the sign-off
# command, the project's own checks and the hand-off views. Every step runs
# even when an earlier one fails, and the target fails if any did.
signoff:
	@failed=""; \
	for step in signoff-full project-checks handoff; do \
	  $(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# COMMITTED VIEWS
# The abstract, the timing models and the pin table are kept in views/, and
# the sign-off command holds them to the ones just built. After a change that
# moves the layout, this target refreshes them for the next commit.
COMMITTED_VIEWS := mdp_slice.lef mdp_slice_ss.lib mdp_slice_tt.lib mdp_slice_ff.lib mdp_slice_pins.csv

update-views: handoff
	@mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/

# CONTINUOUS INTEGRATION
# Function on the RTL, the flow through placement, equivalence of the placed
# netlist, the constraints on the placed design, and the floorplan targets.
ci: signoff-function signoff-mutants place equiv-place signoff-early check-floorplan

equiv-place: $(LAYOUT_DIR)/3_place.v
	$(MAKE) equiv NETLIST=$(LAYOUT_DIR)/3_place.v

# RELEASE 1.1
# Release 1.1 is a functional ECO on the 1.0 layout. rtl/, model/ and tb/ keep
# their 1.0 text, so that the 1.0 layout still rebuilds from them; the patches
# in eco/ are applied to a copy in build/eco/src whenever the contents of the
# 1.0 files or of the patches change.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(sort $(wildcard rtl/*.v model/*.sv tb/*.sv))
ECO_SRC_STAMP := $(ECO_DIR)/src.sha256

$(ECO_SRC_STAMP): eco-src-hash
	@mkdir -p $(@D)
	@sha256sum $(ECO_SOURCES) $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/applied: $(ECO_SRC_STAMP)
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl model tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; rm -rf $(ECO_SRC); exit 1; }; \
	done
	@echo "applied to build/eco/src: $(ECO_PATCHES)" | tee $@

eco-src: $(ECO_SRC)/applied

.PHONY: all ci update-views eco-src eco-src-hash signoff signoff-function signoff-mutants signoff-early signoff-full project-checks equiv-place
