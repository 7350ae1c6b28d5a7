# Settings of the router kept in the database from the floorplan on

# Its repairs for crosstalk buffer every net over or into a hardened block,
# about 6,000 at the top, and no sign-off limit asks for them.
set_signoff_parts -noise_cures 0

# Every input port keeps its buffer at the pin, and hold padding goes behind
# it. Repairs had taken the buffers of some migration inputs out and left one
# repeater before the register, which then missed hold flat.
set_opt_config -keep_port_buffers 1
utl::info FLW 931 "router settings: [get_signoff_parts], port buffers kept"
