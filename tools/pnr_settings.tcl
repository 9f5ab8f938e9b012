# Place-and-route settings kept in the database

# Leave out the repairs against switching neighbours
# The router's repair otherwise buffers every net into or over a hardened block for sharper
# edges, which no sign-off limit asks for: 39,834 buffers at the top's global route
# (runs/top_09_repair_volume.rst). The setting is kept in the database, so every later stage
# and the routed repair read it too.
set_signoff_parts -noise_cures 0

# Keep every port's own buffer
# The repairs otherwise take out port buffers that do not pay for themselves, and sign-off
# then finds an input meeting logic straight from its pin (req0_valid in run 13).
set_opt_config -keep_port_buffers 1
