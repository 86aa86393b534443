# Build variant of a functional ECO
#
# Included by the top Makefile when ECO_PATCH is set, ahead of the flow. The start is the
# release that ECO_START names (flow/start.mk). The ECO's RTL is the start's rtl/ with the
# patch, as a copy, and synthesis, the patched layout and its views get folders of their own.
# Make exports the start first and restarts, since the variant lists the start's files.

ECO_DIR := $(BUILD)/eco
ECO_RTL_DIR := $(ECO_DIR)/rtl
ECO_START_DESIGN := $(BUILD)/release_$(ECO_START_NAME)/src/design.json
ECO_DESIGN := $(ECO_DIR)/design.json
include $(ECO_DIR)/start_files.mk
RTL_FILES := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(ECO_START_FILES))
SYNTH_DIR := $(ECO_DIR)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
LAYOUT_DIR := $(ECO_DIR)
HANDOFF_DIR := $(ECO_DIR)/handoff
