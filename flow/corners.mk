# CORNERS
# The kit ships nominal extraction rules only, so sign-off times the slow and fast corners on the
# nominal extraction with its wire capacitance scaled. Every reader of an extraction at a corner
# takes the same factor: the partition's views, the layout reports, the hand-off's SPEFs and the
# repair round after routing.
CAPACITANCE_FACTOR_slow := 1.12
CAPACITANCE_FACTOR_typ := 1.0
CAPACITANCE_FACTOR_fast := 0.88

# $(call corner_spef,SOURCE,TARGET,CORNER) writes SOURCE with every capacitance scaled to CORNER,
# with a comment below its first line that says so. It refuses a SOURCE that is already scaled.
corner_spef = python3 flow/scripts/spef_scale.py $(1) $(2) --factor $(CAPACITANCE_FACTOR_$(3)) \
	--note "$(3) corner: capacitance $(CAPACITANCE_FACTOR_$(3)) times $(notdir $(1))"

# $(call view_note,CORNER,SPEF,SHA256) is the comment with which a timing view names the extraction
# that it was written from.
view_note = parasitics: $(1) corner, capacitance $(CAPACITANCE_FACTOR_$(1)) times $(2) of sha256 $(3)

define newline


endef
