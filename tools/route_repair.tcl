# Repair settings after global routing

# Leave the nets into and over the tiles alone
# The router's repair buffers them against switching neighbours unless told not to, which no limit
# asks for and which overflowed the spine. The setting stays in the database for later stages.
set_signoff_parts -noise_cures 0
