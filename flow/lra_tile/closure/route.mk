# lra_tile settings for detailed route

include $(PROJECT_ROOT)/flow/lra_tile/closure/grt.mk
