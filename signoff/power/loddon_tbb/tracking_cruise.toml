# Tracking in cruise: the mode-switch run from 16 us after the switch to cruise (113.9 us) to
# just before the switch back (440.4 us), with the loop locked and acquisition idle
include = "signoff/loddon_tbb.toml"
name = "loddon_tbb"

[power]
from_ns = 130000.0
to_ns = 435000.0

