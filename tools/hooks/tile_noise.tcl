# Repair without the router's noise cures

# The router buffers nets into and over hardened blocks, and resets, for crosstalk by default.
# No limit of the specification or of sign-off asks for that, so the cures are turned off; the
# setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0
