# The repairs would also buffer nets against crosstalk, which no limit of
# this block asks for. The setting is kept in the database for later stages.
set_signoff_parts -noise_cures 0
