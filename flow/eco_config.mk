# Release 1.1: the flow's settings of release 1.0 and the functional ECO's steps on its routed database.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(FLOW_DIR)/functional_eco.mk
