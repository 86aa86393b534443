# loddon_tbb_dual: two radix-2 butterflies, on an outline of its own
DESIGN_DESCRIPTION := designs/loddon_tbb_dual.json
DESIGN_BUILD := build/dual
DESIGN_SETTINGS := designs/loddon_tbb_dual.tcl
SIGNOFF_CONFIG := signoff/loddon_tbb_dual.toml
POWER_SOURCES := signoff/loddon_tbb_dual.power_sources.toml
POWER_TARGETS := tracking_wide=19.15 tracking_cruise=11.04
DESIGN_CI_STEPS := ci-bench ci-synth ci-early
DESIGN_VIEWS_DIR := views/loddon_tbb_dual
TREE_BREAKDOWN_RECORD := runs/tree_2.4_dual.rst
