# Placer-router settings for the tok_array stages, sourced after the design is loaded

# laypnr buffers nets that run over hardened blocks, and the lanes' inputs, against
# crosstalk that no limit of this project asks for. At the top that took 18,000
# buffers at global route and overflowed the channels, so those cures are off. The
# setting is kept in the database for every later stage.
set_signoff_parts -noise_cures 0

# laypnr's hold repair pads ends that already meet the margin narrowly, beyond the
# margin. At the top's global-route stage that took 4,168 delay cells where the ends
# under the margin took 802, so the repair stops at the margin that the flow gives.
set ::hold_repair_options {-hold_missed_only}
