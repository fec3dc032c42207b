# release 1.3, the 1.2 GHz speed grade: the release 1.2 flow at 833 ps
include $(dir $(lastword $(MAKEFILE_LIST)))config_1_2.mk
