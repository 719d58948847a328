# The complex AND-OR cells draw most of the router's M2 keep-out markers
# (runs/routing_cause.rst), so this variant of the flow does without them.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
override DONT_USE_CELLS += AO221x1* AO221x2* AO222x2* OA222x2* AO32x1* AO32x2*
