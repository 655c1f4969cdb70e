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

.PHONY: all ci update-views signoff signoff-function signoff-mutants signoff-early signoff-full project-checks equiv-place
