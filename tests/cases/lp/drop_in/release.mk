include $(dir $(lastword $(MAKEFILE_LIST)))base.mk

export CORE_SITES = 400
export CORE_ROWS  = 3
export MACRO_HALO ?= 20
