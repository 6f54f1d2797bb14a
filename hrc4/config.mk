# OpenROAD-flow-scripts settings of hrc4: hrc's, with its own name, outline and macro places

HRC4_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
OUTLINE_WIDTH ?= 1805
OUTLINE_HEIGHT ?= 1290
HRC_OUTLINE ?= $(HRC4_DIR)/outline.tcl
include $(HRC4_DIR)/../flow/config.mk

# Design
export DESIGN_NAME = hrc4
export DESIGN_NICKNAME = hrc4

# Closure margins
# On hrc4's first routed layouts sign-off's parasitics read hold up to 42 ps and setup up to
# 22 ps worse than the flow's extraction at some endpoints, so the repairs aim above both.
export SETUP_SLACK_MARGIN = 0.03
export HOLD_SLACK_MARGIN = 0.06
