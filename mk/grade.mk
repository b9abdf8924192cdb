# Speed grades
# Included first by the Makefile. Without GRADE, make builds release 1.0 (1.066 GHz) as it always has.
# GRADE=1200 builds the 1.2 GHz grade: its own constraints, design descriptions and sign-off configurations,
# the updated kit from synthesis on, and build folders of its own under build/g1200, so that both grades
# can stand side by side. Each grade's layout scripts are the same; only these settings differ.

GRADE ?=

ifeq ($(GRADE),)
BUILD_ROOT   := build
SDC_DIR      := constraints
GRADE_NAME   :=
else ifeq ($(GRADE),1200)
BUILD_ROOT   := build/g1200
SDC_DIR      := constraints/1200
GRADE_NAME   := _1200
# the updated kit that make kit writes, for synthesis, layout and views alike
PLATFORM_DIR := build/kit
# release 1.0's partition outline (113.2 x 103.68 um), which its floorplan derives from its own netlist
export LANE_CORE_HEIGHT := 103.68
else
$(error GRADE is empty for release 1.0 or 1200 for the 1.2 GHz grade, not '$(GRADE)')
endif

# sign-off configurations and layout pictures of the grade
CONFIG_LANE  := mrtf_lane$(GRADE_NAME)
CONFIG_TOP   := mrtf_top$(GRADE_NAME)

# A grade on the updated kit redoes its stages when the kit's generator changes, and writes the kit first.
ifeq ($(GRADE),1200)
GRADE_INPUTS := mk/grade.mk scripts/kit_update.py $(PLATFORM_DIR)/banned_cells.txt
lane-synth top-synth: kit
else
GRADE_INPUTS :=
endif
