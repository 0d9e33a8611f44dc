# Expected peak memory of one whole sign-off run (GiB, all its processes together), which the closing run
# schedules by (scripts/closing_run.py). Tops from release-09's out-of-memory report (16.4 GiB after
# coverage), lanes estimated until a closing run measures them; each closing run's schedule gives the peaks.
configuration,peak_gib
tok_lane,8
tok_lane_eco1,8
tok_lane_b,8
tok_array,17
tok_array_eco1,17
tok_array_b,17
