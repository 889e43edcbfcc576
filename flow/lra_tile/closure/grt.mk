# lra_tile settings for global route

include $(PROJECT_ROOT)/flow/lra_tile/closure/cts.mk
