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

# Release 1.0 alone: layout to GDS, the sign-off command, the project's own
# checks and the hand-off views. Every step runs even when an earlier one
# fails, and the target fails if any did.
signoff-1.0:
	@failed=""; \
	for step in signoff-full project-checks handoff; do \
	  $(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# The whole sign-off of the current release from a clean checkout. The 1.0
# layout is rebuilt and held to the hash of its release build, and every
# layout and patched copy that more than one line reads is built first. Five
# lines then run side by side, each with the sign-off command at the release
# bars and the project's own checks of its macro: release 1.1's ECO with the
# 1.0 views held to their rebuild, the fast grade, the compact derivative,
# the spare base of release 1.4 and the metal-only change of release 1.5.
# Every line runs each of its steps even when an earlier one fails, and the
# target fails if any line did.
SIGNOFF_SHARED := eco-start eco-src eco-layout eco-synth spare-layout metal-src metal-synth metal-layout fast-src compact-src
SIGNOFF_LINES := signoff-line-eco signoff-fast signoff-compact signoff-spare signoff-metal

signoff:
	@$(MAKE) --no-print-directory $(SIGNOFF_SHARED) || { echo "failed: the shared layouts and copies"; exit 1; }
	@$(MAKE) --no-print-directory -k -j$(words $(SIGNOFF_LINES)) $(SIGNOFF_LINES) || { echo "failed: a sign-off line"; exit 1; }

signoff-line-eco:
	@failed=""; \
	for step in eco-signoff-full eco-project-checks eco-layers signoff-1.0-views; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

signoff-1.0-views: handoff
	signoff run $(SIGNOFF_CONFIG) --only lock,rebuilt -j $(SIGNOFF_CORES) --out build/signoff/views_1.0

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
# The grades run side by side, each in order, once the patched copies that
# they read are in place. The standard line goes on to the spare base, which
# starts from the routed 1.0 and 1.1 layouts that only it builds: the spare
# stage, the island tables, the reference mapping, the own checks of the
# base and its abstract and pin table against release 1.1. It ends with the
# metal-only change on the base: its mapping, stage, island tables, masks and
# the routed netlist against the 1.5 RTL. The function of the 1.5 copy runs
# in a line of its own.
CI_STANDARD := signoff-function signoff-mutants eco-signoff-function eco-signoff-mutants place equiv-place signoff-early \
  check-floorplan spare-layout spare-islands check-spare-mapping spare-own-checks check-spare-views \
  check-metal-mapping metal-layout metal-islands metal-layers metal-synth metal-equiv
CI_FAST := fast-signoff-function fast-signoff-mutants fast-place fast-equiv-place fast-signoff-early fast-check-floorplan
CI_COMPACT := compact-signoff-function compact-signoff-mutants compact-place compact-equiv-place compact-signoff-early \
  compact-check-floorplan
CI_METAL := metal-signoff-function metal-signoff-mutants

ci: fast-src compact-src metal-src
	$(MAKE) --no-print-directory -j4 ci-standard ci-fast ci-compact ci-metal

ci-standard:
	$(MAKE) --no-print-directory -j1 $(CI_STANDARD)

ci-fast:
	$(MAKE) --no-print-directory -j1 $(CI_FAST)

ci-compact:
	$(MAKE) --no-print-directory -j1 $(CI_COMPACT)

ci-metal:
	$(MAKE) --no-print-directory -j1 $(CI_METAL)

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

# The three lines of make ci hash the sources at the same moment, so each
# writes a file of its own and renames it over the stamp.
$(ECO_SRC_STAMP): eco-src-hash
	@mkdir -p $(@D)
	@sha256sum $(ECO_SOURCES) $(ECO_PATCHES) > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(ECO_SRC)/applied: $(ECO_SRC_STAMP)
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl model tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; rm -rf $(ECO_SRC); exit 1; }; \
	done
	@echo "applied to build/eco/src: $(ECO_PATCHES)" | tee $@

eco-src: $(ECO_SRC)/applied

include tools/eco.mk

# The start must be the 1.0 routed layout byte for byte. eco/start.sha256
# holds the hash of build/mdp_slice/6_final.def as make gds wrote it at the
# release 1.0 commit 3cc5957.
eco-start: $(LAYOUT_DIR)/6_final.def
	sha256sum --strict -c eco/start.sha256

# The nets and metal layers whose wiring the ECO changed.
eco-layers: $(ECO_LAYOUT_DIR)/6_final.def
	@python3 scripts/eco_layers.py $(LAYOUT_DIR)/6_final.def $< | tee $(ECO_LAYOUT_DIR)/reports/eco_layers.txt

# SIGN-OFF OF RELEASE 1.1
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml

eco-signoff-function: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out build/signoff/eco_function

eco-signoff-mutants: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_CORES) --out build/signoff/eco_mutants

eco-signoff-full: eco-layout eco-synth eco-src
	$(MAKE) --no-print-directory eco-handoff
	signoff run $(ECO_SIGNOFF_CONFIG) --release -j $(SIGNOFF_CORES)

# The ECO's picture marks each cell that the change added.
ECO_PICTURES := doc/images/mdp_slice_eco.png doc/images/mdp_slice_eco_close.png

eco-picture: $(ECO_LAYOUT_DIR)/6_final.gds flow/eco_picture.py
	klayout -zz -rd def_file=$(ECO_LAYOUT_DIR)/6_final.def -rd gds_file=$(ECO_LAYOUT_DIR)/6_final.gds \
	  -rd layer_props=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  -rd whole_png=$(word 1,$(ECO_PICTURES)) -rd close_png=$(word 2,$(ECO_PICTURES)) -r flow/eco_picture.py

.PHONY: all ci ci-standard ci-fast ci-compact ci-metal signoff-line-eco update-views eco-src eco-src-hash eco-picture eco-start eco-layers eco-signoff-function eco-signoff-mutants eco-signoff-full signoff signoff-1.0 signoff-1.0-views signoff-function signoff-mutants signoff-early signoff-full project-checks equiv-place

# RELEASE 1.1 CHECKS
# The own checks and hand-off views of the ECO layout run the 1.0 rules with
# the ECO's folders. ECO_LAYOUT_DIR may name a stand-in layout, and
# ECO_OUT_DIR then keeps its results apart.
ECO_LAYOUT_DIR ?= $(ECO_DIR)/layout
ECO_OUT_DIR := $(ECO_DIR)
ECO_CHECKS_DIR = $(ECO_OUT_DIR)/checks
ECO_VIEWS_DIR = $(ECO_OUT_DIR)/views
ECO_HANDOFF_DIR = $(ECO_OUT_DIR)/handoff
ECO_SIM_DIR = $(ECO_OUT_DIR)/tb
ECO_COMMITTED_VIEWS_DIR := eco/views
ECO_VIEWS_NOTE := Generated by make eco-handoff from the ECO layout. Do not edit.

# The checks read the ECO layout as it stands, so every call holds its
# results with -o and never starts the ECO stage, in whatever folder
# ECO_LAYOUT_DIR names. Make passes no -o on to a recursive call, so each
# call below is made directly, and a planted fault names the views that it
# damaged in ECO_HOLD.
ECO_LAYOUT_FILES = $(addprefix $(ECO_LAYOUT_DIR)/,6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds \
  6_gds_inputs.txt reports/3_scan_chains.txt)
ECO_HOLD :=
ECO_MAKE = $(MAKE) --no-print-directory $(addprefix -o ,$(ECO_LAYOUT_FILES) $(ECO_HOLD))
ECO_CHECK_VARIABLES = CHECK_INPUT_DIR=$(ECO_LAYOUT_DIR) CHECKS_DIR=$(ECO_CHECKS_DIR)
ECO_VIEW_VARIABLES = VIEWS_LAYOUT_DIR=$(ECO_LAYOUT_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
  'VIEWS_NOTE=$(ECO_VIEWS_NOTE)'
ECO_SIM_VARIABLES = SIM_DIR=$(ECO_SIM_DIR) SIM_RTL_DIR=$(ECO_SRC)/rtl SIM_MODEL_DIR=$(ECO_SRC)/model \
  SIM_TB_DIR=$(ECO_SRC)/tb

# Own checks
ECO_OWN_CHECKS := eco-check-clock eco-check-vt eco-check-ports eco-check-scan

$(ECO_OWN_CHECKS):
	@+$(ECO_MAKE) $(ECO_CHECK_VARIABLES) $(@:eco-%=%)

# One at a time, and all of them, as in own-checks
eco-own-checks:
	@+$(ECO_MAKE) -j1 -k $(ECO_CHECK_VARIABLES) $(ECO_OWN_CHECKS:eco-%=%)

# Flat timing of two abutted slices from the netlist and SPEF
eco-check-flat-abutment:
	@+$(ECO_MAKE) $(ECO_CHECK_VARIABLES) check-flat-abutment

# Views and their checks
ECO_VIEW_CHECKS := eco-check-views eco-check-abutment eco-check-handoff

eco-handoff $(ECO_VIEW_CHECKS):
	@+$(ECO_MAKE) $(ECO_VIEW_VARIABLES) $(@:eco-%=%)

# The ECO moves no port, so its abstract and pin table must equal the
# committed 1.0 views line for line below the generated-by note.
ECO_VIEWS_BASE := views

check-eco-views:
	@+$(ECO_MAKE) -s $(ECO_VIEW_VARIABLES) $(ECO_VIEWS_DIR)/mdp_slice.lef $(ECO_VIEWS_DIR)/mdp_slice_pins.csv
	@python3 scripts/check_eco_views.py $(ECO_VIEWS_BASE) $(ECO_VIEWS_DIR) mdp_slice.lef mdp_slice_pins.csv \
	  > $(ECO_VIEWS_DIR)/check_eco_views.txt; status=$$?; cat $(ECO_VIEWS_DIR)/check_eco_views.txt; exit $$status

update-eco-views: eco-handoff
	@mkdir -p $(ECO_COMMITTED_VIEWS_DIR)
	cp $(addprefix $(ECO_VIEWS_DIR)/,$(COMMITTED_VIEWS)) $(ECO_COMMITTED_VIEWS_DIR)/

# Patched RTL and model. The bench runs are those of the ECO's design
# description.
ECO_SIM_RUNS = $(shell python3 -c 'import json; print(" ".join(p.lstrip("+").replace(" +", ",") for p in json.load(open("eco/design.json"))["bench"]["plusargs"]))')

eco-bench: eco-src
	@+$(ECO_MAKE) $(ECO_SIM_VARIABLES) 'SIM_RUNS=$(ECO_SIM_RUNS)' bench

eco-xcheck eco-model-test: eco-src
	@+$(ECO_MAKE) $(ECO_SIM_VARIABLES) $(@:eco-%=%)

# Every step runs even when an earlier one fails, and the target fails if
# any did.
eco-project-checks:
	@failed=""; \
	for step in eco-handoff eco-own-checks eco-check-flat-abutment $(ECO_VIEW_CHECKS) check-eco-views eco-xcheck \
	    eco-model-test; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

.PHONY: eco-bench $(ECO_OWN_CHECKS) eco-check-flat-abutment $(ECO_VIEW_CHECKS) eco-own-checks eco-handoff check-eco-views update-eco-views eco-xcheck \
  eco-model-test eco-project-checks

# RELEASE 1.4: THE SPARE-CELL BASE
# Release 1.1's routed layout with islands of spare cells in its free sites,
# for metal-only changes. The RTL, model and bench are release 1.1's, so the
# base is checked against the patched copy in build/eco/src. The stage's
# rules stand in tools/spare.mk. The own checks and views run the ECO's rules
# with the base's folders; in those calls the base's layout files are held
# with -o, so its stage rules are left out there.
SPARE_DIR := build/spare
SPARE_LAYOUT_DIR := $(SPARE_DIR)/layout
ifneq ($(ECO_LAYOUT_DIR),$(SPARE_LAYOUT_DIR))
include tools/spare.mk
endif
SPARE_SIGNOFF_CONFIG := signoff/$(TOP)-spare.toml
SPARE_VIEWS_DIR := $(SPARE_DIR)/views
SPARE_COMMITTED_VIEWS_DIR := spare/views
SPARE_VIEWS_NOTE := Generated by make spare-handoff from the spare-cell base. Do not edit.
SPARE_TABLES_NOTE := Generated by make spare-islands from the spare-cell base. Do not edit.
SPARE_HOLD :=
SPARE_AS_ECO = ECO_LAYOUT_DIR=$(SPARE_LAYOUT_DIR) ECO_OUT_DIR=$(SPARE_DIR) 'ECO_VIEWS_NOTE=$(SPARE_VIEWS_NOTE)' \
  'ECO_HOLD=$(SPARE_HOLD)'
SPARE_AS_ECO_TARGETS := spare-handoff spare-own-checks spare-check-clock spare-check-vt spare-check-ports spare-check-scan \
  spare-check-flat-abutment spare-check-views spare-check-abutment spare-check-handoff spare-xcheck spare-model-test

$(SPARE_AS_ECO_TARGETS):
	@+$(MAKE) --no-print-directory $(@:spare-%=eco-%) $(SPARE_AS_ECO)

# ISLANDS
# The island table and the spare list, generated from the stage's plan and
# the routed DEF; the generator fails where an island misses a cell or a
# tie, or where a cell of the design has no island within the reach.
SPARE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef)
SPARE_REACH = $(shell sed -n 's/^set spare_reach //p' spare/settings.tcl)
SPARE_TABLES := $(SPARE_VIEWS_DIR)/mdp_slice_islands.csv $(SPARE_VIEWS_DIR)/mdp_slice_spares.csv

$(SPARE_TABLES) &: $(SPARE_LAYOUT_DIR)/reports/8_spare_plan.csv $(SPARE_LAYOUT_DIR)/6_final.def scripts/spare_table.py \
  spare/settings.tcl
	@mkdir -p $(SPARE_VIEWS_DIR)
	@python3 scripts/spare_table.py $(SPARE_LAYOUT_DIR)/reports/8_spare_plan.csv $(SPARE_LAYOUT_DIR)/6_final.def \
	  $(SPARE_TABLES) $(SPARE_LEFS) --reach $(SPARE_REACH) --note "$(SPARE_TABLES_NOTE)" \
	  > $(SPARE_VIEWS_DIR)/spare_islands.txt || { cat $(SPARE_VIEWS_DIR)/spare_islands.txt; rm -f $(SPARE_TABLES); exit 1; }

# Like the checks, the tables read the base's layout as it stands and never
# start its stage.
SPARE_LAYOUT_FILES = $(addprefix $(SPARE_LAYOUT_DIR)/,6_final.odb 6_final.def 5_eco.odb reports/8_spare_plan.csv)

spare-islands:
	@+$(MAKE) --no-print-directory -s $(addprefix -o ,$(SPARE_LAYOUT_FILES)) $(SPARE_TABLES)
	@cat $(SPARE_VIEWS_DIR)/spare_islands.txt

# Release 1.1's change mapped onto one island's cells, evaluated for every
# input value against the change itself, and within the island's mix.
check-spare-mapping:
	@python3 scripts/check_spare_mapping.py spare/reference_change.txt spare/settings.tcl

# The base moves no port, so its abstract and pin table must equal release
# 1.1's line for line below the generated-by note.
check-spare-views:
	@+$(MAKE) --no-print-directory check-eco-views $(SPARE_AS_ECO) ECO_VIEWS_BASE=$(ECO_COMMITTED_VIEWS_DIR)

# The nets and metal layers whose wiring the spare stage changed.
spare-layers:
	@python3 scripts/eco_layers.py $(ECO_DIR)/layout/6_final.def $(SPARE_LAYOUT_DIR)/6_final.def \
	  > $(SPARE_LAYOUT_DIR)/reports/spare_layers.txt; status=$$?; cat $(SPARE_LAYOUT_DIR)/reports/spare_layers.txt; \
	  exit $$status

update-spare-views: spare-handoff spare-islands
	@mkdir -p $(SPARE_COMMITTED_VIEWS_DIR)
	cp $(addprefix $(SPARE_VIEWS_DIR)/,$(COMMITTED_VIEWS)) $(SPARE_TABLES) $(SPARE_COMMITTED_VIEWS_DIR)/

# The base's picture frames each island and fills its cells.
SPARE_PICTURE := doc/images/mdp_slice_spare.png

spare-picture: $(SPARE_LAYOUT_DIR)/6_final.gds flow/spare_picture.py
	klayout -zz -rd def_file=$(SPARE_LAYOUT_DIR)/6_final.def -rd gds_file=$(SPARE_LAYOUT_DIR)/6_final.gds \
	  -rd layer_props=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd whole_png=$(SPARE_PICTURE) -r flow/spare_picture.py

# SIGN-OFF OF RELEASE 1.4
spare-signoff-function: eco-src
	signoff run $(SPARE_SIGNOFF_CONFIG) --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out build/signoff/spare_function

spare-signoff-full: spare-layout eco-synth eco-src
	$(MAKE) --no-print-directory spare-handoff spare-islands
	signoff run $(SPARE_SIGNOFF_CONFIG) --release -j $(SIGNOFF_CORES)

# Every step runs even when an earlier one fails, and the target fails if
# any did. The floorplan check reads the placement, which is release 1.0's.
spare-project-checks:
	@failed=""; \
	for step in spare-layout spare-islands spare-layers check-spare-mapping spare-equiv check-floorplan spare-handoff \
	    spare-own-checks spare-check-flat-abutment spare-check-views spare-check-abutment spare-check-handoff \
	    check-spare-views spare-xcheck spare-model-test; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

signoff-spare:
	@failed=""; \
	for step in spare-signoff-full spare-project-checks; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

.PHONY: $(SPARE_AS_ECO_TARGETS) spare-islands spare-picture check-spare-mapping check-spare-views spare-layers \
  update-spare-views spare-signoff-function spare-signoff-full spare-project-checks signoff-spare

# RELEASE 1.5: THE METAL-ONLY CHANGE
# Counter read-clear, built from the spares of the release 1.4 base. The
# patches in metal/ apply after eco/*.patch to a copy in build/metal/src.
METAL_DIR := build/metal
METAL_SRC := $(METAL_DIR)/src
METAL_PATCHES := $(sort $(wildcard metal/*.patch))
METAL_SRC_STAMP := $(METAL_DIR)/src.sha256
METAL_SIGNOFF_CONFIG := signoff/$(TOP)-metal.toml

$(METAL_SRC_STAMP): eco-src-hash
	@mkdir -p $(@D)
	@sha256sum $(ECO_SOURCES) $(ECO_PATCHES) $(METAL_PATCHES) > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(METAL_SRC)/applied: $(METAL_SRC_STAMP) $(ECO_SRC)/applied
	@rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(METAL_SRC)/
	@for patch in $(METAL_PATCHES); do \
	  patch -s -p1 -d $(METAL_SRC) --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; rm -rf $(METAL_SRC); exit 1; }; \
	done
	@echo "applied to $(METAL_SRC): release 1.1 copy and $(METAL_PATCHES)" | tee $@

metal-src: $(METAL_SRC)/applied

# The stage's rules stand in tools/metal.mk. The own checks run the ECO's
# rules with the change's folders and hold its layout themselves.
METAL_LAYOUT_DIR := $(METAL_DIR)/layout
ifneq ($(ECO_LAYOUT_DIR),$(METAL_LAYOUT_DIR))
include tools/metal.mk
endif

# The 1.5 RTL synthesized with the standard settings: the reference of the
# routed netlist's equivalence, and of the search for the changed cone.
METAL_SYNTH_NETLIST := $(METAL_DIR)/syn/1_synth.v

metal-synth: $(METAL_SRC)/applied
	$(MAKE) --no-print-directory synth SYNTH_RTL_DIR=$(METAL_SRC)/rtl SYNTH_DIR=$(METAL_DIR)/syn \
	  SYNTH_NETLIST=$(METAL_SYNTH_NETLIST)

# Function of the 1.5 copy: design, bench, coverage and mutants.
metal-signoff-function: metal-src
	signoff run $(METAL_SIGNOFF_CONFIG) --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out build/signoff/metal_function

metal-signoff-mutants: metal-src
	signoff run $(METAL_SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_CORES) --out build/signoff/metal_mutants

# The bench runs of the 1.5 design description on the 1.5 copy.
METAL_SIM_VARIABLES = SIM_DIR=$(METAL_DIR)/tb SIM_RTL_DIR=$(METAL_SRC)/rtl SIM_MODEL_DIR=$(METAL_SRC)/model \
  SIM_TB_DIR=$(METAL_SRC)/tb
METAL_SIM_RUNS = $(shell python3 -c 'import json; print(" ".join(p.lstrip("+").replace(" +", ",") for p in json.load(open("metal/design.json"))["bench"]["plusargs"]))')

metal-bench: metal-src
	@+$(MAKE) --no-print-directory $(METAL_SIM_VARIABLES) 'SIM_RUNS=$(METAL_SIM_RUNS)' bench

metal-model-test metal-xcheck: metal-src
	@+$(MAKE) --no-print-directory $(METAL_SIM_VARIABLES) $(@:metal-%=%)

.PHONY: metal-src metal-synth metal-signoff-function metal-signoff-mutants metal-bench metal-model-test metal-xcheck

# OWN CHECKS OF RELEASE 1.5
# The own checks and views run the ECO's rules with the change's folders,
# as the base's do. The clock check and the island table take the mapping's
# list of used spares.
METAL_VIEWS_DIR := $(METAL_DIR)/views
METAL_COMMITTED_VIEWS_DIR := metal/views
METAL_VIEWS_NOTE := Generated by make metal-handoff from the metal-only change. Do not edit.
METAL_TABLES_NOTE := Generated by make metal-islands from the metal-only change. Do not edit.
METAL_MAPPING := metal/mapping.csv
METAL_HOLD :=
METAL_AS_ECO = ECO_LAYOUT_DIR=$(METAL_LAYOUT_DIR) ECO_OUT_DIR=$(METAL_DIR) 'ECO_VIEWS_NOTE=$(METAL_VIEWS_NOTE)' \
  'ECO_HOLD=$(METAL_HOLD)' CHECK_USED_SPARES=$(METAL_MAPPING)
METAL_AS_ECO_TARGETS := metal-handoff metal-own-checks metal-check-clock metal-check-vt metal-check-ports metal-check-scan \
  metal-check-flat-abutment metal-check-views metal-check-abutment metal-check-handoff

$(METAL_AS_ECO_TARGETS):
	@+$(MAKE) --no-print-directory $(@:metal-%=eco-%) $(METAL_AS_ECO)

# The island table and spare list of the change, each spare marked used or
# free and by which net, from the base's plan and the change's DEF.
METAL_TABLES := $(METAL_VIEWS_DIR)/mdp_slice_islands.csv $(METAL_VIEWS_DIR)/mdp_slice_spares.csv

$(METAL_TABLES) &: $(SPARE_LAYOUT_DIR)/reports/8_spare_plan.csv $(METAL_LAYOUT_DIR)/6_final.def scripts/spare_table.py \
  spare/settings.tcl $(METAL_MAPPING)
	@mkdir -p $(METAL_VIEWS_DIR)
	@python3 scripts/spare_table.py $(SPARE_LAYOUT_DIR)/reports/8_spare_plan.csv $(METAL_LAYOUT_DIR)/6_final.def \
	  $(METAL_TABLES) $(SPARE_LEFS) --reach $(SPARE_REACH) --used $(METAL_MAPPING) --note "$(METAL_TABLES_NOTE)" \
	  > $(METAL_VIEWS_DIR)/spare_islands.txt || { cat $(METAL_VIEWS_DIR)/spare_islands.txt; rm -f $(METAL_TABLES); exit 1; }

METAL_LAYOUT_FILES = $(addprefix $(METAL_LAYOUT_DIR)/,6_final.odb 6_final.def 5_eco.odb)

metal-islands:
	@+$(MAKE) --no-print-directory -s $(addprefix -o ,$(METAL_LAYOUT_FILES) $(SPARE_LAYOUT_FILES)) $(METAL_TABLES)
	@cat $(METAL_VIEWS_DIR)/spare_islands.txt

# The mapping against the change's cone, with every new connection measured
# in the base's DEF.
check-metal-mapping:
	@python3 scripts/check_metal_mapping.py $(METAL_MAPPING) metal/cone.txt $(SPARE_LAYOUT_DIR)/6_final.def $(SPARE_LEFS) \
	  --reach $(SPARE_REACH)

# The change moves no port, so its abstract and pin table must equal release
# 1.1's line for line below the generated-by note.
check-metal-views:
	@+$(MAKE) --no-print-directory check-eco-views $(METAL_AS_ECO) ECO_VIEWS_BASE=$(ECO_COMMITTED_VIEWS_DIR)

update-metal-views: metal-handoff metal-islands metal-layers
	@mkdir -p $(METAL_COMMITTED_VIEWS_DIR)
	cp $(addprefix $(METAL_VIEWS_DIR)/,$(COMMITTED_VIEWS)) $(METAL_TABLES) $(METAL_MASKS) $(METAL_COMMITTED_VIEWS_DIR)/

# The change's picture: used spares filled, the free spares of their islands
# framed, and the wires of every net that the change adds.
METAL_PICTURE := doc/images/mdp_slice_metal.png

metal-picture: $(METAL_LAYOUT_DIR)/6_final.gds flow/metal_picture.py $(METAL_MAPPING)
	klayout -zz -rd def_file=$(METAL_LAYOUT_DIR)/6_final.def -rd gds_file=$(METAL_LAYOUT_DIR)/6_final.gds \
	  -rd start_def_file=$(SPARE_LAYOUT_DIR)/6_final.def \
	  -rd layer_props=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd mapping_file=$(METAL_MAPPING) \
	  -rd close_png=$(METAL_PICTURE) -r flow/metal_picture.py

# The masks that the change opens: the base and the change compared layer by
# layer, in the GDS and in the DEF. The list goes into the hand-off.
METAL_OPEN_LAYERS := M1,M2,M3,M4,V1,V2,V3
METAL_MASKS := $(METAL_VIEWS_DIR)/mdp_slice_masks.txt
METAL_MASKS_NOTE := Generated by make metal-layers from the release 1.4 and 1.5 layouts. Do not edit.

metal-layers:
	@mkdir -p $(METAL_VIEWS_DIR)
	@python3 scripts/compare_layers.py $(SPARE_LAYOUT_DIR)/6_final.gds $(METAL_LAYOUT_DIR)/6_final.gds \
	  $(SPARE_LAYOUT_DIR)/6_final.def $(METAL_LAYOUT_DIR)/6_final.def --open $(METAL_OPEN_LAYERS) --report $(METAL_MASKS) \
	  --note "$(METAL_MASKS_NOTE)"

# SIGN-OFF OF RELEASE 1.5
metal-signoff-full: metal-layout metal-synth metal-src
	$(MAKE) --no-print-directory metal-handoff metal-islands metal-layers
	signoff run $(METAL_SIGNOFF_CONFIG) --release -j $(SIGNOFF_CORES)

# Every step runs even when an earlier one fails, and the target fails if
# any did.
metal-project-checks:
	@failed=""; \
	for step in metal-layout metal-islands metal-layers check-metal-mapping metal-equiv metal-handoff metal-own-checks \
	    metal-check-flat-abutment metal-check-views metal-check-abutment metal-check-handoff check-metal-views \
	    metal-bench metal-xcheck metal-model-test; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

signoff-metal:
	@failed=""; \
	for step in metal-signoff-full metal-project-checks; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

.PHONY: $(METAL_AS_ECO_TARGETS) metal-layers metal-signoff-full metal-project-checks signoff-metal metal-picture metal-islands check-metal-mapping check-metal-views update-metal-views

# DERIVED GRADES
# The fast grade and the compact derivative, from one set of rules.
include grades.mk
