# hrc block: tests, layout flow and sign-off

PYTHON ?= python3
SIGNOFF ?= signoff
BUILD := build

.PHONY: all test model-test unit-test bench-lanes signoff-ci signoff decks-extra decks-extra-sat decks-extra-spare decks-extra-adapt hrc4-decks-extra clean

all: test

# Model
model-test:
	cd model && $(PYTHON) -m unittest test_hrc_model

# Unit benches
unit-test:
	tests/unit/run.sh
	tests/unit/front_end/run.sh

# The top bench at two and three lanes
bench-lanes:
	tb/run_lanes.sh 2 3

# Sign-off's function checks on the sources
signoff-ci:
	$(SIGNOFF) run signoff/hrc.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci

include tools/sim.mk
include flow/flow.mk
include flow/handoff.mk
include tools/handoff.mk
include tests/checks.mk
include eco/sat.mk
include eco/spare.mk
include eco/adapt.mk
include hrc4/hrc4.mk

# Everything CI runs
test: model-test unit-test bench-lanes bench-four-state signoff-ci flow-ci checks check-cases sat-test sat-checks spare-test \
    adapt-test adapt-checks hrc4-test

# The whole sign-off on a layout rebuilt from this checkout, with the hand-off views that it
# holds to the committed ones, and then the checks of those views against its report; then
# the same for release 1.1, the ECO on that layout, for release 1.2, the spare cells on the
# 1.1 layout, and for release 1.3, the metal-only adapt reset on the 1.2 layout; then the
# derivative hrc4 with its own checks, its sign-off and its slack gap to the flow's timing
signoff: flow-ci checks
	$(MAKE) -j4 handoff-views
	$(SIGNOFF) run signoff/hrc.toml
	$(MAKE) -j4 handoff-checks
	$(MAKE) sat-final sat-checks
	$(MAKE) -j4 sat-handoff-views
	$(SIGNOFF) run signoff/hrc_sat.toml
	$(MAKE) -j4 sat-handoff-checks
	$(MAKE) spare-final spare-checks
	$(MAKE) -j4 spare-handoff-views
	$(SIGNOFF) run signoff/hrc_spare.toml
	$(MAKE) -j4 spare-handoff-checks
	$(MAKE) adapt-final adapt-checks
	$(MAKE) -j4 adapt-handoff-views
	$(SIGNOFF) run signoff/hrc_adapt.toml
	$(MAKE) -j4 adapt-handoff-checks
	$(MAKE) hrc4-final hrc4-checks hrc4-route-check hrc4-power-sources-check
	$(SIGNOFF) run signoff/hrc4.toml
	$(MAKE) hrc4-slack-gap check-slack-gap-case

# The kit deck's extra rules and its density rules on release 1.0's layout, which the whole
# sign-off leaves out at this size; run after make signoff. Its extra rules took 3 h 14 min
# on one core (run 11, 3 h 25 min on 1.1 and 1.2 in run 12), and its density rules fail for
# want of fill
decks-extra:
	$(SIGNOFF) run signoff/hrc_decks.toml --only drc --out $(BUILD)/signoff-decks

# The same rules on the layouts of releases 1.1 and 1.2, also after make signoff
decks-extra-sat decks-extra-spare: decks-extra-%:
	$(SIGNOFF) run signoff/hrc_decks_eco.toml -D layout=$* --only drc --out $(BUILD)/signoff-decks-$*

# and on the layout of release 1.3, with the 1.3 sources
decks-extra-adapt:
	$(SIGNOFF) run signoff/hrc_decks_eco.toml -D layout=adapt -D sources=adapt --only drc \
	    --out $(BUILD)/signoff-decks-adapt

# and on hrc4's layout
hrc4-decks-extra:
	$(SIGNOFF) run signoff/hrc4_decks.toml --only drc --out $(BUILD)/signoff-hrc4-decks

clean:
	rm -rf $(BUILD)/*
