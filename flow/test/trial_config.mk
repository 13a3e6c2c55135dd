# -----------------------------------------------------------------------------
# trial_config.mk : the 1.3 base settings with the spare plan of 1.4
# -----------------------------------------------------------------------------

TRIAL_CONFIG_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

include $(TRIAL_CONFIG_DIR)../spare/config.mk
include $(TRIAL_CONFIG_DIR)spares.mk
