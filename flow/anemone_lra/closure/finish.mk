# anemone_lra settings for finishing

include $(PROJECT_ROOT)/flow/anemone_lra/closure/route.mk

# Resistance of the power layers for the final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/anemone_lra/closure/finish_layers.tcl
