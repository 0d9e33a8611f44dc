# Expected peak memory of one whole sign-off run (GiB, all its processes together), which the closing run
# schedules by (scripts/closing_run.py). Measured in closing run release-10: lanes 12.5 to 13.3 GiB at four
# threads; a top's recording run reached 29.3 GiB at seven threads when the kernel stopped it beside another
# top (its sign-off process alone held 16.6 GiB), so tops are set at 30.
configuration,peak_gib
tok_lane,14
tok_lane_eco1,14
tok_lane_b,14
tok_array,30
tok_array_eco1,30
tok_array_b,30
