# anemone_lra settings for global route

include $(PROJECT_ROOT)/flow/anemone_lra/closure/cts.mk
