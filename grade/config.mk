# synthesis of the 1.1 GHz grade: the release's settings, with ABC mapping for the grade's clock
include $(dir $(lastword $(MAKEFILE_LIST)))release.mk

export ABC_CLOCK_PERIOD_IN_PS = 909
