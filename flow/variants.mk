# FINAL LAYOUTS
# The checks, the hand-off and sign-off read each level's final layout. The partition's is the
# flow's base variant. The top's is the release 1.4 ECO, written as the flow variant eco on the
# routed top of release 1.3.
PORT_FINAL_VARIANT ?= base
TOP_FINAL_VARIANT ?= eco
final_variant = $(if $(filter csirx_port,$(1)),$(PORT_FINAL_VARIANT),$(TOP_FINAL_VARIANT))
