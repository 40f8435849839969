# ============================================================================
# outline.mk : die outline of both levels
# ============================================================================

# Release 1.0 was signed off on the 3.5:1 outline. The 4:1 outline of the
# plan is built with OUTLINE=4to1 until a full sign-off passes on it; each
# level's outline_$(OUTLINE).mk holds its die, core and channel settings.
OUTLINE ?= 3.5to1

ifeq ($(filter $(OUTLINE),3.5to1 4to1),)
$(error OUTLINE must be 3.5to1 or 4to1, not '$(OUTLINE)')
endif
