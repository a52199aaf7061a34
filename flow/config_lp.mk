# Godavari-BRC layout settings, low-power revision
# The frozen chip's settings, with the revision's changes below each with its reason.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
