# loddon_tbb: one radix-2 butterfly, release 1.3's layout
DESIGN_DESCRIPTION := design.json
DESIGN_BUILD := build
DESIGN_SETTINGS := designs/loddon_tbb.tcl
SIGNOFF_CONFIG := signoff/loddon_tbb.toml
