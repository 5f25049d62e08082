# Router settings for the routed top's repair

# Repair only the limits that sign-off checks. The router's own cures for nets that neighbours may couple into
# took about 300 more buffers on the routed top, and the detailed route of that change did not converge.
# The setting is kept in the stage's database.
set_signoff_parts -noise_cures 0
