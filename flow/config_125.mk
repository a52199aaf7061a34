# Godavari-BRC layout settings, 125 MHz grade
# The frozen chip's settings, with the grade's changes below each with its reason.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
