# Setup repair after placement, hold after the clock tree
repair_timing_helper -setup
