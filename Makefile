# hrc block: tests, layout flow and sign-off

PYTHON ?= python3
SIGNOFF ?= signoff
BUILD := build

.PHONY: all test model-test unit-test bench-lanes signoff-ci signoff decks-extra hrc4-decks-extra clean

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
include hrc4/hrc4.mk

# Everything CI runs
test: model-test unit-test bench-lanes bench-four-state bridge-four-state check-bridge-four-state-case signoff-ci \
    flow-ci checks check-cases hrc4-test

# The whole sign-off on a layout rebuilt from this checkout, with the hand-off views that it
# holds to the committed ones, and then the checks of those views against its report; then
# the derivative hrc4 with its own checks, its sign-off and its slack gap to the flow's timing
signoff: flow-ci checks
	$(MAKE) -j4 handoff-views
	$(SIGNOFF) run signoff/hrc.toml
	$(MAKE) -j4 handoff-checks
	$(MAKE) hrc4-final hrc4-checks hrc4-route-check hrc4-power-sources-check
	$(SIGNOFF) run signoff/hrc4.toml
	$(MAKE) hrc4-slack-gap check-slack-gap-case

# The kit deck's extra rules and its density rules on hrc's layout, which the whole sign-off
# leaves out at this size; run after make signoff. Its extra rules took over three hours on
# one core on earlier layouts of this size, and its density rules fail for want of fill
decks-extra:
	$(SIGNOFF) run signoff/hrc_decks.toml --only drc --out $(BUILD)/signoff-decks

# and on hrc4's layout
hrc4-decks-extra:
	$(SIGNOFF) run signoff/hrc4_decks.toml --only drc --out $(BUILD)/signoff-hrc4-decks

clean:
	rm -rf $(BUILD)/*
