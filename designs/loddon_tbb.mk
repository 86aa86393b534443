# loddon_tbb: one radix-2 butterfly, on release 1.3's outline
DESIGN_DESCRIPTION := design.json
DESIGN_BUILD := build
DESIGN_SETTINGS := designs/loddon_tbb.tcl
SIGNOFF_CONFIG := signoff/loddon_tbb.toml
POWER_SOURCES := signoff/loddon_tbb.power_sources.toml
POWER_TARGETS := acquisition_wide=42.0 tracking_wide=19.15 tracking_cruise=11.04
DESIGN_CI_STEPS := ci-bench ci-unit ci-synth ci-place ci-equiv-placed ci-early
DESIGN_VIEWS_DIR := views
TREE_BREAKDOWN_RECORD := runs/tree_2.4.rst
