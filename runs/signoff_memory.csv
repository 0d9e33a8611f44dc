# Expected peak memory of one whole sign-off run (GiB, all its processes together), which the closing run
# schedules by (scripts/closing_run.py). Measured in closing run release-10: lanes 12.5 to 13.3 GiB at four
# threads; tops 28.5 GiB at seven threads and 35.3 GiB at fifteen, and two tops together were stopped by
# the kernel (one of them at 29.3 GiB, its sign-off process alone at 16.6 GiB).
configuration,peak_gib
tok_lane,14
tok_lane_eco1,14
tok_lane_b,14
tok_array,36
tok_array_eco1,36
tok_array_b,36
