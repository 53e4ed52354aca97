# FINAL LAYOUTS
# The checks, the hand-off and sign-off read each level's final layout, the flow's base variant at
# both levels. A metal ECO writes a variant of its own, which these variables then name.
PORT_FINAL_VARIANT ?= base
TOP_FINAL_VARIANT ?= base
final_variant = $(if $(filter csirx_port,$(1)),$(PORT_FINAL_VARIANT),$(TOP_FINAL_VARIANT))
