# Tracking in wide: the mode-switch run from 12 us after its in-lock start to just before the
# switch to cruise (113.9 us), with the loop locked and acquisition idle
include = "signoff/loddon_tbb.toml"
name = "loddon_tbb"

[power]
from_ns = 40000.0
to_ns = 110000.0

