# Setup repair once placement buffering is done, so that the placed design is timed as
# repaired; hold waits for the clock tree.
repair_timing_helper -setup
