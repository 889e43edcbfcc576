# anemone_lra settings for detailed route

include $(PROJECT_ROOT)/flow/anemone_lra/closure/grt.mk
