# lra_tile settings for finishing

include $(PROJECT_ROOT)/flow/lra_tile/closure/route.mk
