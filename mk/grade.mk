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
else ifeq ($(GRADE),lp)
# release 1.5, the low-power version of the 1.2 GHz grade: release 1.4's RTL with the low-power patches,
# built from synthesis on the updated kit with the release's constraints, in release 1.4's outline
BUILD_ROOT   := build/lp
SDC_DIR      := constraints/lp
GRADE_NAME   := _lp
PLATFORM_DIR := build/kit
export LANE_CORE_HEIGHT := 103.68
LANE_RTL     := $(addprefix build/lp/src/rtl/,mrtf_lane.v lane_config.v lane_ingress.v lane_align.v lane_keys.v \
                key_normalize.v lane_hash.v lane_minmax.v lane_bloom.v lane_result.v skid_buffer.v bloom_sram.v \
                clock_gate.v sram_clock_gate.v)
# the release's own clock tree step, which keeps each SRAM behind its gate
LANE_CTS     := flow/lp/cts.tcl
else ifeq ($(GRADE),wide)
# release 1.6, the wide-memory version of release 1.5: its RTL with the wide-memory patch, two
# fakeram7_256x256 a lane in release 1.5's outline, with the constraints, setup, floorplan and clock tree
# step of its own
BUILD_ROOT   := build/wide
SDC_DIR      := constraints/wide
GRADE_NAME   := _wide
PLATFORM_DIR := build/kit
export LANE_CORE_HEIGHT := 103.68
export LANE_SRAM := fakeram7_256x256
LANE_RTL     := $(addprefix build/wide/src/rtl/,mrtf_lane.v lane_config.v lane_ingress.v lane_align.v lane_keys.v \
                key_normalize.v lane_hash.v lane_minmax.v lane_bloom.v lane_result.v skid_buffer.v bloom_sram.v \
                clock_gate.v sram_clock_gate.v)
LANE_SETUP   := flow/wide/setup.tcl
LANE_FLOORPLAN := flow/wide/floorplan.tcl
LANE_CTS     := flow/wide/cts.tcl
# The placement stages source release 1.0's setup, so the runner gives them the release's own.
LANE_STAGE_RUN = LANE_SETUP=$(LANE_SETUP) LANE_STAGE_SCRIPT=$(1) $(PNR_LANE) flow/wide/stage.tcl
else
$(error GRADE is empty for release 1.0, 1200 for the 1.2 GHz grade, lp for release 1.5 or wide for release 1.6, \
    not '$(GRADE)')
endif

# the setup, floorplan and clock tree step of the partition, chosen by release
LANE_SETUP     ?= flow/lane_setup.tcl
LANE_FLOORPLAN ?= flow/lane_floorplan.tcl
LANE_CTS       ?= flow/lane_cts.tcl
# the command of a placement stage: $(call LANE_STAGE_RUN,SCRIPT)
LANE_STAGE_RUN ?= $(PNR_LANE) $(1)

# sign-off configurations and layout pictures of the grade
CONFIG_LANE  := mrtf_lane$(GRADE_NAME)
CONFIG_TOP   := mrtf_top$(GRADE_NAME)

# A grade on the updated kit redoes its stages when the kit's generator changes, and writes the kit first.
ifeq ($(GRADE),1200)
GRADE_INPUTS := mk/grade.mk scripts/kit_update.py $(PLATFORM_DIR)/banned_cells.txt
lane-synth top-synth: kit
else ifeq ($(GRADE),lp)
GRADE_INPUTS := mk/grade.mk scripts/kit_update.py $(PLATFORM_DIR)/banned_cells.txt
lane-synth: kit lp-src
else ifeq ($(GRADE),wide)
GRADE_INPUTS := mk/grade.mk scripts/kit_update.py $(PLATFORM_DIR)/banned_cells.txt flow/wide/stage.tcl
lane-synth: kit wide-src
else
GRADE_INPUTS :=
endif
