# Global route settings of the router

# Leave the noise cures off
# The router's repair otherwise buffers every net that runs into or over a
# hardened block against noise from its neighbours. On the top that is most
# nets of the spine, since only M7 crosses the tiles: 43,167 buffers at the
# first global route of p26, which cost 490 ps of setup that the repair then
# had to win back. No limit of the specification asks for the cure, and
# sign-off does not judge noise. The setting is kept in the database, so the
# detailed route and the routed repair run without it too.
set_signoff_parts -noise_cures 0
