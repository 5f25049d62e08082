# Router settings for the routed top's repair

# Repair only the limits that sign-off checks. With the router's own cures for nets that neighbours may couple
# into, the slew repair of the routed top added 500 buffers instead of 23, and the detailed route of that change
# did not converge. The setting is kept in the stage's database.
set_signoff_parts -noise_cures 0
