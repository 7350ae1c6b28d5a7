# Settings of the router kept in the database from the floorplan on

# Its repairs for crosstalk buffer every net over or into a hardened block,
# about 6,000 at the top, and no sign-off limit asks for them.
set_signoff_parts -noise_cures 0

utl::info FLW 931 "router settings: [get_signoff_parts]"
